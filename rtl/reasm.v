// ----------------------------------------------------------------------------
// reasm.v  Control-frame reassembly buffer of one link
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module reasm (
  input  wire        clk,
  input  wire        rst,

  input  wire        cf_valid,
  input  wire        cf_sof,
  input  wire        cf_eof,
  input  wire [7:0]  cf_data,
  input  wire [2:0]  cf_kind,
  input  wire [31:0] cf_t_rx,

  output wire        rd_head_valid,
  output wire [47:0] rd_head,
  output wire        rd_valid,
  output wire [15:0] rd_data,
  output wire        rd_last,
  input  wire        rd_ready,
  input  wire        rd_drop,
  output wire [10:0] fill,

  input  wire        inj_arm,
  input  wire [4:0]  inj_bit,
  input  wire        inj_double,
  input  wire        inj_header,
  output wire        inj_done,

  output wire [7:0]  events
);

  localparam [10:0] LENGTH_MAX = 11'd1522;
  localparam [31:0] RESIDUE    = 32'hDEBB20E3;

  localparam [1:0] IDLE = 2'd0,
                   GAP  = 2'd1,
                   FRAG = 2'd2,
                   SKIP = 2'd3;

  // ==========================================================================
  // Fragment decode
  // ==========================================================================

  wire first_start = cf_valid && cf_sof && cf_kind == 3'd0;
  wire next_start  = cf_valid && cf_sof && cf_kind != 3'd0;
  wire body_byte   = cf_valid && !cf_sof;
  wire end_mid     = cf_eof && cf_kind == 3'd2;
  wire end_last    = cf_eof && cf_kind == 3'd3;
  wire end_drop    = cf_eof && cf_kind != 3'd2 && cf_kind != 3'd3;

  reg  [1:0]  state;
  reg  [10:0] count;
  reg  [31:0] crc;
  reg  [31:0] stamp;
  reg  [15:0] word;
  reg         word_due;
  reg  [5:0]  events_r;

  wire        in_frame = state == FRAG;
  wire        take     = first_start || (next_start && state == GAP) || (body_byte && in_frame);
  wire        odd      = !first_start && count[0];
  wire        stray    = next_start && (state == IDLE || in_frame);
  wire        over     = take && !first_start && count == LENGTH_MAX;
  wire        finish   = end_last && in_frame;
  wire        short    = count[10:6] == 5'd0;     // below 64
  wire        fcs_bad  = crc != RESIDUE;

  wire [31:0] crc_next;

  crc32_byte frame_crc (.crc(first_start ? 32'hFFFFFFFF : crc), .data(cf_data), .next(crc_next));

  // ==========================================================================
  // Words to the buffer
  // ==========================================================================

  wire        wr_ready;
  wire [10:0] rd_fill;
  wire        rd_flush, rd_parity_error;

  // room is judged in steps of four words
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0] wr_free;
  /* verilator lint_on UNUSEDSIGNAL */

  // A word is written the cycle after its odd byte, so the next frame's first
  // word comes after the header write-back of a frame committed at K23.7. An
  // even byte clears the upper half, which leaves the pad of an odd length in
  // place for the write at K23.7. A runt's pad is never written, because it
  // could meet the abort of the frame it displaced.
  wire        pad      = finish && count[0] && !short;

  // a word needs its own place and the three of the header
  wire        room     = wr_ready && wr_free[10:2] != 9'd0;
  wire        wr_valid = (word_due || pad) && room;
  wire        lost     = (word_due || pad) && !room;

  // A commit or an abort follows its event by one cycle. The header is still
  // in the frame's registers then, because the next frame's first byte is at
  // least two symbols after K23.7. An abort during a header write-back belongs
  // to a frame with no word written yet, so it is left out.
  wire        wr_commit = events_r[0];
  wire        wr_abort  = wr_ready && events_r[5:1] != 5'd0;

  always @(posedge clk) begin
    word_due <= take && odd;
    if (take) begin
      crc   <= crc_next;
      count <= first_start ? 11'd1 : count + 11'd1;
      word[15:8] <= odd ? cf_data : 8'd0;
      if (!odd)
        word[7:0] <= cf_data;
    end
    if (rst)
      word_due <= 1'b0;
  end

  // ==========================================================================
  // 1588 event message
  // ==========================================================================

  // Byte matches are kept for every byte, and only the two event flags are
  // set at fixed positions. Positions pass in order for every frame long
  // enough to be committed, so nothing is cleared at its start.
  reg        ether_high;
  reg        vlan_high;
  reg  [3:0] tag_seen;
  reg        plain_type;
  reg        tagged_type;
  reg        plain_event;
  reg        tagged_event;

  wire event_type = cf_data[3:0] <= 4'd3;
  wire low_count  = count[10:5] == 6'd0;

  always @(posedge clk)
    if (take) begin
      ether_high  <= cf_data == 8'h88;
      vlan_high   <= cf_data == 8'h81;
      tag_seen    <= {tag_seen[2:0], vlan_high && cf_data == 8'h00};
      plain_type  <= ether_high && cf_data == 8'hF7;
      tagged_type <= tag_seen[3] && ether_high && cf_data == 8'hF7;
      if (low_count && count[4:0] == 5'd14)
        plain_event <= plain_type && event_type;
      if (low_count && count[4:0] == 5'd18)
        tagged_event <= tagged_type && event_type;
    end

  // ==========================================================================
  // Sequence, length and FCS
  // ==========================================================================

  always @(posedge clk) begin
    events_r <= 6'd0;

    if (first_start) begin
      stamp <= cf_t_rx;
      state <= FRAG;
      events_r[4] <= state == GAP || in_frame;
    end
    if (next_start && state == GAP)
      state <= FRAG;
    if (stray) begin
      events_r[4] <= 1'b1;
      state       <= SKIP;
    end
    if (over) begin
      events_r[2] <= 1'b1;
      state       <= SKIP;
    end

    if (in_frame && end_mid)
      state <= GAP;
    if (in_frame && end_drop) begin
      events_r[3] <= 1'b1;
      state       <= SKIP;
    end
    if (end_last && (in_frame || state == SKIP))
      state <= IDLE;
    if (finish) begin
      events_r[0] <= !short && !fcs_bad;
      events_r[1] <= !short && fcs_bad;
      events_r[2] <= short;
    end

    // no room stands for the frame's whole result
    if (lost) begin
      events_r[3:0] <= 4'd0;
      events_r[5]   <= 1'b1;
      state         <= end_last ? IDLE : SKIP;
    end

    if (rst) begin
      state    <= IDLE;
      events_r <= 6'd0;
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  // The header leaves 16 bits at a time on rd_head[15:0], as the arbiter reads it
  frame_buf #(
    .DEPTH_LOG2(10),
    .ASYNC(0),
    .HEAD_SHIFT(1)
  ) buffer (
    .wr_clk(clk), .wr_rst(rst),
    .wr_valid(wr_valid), .wr_data(word), .wr_commit(wr_commit),
    .wr_head({stamp, 3'b000, tagged_event, plain_event || tagged_event, count}),
    .wr_abort(wr_abort), .wr_ready(wr_ready), .wr_free(wr_free),
    .rd_clk(clk), .rd_rst(rst),
    .rd_head_valid(rd_head_valid), .rd_head(rd_head),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last),
    .rd_ready(rd_ready), .rd_drop(rd_drop), .rd_fill(rd_fill),
    .rd_parity_error(rd_parity_error), .rd_flush(rd_flush),
    .inj_arm(inj_arm), .inj_bit(inj_bit), .inj_double(inj_double), .inj_header(inj_header),
    .inj_done(inj_done)
  );

  assign fill   = rd_fill;
  assign events = {rd_parity_error, rd_flush, events_r[5:0]};

endmodule
