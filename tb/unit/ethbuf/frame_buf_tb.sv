// ----------------------------------------------------------------------------
// frame_buf_tb.sv  Unit testbench for the control-frame buffer
// ----------------------------------------------------------------------------

`timescale 1ps/1fs

module frame_buf_tb;

  parameter int ASYNC      = 0;
  parameter int DEPTH_LOG2 = 10;

  localparam int DEPTH      = 1 << DEPTH_LOG2;
  localparam int PW         = DEPTH_LOG2 + 1;
  localparam int HEADER_GAP = 3;     // rd cycles from a last word to the next header
  localparam int DATA_GAP   = 3;     // rd cycles from a header to its first word
  localparam int PREFETCH   = 8;     // words the reader may release ahead of the consumer

  // ==========================================================================
  // Settings
  // ==========================================================================

  string test = "random";
  real   wr_period = 16000.0;
  real   rd_period = 16000.0;
  real   wr_ppm = 0.0, rd_ppm = 0.0;
  int    seed = 1;

  // Writer and reader behaviour, set per test
  int    frame_total  = 200;
  int    length_min   = 64;
  int    length_max   = 1522;
  int    gap_pct      = 10;
  int    abort_pct    = 8;
  int    last_commit_pct = 50;
  bit    drop_mode    = 0;
  int    ready_pct    = 70;
  int    rd_drop_pct  = 8;
  bit    stream_check = 0;
  bit    reader_hold  = 0;
  bit    verbose      = 0;

  // ==========================================================================
  // Clocks and device under test
  // ==========================================================================

  bit wr_clk = 0;
  bit rd_clk_own = 0;
  wire rd_clk = ASYNC ? rd_clk_own : wr_clk;

  logic              wr_rst = 1, rd_rst = 1;
  logic              wr_valid = 0, wr_commit = 0, wr_abort = 0;
  logic [15:0]       wr_data = 0;
  logic [47:0]       wr_head = 0;
  wire               wr_ready;
  wire [PW-1:0]      wr_free;
  wire               rd_head_valid, rd_valid, rd_last;
  wire [47:0]        rd_head;
  wire [15:0]        rd_data;
  logic              rd_ready = 0, rd_drop = 0;
  wire [PW-1:0]      rd_fill;
  wire               rd_parity_error, rd_flush;
  logic              inj_arm = 0, inj_double = 0, inj_header = 0;
  logic [4:0]        inj_bit = 0;
  wire               inj_done;

  frame_buf #(.DEPTH_LOG2(DEPTH_LOG2), .ASYNC(ASYNC)) dut (
    .wr_clk          (wr_clk),
    .wr_rst          (wr_rst),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_commit       (wr_commit),
    .wr_head         (wr_head),
    .wr_abort        (wr_abort),
    .wr_ready        (wr_ready),
    .wr_free         (wr_free),
    .rd_clk          (rd_clk),
    .rd_rst          (rd_rst),
    .rd_head_valid   (rd_head_valid),
    .rd_head         (rd_head),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .rd_ready        (rd_ready),
    .rd_drop         (rd_drop),
    .rd_fill         (rd_fill),
    .rd_parity_error (rd_parity_error),
    .rd_flush        (rd_flush),
    .inj_arm         (inj_arm),
    .inj_bit         (inj_bit),
    .inj_double      (inj_double),
    .inj_header      (inj_header),
    .inj_done        (inj_done)
  );

  // ==========================================================================
  // Random numbers, one stream per process
  // ==========================================================================

  int unsigned wr_state, rd_state, ctl_state;

  function automatic int unsigned next(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(ref int unsigned state, input int low, input int high);
    return low + int'(next(state) % (high - low + 1));
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return (next(state) % 100) < percent;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class Frame;
    int          id;
    int          length;
    logic [47:0] head;
    logic [15:0] words[$];
    bit          bad_word[$];
    bit          bad_header;
    realtime     committed;
    bit          maybe;
  endclass

  Frame  expected[$];
  int    errors = 0;
  int    frames_committed = 0, frames_received = 0, frames_dropped = 0;
  int    frames_aborted = 0, frames_full = 0, frames_flushed = 0;
  int    words_taken = 0, parity_seen = 0, parity_expected = 0, flushes = 0;
  int    injections = 0;
  int    tb_used = 3;                // words held or reserved, as the writer counts them
  int    maybe_words = 0;            // words of frames a flush may or may not have taken
  int    min_free = 1 << 30;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t %s: %s", $time, test, message);
  endtask

  function automatic realtime settle();
    return 12 * wr_period + 10 * rd_period;
  endfunction

  function automatic bit parity_hit(input logic [17:0] mask);
    return (^mask[7:0]) != mask[16] || (^mask[15:8]) != mask[17];
  endfunction

  function automatic logic [17:0] inject_mask(input int bit_index, input bit double);
    logic [17:0] mask = 18'd1 << bit_index;
    if (double)
      mask |= 18'd1 << ((bit_index == 17) ? 0 : bit_index + 1);
    return mask;
  endfunction

  // ==========================================================================
  // Writer
  // ==========================================================================

  int   frame_count = 0;
  Frame header_frame = null;
  Frame last_frame = null;
  bit   have_header_frame = 0;
  bit   have_last_frame = 0;
  int   last_index = -1;           // -2 header word, -1 nothing, else data word
  logic [17:0] armed_mask;

  // Per-cycle checks ahead of the writer's decision for the coming edge
  bit   skip_wait = 0;

  task automatic writer_cycle();
    if (skip_wait)
      skip_wait = 0;
    else
      @(negedge wr_clk);
    wr_valid  = 0;
    wr_commit = 0;
    wr_abort  = 0;

    if (inj_done) begin
      inj_arm = 0;
      injections++;
      if (last_index == -2 && have_header_frame) begin
        if (parity_hit(armed_mask))
          header_frame.bad_header = 1;
      end else if (last_index >= 0 && have_last_frame) begin
        last_frame.words[last_index] ^= armed_mask[15:0];
        last_frame.bad_word[last_index] = parity_hit(armed_mask);
      end else
        fail("injection done with no word written");
    end

    if (wr_ready) begin
      if (int'(wr_free) < min_free)
        min_free = int'(wr_free);
      if (int'(wr_free) > DEPTH + 3 - tb_used + PREFETCH + maybe_words)
        fail($sformatf("wr_free %0d above the room left, %0d words held", wr_free, tb_used - 3));
    end

    last_index = wr_ready ? -1 : -2;
  endtask

  function automatic Frame make_frame();
    Frame frame = new;
    int   length = pick(wr_state, length_min, length_max);
    logic [7:0] bytes[$];
    frame.id     = frame_count++;
    frame.length = length;
    for (int i = 0; i < length; i++)
      bytes.push_back(8'(next(wr_state)));
    for (int i = 0; i < length; i += 2) begin
      frame.words.push_back({(i + 1 < length) ? bytes[i + 1] : 8'h00, bytes[i]});
      frame.bad_word.push_back(0);
    end
    frame.head = {32'(next(wr_state)), 2'b00, 3'(next(wr_state)), 11'(length)};
    return frame;
  endfunction

  task automatic write_frame();
    Frame frame = make_frame();
    int   count = frame.words.size();
    int   abort_at = chance(wr_state, abort_pct) ? pick(wr_state, 0, count - 1) : -1;
    int   k = 0;
    bit   committed = 0;

    // Whole-frame room check, as the forwarders do
    if (!drop_mode)
      while (!(wr_ready && int'(wr_free) >= 3 + count))
        writer_cycle();

    while (!committed) begin
      writer_cycle();
      if (!wr_ready || (k > 0 && chance(wr_state, gap_pct)))
        continue;
      if (k == abort_at) begin
        wr_abort = 1;
        frames_aborted++;
        tb_used -= k;
        return;
      end
      if (k < count) begin
        // Word-by-word room check, as the receive port does
        if (int'(wr_free) < 4) begin
          if (drop_mode) begin
            wr_abort = 1;
            frames_full++;
            tb_used -= k;
            return;
          end
          continue;
        end
        wr_valid   = 1;
        wr_data    = frame.words[k];
        last_frame      = frame;
        have_last_frame = 1;
        last_index      = k;
        k++;
        tb_used++;
        if (k < count || !chance(wr_state, last_commit_pct))
          continue;
      end
      wr_commit          = 1;
      wr_head            = frame.head;
      frame.committed    = $realtime;
      header_frame       = frame;
      have_header_frame  = 1;
      expected.push_back(frame);
      if (verbose)
        $display("- %0t commit frame %0d head %h", $time, frame.id, frame.head);
      frames_committed++;
      tb_used += 3;
      committed = 1;
    end
  endtask

  task automatic run_writer(input int count);
    for (int f = 0; f < count; f++) begin
      write_frame();
    end
    writer_cycle();
  endtask

  // ==========================================================================
  // Reader
  // ==========================================================================

  Frame    current = null;
  bit      in_frame = 0;
  int      taken = 0;
  int      drop_at = -1;
  bit      expect_parity = 0;
  int      wait_header = 0;
  int      wait_data = 0;
  int      header_gap_max = 0;
  int      data_gap_max = 0;

  task automatic start_frame();
    while (expected.size() > 0 && expected[0].maybe && expected[0].head != rd_head) begin
      tb_used -= 3 + expected[0].words.size();
      void'(expected.pop_front());
      frames_flushed++;
    end
    maybe_words = 0;
    if (expected.size() == 0) begin
      fail($sformatf("header %h with no frame expected", rd_head));
      return;
    end
    foreach (expected[i])
      expected[i].maybe = 0;
    current  = expected[0];
    in_frame = 1;
    tb_used -= 3;
    if (current.bad_header)
      fail($sformatf("frame %0d with a bad header word was presented", current.id));
    if (rd_head != current.head)
      fail($sformatf("frame %0d header %h, expected %h", current.id, rd_head, current.head));
    taken     = 0;
    drop_at   = chance(rd_state, rd_drop_pct) ? pick(rd_state, 0, current.words.size() - 1) : -1;
    wait_data = 0;
  endtask

  task automatic finish_frame();
    void'(expected.pop_front());
    tb_used -= current.words.size() - taken;
    current  = null;
    in_frame = 0;
  endtask

  task automatic flush_seen();
    realtime limit = $realtime - settle();
    flushes++;
    if (in_frame)
      fail("flush during a frame");
    // Frames left in doubt by an earlier flush were taken by it if they come first
    while (expected.size() > 0 && expected[0].maybe && !expected[0].bad_header) begin
      tb_used -= 3 + expected[0].words.size();
      void'(expected.pop_front());
      frames_flushed++;
    end
    maybe_words = 0;
    if (expected.size() == 0 || !expected[0].bad_header) begin
      fail("flush without a bad header at the head");
      return;
    end
    tb_used -= 3 + expected[0].words.size();
    void'(expected.pop_front());
    frames_flushed++;
    while (expected.size() > 0 && expected[0].committed < limit) begin
      tb_used -= 3 + expected[0].words.size();
      void'(expected.pop_front());
      frames_flushed++;
    end
    foreach (expected[i]) begin
      expected[i].maybe = 1;
      maybe_words += 3 + expected[i].words.size();
    end
  endtask

  task automatic run_reader();
    forever begin
      @(negedge rd_clk);
      rd_drop = 0;
      rd_ready = !reader_hold && chance(rd_state, ready_pct);
      if (rd_rst) begin
        expect_parity = 0;
        continue;
      end

      if (rd_parity_error != expect_parity)
        fail($sformatf("rd_parity_error %0d, expected %0d", rd_parity_error, expect_parity));
      parity_seen += rd_parity_error;
      expect_parity = 0;

      if (rd_flush)
        flush_seen();
      if (rd_valid && !rd_head_valid)
        fail("rd_valid without rd_head_valid");

      // Header gap, only for frames committed long before
      if (stream_check && !in_frame && expected.size() > 0 && !rd_head_valid &&
          expected[0].committed < $realtime - settle() && !expected[0].bad_header) begin
        wait_header++;
        if (wait_header > header_gap_max)
          header_gap_max = wait_header;
        if (wait_header > HEADER_GAP)
          fail($sformatf("header of frame %0d late by %0d cycles", expected[0].id, wait_header));
      end else
        wait_header = 0;

      if (rd_head_valid && !in_frame)
        start_frame();
      if (!in_frame)
        continue;

      if (stream_check) begin
        if (!rd_valid && (taken > 0 || wait_data >= DATA_GAP))
          fail($sformatf("frame %0d word %0d not ready while streaming", current.id, taken));
        if (!rd_valid) begin
          wait_data++;
          if (wait_data > data_gap_max)
            data_gap_max = wait_data;
        end
      end

      if (taken == drop_at) begin
        rd_drop = 1;
        frames_dropped++;
        finish_frame();
      end else if (rd_valid && rd_ready) begin
        if (rd_data != current.words[taken])
          fail($sformatf("frame %0d word %0d data %h, expected %h",
                         current.id, taken, rd_data, current.words[taken]));
        if (rd_last != (taken == current.words.size() - 1))
          fail($sformatf("frame %0d word %0d rd_last %0d", current.id, taken, rd_last));
        expect_parity = current.bad_word[taken];
        parity_expected += expect_parity;
        taken++;
        words_taken++;
        tb_used--;
        if (taken == current.words.size()) begin
          frames_received++;
          finish_frame();
        end
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both domains enter reset together and leave it in either order. The
  // writer starts a frame in the first write cycle after its reset ends.
  task automatic reset_both(input bit write_first);
    fork
      begin
        @(negedge wr_clk);
        wr_rst = 1;
      end
      begin
        @(negedge rd_clk);
        rd_rst = 1;
      end
    join
    repeat (6) @(negedge rd_clk);
    repeat (6) @(negedge wr_clk);
    if (wr_ready)
      fail("write side open while in reset");
    if (rd_head_valid || rd_valid)
      fail("read side presenting while in reset");
    expected.delete();
    maybe_words  = 0;
    current      = null;
    in_frame     = 0;
    have_header_frame = 0;
    have_last_frame   = 0;
    tb_used      = 3;
    fork
      begin
        if (!write_first)
          wait (!rd_rst);
        @(negedge wr_clk);
        wr_rst    = 0;
        skip_wait = 1;
        write_frame();
        writer_cycle();
      end
      begin
        if (write_first)
          wait (!wr_rst);
        repeat (pick(ctl_state, 0, 5)) @(negedge rd_clk);
        @(negedge rd_clk);
        rd_rst = 0;
      end
    join
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic drain(input int limit);
    int cycles = 0;
    while ((expected.size() > 0 || in_frame) && cycles < limit) begin
      @(negedge rd_clk);
      cycles++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d frames never read, first %0d", expected.size(), expected[0].id));
  endtask

  task automatic test_random();
    run_writer(frame_total);
    drain(200000);
  endtask

  task automatic test_stream();
    gap_pct = 0; abort_pct = 0; ready_pct = 100; rd_drop_pct = 0; stream_check = 1;
    test_random();
  endtask

  // Reader held until the writer is blocked by wr_free, then released
  task automatic test_full();
    int committed_words;
    abort_pct = 0; rd_drop_pct = 0; gap_pct = 0;
    reader_hold = 1;
    fork
      run_writer(frame_total);
    join_none
    // Blocked when no frame has been committed for a long time
    begin
      int quiet = 0, last = -1;
      while (quiet < 4000) begin
        @(negedge wr_clk);
        quiet = (frames_committed == last) ? quiet + 1 : 0;
        last = frames_committed;
      end
    end
    committed_words = 0;
    foreach (expected[i])
      committed_words += 3 + expected[i].words.size();
    $display("- full: %0d frames, %0d words held, wr_free %0d, rd_fill %0d",
             expected.size(), committed_words, wr_free, rd_fill);
    if (int'(wr_free) + committed_words < DEPTH)
      fail($sformatf("wr_free %0d with %0d words held", wr_free, committed_words));
    if (committed_words < DEPTH - 764 - PREFETCH)
      fail($sformatf("buffer blocked at %0d words", committed_words));

    // Word-by-word writer against the full buffer
    disable fork;
    drop_mode = 1;
    length_min = 1522;
    begin
      int full_before = frames_full;
      run_writer(1);
      if (frames_full != full_before + 1)
        fail("frame written past a full buffer was not refused");
    end
    reader_hold = 0;
    drain(200000);
    drop_mode = 0;
    length_min = 64;
    run_writer(frame_total / 2);
    drain(200000);
  endtask

  task automatic arm(input int bit_index, input bit double, input bit header);
    @(negedge wr_clk);
    armed_mask   = inject_mask(bit_index, double);
    inj_bit      = 5'(bit_index);
    inj_double   = double;
    inj_header   = header;
    inj_arm      = 1;
  endtask

  task automatic test_inject_single();
    int done_before;
    abort_pct = 0; rd_drop_pct = 0;
    fork
      run_writer(frame_total);
    join_none
    for (int i = 0; i < 20; i++) begin
      // Arm in mid-frame so the next word written is data
      while (!(last_index >= 0 && have_last_frame && last_index < last_frame.words.size() - 4))
        @(negedge wr_clk);
      done_before = injections;
      arm(i < 18 ? i : pick(ctl_state, 0, 17), i >= 18, 0);
      while (injections == done_before)
        @(negedge wr_clk);
      repeat (pick(ctl_state, 50, 2000)) @(negedge wr_clk);
    end
    wait fork;
    drain(200000);
    if (parity_expected < 18)
      fail($sformatf("only %0d parity errors expected", parity_expected));
  endtask

  task automatic test_inject_header();
    int done_before;
    // Frames queued behind a bad header are all discarded
    abort_pct = 0; rd_drop_pct = 0;
    length_max = 160;
    reader_hold = 1;
    run_writer(2);
    repeat (8) @(negedge wr_clk);
    done_before = injections;
    arm(pick(ctl_state, 0, 17), 0, 1);
    run_writer(3);
    if (injections != done_before + 1)
      fail("header injection not applied");
    repeat (200) @(negedge rd_clk);
    reader_hold = 0;
    while (flushes == 0 && frames_received < 3)
      @(negedge rd_clk);
    repeat (20) @(negedge rd_clk);
    if (frames_received != 2 || flushes != 1 || expected.size() != 0 || rd_fill != 0)
      fail($sformatf("after flush: %0d received, %0d flushes, %0d left, rd_fill %0d",
                     frames_received, flushes, expected.size(), rd_fill));

    // Flushes in running traffic
    abort_pct = 8; rd_drop_pct = 8;
    length_max = 1522;
    fork
      run_writer(frame_total);
    join_none
    for (int i = 0; i < 8; i++) begin
      repeat (pick(ctl_state, 500, 5000)) @(negedge wr_clk);
      done_before = injections;
      // A double flip inside one byte keeps its parity, so doubles span two bytes
      if (i % 2)
        arm((i % 4 == 1) ? 7 : 16, 1, 1);
      else
        arm(pick(ctl_state, 0, 17), 0, 1);
      while (injections == done_before)
        @(negedge wr_clk);
    end
    wait fork;
    drain(200000);
    if (flushes < 5)
      fail($sformatf("only %0d flushes", flushes));
  endtask

  task automatic test_reset();
    for (int i = 0; i < 6; i++) begin
      fork
        run_writer(1000000);
      join_none
      repeat (pick(ctl_state, 300, 6000)) @(negedge wr_clk);
      disable fork;
      wr_valid = 0; wr_commit = 0; wr_abort = 0;
      reset_both(i % 2);
      $display("- reset %0d done at %0t, %0d expected", i, $time, expected.size());
      drain(100000);
    end
    run_writer(20);
    drain(100000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wr_ps=%f", wr_period));
    void'($value$plusargs("rd_ps=%f", rd_period));
    void'($value$plusargs("wr_ppm=%f", wr_ppm));
    void'($value$plusargs("rd_ppm=%f", rd_ppm));
    void'($value$plusargs("frames=%d", frame_total));
    verbose = $test$plusargs("verbose");
    wr_period = wr_period * (1.0 + wr_ppm * 1.0e-6);
    rd_period = rd_period * (1.0 + rd_ppm * 1.0e-6);
    if (!ASYNC)
      rd_period = wr_period;
    wr_state  = 32'h9E3779B9 ^ seed;
    rd_state  = 32'h85EBCA6B ^ (seed * 7);
    ctl_state = 32'hC2B2AE35 ^ (seed * 13);
  end

  initial begin
    #1;
    forever #(wr_period / 2.0) wr_clk = !wr_clk;
  end

  initial begin
    #(1 + (seed % 97) * 37.0);
    forever #(rd_period / 2.0) rd_clk_own = !rd_clk_own;
  end

  initial begin
    #2;
    repeat (4) @(negedge wr_clk);
    repeat (4) @(negedge rd_clk);
    wr_rst = 0;
    rd_rst = 0;

    case (test)
      "random":        test_random();
      "stream":        test_stream();
      "full":          test_full();
      "inject_single": test_inject_single();
      "inject_header": test_inject_header();
      "reset":         test_reset();
      default:         fail("unknown test");
    endcase

    if (parity_seen != parity_expected)
      fail($sformatf("%0d parity errors seen, %0d expected", parity_seen, parity_expected));
    if (stream_check && errors == 0)
      $display("PASS %-13s header gap at most %0d cycles, first word at most %0d cycles after the header",
               test, header_gap_max, data_gap_max);
    if (errors == 0)
      $display("PASS %-13s async %0d depth %0d wr %.3f ns rd %.3f ns: %0d committed, %0d read, %0d dropped, %0d aborted, %0d refused, %0d flushed in %0d flushes, %0d parity, min free %0d",
               test, ASYNC, DEPTH, wr_period / 1000.0, rd_period / 1000.0, frames_committed, frames_received,
               frames_dropped, frames_aborted, frames_full, frames_flushed, flushes, parity_seen, min_free);
    else
      $fatal(1, "FAIL %s with %0d errors", test, errors);
    $finish;
  end

  initial begin
    #2;
    run_reader();
  end

  initial begin
    #(64'd20_000_000_000);
    $fatal(1, "FAIL %s: time-out", test);
  end

endmodule
