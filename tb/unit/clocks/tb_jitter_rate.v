`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_jitter_rate.v  Late bring-ups over many pad jitter sequences
// ----------------------------------------------------------------------------

module tb_jitter_rate;

  `include "bringup_bench.vh"

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Every setting may be given as a plusarg of the same name. The pad delay
  // of core reset n is first + n * span / resets on the left and half a
  // step more on the right. Even resets start in the late phase, odd ones
  // in the wanted phase.
  integer insertion = 90;
  integer jitter    = 400;
  integer resets    = 100;
  integer first     = 0;
  integer span      = 16000;
  integer seed      = 1;
  integer watch_ns  = 1000;
  integer settle_ns = 128;
  integer reference_run = 64;
  reg [8*200-1:0] log_name;
  integer log_file  = 0;

  // ==========================================================================
  // Per-side monitors
  // ==========================================================================

  `include "bringup_sides.vh"

  wire [1:0] pad          = {phase_pad_right, phase_pad_left};
  wire [1:0] arrival      = {dut.phase_iddr_right.d_delayed, dut.phase_iddr_left.d_delayed};
  wire [1:0] from_sclk    = {dut.bringup_right.use_reference, dut.bringup_left.use_reference};
  wire [1:0] detect_clear = {dut.bringup_right.detect_clear, dut.bringup_left.detect_clear};
  wire [3:0] state_left   = dut.bringup_left.state;
  wire [3:0] state_right  = dut.bringup_right.state;
  wire [7:0] found_left   = dut.bringup_left.found_status;
  wire [7:0] found_right  = dut.bringup_right.found_status;
  integer    in_phase [0:1];

  // Pad edges of the current measurement. Each arrival is matched to the
  // pad change it came from, so its jitter is known exactly. A change made
  // by sclk while the reference is selected is a reference edge, one made
  // by core_clk is a toggle edge, and the change at the switch is neither.
  // The reference is placed from its first reference_run edges, and the
  // detector ignores toggle edges for settle_ns after the switch.
  time    launches [0:15];
  integer kinds [0:15];
  integer newest [0:1];
  integer switched [0:1];
  integer reference_edges [0:1];
  integer reference_most [0:1];
  integer reference_least [0:1];
  integer toggle_edges [0:1];
  time    toggle_times [0:127];
  integer toggle_spreads [0:127];
  time    switch_time [0:1];
  integer unmatched [0:1];

  generate
    for (side = 0; side < 2; side = side + 1) begin : edges
      time    offset;
      integer slot, search, found, spread;

      // Phase of the divider, from the last sclk rise
      always @(posedge sclk_side[side]) begin
        offset = $time - core_rise;
        in_phase[side] = (offset % 8000 == lead % 8000);
      end

      // New measurement
      always @(posedge detect_clear[side]) begin
        switched[side]        = 0;
        reference_edges[side] = 0;
        reference_most[side]  = -1;
        reference_least[side] = jitter + 1;
        toggle_edges[side]    = 0;
      end

      always @(negedge from_sclk[side]) begin
        switched[side]    = 1;
        switch_time[side] = $time;
      end

      always @(pad[side])
        if (pad[side] === 1'b0 || pad[side] === 1'b1) begin
          newest[side] = (newest[side] + 1) % 8;
          slot = side * 8 + newest[side];
          launches[slot] = $time;
          kinds[slot] = ($time == core_rise) ? 0 : from_sclk[side] ? 1 : 2;
        end

      always @(arrival[side])
        if (counting && (arrival[side] === 1'b0 || arrival[side] === 1'b1)) begin
          found = 0;
          for (search = 0; search < 8 && !found; search = search + 1) begin
            slot = side * 8 + (newest[side] + 8 - search) % 8;
            spread = $time - launches[slot] - pad_delay[side];
            if (spread >= 0 && spread <= jitter) begin
              found = 1;
              if (kinds[slot] == 1 && reference_edges[side] < reference_run) begin
                reference_edges[side] = reference_edges[side] + 1;
                if (spread > reference_most[side])  reference_most[side]  = spread;
                if (spread < reference_least[side]) reference_least[side] = spread;
              end else if (kinds[slot] == 0 && switched[side] && $time >= switch_time[side] + settle_ns * 1000 &&
                           toggle_edges[side] < 64) begin
                toggle_times[side * 64 + toggle_edges[side]]   = $time;
                toggle_spreads[side * 64 + toggle_edges[side]] = spread;
                toggle_edges[side] = toggle_edges[side] + 1;
              end
            end
          end
          if (!found) unmatched[side] = unmatched[side] + 1;
        end
    end
  endgenerate

  // One line per measurement, written at the core edge that ends it: side,
  // pad delay, start (1 late), phase during the measurement (1 wanted),
  // reference edges with their least and most jitter, toggle edges that
  // reached the decision with theirs, unmatched arrivals, detector status,
  // next state (7 ready, 4 slip, 0 retry, 8 fail). A toggle edge is taken to
  // reach the decision when it arrived more than three core cycles before
  // it, the depth of the status synchronizer.
  integer counted, toggle_least, toggle_most, item;
  integer reference_cell, toggle_cell;
  reg     misread, crossed;
  integer measures = 0, misreads = 0, unanswered = 0, crossings = 0, misread_crossed = 0;

  task log_measure;
    input integer index;
    input [7:0]   status;
    input [3:0]   next_state;
    begin
      counted      = 0;
      toggle_least = jitter + 1;
      toggle_most  = -1;
      for (item = 0; item < toggle_edges[index]; item = item + 1)
        if (toggle_times[index * 64 + item] + 48000 < $time) begin
          counted = counted + 1;
          if (toggle_spreads[index * 64 + item] > toggle_most)  toggle_most  = toggle_spreads[index * 64 + item];
          if (toggle_spreads[index * 64 + item] < toggle_least) toggle_least = toggle_spreads[index * 64 + item];
        end

      // The later-bit rule misreads exactly when a sampling point lies
      // between the latest reference and the latest toggle arrival the runs
      // saw, with the toggle later. Sampling points lie at whole 2 ns after
      // a core edge plus the insertion, and an edge that arrives exactly at
      // one is taken by the next.
      reference_cell = (pad_delay[index] + 10 + reference_most[index] + 4000) / 2000;
      toggle_cell    = (pad_delay[index] - insertion + toggle_most + 4000) / 2000;
      crossed        = toggle_cell > reference_cell;
      misread        = status[7] && status[6] != in_phase[index];
      measures       = measures + 1;
      unanswered     = unanswered + !status[7];
      misreads       = misreads + misread;
      crossings      = crossings + crossed;
      misread_crossed = misread_crossed + (misread && crossed);

      if (log_file != 0)
        $fdisplay(log_file, "measure %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %b %0d", index, pad_delay[index],
                  dut.divider_left.route_skew_ps == 0, in_phase[index], reference_edges[index],
                  reference_least[index], reference_most[index], counted, toggle_least, toggle_most,
                  unmatched[index], status, next_state);
    end
  endtask

  // Sequencer outcome, read before the edge updates it
  function [3:0] outcome;
    input wanted, slip, fail, retry;
    outcome = wanted ? 4'd7 : slip ? 4'd4 : fail ? 4'd8 : retry ? 4'd0 : 4'd3;
  endfunction

  wire [3:0] next_left  = outcome(dut.bringup_left.take_wanted, dut.bringup_left.take_slip,
                                  dut.bringup_left.take_fail, dut.bringup_left.take_retry);
  wire [3:0] next_right = outcome(dut.bringup_right.take_wanted, dut.bringup_right.take_slip,
                                  dut.bringup_right.take_fail, dut.bringup_right.take_retry);

  always @(posedge core_clk) begin
    if (counting && state_left == 4'd3 && next_left != 4'd3)
      log_measure(0, found_left, next_left);
    if (counting && state_right == 4'd3 && next_right != 4'd3)
      log_measure(1, found_right, next_right);
  end

  // ==========================================================================
  // Sweep
  // ==========================================================================

  integer run, index, late_start;
  integer bringups [0:1];
  integer late [0:1];
  integer flagged [0:1];
  integer failed [0:1];
  integer retried [0:1];
  integer slipped [0:1];
  integer bin_runs [0:19];
  integer bin_late [0:19];
  integer bin;
  time    longest;
  reg     up_late;
  reg [8*6-1:0] start_name;

  initial begin
    if ($value$plusargs("insertion=%d", insertion)) ;
    if ($value$plusargs("jitter=%d", jitter)) ;
    if ($value$plusargs("resets=%d", resets)) ;
    if ($value$plusargs("first=%d", first)) ;
    if ($value$plusargs("span=%d", span)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("watch_ns=%d", watch_ns)) ;
    if ($value$plusargs("settle_ns=%d", settle_ns)) ;
    if ($value$plusargs("reference_run=%d", reference_run)) ;
    if ($value$plusargs("log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      check(log_file != 0, "log file opened");
    end

    lead = insertion + 10;
    dut.eclk_sync_left.insertion_ps  = insertion;
    dut.eclk_sync_right.insertion_ps = insertion;
    newest[0]   = 0;
    newest[1]   = 0;
    unmatched[0] = 0;
    unmatched[1] = 0;
    longest     = 0;
    for (bin = 0; bin < 20; bin = bin + 1) begin
      bin_runs[bin] = 0;
      bin_late[bin] = 0;
    end
    for (index = 0; index < 2; index = index + 1) begin
      bringups[index] = 0;
      late[index]     = 0;
      flagged[index]  = 0;
      failed[index]   = 0;
      retried[index]  = 0;
      slipped[index]  = 0;
    end
    $display("insertion %0d ps, jitter %0d ps, %0d core resets, pad delay %0d ps + %0d ps, seed %0d",
             insertion, jitter, resets, first, span, seed);

    for (run = 0; run < resets; run = run + 1) begin
      // Core reset with new pad delays and jitter sequences
      late_start   = (run % 2 == 0);
      pad_delay[0] = first + (run * span) / resets;
      pad_delay[1] = first + (run * span + span / 2) / resets;
      dut.phase_iddr_left.jitter_lfsr  = $random(seed) | 1;
      dut.phase_iddr_right.jitter_lfsr = $random(seed) | 1;
      start_sides(late_start, jitter);
      #(watch_ns * 1000);

      for (index = 0; index < 2; index = index + 1) begin
        bringups[late_start] = bringups[late_start] + 1;
        up_late = late_edges[index] != 0;
        bin = (pad_delay[index] % 2000) / 100;
        bin_runs[bin] = bin_runs[bin] + 1;
        bin_late[bin] = bin_late[bin] + up_late;
        late[late_start]    = late[late_start] + up_late;
        flagged[late_start] = flagged[late_start] + ((index != 0) ? error_right : error_left);
        failed[late_start]  = failed[late_start] + (ready_side[index] !== 1'b1);
        retried[late_start] = retried[late_start] + (restarts[index] != 0);
        slipped[late_start] = slipped[late_start] + slips[index];
        if (ready_after[index] > longest)
          longest = ready_after[index];
        if (up_late || ready_side[index] !== 1'b1 || ((index != 0) ? error_right : error_left))
          $display("%0s side, pad delay %0d ps, %0s start, run %0d: ready %b, %0d late edges, phase_error %b, %0d restarts, %0d slips, status %b",
                   (index != 0) ? "right" : "left", pad_delay[index], late_start ? "late" : "wanted", run,
                   ready_side[index], late_edges[index], (index != 0) ? error_right : error_left, restarts[index],
                   slips[index], (index != 0) ? status_right : status_left);
        if (log_file != 0)
          $fdisplay(log_file, "bringup %0d %0d %0d %0d %0d %0d %0d %0d %0d", index, pad_delay[index], late_start,
                    ready_side[index] === 1'b1, up_late, (index != 0) ? error_right : error_left, restarts[index],
                    slips[index], ready_after[index] / 1000);
      end
    end

    // Summary
    for (index = 0; index < 2; index = index + 1) begin
      start_name = (index != 0) ? "late" : "wanted";
      $display("%0s start: %0d bring-ups, %0d came up late, %0d raised phase_error, %0d not ready, %0d retried, %0d slips",
               start_name, bringups[index], late[index], flagged[index], failed[index], retried[index], slipped[index]);
    end
    for (bin = 0; bin < 20; bin = bin + 1)
      if (bin_late[bin] != 0)
        $display("pad delay %0d to %0d ps modulo 2 ns: %0d of %0d bring-ups late", bin * 100, bin * 100 + 99,
                 bin_late[bin], bin_runs[bin]);
    $display("%0d measurements, %0d without an answer, %0d misread, %0d with the toggle's latest arrival a sampling point after the reference's, %0d of them misread",
             measures, unanswered, misreads, crossings, misread_crossed);
    $display("longest bring-up %0d ns, %0d pad edges not matched to their launch", longest / 1000,
             unmatched[0] + unmatched[1]);
    if (log_file != 0) $fclose(log_file);

    check(late[0] + late[1] == 0, "every bring-up in the wanted phase");
    check(flagged[0] + flagged[1] == 0, "no phase_error after bring-up");
    check(failed[0] + failed[1] == 0, "every side ready");
    check(unmatched[0] + unmatched[1] == 0, "every pad edge matched to its launch");
    if (errors == 0) $display("PASS tb_jitter_rate");
    else             $display("FAIL tb_jitter_rate, %0d errors", errors);
    $finish;
  end

endmodule
