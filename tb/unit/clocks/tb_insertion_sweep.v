`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_insertion_sweep.v  Bring-up over edge-clock insertion and pad delay
// ----------------------------------------------------------------------------

module tb_insertion_sweep;

  `include "bringup_bench.vh"

  parameter integer STEP_PS   = 250;
  parameter integer JITTER_PS = 400;
  parameter integer WATCH_NS  = 4000;

  // ==========================================================================
  // Phase and error watch
  // ==========================================================================

  // A ready side puts every sclk rise one lead after a core edge with
  // sclk_mid low, or 8 ns later with it high. The lead is the edge-clock
  // insertion plus 10 ps of divider. Retries are read from the sequencers.
  reg     watching = 1'b0;
  integer lead = 310;
  time    core_rise = 0;
  integer out_of_phase [0:1];
  integer raised [0:1];

  function in_phase;
    input [63:0] offset;
    input        mid;
    in_phase = (offset == lead && !mid) || (offset == lead + 8000 && mid);
  endfunction

  always @(posedge core_clk) core_rise = $time;

  always @(posedge sclk_left)
    if (watching && ready_left && !sclk_rst_left && !in_phase($time - core_rise, sclk_mid_left))
      out_of_phase[0] = out_of_phase[0] + 1;

  always @(posedge sclk_right)
    if (watching && ready_right && !sclk_rst_right && !in_phase($time - core_rise, sclk_mid_right))
      out_of_phase[1] = out_of_phase[1] + 1;

  always @(posedge error_left)  if (watching) raised[0] = raised[0] + 1;
  always @(posedge error_right) if (watching) raised[1] = raised[1] + 1;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // The insertions put D from -0.1 to -1.9 ns, inside the built-in window.
  // +insertion=<ps> runs one insertion and +jitter=<ps> sets the jitter.
  integer insertions [0:6];
  integer count = 7;
  integer single;
  integer jitter = JITTER_PS;
  integer pass, delay, index, waited;
  integer tries [0:1];
  integer pad_delay [0:1];
  reg     late_start, jittered, wrong;
  integer bringups, wrong_runs, clean_retried, jitter_retried;

  initial begin
    insertions[0] = 90;
    insertions[1] = 300;
    insertions[2] = 600;
    insertions[3] = 900;
    insertions[4] = 1200;
    insertions[5] = 1500;
    insertions[6] = 1890;
    if ($value$plusargs("insertion=%d", single)) begin
      insertions[0] = single;
      count = 1;
    end
    if ($value$plusargs("jitter=%d", jitter))
      $display("pad jitter %0d ps", jitter);
    bringups       = 0;
    wrong_runs     = 0;
    clean_retried  = 0;
    jitter_retried = 0;

    for (pass = 0; pass < count * 4; pass = pass + 1) begin
      late_start = pass[0];
      jittered   = pass[1];
      lead = insertions[pass / 4] + 10;
      dut.eclk_sync_left.insertion_ps    = lead - 10;
      dut.eclk_sync_right.insertion_ps   = lead - 10;
      dut.divider_left.route_skew_ps     = late_start ? 0 : 3000;
      dut.divider_right.route_skew_ps    = late_start ? 0 : 3000;
      dut.phase_iddr_left.pad_jitter_ps  = jittered ? jitter : 0;
      dut.phase_iddr_right.pad_jitter_ps = jittered ? jitter : 0;

      // Each pad delay is set inside a core reset
      for (delay = 0; delay < 16000; delay = delay + STEP_PS) begin
        {reset_n, watching} = 2'b00;
        pad_delay[0] = delay;
        pad_delay[1] = delay + STEP_PS / 2;
        dut.phase_iddr_left.pad_delay_ps  = pad_delay[0];
        dut.phase_iddr_right.pad_delay_ps = pad_delay[1];
        #200000;
        {out_of_phase[0], out_of_phase[1], raised[0], raised[1]} = 128'd0;
        {reset_n, watching} = 2'b11;

        waited = 0;
        while (!(ready_left === 1'b1 && ready_right === 1'b1) && waited < 45) begin
          #1000000;
          waited = waited + 1;
        end
        #(WATCH_NS * 1000);
        tries[0] = dut.bringup_left.attempts;
        tries[1] = dut.bringup_right.attempts;

        for (index = 0; index < 2; index = index + 1) begin
          bringups = bringups + 1;
          wrong = ((index == 0) ? {ready_left, status_left[7:6]} : {ready_right, status_right[7:6]}) !== 3'b111 ||
                  out_of_phase[index] != 0 || raised[index] != 0;
          if (wrong)
            wrong_runs = wrong_runs + 1;
          if (tries[index] != 0 && !jittered)
            clean_retried = clean_retried + 1;
          if (tries[index] != 0 && jittered)
            jitter_retried = jitter_retried + 1;
          if (wrong || tries[index] != 0)
            $display("%0s: %0s side, insertion %0d ps, pad delay %0d ps, %0s start, %0s pad: %0d sclk edges out of phase, %0d phase errors, %0d retries",
                     wrong ? "FAIL" : "retry", (index != 0) ? "right" : "left", insertions[pass / 4],
                     pad_delay[index], late_start ? "late" : "wanted", jittered ? "jittered" : "clean",
                     out_of_phase[index], raised[index], tries[index]);
        end
      end
      $display("insertion %0d ps, %0s start, %0s pad done: %0d bring-ups so far, %0d wrong, %0d clean retried, %0d jittered retried",
               insertions[pass / 4], late_start ? "late" : "wanted", jittered ? "jittered" : "clean",
               bringups, wrong_runs, clean_retried, jitter_retried);
    end

    check(wrong_runs == 0, "every bring-up ready in the wanted phase without a phase error");
    check(clean_retried == 0, "no retry with a clean pad");
    $display("%0d bring-ups, %0d wrong, %0d clean retried, %0d jittered retried", bringups, wrong_runs,
             clean_retried, jitter_retried);
    if (errors == 0) $display("PASS tb_insertion_sweep");
    else             $display("FAIL tb_insertion_sweep, %0d errors", errors);
    $finish;
  end

endmodule
