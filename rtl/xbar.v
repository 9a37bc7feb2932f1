// ----------------------------------------------------------------------------
// xbar.v  Twelve-output lane crossbar, three register stages
// ----------------------------------------------------------------------------

// Each output serves the source of the bank that the swap marker names. An
// output whose source is equal in both banks never moves. A changed output
// moves only between the frames addressed to it, and on the new lane it
// waits for the first start of the marker's bank. Each output keeps only its
// own mask bit. A source of 12 to 15 selects no lane, and an eop beat also
// carries its status in the data byte.

`include "fhs_defs.vh"

module xbar (
  input  wire              core_clk,
  input  wire              core_rst,
  input  wire [12*36-1:0]  lanes_in,
  input  wire [12*4-1:0]   out_src0,
  input  wire [12*4-1:0]   out_src1,
  input  wire              marker,
  output wire [12*36-1:0]  lanes_out,
  output wire [11:0]       on_bank,
  output wire [11:0]       lost_start
);

  localparam LANES = 12;
  localparam WIDTH = 36;

  // Muxed beat: {kind, byte, aux, mask bit, tvalid, bank}. A lane never
  // marks one beat as both sop and eop, so the kind of a beat takes two bits
  // (idle 00, body 01, sop 10, eop 11).
  localparam MUXED = 21;

  // --------------------------------------------------------------------------
  // Source stage
  // --------------------------------------------------------------------------

  reg [LANES-1:0]    source_kind_high, source_kind_low, source_tvalid, source_bank;
  reg [8*LANES-1:0]  source_byte;
  reg [8*LANES-1:0]  source_aux;
  reg [12*LANES-1:0] source_mask;

  integer s;

  always @(posedge core_clk) begin
    for (s = 0; s < LANES; s = s + 1) begin
      if (core_rst) begin
        source_kind_high[s] <= 1'b0;
        source_kind_low[s]  <= 1'b0;
      end else begin
        source_kind_high[s] <= lanes_in[WIDTH*s + 34] && (lanes_in[WIDTH*s + 33] || lanes_in[WIDTH*s + 32]);
        source_kind_low[s]  <= lanes_in[WIDTH*s + 34] && !lanes_in[WIDTH*s + 33];
      end

      source_byte[8*s +: 8]   <= lanes_in[WIDTH*s + 32] ? {5'd0, lanes_in[WIDTH*s + 21 +: 3]}
                                                        : lanes_in[WIDTH*s + 24 +: 8];
      source_aux[8*s +: 8]    <= lanes_in[WIDTH*s + 13 +: 8];
      source_mask[12*s +: 12] <= lanes_in[WIDTH*s + 1 +: 12];
      source_tvalid[s]        <= lanes_in[WIDTH*s];
      source_bank[s]          <= lanes_in[WIDTH*s + 35];
    end
  end

  wire [LANES-1:0] source_sop = source_kind_high & ~source_kind_low;

  // --------------------------------------------------------------------------
  // Selection and mid-die stage
  // --------------------------------------------------------------------------

  genvar o;
  generate
    for (o = 0; o < LANES; o = o + 1) begin : output_port

      reg [3:0]       source0, source1;
      reg [3:0]       current;
      reg [LANES-1:0] select;
      reg [LANES-1:0] tap_select;
      reg             hunting;
      reg             waiting;
      reg             served;
      reg             lost;

      always @(posedge core_clk) begin
        source0 <= out_src0[4*o +: 4];
        source1 <= out_src1[4*o +: 4];
      end

      wire       unchanged = source0 == source1;
      wire [3:0] requested = marker ? source1 : source0;

      // One-hot AND-OR select
      reg [MUXED-1:0] muxed;
      integer         lane;
      always @* begin
        muxed = {MUXED{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1)
          if (select[lane])
            muxed = muxed | {source_kind_high[lane], source_kind_low[lane],
                             source_byte[8*lane +: 8],
                             source_aux[8*lane +: 8], source_mask[12*lane + o],
                             source_tvalid[lane], source_bank[lane]};
      end

      // Narrow tap of the lane the output is waiting to move to
      reg tapped_start;
      integer tap_lane;
      always @* begin
        tapped_start = 1'b0;
        for (tap_lane = 0; tap_lane < LANES; tap_lane = tap_lane + 1)
          if (tap_select[tap_lane] && source_sop[tap_lane] && source_mask[12*tap_lane + o] &&
              source_bank[tap_lane] == marker)
            tapped_start = 1'b1;
      end

      // Frames on emitted beats, all of them and those addressed to this
      // output. Only an addressed frame holds the output on its lane.
      reg  emitted_open;
      reg  addressed_open;
      reg  open_bank;
      wire muxed_valid = muxed[20] || muxed[19];
      wire muxed_sop   = muxed[20] && !muxed[19];
      wire muxed_eop   = muxed[20] && muxed[19];
      wire muxed_mask  = muxed[2];
      wire muxed_bank  = muxed[0];
      wire bank_ok     = !hunting || unchanged || muxed_bank == marker;
      wire pass_sop    = muxed_sop && bank_ok;
      wire blank       = muxed_sop && muxed_mask && !bank_ok;
      wire held        = (pass_sop && muxed_mask) || (addressed_open && !muxed_sop && !muxed_eop);
      wire move        = !held && requested != current;

      // A frame for other outputs that is open when the output moves is
      // closed with an abort end, so the output still carries whole frames
      wire cut         = move && emitted_open && !muxed_eop;
      wire emit_sop    = pass_sop && !move;
      wire emit_eop    = (muxed_eop && emitted_open) || cut;
      wire emit        = emit_sop || (emitted_open && muxed_valid && !muxed_sop) || cut;

      // A start of the marker's bank on the new lane is lost while a frame of
      // the other bank still holds the output on its old lane
      wire tap_lost = waiting && addressed_open && open_bank != marker && tapped_start;

      always @(posedge core_clk) begin
        if (core_rst) begin
          current        <= 4'd15;
          select         <= {LANES{1'b0}};
          tap_select     <= {LANES{1'b0}};
          hunting        <= 1'b1;
          emitted_open   <= 1'b0;
          addressed_open <= 1'b0;
          waiting        <= 1'b0;
          served         <= 1'b0;
          lost           <= 1'b0;
        end else begin
          emitted_open   <= emit_sop || (emitted_open && !move && !muxed_sop && !muxed_eop);
          addressed_open <= held;
          tap_select     <= {{(LANES-1){1'b0}}, 1'b1} << requested;
          waiting        <= held && requested != current;
          lost           <= blank || tap_lost;
          if (move) begin
            current <= requested;
            select  <= {{(LANES-1){1'b0}}, 1'b1} << requested;
            hunting <= 1'b1;
          end else if (pass_sop) begin
            hunting <= 1'b0;
          end
          if (!held || requested == current)
            served <= marker;
        end

        if (pass_sop)
          open_bank <= muxed_bank;
      end

      assign on_bank[o]    = served;
      assign lost_start[o] = lost;

      // Mid-die stage
      reg [MUXED:0] mid;

      always @(posedge core_clk) begin
        if (core_rst)
          mid[21] <= 1'b0;
        else
          mid[21] <= emit;
        mid[20]   <= emit_sop;
        mid[19]   <= emit_eop;
        mid[18:0] <= cut ? {5'd0, `FHS_ST_TRUNC, muxed[10:0]} : muxed[18:0];
      end

      // ----------------------------------------------------------------------
      // Destination stage
      // ----------------------------------------------------------------------

      reg             last_valid, last_sop, last_eop;
      reg [7:0]       last_byte;
      reg [7:0]       last_aux;
      reg             last_mask, last_tvalid, last_bank;

      always @(posedge core_clk) begin
        if (core_rst) begin
          last_valid <= 1'b0;
          last_sop   <= 1'b0;
          last_eop   <= 1'b0;
        end else begin
          last_valid <= mid[21];
          last_sop   <= mid[20];
          last_eop   <= mid[19];
        end
        last_byte   <= mid[18:11];
        last_aux    <= mid[10:3];
        last_mask   <= mid[2];
        last_tvalid <= mid[1];
        last_bank   <= mid[0];
      end

      assign lanes_out[WIDTH*o +: WIDTH] = {last_bank, last_valid, last_sop, last_eop, last_byte,
                                            last_byte[2:0], last_aux,
                                            {LANES{1'b0}} | ({11'd0, last_mask} << o),
                                            last_tvalid};
    end
  endgenerate

endmodule
