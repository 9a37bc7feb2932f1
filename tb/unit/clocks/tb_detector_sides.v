`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_detector_sides.v  Side resets inside a measurement, ready-side jitter
// ----------------------------------------------------------------------------

module tb_detector_sides;

  `include "bringup_bench.vh"

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // A side reset inside the slip steps can leave the divider's pending
  // slip to the restart, and an insertion far from 300 ps moves the start
  // phase that route_skew_ps gives, so one slip is allowed from either
  // start. Every setting may be given as a plusarg of the same name. cut_steps
  // side resets of the left side are swept over its measurement, one core
  // cycle apart from the wanted start and two from the late start. Then
  // watch_steps ready bring-ups over one core_clk period of pad delay are
  // watched for watch_us each.
  integer insertion   = 300;
  integer jitter      = 400;
  integer cut_steps   = 160;
  integer watch_steps = 32;
  integer watch_us    = 40;
  integer seed        = 1;

  `include "bringup_sides.vh"

  wire [3:0] state_left = dut.bringup_left.state;

  // ==========================================================================
  // Checks of one bring-up
  // ==========================================================================

  integer bad_runs = 0, runs = 0;
  reg     wrong;

  task judge;
    input integer       index;
    input               late_start;
    input [8*24-1:0]    what;
    begin
      runs  = runs + 1;
      wrong = ready_side[index] !== 1'b1 || late_edges[index] != 0 || restarts[index] != 0 || slips[index] > 1 ||
              ((index != 0) ? (error_right !== 1'b0) : (error_left !== 1'b0));
      if (wrong) begin
        bad_runs = bad_runs + 1;
        $display("FAIL at %0t ps: %0s, %0s side, pad delay %0d ps, %0s start: ready %b, %0d late edges, %0d restarts, %0d slips, phase_error %b, status %b",
                 $time, what, (index != 0) ? "right" : "left", pad_delay[index], late_start ? "late" : "wanted",
                 ready_side[index], late_edges[index], restarts[index], slips[index],
                 (index != 0) ? error_right : error_left, (index != 0) ? status_right : status_left);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer step, late_start, cut, waited, index;
  integer cut_runs = 0, cut_bad = 0;

  initial begin
    if ($value$plusargs("insertion=%d", insertion)) ;
    if ($value$plusargs("jitter=%d", jitter)) ;
    if ($value$plusargs("cut_steps=%d", cut_steps)) ;
    if ($value$plusargs("watch_steps=%d", watch_steps)) ;
    if ($value$plusargs("watch_us=%d", watch_us)) ;
    if ($value$plusargs("seed=%d", seed)) ;

    lead = insertion + 10;
    dut.eclk_sync_left.insertion_ps  = insertion;
    dut.eclk_sync_right.insertion_ps = insertion;
    $display("insertion %0d ps, jitter %0d ps", insertion, jitter);

    // Side reset cut into the left side's measurement, a clean bring-up
    // after it
    for (late_start = 0; late_start < 2; late_start = late_start + 1)
      for (step = 0; step < cut_steps; step = step + 1) begin
        pad_delay[0] = (step * 1237 + late_start * 611) % 16000;
        pad_delay[1] = (step * 2311 + late_start * 97) % 16000;
        dut.phase_iddr_left.jitter_lfsr  = $random(seed) | 1;
        dut.phase_iddr_right.jitter_lfsr = $random(seed) | 1;
        start_sides(late_start, jitter);

        core_edge;
        side_reset_left = 1'b1;
        core_edge;
        side_reset_left = 1'b0;
        waited = 0;
        while (state_left != 4'd3 && waited < 200) begin
          core_edge;
          waited = waited + 1;
        end
        cut = step * (late_start + 1);
        repeat (cut) core_edge;
        side_reset_left = 1'b1;
        core_edge;
        side_reset_left = 1'b0;
        core_edge;
        restarts[0]   = 0;
        slips[0]      = 0;
        late_edges[0] = 0;

        waited = 0;
        while (ready_left !== 1'b1 && waited < 45) begin
          #1000000;
          waited = waited + 1;
        end
        #5000000;
        cut_runs = cut_runs + 1;
        index = bad_runs;
        judge(0, late_start, "side reset inside");
        judge(1, late_start, "other side");
        if (bad_runs != index) begin
          cut_bad = cut_bad + 1;
          $display("  the side reset came %0d core_clk cycles into the measurement", cut);
        end
      end
    $display("side reset cut: %0d of %0d bring-ups wrong", cut_bad, cut_runs);

    // Ready sides watched for phase_error and sclk edges out of phase
    for (late_start = 0; late_start < 2; late_start = late_start + 1)
      for (step = 0; step < watch_steps; step = step + 1) begin
        pad_delay[0] = (step * 16000) / watch_steps;
        pad_delay[1] = (step * 16000 + 8000) / watch_steps;
        dut.phase_iddr_left.jitter_lfsr  = $random(seed) | 1;
        dut.phase_iddr_right.jitter_lfsr = $random(seed) | 1;
        start_sides(late_start, jitter);
        #(watch_us * 1000000);
        judge(0, late_start, "ready watch");
        judge(1, late_start, "ready watch");
      end

    $display("%0d bring-ups judged, %0d wrong", runs, bad_runs);
    check(bad_runs == 0, "every bring-up ready in the wanted phase, clean");
    if (errors == 0) $display("PASS tb_detector_sides");
    else             $display("FAIL tb_detector_sides, %0d errors", errors);
    $finish;
  end

endmodule
