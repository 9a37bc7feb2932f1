// ----------------------------------------------------------------------------
// xbar.v  Twelve-output lane crossbar, three register stages
// ----------------------------------------------------------------------------

// An output takes a new source only between the frames it emits, and blanks
// the new lane up to that lane's next sop, so it carries whole frames only.
// A source of 12 to 15 selects no lane. Each output keeps only its own mask
// bit, and an eop beat also carries its status in the data byte.

module xbar (
  input  wire              core_clk,
  input  wire              core_rst,
  input  wire [12*35-1:0]  lanes_in,
  input  wire [12*4-1:0]   out_src,
  output wire [12*35-1:0]  lanes_out
);

  localparam LANES = 12;
  localparam WIDTH = 35;

  // Muxed beat: {kind, byte, aux, mask bit, tvalid}. A lane never marks
  // one beat as both sop and eop, so the kind of a beat takes two bits
  // (idle 00, body 01, sop 10, eop 11).
  localparam MUXED = 20;

  // --------------------------------------------------------------------------
  // Source stage
  // --------------------------------------------------------------------------

  reg [LANES-1:0]    source_kind_high, source_kind_low, source_tvalid;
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
    end
  end

  // --------------------------------------------------------------------------
  // Selection and mid-die stage
  // --------------------------------------------------------------------------

  genvar o;
  generate
    for (o = 0; o < LANES; o = o + 1) begin : output_port

      reg [3:0]       requested;
      reg [3:0]       current;
      reg [LANES-1:0] select;
      reg             hunting;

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
                             source_tvalid[lane]};
      end

      // Frame tracking on emitted beats
      reg  emitted_open;
      wire muxed_valid = muxed[19] || muxed[18];
      wire muxed_sop   = muxed[19] && !muxed[18];
      wire muxed_eop   = muxed[19] && muxed[18];
      wire pass        = !hunting || muxed_sop;
      wire pass_sop    = muxed_sop;
      wire pass_eop    = muxed_eop && pass;
      wire open_next   = pass_sop || (emitted_open && !pass_eop);

      // Source change between frames
      always @(posedge core_clk) begin
        requested <= out_src[4*o +: 4];
        if (core_rst) begin
          current      <= 4'd15;
          select       <= {LANES{1'b0}};
          hunting      <= 1'b1;
          emitted_open <= 1'b0;
        end else begin
          emitted_open <= open_next;
          if (!open_next && requested != current) begin
            current <= requested;
            select  <= {{(LANES-1){1'b0}}, 1'b1} << requested;
            hunting <= 1'b1;
          end else if (pass_sop) begin
            hunting <= 1'b0;
          end
        end
      end

      // Mid-die stage
      reg [MUXED:0] mid;

      always @(posedge core_clk) begin
        if (core_rst)
          mid[20] <= 1'b0;
        else
          mid[20] <= muxed_valid && pass;
        mid[19]   <= pass_sop;
        mid[18]   <= pass_eop;
        mid[17:0] <= muxed[17:0];
      end

      // ----------------------------------------------------------------------
      // Destination stage
      // ----------------------------------------------------------------------

      reg             last_valid, last_sop, last_eop;
      reg [7:0]       last_byte;
      reg [7:0]       last_aux;
      reg             last_mask, last_tvalid;

      always @(posedge core_clk) begin
        if (core_rst) begin
          last_valid <= 1'b0;
          last_sop   <= 1'b0;
          last_eop   <= 1'b0;
        end else begin
          last_valid <= mid[20];
          last_sop   <= mid[19];
          last_eop   <= mid[18];
        end
        last_byte   <= mid[17:10];
        last_aux    <= mid[9:2];
        last_mask   <= mid[1];
        last_tvalid <= mid[0];
      end

      assign lanes_out[WIDTH*o +: WIDTH] = {last_valid, last_sop, last_eop, last_byte,
                                            last_byte[2:0], last_aux,
                                            {LANES{1'b0}} | ({11'd0, last_mask} << o),
                                            last_tvalid};
    end
  endgenerate

endmodule
