// ----------------------------------------------------------------------------
// rgmii_rx.v  RGMII receive half, pins to receive FIFO
// ----------------------------------------------------------------------------

module rgmii_rx #(
  parameter PORT = 0
) (
  input  wire        rxc,
  input  wire [3:0]  rxd,
  input  wire        rx_ctl,

  input  wire        mac_tx_clk,
  input  wire        mac_rst,
  input  wire [31:0] mac_time,

  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        enable,
  input  wire        port_reset,
  input  wire        delay_load,
  input  wire        delay_move,
  input  wire        delay_direction,
  output wire        delay_limit,

  output wire        rd_head_valid,
  output wire [47:0] rd_head,
  output wire        rd_valid,
  output wire [15:0] rd_data,
  output wire        rd_last,
  input  wire        rd_ready,
  input  wire        rd_drop,
  output wire [11:0] fill,
  output wire        clock_ok,

  input  wire        inj_arm,
  input  wire [4:0]  inj_bit,
  input  wire        inj_double,
  input  wire        inj_header,
  output reg         inj_done,

  output reg  [7:0]  events,
  output reg         bytes_valid,
  output reg  [10:0] bytes
);

  localparam [31:0] RESIDUE    = 32'hDEBB20E3;
  localparam [11:0] LENGTH_MIN = 12'd64;
  localparam [11:0] LENGTH_MAX = 12'd1522;

  // nextpnr loads 39 taps into a DELAYF in SCLK_CENTERED mode, and a load
  // pulse returns to them
  localparam integer DELAY_BUILT_IN = 39;

  // The SFD toggle changes two RXC periods after the RXC edge of the SFD's
  // first nibble (IDDRX1F, toggle). The first mac_tx_clk edge after it takes
  // it 0 to 8 ns later, and the stamp reads mac_time of the next edge.
  // 16 + 8 + 4 ns puts the edge in the middle of that window, so the stamp
  // error lies in (-4, +4] ns. The built-in data delay stands for the RXC
  // insertion from the pin to the IOLOGIC, so it is added to refer the stamp
  // to the pin. Taps moved later are not followed here.
  localparam [31:0] STAMP_LATENCY = 32'd28 + (DELAY_BUILT_IN * 25 + 500) / 1000;

  localparam S_WAIT  = 3'd0;
  localparam S_IDLE  = 3'd1;
  localparam S_FRAME = 3'd3;

  localparam OP_WORD   = 2'd1;
  localparam OP_COMMIT = 2'd2;
  localparam OP_ABORT  = 2'd3;

  // ==========================================================================
  // Pins
  // ==========================================================================

  wire [4:0] pin_in = {rx_ctl, rxd};
  wire [4:0] rise_bits;
  wire [4:0] fall_bits;
  wire [4:0] delay_flags;

  // ---- Data delay control, core_clk ----------------------------------------

  // A core reset loads the built-in delay, as the register file clears its
  // step count. DIRECTION is registered with MOVE, so it is settled a cycle
  // before the falling MOVE edge that takes it.
  reg       delay_load_n;
  reg       delay_step;
  reg       delay_down;
  reg [4:0] delay_flag_meta;
  reg [4:0] delay_flag_sync;

  // Each flag is synchronized alone, because their OR could glitch
  always @(posedge core_clk) begin
    delay_load_n    <= ~(core_rst | delay_load);
    delay_step      <= delay_move & ~core_rst;
    delay_down      <= delay_direction;
    delay_flag_meta <= delay_flags;
    delay_flag_sync <= delay_flag_meta;
  end

  assign delay_limit = |delay_flag_sync;

  // ---- Delay and capture ---------------------------------------------------

  // No DEL_VALUE is given, because nextpnr takes a given one over the mode
  genvar p;
  generate
    for (p = 0; p < 5; p = p + 1) begin : pin
      wire delayed;

      DELAYF #(
        .DEL_MODE ("SCLK_CENTERED")
      ) delay (
        .A         (pin_in[p]),
        .LOADN     (delay_load_n),
        .MOVE      (delay_step),
        .DIRECTION (delay_down),
        .Z         (delayed),
        .CFLAG     (delay_flags[p])
      );

      IDDRX1F capture (
        .D    (delayed),
        .SCLK (rxc),
        .RST  (1'b0),
        .Q0   (rise_bits[p]),
        .Q1   (fall_bits[p])
      );
    end
  endgenerate

  // Rising edge: low nibble and RX_DV. Falling edge: high nibble and RX_DV ^ RX_ER.
  // The IDDRX1F outputs are registers at the pins. The SFD search and the
  // state machine use them directly, and the CRC only through a fabric
  // register.
  wire [4:0] line_rise = rise_bits;
  wire [4:0] line_fall = fall_bits;
  reg  [4:0] rise_last;

  always @(posedge rxc)
    rise_last <= line_rise;

  // ---- Nibble pairing ------------------------------------------------------

  // Q1 is taken to hold the falling edge after Q0's rising edge (early
  // pairing), but it may hold the one before it, and then a byte's high
  // nibble comes with the next Q0 (late pairing). Both pairings are
  // searched for an SFD, and each frame is read in the pairing it was found
  // in, so the receiver does not depend on the IDDRX1F's edge order.
  wire       early_dv   = line_rise[4];
  wire       early_er   = line_rise[4] ^ line_fall[4];
  wire [7:0] early_byte = {line_fall[3:0], line_rise[3:0]};

  wire       late_dv    = rise_last[4];
  wire       late_er    = rise_last[4] ^ line_fall[4];
  wire [7:0] late_byte  = {line_fall[3:0], rise_last[3:0]};

  reg        pair_late;

  wire       line_dv    = pair_late ? late_dv : early_dv;
  wire       line_er    = pair_late ? late_er : early_er;
  wire [7:0] line_byte  = pair_late ? late_byte : early_byte;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // ---- Port reset hold, core_clk -------------------------------------------

  reg [3:0] port_hold_count;
  reg       port_hold;

  always @(posedge core_clk)
    if (core_rst) begin
      port_hold_count <= 4'd0;
      port_hold       <= 1'b0;
    end else if (port_reset) begin
      port_hold_count <= 4'd15;
      port_hold       <= 1'b1;
    end else if (port_hold_count != 4'd0)
      port_hold_count <= port_hold_count - 4'd1;
    else
      port_hold <= 1'b0;

  // ---- RXC loss, mac_tx_clk ------------------------------------------------

  // Bit 1 of a free-running count changes every second RXC period, which
  // mac_tx_clk samples without aliasing.
  reg [1:0] rxc_count;
  reg [2:0] rxc_sample;
  reg [5:0] rxc_quiet;
  reg       rxc_lost;
  wire      fifo_rst;

  always @(posedge rxc)
    if (fifo_rst)
      rxc_count <= 2'd0;
    else
      rxc_count <= rxc_count + 2'd1;

  always @(posedge mac_tx_clk) begin
    rxc_sample <= {rxc_sample[1:0], rxc_count[1]};
    if (mac_rst) begin
      rxc_quiet <= 6'd0;
      rxc_lost  <= 1'b0;
    end else if (rxc_sample[2] != rxc_sample[1]) begin
      rxc_quiet <= 6'd0;
      rxc_lost  <= 1'b0;
    end else if (rxc_quiet == 6'd63)
      rxc_lost <= 1'b1;
    else
      rxc_quiet <= rxc_quiet + 6'd1;
  end

  // ---- Reset synchronizers into rxc ----------------------------------------

  // Each request has a synchronizer of its own, so none samples an OR of
  // flops that change together, and the core reset copy still reaches RXC
  // while core_clk is stopped. Both resets are synchronous in rxc, so they
  // take effect only while RXC runs. The FIFO request is therefore held until
  // the write side has been seen in reset, and the read side is held below
  // until then, so a port whose RXC starts after the core reset still resets
  // its write side. The receiver is held with the FIFO write side, so no
  // frame starts into a FIFO that is still in reset.
  reg       fifo_reset_hold;
  reg [1:0] fifo_reset_sync;
  reg [1:0] rx_reset_sync;
  reg [1:0] rx_hold_sync;
  reg [1:0] rx_lost_sync;

  always @(posedge rxc) begin
    fifo_reset_sync <= {fifo_reset_sync[0], fifo_reset_hold};
    rx_reset_sync   <= {rx_reset_sync[0], core_rst};
    rx_hold_sync    <= {rx_hold_sync[0], port_hold};
    rx_lost_sync    <= {rx_lost_sync[0], rxc_lost};
  end

  assign fifo_rst = fifo_reset_sync[1];
  wire   rx_rst   = rx_reset_sync[1] | rx_hold_sync[1] | rx_lost_sync[1] | fifo_rst;

  // ---- FIFO read side hold, core_clk ---------------------------------------

  reg [1:0] wr_reset_seen;
  reg       rd_hold;
  reg       rd_hold_armed;

  // rd_hold is set through its data input, because with a set of its own
  // it was placed across the die from the port
  always @(posedge core_clk) begin
    wr_reset_seen   <= {wr_reset_seen[0], fifo_rst};
    fifo_reset_hold <= core_rst || (rd_hold && !rd_hold_armed);
    rd_hold         <= core_rst || wr_reset_seen[1] || (rd_hold && !rd_hold_armed);
    if (core_rst)
      rd_hold_armed <= 1'b0;
    else if (wr_reset_seen[1])
      rd_hold_armed <= 1'b1;
  end

  wire rd_rst = core_rst | rd_hold;

  // ==========================================================================
  // Enable and SFD stamp
  // ==========================================================================

  reg [1:0] enable_sync;

  always @(posedge rxc)
    enable_sync <= {enable_sync[0], enable};

  wire rx_enable = enable_sync[1];

  // ---- SFD toggle to mac_tx_clk and the stamp back -------------------------

  // The mac_tx_clk side has no reset and follows the toggle, and the stamp
  // returns with the toggle value it belongs to, so a mac_tx_clk reset alone
  // makes no false stamp event.
  reg        sfd_toggle;
  reg [2:0]  sfd_sample;
  reg [31:0] stamp_value;

  always @(posedge mac_tx_clk) begin
    sfd_sample <= {sfd_sample[1:0], sfd_toggle};
    if (sfd_sample[2] != sfd_sample[1])
      stamp_value <= mac_time - STAMP_LATENCY;
  end

  wire       stamp_toggle = sfd_sample[2];
  reg [2:0]  return_sample;
  reg [31:0] returned_stamp;

  always @(posedge rxc) begin
    return_sample <= {return_sample[1:0], stamp_toggle};
    if (return_sample[2] != return_sample[1])
      returned_stamp <= stamp_value;
  end

  // ==========================================================================
  // Receive state machine
  // ==========================================================================

  reg [2:0]  state;
  reg [11:0] count;
  reg        has_word;
  reg        below_min;
  reg        below_max;
  reg        at_max;
  reg        er_seen;
  reg        oversize;
  reg        full;
  reg        commit_pending;
  reg [47:0] commit_head;

  wire       ptp;
  wire       vlan;

  // ---- SFD search ----------------------------------------------------------

  // A pairing stays open while RX_DV has brought only clean preamble bytes.
  // The late pairing opens only on a burst whose first early byte shows
  // RX_ER, which is how the idle byte's falling half looks in that pairing,
  // so a clean frame in the early pairing is never taken late. One whose
  // first preamble byte does carry RX_ER is taken late and fails its FCS.
  reg early_open;
  reg late_open;

  always @(posedge rxc) begin
    early_open <= !early_dv || (early_open && !early_er && early_byte == 8'h55);
    late_open  <= late_dv ? late_open && !late_er && late_byte == 8'h55
                          : early_dv && early_er;
  end

  wire early_sfd  = early_open && early_dv && !early_er && early_byte == 8'hD5;
  wire late_sfd   = late_open && late_dv && !late_er && late_byte == 8'hD5;
  wire sfd_found  = state == S_IDLE && (early_sfd || late_sfd) && rx_enable && !rx_rst;

  wire frame_byte = state == S_FRAME && line_dv && !rx_rst;
  wire frame_end  = state == S_FRAME && !line_dv && !rx_rst;

  always @(posedge rxc)
    if (sfd_found)
      pair_late <= !early_sfd;

  // ---- Frame check sequence ------------------------------------------------

  // The CRC takes its byte from a fabric register beside it, not from the
  // IDDRX1F, and crc_good is decided in the cycle after frame_end. It runs
  // free outside frames, because only its value after a frame's last byte
  // is used.
  reg  [7:0]  crc_byte;
  reg         crc_start;
  reg  [31:0] crc;
  reg         crc_good;
  reg  [7:0]  low_byte;
  wire [31:0] crc_next;

  crc32_byte fcs (
    .crc  (crc),
    .data (crc_byte),
    .next (crc_next)
  );

  always @(posedge rxc) begin
    crc_byte  <= line_byte;
    low_byte  <= crc_byte;
    crc_start <= sfd_found;
    crc       <= crc_start ? 32'hFFFFFFFF : crc_next;
    crc_good  <= crc_next == RESIDUE;
  end

  always @(posedge rxc)
    if (fifo_rst)
      sfd_toggle <= 1'b0;
    else if (sfd_found)
      sfd_toggle <= ~sfd_toggle;

  ptp_parse parse (
    .clk    (rxc),
    .rst    (rx_rst),
    .start  (sfd_found),
    .valid  (frame_byte),
    .data   (line_byte),
    .ptp    (ptp),
    .vlan   (vlan)
  );

  // ---- Write queue in front of frame_buf -----------------------------------

  // Holds words across the three cycles of a header write-back. Every push
  // shifts the whole queue, so its flip-flops share one enable, and the
  // oldest entry sits at queue_count - 1.
  reg  [71:0] queue;
  reg  [2:0]  queue_count;
  reg  [2:0]  queue_words;

  wire [1:0]  queue_oldest = queue_count[1:0] - 2'd1;
  wire [17:0] queue_head   = queue[18 * queue_oldest +: 18];

  wire [11:0] fb_wr_free;

  // frame_buf inputs are registered. A commit is followed by the three
  // cycles of its header write-back, in which nothing is presented, so
  // wr_ready is known ahead and is not needed.
  reg         fb_valid;
  reg         fb_commit;
  reg         fb_abort;
  reg  [15:0] fb_data;
  reg  [1:0]  write_back;

  wire [1:0]  queue_op   = queue_head[17:16];
  wire        queue_pop  = queue_count != 3'd0 && write_back == 2'd0;

  // wr_free counts the words left for the frame and its header, so a word
  // needs its own place, the header's three and those still queued or
  // staged. The free count and the limit are registered, so the decision
  // is two cycles old, and one more word is held back for a push in those
  // cycles.
  reg  [11:0] free_seen;
  reg  [3:0]  free_limit;
  reg         room;
  reg         staged;
  reg  [17:0] staged_entry;

  wire        staged_word = staged && staged_entry[17:16] == OP_WORD;

  always @(posedge rxc) begin
    free_seen  <= fb_wr_free;
    free_limit <= {1'b0, queue_words} + {3'd0, fb_valid} + {3'd0, staged_word} + 4'd4;
    room       <= free_seen[11:4] != 8'd0 || free_seen[3:0] > free_limit;
  end

  // ---- Frame outcome -------------------------------------------------------

  // The outcome is taken in the cycle after frame_end, when crc_good has
  // the last byte. The frame's flags and count still hold then, because an
  // SFD in that cycle clears them only at its end.
  reg frame_end_seen;

  always @(posedge rxc)
    frame_end_seen <= frame_end;

  // Length comparisons are registered flags of the byte count
  wire in_buffer = !oversize && !full;
  wire word_due  = frame_byte && count[0] && in_buffer && below_max;
  wire word_full = word_due && !room;
  wire too_long  = frame_byte && at_max;

  // Each frame is counted once. A full FIFO is counted only for a frame that
  // would otherwise have been good.
  wire end_runt  = frame_end_seen && below_min;
  wire end_long  = frame_end_seen && !end_runt && oversize;
  wire end_bad   = frame_end_seen && !end_runt && !oversize && (er_seen || !crc_good);
  wire end_good  = frame_end_seen && !end_runt && !oversize && !end_bad;
  wire end_full  = end_good && (full || (count[0] && !room));
  wire end_ok    = end_good && !end_full;

  // A frame cut by a reset is counted as an error
  wire cut       = rx_rst && state == S_FRAME;

  // The cases below never meet in one cycle, so the entry is built from
  // gates rather than a priority chain, which kept a constant on one bit of
  // the staged entry and gave it a reset of its own
  wire        is_commit  = commit_pending || (end_ok && !count[0]);
  wire        is_word    = (word_due && room) || (end_ok && count[0]);
  wire        aborting   = cut || word_full || too_long || end_runt || end_bad || end_full;
  wire        push       = is_commit || is_word || (aborting && in_buffer && has_word);
  wire [15:0] push_word  = {line_byte & {8{!frame_end_seen}},
                            frame_end_seen ? low_byte : crc_byte};
  wire [17:0] push_entry = {!is_word, !is_commit, push_word};

  // In reset the state follows RX_DV alone, so a frame whose first byte
  // arrives in the first cycle after the reset is taken whole
  always @(posedge rxc)
    if (rx_rst)
      state <= early_dv ? S_WAIT : S_IDLE;
    else if (sfd_found)
      state <= S_FRAME;
    else if ((state == S_WAIT && !early_dv) || (state == S_FRAME && !line_dv))
      state <= S_IDLE;

  wire [11:0] count_next = count + 12'd1;

  always @(posedge rxc) begin
    if (sfd_found) begin
      count     <= 12'd0;
      has_word  <= 1'b0;
      below_min <= 1'b1;
      below_max <= 1'b1;
      at_max    <= 1'b0;
      er_seen   <= 1'b0;
      oversize  <= 1'b0;
      full      <= 1'b0;
    end else if (frame_byte) begin
      if (count != 12'hFFF) begin
        count     <= count_next;
        has_word  <= count_next > 12'd1;
        below_min <= count_next < LENGTH_MIN;
        below_max <= count_next < LENGTH_MAX;
        at_max    <= count_next == LENGTH_MAX;
      end
      er_seen   <= er_seen | line_er;
      if (too_long)
        oversize <= 1'b1;
      if (word_full)
        full <= 1'b1;
    end

    commit_pending <= end_ok && count[0];
  end

  // ---- Header --------------------------------------------------------------

  // A good frame is at least 64 bytes, far longer than the stamp's round
  // trip, so returned_stamp holds its own stamp at end_ok. The next SFD can
  // come in that cycle, but its stamp returns several cycles later. A frame
  // found in the late pairing saw its SFD one RXC period later than the
  // early pairing would, which is taken off its stamp.
  reg end_ok_seen;

  always @(posedge rxc) begin
    end_ok_seen <= end_ok;
    if (end_ok)
      commit_head <= {returned_stamp - {28'd0, pair_late, 3'd0}, 2'b00, 1'b0, vlan, ptp, count[10:0]};
  end

  // ---- Queue ---------------------------------------------------------------

  // A push is staged in a register first, so the frame's outcome logic ends
  // at a flip-flop beside the byte counter and the queue's enables start at
  // one. Pushes keep their order and are at most one per cycle, and the
  // staged word counts against the free space above.
  always @(posedge rxc) begin
    staged       <= push && !fifo_rst;
    staged_entry <= push_entry;
  end

  always @(posedge rxc) begin
    if (staged)
      queue <= {queue[53:0], staged_entry};
    if (fifo_rst) begin
      queue_count <= 3'd0;
      queue_words <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, staged} - {2'd0, queue_pop};
      queue_words <= queue_words + {2'd0, staged_word}
                                 - {2'd0, queue_pop && queue_op == OP_WORD};
    end
  end

  always @(posedge rxc) begin
    fb_data <= queue_head[15:0];
    if (fifo_rst) begin
      fb_valid   <= 1'b0;
      fb_commit  <= 1'b0;
      fb_abort   <= 1'b0;
      write_back <= 2'd0;
    end else begin
      fb_valid  <= queue_pop && queue_op == OP_WORD;
      fb_commit <= queue_pop && queue_op == OP_COMMIT;
      fb_abort  <= queue_pop && queue_op == OP_ABORT;
      if (queue_pop && queue_op == OP_COMMIT)
        write_back <= 2'd3;
      else if (write_back != 2'd0)
        write_back <= write_back - 2'd1;
    end
  end

  // ==========================================================================
  // Receive FIFO
  // ==========================================================================

  reg  [1:0] inj_arm_sync;
  wire       fb_head_valid;
  wire       fb_rd_valid;
  wire       fb_inj_done;
  wire       fb_parity_error;
  wire       fb_flush;

  always @(posedge rxc)
    inj_arm_sync <= {inj_arm_sync[0], inj_arm};

  frame_buf #(
    .DEPTH_LOG2 (11),
    .ASYNC      (1)
  ) fifo (
    .wr_clk          (rxc),
    .wr_rst          (fifo_rst),
    .wr_valid        (fb_valid & ~fifo_rst),
    .wr_data         (fb_data),
    .wr_commit       (fb_commit & ~fifo_rst),
    .wr_head         (commit_head),
    .wr_abort        (fb_abort & ~fifo_rst),
    .wr_ready        (),
    .wr_free         (fb_wr_free),
    .rd_clk          (core_clk),
    .rd_rst          (rd_rst),
    .rd_head_valid   (fb_head_valid),
    .rd_head         (rd_head),
    .rd_valid        (fb_rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .rd_ready        (rd_ready),
    .rd_drop         (rd_drop),
    .rd_fill         (fill),
    .rd_parity_error (fb_parity_error),
    .rd_flush        (fb_flush),
    .inj_arm         (inj_arm_sync[1]),
    .inj_bit         (inj_bit),
    .inj_double      (inj_double),
    .inj_header      (inj_header),
    .inj_done        (fb_inj_done)
  );

  // The read port shows nothing in a reset cycle, before the FIFO registers clear
  assign rd_head_valid = fb_head_valid & ~rd_rst;
  assign rd_valid      = fb_rd_valid & ~rd_rst;

  // ==========================================================================
  // Events to core_clk
  // ==========================================================================

  // ---- Good frames, toggle with length -------------------------------------

  // A good frame is at least 64 bytes, so the length register is held for
  // far longer than the three core_clk cycles the toggle needs.
  reg        good_toggle;
  reg [10:0] good_length;
  reg        good_ptp;
  reg        inj_toggle;

  always @(posedge rxc)
    if (fifo_rst) begin
      good_toggle <= 1'b0;
      inj_toggle  <= 1'b0;
    end else begin
      if (end_ok_seen) begin
        good_toggle <= ~good_toggle;
        good_length <= commit_head[10:0];
        good_ptp    <= commit_head[11];
      end
      if (fb_inj_done)
        inj_toggle <= ~inj_toggle;
    end

  // ---- Counted events, gray counters ---------------------------------------

  // Bad frames can end two RXC periods apart, faster than the two core_clk
  // cycles stats needs between strobes of one bit, so each kind is counted
  // in a 4-bit gray counter and drained at one strobe every second cycle.
  wire [3:0] bad_event = {end_full,
                          end_long,
                          end_runt,
                          end_bad | cut};

  wire       core_hold = rd_rst;
  wire [3:0] bad_strobe;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : bad_count
      event_cross counter (
        .src_clk  (rxc),
        .src_rst  (fifo_rst),
        .event_in (bad_event[e]),
        .dst_clk  (core_clk),
        .dst_hold (core_hold),
        .strobe   (bad_strobe[e])
      );
    end
  endgenerate

  // ---- core_clk side -------------------------------------------------------

  reg [2:0] good_sample;
  reg [2:0] inj_sample;
  reg [1:0] lost_sync;

  always @(posedge core_clk) begin
    good_sample <= {good_sample[1:0], good_toggle};
    inj_sample  <= {inj_sample[1:0], inj_toggle};
    lost_sync   <= {lost_sync[0], rxc_lost};

    if (core_hold) begin
      events      <= 8'd0;
      bytes_valid <= 1'b0;
      inj_done    <= 1'b0;
    end else begin
      bytes_valid <= good_sample[2] != good_sample[1];
      if (good_sample[2] != good_sample[1])
        bytes <= good_length;
      inj_done    <= inj_sample[2] != inj_sample[1];
      events      <= {fb_parity_error,
                      good_sample[2] != good_sample[1] && good_ptp,
                      fb_flush,
                      bad_strobe,
                      good_sample[2] != good_sample[1]};
    end
  end

  assign clock_ok = !lost_sync[1];

endmodule
