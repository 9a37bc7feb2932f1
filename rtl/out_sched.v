// ----------------------------------------------------------------------------
// out_sched.v  Output slot scheduler for IQ frames and fragments
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module out_sched (
  input  wire        clk,
  input  wire        rst,

  input  wire        slot_strobe,
  input  wire [31:0] slot_time,
  input  wire        tb_loaded,
  input  wire [31:0] tb_offset_lo,

  input  wire        next_valid,
  input  wire        next_load,
  input  wire [31:0] next_release,
  input  wire [7:0]  next_path,
  input  wire [15:0] next_length,
  input  wire        cur_end_known,
  input  wire [15:0] cur_end_bytes,
  input  wire        cur_end_error,
  input  wire        word_valid,
  input  wire [63:0] word_data,
  input  wire        word_bad,
  output reg         take,
  output reg         pop,
  output reg         finish,

  input  wire        cf_avail,
  input  wire [10:0] cf_remaining,
  input  wire        cf_first,
  input  wire        cf_bad,
  output reg         cf_take,
  input  wire [7:0]  cf_data,
  output reg         cf_next,

  output reg         tx_valid,
  output reg         tx_k,
  output reg  [7:0]  tx_data,

  output reg         rule_violation,
  output reg         sent_event,
  output reg         abort_event,
  output reg         underrun_event,
  output reg         fragment_event,
  output reg         held_event
);

  localparam [1:0] IDLE   = 2'd0,
                   HEADER = 2'd1,
                   BODY   = 2'd2,
                   FRAG   = 2'd3;

  localparam [31:0] LOOKAHEAD    = `FHS_LOOKAHEAD_NS;
  localparam [5:0]  FRAGMENT_MAX = `FHS_FRAGMENT_MAX;

  reg  [1:0]  state;
  reg         gap_needed;
  reg  [2:0]  header_index;
  reg  [15:0] position;
  reg  [31:0] egress;
  reg  [7:0]  frame_path;
  reg  [15:0] frame_length;

  // ==========================================================================
  // Departure and fragment tests
  // ==========================================================================

  wire [31:0] start_gap  = slot_time - next_release;
  wire        frame_due  = next_valid && !start_gap[31];

  // A fragment of n bytes with its start, end and one idle takes n + 3 slots,
  // which must all end by the next visible release time, 20 (n + 3) <= R - t.
  // It starts when one byte fits (R - t >= 80), and each further byte is sent
  // while the byte, the end and the idle still fit (R - t >= 60 in that slot),
  // which gives the largest n. The byte test is the start test taken one slot
  // earlier and registered, so the queue's read handshake does not wait on the
  // subtraction. A header that becomes visible during the fragment has R
  // beyond t + H, later than any 36-byte fragment can reach, so the header
  // visible at each slot gives the same n as the one visible at the start.
  wire        room_start = start_gap[31] &&
                           (!(&start_gap[30:7]) || start_gap[6:0] <= 7'h30);
  wire        frag_fits  = cf_avail && (!next_valid || room_start);

  reg  [5:0]  frag_count;
  reg         frag_last;
  reg         frag_bad;
  reg         frag_room;

  always @(posedge clk)
    if (slot_strobe)
      frag_room <= !next_valid || room_start;

  wire        frag_more  = !frag_last && frag_count != FRAGMENT_MAX && frag_room;

  // ==========================================================================
  // Frame bytes
  // ==========================================================================

  wire [63:0] header_word  = {8'h00, frame_path, egress, frame_length};
  wire [63:0] header_shift = header_word >> {~header_index, 3'd0};
  wire [7:0]  header_byte  = header_shift[7:0];

  // The egress stamp is formed one cycle after the start from registered
  // operands. The offset reaches all twelve outputs across the die, and adding
  // it in the decision cycle put that route and a carry chain in one core_clk
  // period. The stamp bytes leave three slots after the start. The start is
  // decided on a strobe, so the slot time of the last strobe is still the
  // start slot's time in the cycle that uses it. The reader replaces the held
  // header no earlier than that cycle's end, so its release time still serves.
  reg         start_late;
  reg  [31:0] strobe_slot, offset_copy;

  always @(posedge clk) begin
    offset_copy <= tb_loaded ? tb_offset_lo : 32'd0;
    start_late  <= take && !rst;
    if (slot_strobe)
      strobe_slot <= slot_time;
  end

  wire [31:0] departure = strobe_slot + offset_copy;
  wire [31:0] delta     = next_release ^ departure;

  // Byte count of the frame after its header, one cycle behind the end
  // record. The reader holds the header length there until the end is known.
  reg  [15:0] frame_bytes;

  always @(posedge clk)
    frame_bytes <= cur_end_bytes + 16'd4;

  wire [31:0] adjust;
  wire [15:0] crc_offset   = position - frame_length;
  wire        crc_zone     = crc_offset[15:2] == 14'd0;
  wire [63:0] word_shift   = word_data >> {~position[2:0], 3'd0};
  wire [31:0] adjust_shift = adjust >> {crc_offset[1:0], 3'd0};
  wire [7:0]  body_byte    = crc_zone ? word_shift[7:0] ^ adjust_shift[7:0] : word_shift[7:0];

  // ==========================================================================
  // Look-ahead rule
  // ==========================================================================

  // The header held from cycle V needs R >= V + H + P_OUT, with V + P_OUT
  // taken as the pin time of the slot decided at V (last slot time plus 20).
  // A header is handed over a fixed number of cycles after its start symbol
  // reached the input pin, unless the header before it still waits, and that
  // one leaves at its own R, which is at least one minimum frame (1,580 ns,
  // more than H + P_OUT) earlier on the same input. So R >= T_rx + LAT_MIN
  // meets the rule once LAT_MIN covers the fixed delay plus H and P_OUT.
  localparam [31:0] HORIZON = `FHS_SYMBOL_NS + LOOKAHEAD;

  // The rule is the sign of R - t - HORIZON, which the sign of R - t decides
  // unless R - t lies within HORIZON of zero or of 2^31. That window is tested
  // in logic, so the horizon needs no adder of its own.
  wire [31:0] rule_gap  = next_release - strobe_slot;
  wire        rule_late = rule_gap[31] ^ (rule_gap[30:0] < HORIZON[30:0]);

  // ==========================================================================
  // Slot decision
  // ==========================================================================

  localparam [2:0] SEND_IDLE   = 3'd0,
                   SEND_START  = 3'd1,
                   SEND_FRAG   = 3'd2,
                   SEND_HEADER = 3'd3,
                   SEND_BYTE   = 3'd4,
                   SEND_END    = 3'd5,
                   SEND_ABORT  = 3'd6,
                   SEND_CLOSE  = 3'd7;

  reg [2:0] action;

  always @(*) begin
    action = SEND_IDLE;
    case (state)
      IDLE:
        if (!gap_needed && frame_due)
          action = SEND_START;
        else if (!gap_needed && frag_fits)
          action = SEND_FRAG;
      HEADER:
        action = SEND_HEADER;
      BODY:
        if (position >= frame_bytes)
          action = (cur_end_known && !cur_end_error) ? SEND_END : SEND_ABORT;
        else if (!word_valid || (position[2:0] == 3'd0 && word_bad))
          action = SEND_ABORT;
        else
          action = SEND_BYTE;
      FRAG:
        action = frag_more ? SEND_BYTE : SEND_CLOSE;
    endcase
  end

  // Handshakes act in the decision cycle, so the next slot sees their effect
  always @(*) begin
    take    = slot_strobe && action == SEND_START;
    cf_take = slot_strobe && action == SEND_FRAG;
    cf_next = slot_strobe && action == SEND_BYTE && state == FRAG;
    pop     = slot_strobe && action == SEND_BYTE && state == BODY && position[2:0] == 3'd7;
    finish  = slot_strobe && (action == SEND_END || action == SEND_ABORT);
  end

  // ==========================================================================
  // Stamp correction
  // ==========================================================================

  // The stamp change is loaded byte-reversed into a zero CRC register, which
  // then takes one zero byte for each of the 6 + length bytes from the first
  // stamp byte up to the CRC. The steps follow the bytes as they are sent, so
  // the term is complete when the first CRC byte needs it. A header length
  // within three of 2^16 puts CRC bytes at the start of the body, long before
  // 6 + length steps, and for such a frame the register steps every cycle.
  wire length_wraps = &frame_length[15:2] && frame_length[1:0] != 2'd0;
  wire adjust_step  = length_wraps ||
                      (slot_strobe && state == HEADER && header_index[2:1] != 2'd0) ||
                      (slot_strobe && state == BODY && action == SEND_BYTE && !crc_zone);

  crc_zero_steps stamp_steps (
    .clk    (clk),
    .rst    (rst),
    .start  (start_late),
    .delta  (delta),
    .step   (adjust_step),
    .adjust (adjust)
  );

  // ==========================================================================
  // Slot state and transmit register
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      gap_needed     <= 1'b0;
      tx_valid       <= 1'b0;
      tx_k           <= 1'b1;
      tx_data        <= `FHS_K_IDLE;
      rule_violation <= 1'b0;
      sent_event     <= 1'b0;
      abort_event    <= 1'b0;
      underrun_event <= 1'b0;
      fragment_event <= 1'b0;
      held_event     <= 1'b0;
    end else begin
      sent_event     <= 1'b0;
      abort_event    <= 1'b0;
      underrun_event <= 1'b0;
      fragment_event <= 1'b0;
      held_event     <= 1'b0;
      tx_valid       <= slot_strobe;
      rule_violation <= next_load && rule_late;

      if (start_late)
        egress <= departure;

      if (slot_strobe) begin
        tx_k           <= 1'b1;
        tx_data        <= `FHS_K_IDLE;
        if (state == IDLE)
          gap_needed <= 1'b0;

        case (action)
          // A start more than one symbol after R was held by the frame ahead
          SEND_START: begin
            held_event   <= |start_gap[30:5] || start_gap[4:0] > `FHS_SYMBOL_NS;
            tx_data      <= `FHS_K_IQ_START;
            frame_path   <= next_path;
            frame_length <= next_length;
            header_index <= 3'd0;
            state        <= HEADER;
          end

          SEND_FRAG: begin
            tx_data    <= cf_first ? `FHS_K_CF_FIRST : `FHS_K_CF_NEXT;
            frag_count <= 6'd0;
            frag_last  <= 1'b0;
            state      <= FRAG;
          end

          SEND_HEADER: begin
            tx_k         <= 1'b0;
            tx_data      <= header_byte;
            header_index <= header_index + 3'd1;
            position     <= 16'd0;
            if (header_index == 3'd7)
              state <= BODY;
          end

          SEND_BYTE: begin
            tx_k <= 1'b0;
            if (state == FRAG) begin
              tx_data    <= cf_data;
              frag_count <= frag_count + 6'd1;
              frag_last  <= cf_remaining == 11'd1;
              frag_bad   <= cf_bad;
            end else begin
              tx_data  <= body_byte;
              position <= position + 16'd1;
            end
          end

          SEND_END: begin
            tx_data    <= `FHS_K_END;
            sent_event <= 1'b1;
            gap_needed <= 1'b1;
            state      <= IDLE;
          end

          // Underrun is a missing word, or a frame whose end is still unknown
          SEND_ABORT: begin
            tx_data        <= `FHS_K_ABORT;
            abort_event    <= 1'b1;
            underrun_event <= (position < frame_bytes) ? !word_valid : !cur_end_known;
            gap_needed     <= 1'b1;
            state          <= IDLE;
          end

          // The queue's parity verdict is final by the last byte of the frame
          SEND_CLOSE: begin
            tx_data        <= !frag_last ? `FHS_K_END :
                              frag_bad   ? `FHS_K_ABORT : `FHS_K_END_LAST;
            fragment_event <= 1'b1;
            gap_needed     <= 1'b1;
            state          <= IDLE;
          end

          default: ;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  /* verilator coverage_off */

  // Held release time in the cycle after a take
  reg [31:0] release_taken;

  always @(posedge clk) begin
    if (take)
      release_taken <= next_release;
    if (!rst && start_late && next_release !== release_taken) begin
      $display("%0t out_sched: held release time replaced in the cycle after the take", $time);
      $stop;
    end
  end

  /* verilator coverage_on */
`endif

endmodule
