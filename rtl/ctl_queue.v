// ----------------------------------------------------------------------------
// ctl_queue.v  Control-frame queue and fragment byte feed
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module ctl_queue (
  input  wire        clk,
  input  wire        rst,

  input  wire        wr_valid,
  input  wire [15:0] wr_data,
  input  wire        wr_commit,
  input  wire [47:0] wr_head,
  input  wire        wr_abort,
  output wire        wr_ready,
  output wire [10:0] wr_free,
  output wire [10:0] fill,

  input  wire [31:0] slot_time,
  output wire        cf_avail,
  output wire [10:0] cf_remaining,
  output wire        cf_first,
  output wire [7:0]  cf_data,
  output wire        cf_bad,
  input  wire        cf_take,
  input  wire        cf_next,

  input  wire        inj_arm,
  input  wire [4:0]  inj_bit,
  input  wire        inj_double,
  input  wire        inj_header,
  output wire        inj_done,
  output reg  [3:0]  events
);

  localparam [10:0] FRAME_MIN = 11'd64,
                    FRAME_MAX = 11'd1522;

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  wire        rd_head_valid;
  wire [47:0] rd_head;
  wire        rd_valid, rd_last;
  wire [15:0] rd_data;
  wire        rd_ready;
  reg         rd_drop;
  wire        rd_parity_error, rd_flush;

  frame_buf #(
    .DEPTH_LOG2 (10),
    .ASYNC      (0)
  ) buffer (
    .wr_clk          (clk),
    .wr_rst          (rst),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_commit       (wr_commit),
    .wr_head         (wr_head),
    .wr_abort        (wr_abort),
    .wr_ready        (wr_ready),
    .wr_free         (wr_free),
    .rd_clk          (clk),
    .rd_rst          (rst),
    .rd_head_valid   (rd_head_valid),
    .rd_head         (rd_head),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .rd_ready        (rd_ready),
    .rd_drop         (rd_drop),
    .rd_fill         (fill),
    .rd_parity_error (rd_parity_error),
    .rd_flush        (rd_flush),
    .inj_arm         (inj_arm),
    .inj_bit         (inj_bit),
    .inj_double      (inj_double),
    .inj_header      (inj_header),
    .inj_done        (inj_done)
  );

  // ==========================================================================
  // Feed state
  // ==========================================================================

  localparam [1:0] WAIT   = 2'd0,
                   FEED   = 2'd1,
                   SETTLE = 2'd2;

  reg  [1:0]  state;
  reg  [1:0]  settle_count;
  reg  [31:0] residence;
  reg  [3:0]  prime_count;
  reg  [10:0] remaining;
  reg         first;
  reg         high_byte;
  reg         source_done;
  reg         bad;

  wire head_good  = rd_head[10:0] >= FRAME_MIN && rd_head[10:0] <= FRAME_MAX;
  wire frame_open = state == WAIT && rd_head_valid && head_good;
  wire primed     = prime_count[3];

  // ==========================================================================
  // Byte window
  // ==========================================================================

  // The window keeps the next eight bytes, so cf_data is the window's oldest
  // byte and every byte sent pushes one more in. Before the first fragment
  // only bytes 0 to 7 enter, because the residence is not known until then.
  // The buffer presents each word until it is taken, and its queue stays
  // ahead of one byte per cycle, so the bytes are read straight from rd_data.
  // Once the frame's last word is taken the pushes are pads of any value.
  wire       push     = state == FEED && (primed ? cf_next : rd_valid);
  wire [7:0] in_byte  = high_byte ? rd_data[15:8] : rd_data[7:0];

  assign rd_ready = push && high_byte && !source_done;

  ptp_fix correction (
    .clk       (clk),
    .rst       (rst),
    .start     (frame_open),
    .length    (rd_head[10:0]),
    .ptp       (rd_head[11]),
    .vlan      (rd_head[12]),
    .residence (residence),
    .push      (push),
    .in_byte   (in_byte),
    .out_byte  (cf_data)
  );

  assign cf_avail     = state == FEED && primed;
  assign cf_remaining = remaining;
  assign cf_first     = first;
  assign cf_bad       = bad;

  wire last_sent = cf_next && remaining == 11'd1;

  // ==========================================================================
  // Control
  // ==========================================================================

  // The header stays in rd_head until the frame's last word is taken, which
  // is long after the first fragment, so the stamp is read from it there.
  always @(posedge clk)
    if (cf_take && first)
      residence <= slot_time - rd_head[47:16];

  always @(posedge clk) begin
    if (rst) begin
      state       <= WAIT;
      rd_drop     <= 1'b0;
      first       <= 1'b0;
      remaining   <= 11'd0;
      prime_count <= 4'd0;
      events      <= 4'd0;
    end else begin
      rd_drop <= 1'b0;
      events  <= {rd_parity_error, rd_flush, last_sent && bad, last_sent && !bad};

      // Parity error in any data word marks the frame for K30.7
      if (rd_parity_error)
        bad <= 1'b1;
      if (push)
        high_byte <= !high_byte;
      if (rd_ready && rd_valid && rd_last)
        source_done <= 1'b1;
      if (push && !primed)
        prime_count <= prime_count + 4'd1;
      if (cf_next)
        remaining <= remaining - 11'd1;
      if (cf_take)
        first <= 1'b0;

      case (state)
        WAIT:
          if (rd_head_valid) begin
            remaining   <= rd_head[10:0];
            prime_count <= 4'd0;
            high_byte   <= 1'b0;
            source_done <= 1'b0;
            bad         <= 1'b0;
            first       <= 1'b1;
            if (head_good) begin
              state <= FEED;
            end else begin
              // Length corrupted past the parity check, so the frame is dropped as in a flush
              rd_drop      <= 1'b1;
              events[2]    <= 1'b1;
              state        <= SETTLE;
              settle_count <= 2'd2;
            end
          end

        FEED:
          if (last_sent)
            state <= WAIT;

        // The buffer may show the dropped header for a cycle or two
        default: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0)
            state <= WAIT;
        end
      endcase
    end
  end

endmodule
