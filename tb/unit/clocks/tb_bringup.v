`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_bringup.v  Clocking and gearing phase bring-up test
// ----------------------------------------------------------------------------

module tb_bringup;

  `include "bringup_bench.vh"

  // ==========================================================================
  // Phase monitors
  // ==========================================================================

  // A ready side must put every sclk rise one lead after a core edge (E0) or
  // 8 ns after that (E1), with sclk_mid high exactly in cycles ending on E1.
  // The lead is the edge-clock insertion plus the divider delay, 310 ps.
  integer lead = 310;
  time    core_rise = 0;
  integer edges_left = 0, edges_right = 0;
  integer bad_left = 0, bad_right = 0;
  time    offset_left, offset_right;
  reg     expect_late = 1'b0;

  always @(posedge core_clk) core_rise = $time;

  always @(posedge sclk_left)
    if (ready_left && !sclk_rst_left) begin
      offset_left = $time - core_rise;
      edges_left  = edges_left + 1;
      if (!((offset_left == lead && !sclk_mid_left) || (offset_left == lead + 8000 && sclk_mid_left))) begin
        bad_left = bad_left + 1;
        if (bad_left < 4 && !expect_late)
          $display("FAIL at %0t ps: left sclk %0d ps after core, sclk_mid %b", $time, offset_left, sclk_mid_left);
      end
    end

  always @(posedge sclk_right)
    if (ready_right && !sclk_rst_right) begin
      offset_right = $time - core_rise;
      edges_right  = edges_right + 1;
      if (!((offset_right == lead && !sclk_mid_right) || (offset_right == lead + 8000 && sclk_mid_right))) begin
        bad_right = bad_right + 1;
        if (bad_right < 4)
          $display("FAIL at %0t ps: right sclk %0d ps after core, sclk_mid %b", $time, offset_right, sclk_mid_right);
      end
    end

  // The untouched side must stay ready through the other side's reset
  reg watch_right = 1'b0;

  always @(negedge ready_right)
    if (watch_right) check(0, "right side dropped during left reset");

  // Side reset pulse

  task pulse_side;
    input left;
    begin
      core_edge;
      if (left) side_reset_left = 1'b1; else side_reset_right = 1'b1;
      core_edge;
      side_reset_left  = 1'b0;
      side_reset_right = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer run, slips, direct;
  time    started;
  integer delay, start, sweep_runs, sweep_bad, bad_before;
  integer insertion, skew_runs, skew_bad;

  initial begin
    // Skew 0, so every release lands late and needs ALIGNWD
    #100000;
    reset_n = 1'b1;
    wait_ready(20);
    $display("skew 0: ready at %0t ps, slipped %b/%b, attempts %0d/%0d", $time,
             dut.bringup_left.slipped, dut.bringup_right.slipped,
             dut.bringup_left.attempts, dut.bringup_right.attempts);
    check(dut.bringup_left.slipped && dut.bringup_right.slipped, "skew 0 needs ALIGNWD");
    #2000000;

    // Skew 3000, release lands in the wanted phase
    dut.divider_left.route_skew_ps  = 3000;
    dut.divider_right.route_skew_ps = 3000;
    core_reset;
    wait_ready(20);
    $display("skew 3000: slipped %b/%b", dut.bringup_left.slipped, dut.bringup_right.slipped);
    check(!dut.bringup_left.slipped && !dut.bringup_right.slipped, "skew 3000 needs no ALIGNWD");
    #2000000;

    // Left side alone with the late phase, right side untouched
    dut.divider_left.route_skew_ps = 0;
    watch_right = 1'b1;
    pulse_side(1);
    #100000;
    wait_ready(20);
    check(dut.bringup_left.slipped && !dut.bringup_right.slipped, "left reset alone");
    #2000000;
    watch_right = 1'b0;

    // Twenty resets with a new random release skew each time
    dut.divider_left.random_skew  = 1'b1;
    dut.divider_right.random_skew = 1'b1;
    slips  = 0;
    direct = 0;
    for (run = 0; run < 20; run = run + 1) begin
      started = $time;
      case (run % 4)
        0: core_reset;
        1: begin watch_right = 1'b1; pulse_side(1); end
        2: pulse_side(0);
        3: begin pulse_side(1); pulse_side(0); end
      endcase
      #100000;
      wait_ready(20);
      if (run % 4 != 2) begin
        slips  = slips  + dut.bringup_left.slipped;
        direct = direct + !dut.bringup_left.slipped;
      end
      if (run % 4 != 1) begin
        slips  = slips  + dut.bringup_right.slipped;
        direct = direct + !dut.bringup_right.slipped;
      end
      check(!fail_left && !fail_right, "no failure in reset run");
      #1000000;
      watch_right = 1'b0;
    end
    $display("twenty resets: %0d side releases slipped, %0d direct", slips, direct);
    check(slips > 0 && direct > 0, "random skew gives both phases");

    // Pad loop delay over a whole core_clk period in both start phases, then
    // again with 400 ps of jitter on every edge, which makes an edge near a
    // sampling point land on either of two bits. The right side takes the
    // mirrored delay, so both see every value.
    dut.divider_left.random_skew  = 1'b0;
    dut.divider_right.random_skew = 1'b0;
    sweep_runs = 0;
    sweep_bad  = 0;
    for (start = 0; start < 4; start = start + 1)
      for (delay = 0; delay <= 16000; delay = delay + 250) begin
        dut.divider_left.route_skew_ps     = (start % 2) ? 3000 : 0;
        dut.divider_right.route_skew_ps    = (start % 2) ? 3000 : 0;
        dut.phase_iddr_left.pad_jitter_ps  = (start / 2) * 400;
        dut.phase_iddr_right.pad_jitter_ps = (start / 2) * 400;
        dut.phase_iddr_left.pad_delay_ps  = delay;
        dut.phase_iddr_right.pad_delay_ps = 16000 - delay;
        bad_before = bad_left + bad_right;
        core_reset;
        wait_ready(20);
        #1000000;
        sweep_runs = sweep_runs + 1;
        if (bad_left + bad_right != bad_before ||
            dut.bringup_left.slipped == start % 2 || dut.bringup_right.slipped == start % 2 ||
            status_left[7:6] != 2'b11 || status_right[7:6] != 2'b11) begin
          sweep_bad = sweep_bad + 1;
          $display("FAIL at %0t ps: pad delay %0d/%0d ps, pass %0d, slipped %b/%b, status %h/%h", $time,
                   delay, 16000 - delay, start, dut.bringup_left.slipped, dut.bringup_right.slipped,
                   status_left, status_right);
        end else
          $display("pad delay %5d/%5d ps, pass %0d: edge bits %0d-%0d left, %0d-%0d right", delay, 16000 - delay,
                   start, status_left[5:3], status_left[2:0], status_right[5:3], status_right[2:0]);
      end
    $display("pad delay sweep: %0d of %0d bring-ups in the wanted phase", sweep_runs - sweep_bad, sweep_runs);
    check(sweep_bad == 0, "wanted phase at every pad delay");
    dut.phase_iddr_left.pad_delay_ps   = 0;
    dut.phase_iddr_right.pad_delay_ps  = 0;
    dut.phase_iddr_left.pad_jitter_ps  = 0;
    dut.phase_iddr_right.pad_jitter_ps = 0;

    // sclk later than core_clk by 0.1 to 1.9 ns through the edge-clock
    // insertion, which is the launch skew D of -0.1 to -1.9 ns that the
    // window must cover, at three pad delays and both divider starts
    skew_runs = 0;
    skew_bad  = 0;
    for (insertion = 90; insertion <= 1890; insertion = insertion + 200)
      for (start = 0; start < 6; start = start + 1) begin
        reset_n = 1'b0;
        #100000;
        dut.eclk_sync_left.insertion_ps   = insertion;
        dut.eclk_sync_right.insertion_ps  = insertion;
        lead = insertion + 10;
        dut.divider_left.route_skew_ps    = (start % 2) ? 3000 : 0;
        dut.divider_right.route_skew_ps   = (start % 2) ? 3000 : 0;
        dut.phase_iddr_left.pad_delay_ps  = (start / 2) * 4500;
        dut.phase_iddr_right.pad_delay_ps = 16000 - (start / 2) * 4500;
        bad_before = bad_left + bad_right;
        #100000;
        reset_n = 1'b1;
        wait_ready(20);
        #1000000;
        skew_runs = skew_runs + 1;
        if (bad_left + bad_right != bad_before ||
            status_left[7:6] != 2'b11 || status_right[7:6] != 2'b11) begin
          skew_bad = skew_bad + 1;
          $display("FAIL at %0t ps: edge-clock insertion %0d ps, pass %0d, status %h/%h", $time,
                   insertion, start, status_left, status_right);
        end
      end
    $display("launch skew sweep: %0d of %0d bring-ups in the wanted phase", skew_runs - skew_bad, skew_runs);
    check(skew_bad == 0, "wanted phase at every launch skew in the window");
    reset_n = 1'b0;
    #100000;
    dut.eclk_sync_left.insertion_ps   = 300;
    dut.eclk_sync_right.insertion_ps  = 300;
    lead = 310;
    dut.phase_iddr_left.pad_delay_ps  = 0;
    dut.phase_iddr_right.pad_delay_ps = 0;
    #100000;
    reset_n = 1'b1;
    wait_ready(20);

    // Offset 2 moves the left window by 4 ns onto the late phase
    shift_left  = 2'd2;
    expect_late = 1'b1;
    bad_before  = bad_left;
    pulse_side(1);
    #100000;
    wait_ready(20);
    #1000000;
    check(bad_left > bad_before, "offset 2 brings the left side up late");
    $display("offset 2: %0d left edges in the late phase", bad_left - bad_before);
    shift_left = 2'd0;
    pulse_side(1);
    bad_left    = bad_before;
    expect_late = 1'b0;
    #100000;
    wait_ready(20);

    // No toggle on the pad, retries are bounded and end in failure
    force dut.phase_word_left = 4'b0000;
    pulse_side(1);
    #40000000;
    check(fail_left && !ready_left && sclk_rst_left, "left fails without toggle");
    check(dut.bringup_left.attempts == 3, "four attempts");
    check(ready_right, "right kept running");
    release dut.phase_word_left;
    pulse_side(1);
    #100000;
    wait_ready(20);
    check(!fail_left, "left recovers after failure");
    #1000000;

    check(!error_left && !error_right, "no phase error");
    check(bad_left == 0 && bad_right == 0, "all edges in the wanted phase");
    check(edges_left > 4000 && edges_right > 4000, "enough edges checked");
    $display("edges checked %0d left, %0d right", edges_left, edges_right);
    if (errors == 0) $display("PASS tb_bringup");
    else             $display("FAIL tb_bringup, %0d errors", errors);
    $finish;
  end

  // Watchdog: the whole sequence ran to about 2.3 ms with 64-edge runs
  initial begin
    #4000000000;
    $display("FAIL tb_bringup, timeout");
    $finish;
  end

endmodule
