// ----------------------------------------------------------------------------
// out_port_bank_tb.sv  Output port with banked settings
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`include "fhs_defs.vh"

module out_port_bank_tb;

  localparam int OUTPUT     = 5;
  localparam int LANE_DELAY = 256;     // start symbol at the pin to sop beat
  localparam int TX_T0      = 144;     // pin time of slot 0
  localparam int LAT_MIN    = `FHS_LAT_MIN_NS;
  localparam int SPAN       = `FHS_SPAN_NS;
  localparam int MAX_FRAMES = 512;
  localparam int MAX_BYTES  = 8 + 2048 + 4 + 600;

  // ==========================================================================
  // Clock, reset, local count and slot grid
  // ==========================================================================

  bit          clk = 0;
  bit          rst = 1;
  longint      cycle = 0;
  logic        slot_strobe = 0;
  logic [31:0] slot_time = 0;
  longint      slot_count = 0;

  always #8000 clk = !clk;

  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
    if (rst) begin
      slot_strobe <= 1'b0;
      slot_count  <= 0;
    end else begin
      slot_strobe <= ((cycle + 1) % 5) != 4;
      if (((cycle + 1) % 5) != 4) begin
        slot_time  <= 32'(TX_T0 + 20 * slot_count);
        slot_count <= slot_count + 1;
      end
    end
  end

  function automatic longint now_ns();
    return 16 * cycle;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [35:0] lane = '0;
  logic [1:0]  cfg_enable = 2'b11, cfg_mode = 2'b00;
  logic [31:0] latency [2] = '{2000, 2000};
  logic        tb_loaded = 0;
  logic [31:0] tb_offset_lo = 0;
  wire         inj_done, q_wr_ready, q_inj_done;
  wire  [10:0] q_wr_free, q_fill;
  wire  [3:0]  q_events;
  wire         tx_valid, tx_k;
  wire  [7:0]  tx_data;
  wire  [11:0] fill_words;
  wire         rule_violation;
  wire  [15:0] events;
  wire         lost_start, held_frame;

  out_port #(.OUTPUT(OUTPUT)) dut (
    .core_clk       (clk),
    .core_rst       (rst),
    .lane           (lane),
    .cfg_enable     (cfg_enable),
    .cfg_mode       (cfg_mode),
    .cfg_latency    ({latency[1], latency[0]}),
    .tb_loaded      (tb_loaded),
    .tb_offset_lo   (tb_offset_lo),
    .slot_strobe    (slot_strobe),
    .slot_time      (slot_time),
    .inj_arm        (1'b0),
    .inj_bit        (7'd0),
    .inj_double     (1'b0),
    .inj_header     (1'b0),
    .inj_done       (inj_done),
    .q_wr_valid     (1'b0),
    .q_wr_data      (16'd0),
    .q_wr_commit    (1'b0),
    .q_wr_head      (48'd0),
    .q_wr_abort     (1'b0),
    .q_wr_ready     (q_wr_ready),
    .q_wr_free      (q_wr_free),
    .q_fill         (q_fill),
    .q_inj_arm      (1'b0),
    .q_inj_done     (q_inj_done),
    .q_events       (q_events),
    .tx_valid       (tx_valid),
    .tx_k           (tx_k),
    .tx_data        (tx_data),
    .fill_words     (fill_words),
    .rule_violation (rule_violation),
    .events         (events),
    .lost_start     (lost_start),
    .held_frame     (held_frame)
  );

  // ==========================================================================
  // Checks and counts
  // ==========================================================================

  int    errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t ns: %s", $time / 1000, message);
  endtask

  int event_count [16];
  int lost_count = 0, held_count = 0, violations = 0;

  always @(posedge clk)
    if (!rst) begin
      for (int b = 0; b < 16; b++)
        if (events[b]) event_count[b]++;
      if (lost_start) lost_count++;
      if (held_frame) held_count++;
      if (rule_violation) violations++;
    end

  function automatic longint ceil_slot(input longint t);
    if (t <= TX_T0) return TX_T0;
    return TX_T0 + 20 * ((t - TX_T0 + 19) / 20);
  endfunction

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  typedef struct {
    int     path;
    bit     bank;
    longint release_at;
    bit     abort;
    bit     optional;
  } expect_t;

  expect_t expected [MAX_FRAMES];
  int      expected_count = 0;
  int      checked_index  = 0;
  int      frames_seen    = 0;
  int      held_expected  = 0;

  // ==========================================================================
  // Lane driver
  // ==========================================================================

  // Each frame starts in the cycle given, and its beats skip every fifth
  // cycle at a phase set by its path, so two frames can follow at any
  // distance as they do when the crossbar moves between lanes, and a gap can
  // fall anywhere in the header
  logic [7:0] frame_bytes [MAX_BYTES];
  longint     last_end_cycle = 0;

  task automatic to_cycle(input longint target);
    if (cycle > target)
      fail($sformatf("stimulus for cycle %0d came late", target));
    while (cycle < target) @(posedge clk);
  endtask

  // Release time by the rule of section 7.1 with the bank's own settings
  function automatic longint release_of(input bit bank, input longint t_rx, input longint launch);
    longint r_prog = cfg_mode[bank] ? launch + latency[bank] : t_rx + latency[bank];
    longint diff   = (r_prog - t_rx) & 64'hFFFFFFFF;
    return (diff > SPAN || diff < LAT_MIN) ? t_rx + LAT_MIN : r_prog;
  endfunction

  // Frame on the lane from cycle first. stop_after ends the lane after that
  // many body bytes without an end beat. taken is cleared for a frame the
  // writer must not accept.
  task automatic send(input longint first, input int path, input int length, input bit bank,
                      input longint launch_offset = 0, input logic [2:0] status = `FHS_ST_GOOD,
                      input int stop_after = -1, input bit optional = 0);
    longint      t_rx, launch;
    logic [63:0] aux;
    int          total = 8 + length + 4;
    int          n = 0;
    bit          taken;

    to_cycle(first);
    t_rx   = now_ns() - LANE_DELAY;
    launch = t_rx + launch_offset;
    aux    = {32'(t_rx), 32'(launch)};
    frame_bytes[0] = 8'h00;
    frame_bytes[1] = 8'(path);
    {frame_bytes[2], frame_bytes[3], frame_bytes[4], frame_bytes[5]} = 32'(launch);
    frame_bytes[6] = 8'(length >> 8);
    frame_bytes[7] = 8'(length);
    for (int k = 0; k < length + 4; k++)
      frame_bytes[8 + k] = 8'((path * 131 + k * 7) % 256);
    if (stop_after >= 0)
      total = 8 + stop_after;

    taken = cfg_enable[bank] && !(cfg_mode[bank] && !tb_loaded);
    if (taken || optional) begin
      expected[expected_count] = '{path, bank, release_of(bank, t_rx, launch), status != `FHS_ST_GOOD,
                                   optional};
      expected_count++;
    end

    for (longint c = first; ; c++) begin
      if (c > first && (c - first + path) % 5 == 4)
        lane <= {bank, 35'd0};
      else if (n < total) begin
        lane <= {bank, 1'b1, n == 0, 1'b0, frame_bytes[n], 3'd0, (n < 8) ? aux[63 - 8 * n -: 8] : 8'h00,
                 12'(1 << OUTPUT), tb_loaded};
        n++;
      end else if (stop_after >= 0) begin
        break;
      end else begin
        lane <= {bank, 1'b1, 1'b0, 1'b1, 8'h00, status, 8'h00, 12'(1 << OUTPUT), 1'b0};
        last_end_cycle = c;
        @(posedge clk);
        break;
      end
      @(posedge clk);
    end
    lane <= {bank, 35'd0};
  endtask

  task automatic drain(input int wait_ns);
    repeat (wait_ns / 16) @(posedge clk);
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  logic [31:0] tx_slot_time;
  always @(posedge clk)
    if (slot_strobe) tx_slot_time <= slot_time;

  bit         in_frame = 0;
  logic [7:0] out_bytes [MAX_BYTES];
  int         out_count;
  longint     start_slot;
  longint     last_iq_end = -1000;

  task automatic check_frame(input bit aborted);
    expect_t e;
    longint  departure;
    while (checked_index < expected_count && expected[checked_index].optional &&
           expected[checked_index].path != out_bytes[1])
      checked_index++;
    if (checked_index >= expected_count) begin
      fail($sformatf("unexpected frame path %0d", out_bytes[1]));
      return;
    end
    e = expected[checked_index];
    checked_index++;
    frames_seen++;
    if (out_bytes[1] != 8'(e.path))
      fail($sformatf("frame path %0d, expected %0d", out_bytes[1], e.path));
    departure = ceil_slot((e.release_at > last_iq_end + 40) ? e.release_at : last_iq_end + 40);
    if (!e.optional && start_slot != departure)
      fail($sformatf("path %0d of bank %0d left at %0d, expected %0d (R %0d)", e.path, e.bank,
                     start_slot, departure, e.release_at));
    if (!e.optional && start_slot > e.release_at + 20)
      held_expected++;
    if ({out_bytes[2], out_bytes[3], out_bytes[4], out_bytes[5]} !=
        32'(start_slot) + (tb_loaded ? tb_offset_lo : 32'd0))
      fail($sformatf("path %0d stamp %h", e.path, {out_bytes[2], out_bytes[3], out_bytes[4], out_bytes[5]}));
    if (!e.optional && aborted != e.abort)
      fail($sformatf("path %0d ended with %s", e.path, aborted ? "K30.7" : "K29.7"));
  endtask

  always @(posedge clk) begin
    if (rst) begin
      in_frame    = 0;
      last_iq_end = -1000;
    end else if (tx_valid) begin
      if (!in_frame) begin
        if (tx_k && tx_data == `FHS_K_IQ_START) begin
          in_frame   = 1;
          out_count  = 0;
          start_slot = tx_slot_time;
        end else if (!(tx_k && tx_data == `FHS_K_IDLE)) begin
          fail($sformatf("stray symbol %h k %0d", tx_data, tx_k));
        end
      end else if (tx_k) begin
        if (tx_data == `FHS_K_END || tx_data == `FHS_K_ABORT)
          check_frame(tx_data == `FHS_K_ABORT);
        else
          fail($sformatf("K symbol %h inside a frame", tx_data));
        in_frame    = 0;
        last_iq_end = tx_slot_time;
      end else if (out_count < MAX_BYTES) begin
        out_bytes[out_count] = tx_data;
        out_count++;
      end
    end
  end

  task automatic expect_events(input int index, input int count, input string name);
    if (event_count[index] != count)
      fail($sformatf("%s events %0d, expected %0d", name, event_count[index], count));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int lost_expected = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "bank_latency";
    repeat (10) @(posedge clk);
    rst <= 0;
    repeat (10) @(posedge clk);

    case (test_name)

      // L of each frame's own bank, rising and falling across frames. A
      // frame whose R falls inside the frame ahead leaves 40 ns after its
      // end and strobes held_frame.
      "bank_latency": begin
        latency = '{2000, 3000};
        for (int n = 0; n < 8; n++) begin
          send(cycle + 12, n, 64 + 64 * (n % 3), n % 2);
        end
        drain(6000);
        send(cycle + 4, 20, 512, 1);
        send(cycle + 4, 21, 64, 0);
        send(cycle + 4, 22, 64, 0);
        send(cycle + 4, 23, 128, 1);
        send(cycle + 4, 24, 64, 0);
        drain(12000);
        expect_events(0, 13, "sent");
        if (held_expected < 2)
          fail($sformatf("only %0d frames held behind the frame ahead", held_expected));
      end

      // Mode 0 in bank 0 and mode 1 in bank 1, with launch stamps that the
      // router did not check (D not valid)
      "bank_mode": begin
        latency = '{2000, 5000};
        cfg_mode = 2'b10;
        tb_loaded = 1;
        tb_offset_lo = 32'h2468_ACE0;
        for (int n = 0; n < 12; n++)
          send(cycle + 10 + 3 * n, n, 64 + 32 * (n % 4), n % 2, -2900 + 40 * n);
        drain(9000);
        expect_events(0, 12, "sent");
        expect_events(3, 0, "late");
      end

      // Enable differing between the banks, then the other way round
      "bank_enable": begin
        latency = '{2000, 2500};
        cfg_enable = 2'b01;
        for (int n = 0; n < 6; n++)
          send(cycle + 6, n, 64, n % 2);
        drain(6000);
        cfg_enable = 2'b10;
        for (int n = 6; n < 12; n++)
          send(cycle + 6, n, 64, n % 2);
        drain(6000);
        expect_events(0, 6, "sent");
        expect_events(5, 0, "refused");
      end

      // A start one, two and three cycles after an end, the banks and L
      // alternating as when the crossbar moves to a new lane, and after a
      // TRUNC end
      "back_to_back": begin
        latency = '{2000, 2600};
        for (int gap = 1; gap <= 3; gap++) begin
          send(cycle + 10, 10 * gap, 64, 0);
          send(last_end_cycle + gap, 10 * gap + 1, 128, 1);
          send(last_end_cycle + gap, 10 * gap + 2, 64, 0);
          send(last_end_cycle + gap, 10 * gap + 3, 64, 1, 0, `FHS_ST_TRUNC);
          send(last_end_cycle + gap, 10 * gap + 4, 64, 0);
          drain(5000);
        end
        expect_events(0, 12, "sent");
        expect_events(1, 3, "aborted");
      end

      // Mode 1 in bank 1 with no time base loaded: its frames are refused
      // and counted there, not as lost
      "mode1_unloaded": begin
        latency = '{2000, 4000};
        cfg_mode = 2'b10;
        for (int n = 0; n < 6; n++)
          send(cycle + 6, n, 64, n % 2);
        drain(6000);
        expect_events(0, 3, "sent");
        expect_events(5, 3, "refused");
      end

      // A start while the writer is still taking a frame is a fault, shown
      // by lost_start. The open frame's outcome is left open, and the port
      // must carry on with the next frame.
      "lost_start": begin
        latency = '{2000, 2000};
        send(cycle + 6, 1, 256, 0, 0, `FHS_ST_GOOD, 100, 1);
        send(cycle + 1, 2, 64, 1, 0, `FHS_ST_GOOD, -1, 1);
        lost_expected = 1;
        drain(6000);
        send(cycle + 6, 3, 64, 0);
        send(last_end_cycle + 1, 4, 64, 1);
        drain(6000);
      end

      default: fail({"unknown test ", test_name});
    endcase

    for (int n = checked_index; n < expected_count; n++)
      if (!expected[n].optional)
        fail($sformatf("frame path %0d never left", expected[n].path));
    if (lost_count != lost_expected)
      fail($sformatf("lost_start %0d times, expected %0d", lost_count, lost_expected));
    if (held_count != held_expected)
      fail($sformatf("held_frame %0d times, expected %0d", held_count, held_expected));

    // A held frame's header reaches the scheduler only once the frame ahead
    // has left, which the scheduler flags as a late header
    if (held_expected == 0 && violations != 0)
      fail($sformatf("scheduler rule violated %0d times", violations));
    $display("%s: frames %0d, held %0d, lost %0d, sent events %0d, refused %0d, late headers %0d", test_name,
             frames_seen, held_count, lost_count, event_count[0], event_count[5], violations);
    if (errors != 0)
      $fatal(1, "FAIL %s with %0d errors", test_name, errors);
    $display("PASS %s", test_name);
    $finish;
  end

  initial begin
    #(64'd200_000 * 1000);
    $fatal(1, "FAIL %s timeout", test_name);
  end

endmodule
