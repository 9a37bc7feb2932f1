`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_bringup_retry.v  Bring-up retries over a fine pad delay sweep
// ----------------------------------------------------------------------------

module tb_bringup_retry;

  `include "bringup_bench.vh"

  // Pad delay step, which run.sh makes finer in Verilator. The right side
  // takes half a step more than the left.
  parameter integer STEP_PS   = 12;
  parameter integer JITTER_PS = 400;

  `include "bringup_sides.vh"

  // ==========================================================================
  // Sweep
  // ==========================================================================

  integer pass, delay, index;
  integer attempts [0:1];
  reg     [7:0] status [0:1];
  reg     fail [0:1];
  reg     late_start, jittered, wrong;
  time    longest_all = 0;

  integer bringups [0:3];
  integer retried [0:3];
  integer retries [0:3];
  integer slipped [0:3];
  integer wrong_runs [0:3];
  time    longest [0:3];

  reg [8*6-1:0] start_name;
  reg [8*9-1:0] pad_name;

  initial begin
    for (pass = 0; pass < 4; pass = pass + 1) begin
      late_start = pass[0];
      jittered   = pass[1];
      start_name = late_start ? "late" : "wanted";
      pad_name   = jittered ? "jittered" : "clean";
      bringups[pass]   = 0;
      retried[pass]    = 0;
      retries[pass]    = 0;
      slipped[pass]    = 0;
      wrong_runs[pass] = 0;
      longest[pass]    = 0;

      for (delay = 0; delay < 16000; delay = delay + STEP_PS) begin
        // Core reset with the new pad delay
        pad_delay[0] = delay;
        pad_delay[1] = delay + STEP_PS / 2;
        start_sides(late_start, jittered ? JITTER_PS : 0);
        #400000;

        attempts[0] = dut.bringup_left.attempts;
        attempts[1] = dut.bringup_right.attempts;
        status[0]   = status_left;
        status[1]   = status_right;
        fail[0]     = fail_left;
        fail[1]     = fail_right;

        for (index = 0; index < 2; index = index + 1) begin
          bringups[pass] = bringups[pass] + 1;
          retries[pass]  = retries[pass] + restarts[index];
          slipped[pass]  = slipped[pass] + slips[index];
          if (ready_after[index] > longest[pass])
            longest[pass] = ready_after[index];
          if (ready_after[index] > longest_all)
            longest_all = ready_after[index];

          wrong = ready_side[index] !== 1'b1 || fail[index] !== 1'b0 || status[index][7:6] !== 2'b11 ||
                  late_edges[index] != 0 || attempts[index] != restarts[index] ||
                  (restarts[index] == 0 && slips[index] != (late_start ? 1 : 0));
          if (wrong) begin
            wrong_runs[pass] = wrong_runs[pass] + 1;
            $display("FAIL at %0t ps: %0s side, pad delay %0d ps, %0s start, %0s pad: ready %b, fail %b, status %b, %0d late edges, attempts %0d, %0d restarts, %0d slips",
                     $time, (index != 0) ? "right" : "left", pad_delay[index], start_name, pad_name, ready_side[index],
                     fail[index], status[index], late_edges[index], attempts[index], restarts[index], slips[index]);
          end

          if (restarts[index] != 0) begin
            retried[pass] = retried[pass] + 1;
            $display("retry: %0s side, pad delay %0d ps, %0s start, %0s pad: %0d retries, %0d slips, ready after %0d ns",
                     (index != 0) ? "right" : "left", pad_delay[index], start_name, pad_name, restarts[index],
                     slips[index], ready_after[index] / 1000);
          end
        end
      end

      $display("%0s start, %0s pad: %0d bring-ups, %0d retried (%0d retries), %0d slips, longest %0d ns, %0d wrong",
               start_name, pad_name, bringups[pass], retried[pass], retries[pass], slipped[pass],
               longest[pass] / 1000, wrong_runs[pass]);
    end

    // A clean pad must give the wanted phase without a retry
    check(retried[0] == 0 && retried[1] == 0, "no retry with a clean pad");
    for (pass = 0; pass < 4; pass = pass + 1)
      check(wrong_runs[pass] == 0, "every bring-up ready in the wanted phase");
    $display("retries %0d clean, %0d jittered; slips %0d; longest bring-up %0d ns",
             retries[0] + retries[1], retries[2] + retries[3], slipped[0] + slipped[1] + slipped[2] + slipped[3],
             longest_all / 1000);
    if (errors == 0) $display("PASS tb_bringup_retry");
    else             $display("FAIL tb_bringup_retry, %0d errors", errors);
    $finish;
  end

endmodule
