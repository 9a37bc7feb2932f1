`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_detector_stats.v  Phase detector decision against edge statistics
// ----------------------------------------------------------------------------

module tb_detector_stats;

  integer errors = 0;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Every setting may be given as a plusarg of the same name. breaks is the
  // number of run breaks (glitch words or stray edges) put at random points
  // of each measurement, and interrupts the share in 1/16 of cases that a
  // side reset cuts short with new edge statistics. late_breaks puts one
  // break near the end of the reference run and one near the end of the
  // toggle run instead. lost_percent drops that share of the edges, as the
  // Verilator pad model does near 16 ns of pad delay. status_strict fails a ready side whose status fields
  // give a late k.
  integer cases_wanted = 3072;
  integer seed         = 1;
  integer breaks       = 0;
  integer interrupts   = 4;
  integer watch_ns     = 600;
  integer late_breaks  = 0;
  integer status_strict = 0;
  integer lost_percent  = 0;

  // ==========================================================================
  // Clocks and device under test
  // ==========================================================================

  reg core_clk = 1'b0;
  reg sclk     = 1'b0;

  always #8000 core_clk = ~core_clk;

  // sclk rises 310 ps after every core_clk edge and midway between them
  initial begin
    #310;
    forever #4000 sclk = ~sclk;
  end

  reg        core_rst = 1'b1;
  reg        side_reset = 1'b0;
  reg  [1:0] offset_value = 2'd0;
  reg  [3:0] phase_word = 4'd0;

  wire       eclk_stop, divider_reset, divider_alignwd, phase_out, sclk_rst, sclk_mid;
  wire       side_ready, side_fail, phase_error, slipped;
  wire [2:0] attempts;
  wire [7:0] phase_status;

  bringup #(
    .PHASE_WINDOW (3'd7)
  ) dut (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .side_reset_req  (side_reset),
    .eclk_stop       (eclk_stop),
    .divider_reset   (divider_reset),
    .divider_alignwd (divider_alignwd),
    .phase_out       (phase_out),
    .sclk            (sclk),
    .phase_word      (phase_word),
    .sclk_rst        (sclk_rst),
    .sclk_mid        (sclk_mid),
    .side_ready      (side_ready),
    .side_fail       (side_fail),
    .phase_error     (phase_error),
    .attempts        (attempts),
    .slipped         (slipped),
    .phase_offset    (offset_value),
    .phase_status    (phase_status)
  );

  // ==========================================================================
  // Pad words
  // ==========================================================================

  // Bits are counted from the first word after a detector reset, eight to a
  // frame, so bit k is frame bit k mod 8. Edge n of a source lies on its
  // base bit, or one later where bit n mod 64 of its pattern is set. The
  // pattern repeats every 64 edges, so every run of 64 edges has the same
  // mean position wherever a break or the switch makes it start.
  integer    reference_base_bit, reference_share;
  integer    toggle_base_bit, toggle_share;
  reg [63:0] reference_pattern, toggle_pattern;

  integer frame_count = 0;
  integer nominal_frame;
  integer next_edge;
  integer edge_index;
  integer extra [0:3];
  integer extras = 0;
  reg     level = 1'b0;

  integer bit_index, word_bit, extra_index, base_bit;
  reg     turn, later;
  reg [3:0] word;

  task schedule_edge;
    input integer after;
    begin
      edge_index    = edge_index + 1;
      nominal_frame = nominal_frame + 1;
      base_bit      = dut.use_reference ? reference_base_bit : toggle_base_bit;
      later         = dut.use_reference ? reference_pattern[edge_index % 64] : toggle_pattern[edge_index % 64];
      next_edge     = 8 * nominal_frame + base_bit + later;
      // The switch to the toggle may bring the next edge too close
      if (next_edge < after + 6) begin
        nominal_frame = nominal_frame + 1;
        next_edge     = next_edge + 8;
      end
    end
  endtask

  always @(negedge sclk)
    if (dut.detect_rst) begin
      frame_count   = 0;
      nominal_frame = 1;
      edge_index    = -1;
      extras        = 0;
      schedule_edge(0);
      phase_word <= {4{level}};
    end else begin
      for (word_bit = 0; word_bit < 4; word_bit = word_bit + 1) begin
        bit_index = 8 * frame_count + 4 * dut.frame + word_bit;
        turn = 1'b0;
        if (bit_index == next_edge) begin
          turn = (($random(seed) & 32'h7fffffff) % 100) >= lost_percent;
          schedule_edge(bit_index);
        end
        for (extra_index = 0; extra_index < extras; extra_index = extra_index + 1)
          if (extra[extra_index] == bit_index)
            turn = ~turn;
        level = level ^ turn;
        word[word_bit] = level;
      end
      phase_word <= word;
      if (dut.frame)
        frame_count = frame_count + 1;
    end

  // A run break two frames ahead: a glitch word of two changes, or a single
  // stray edge four bits from the base
  integer glitch_bit, glitch_first, glitch_second;

  task add_break;
    input integer kind;
    begin
      if (extras < 3) begin
        base_bit = dut.use_reference ? reference_base_bit : toggle_base_bit;
        if (kind == 0) begin
          glitch_bit    = 8 * (frame_count + 2) + 4 * (($random(seed) & 32'h7fffffff) % 2);
          glitch_first  = ($random(seed) & 32'h7fffffff) % 3;
          glitch_second = glitch_first + 1;
          // Keep both changes off the regular edge bits, so neither cancels
          while (is_regular(glitch_bit + glitch_first) || is_regular(glitch_bit + glitch_second)) begin
            glitch_first  = ($random(seed) & 32'h7fffffff) % 3;
            glitch_second = glitch_first + 1 + ($random(seed) & 32'h7fffffff) % (3 - glitch_first);
          end
          extra[extras]     = glitch_bit + glitch_first;
          extra[extras + 1] = glitch_bit + glitch_second;
          extras = extras + 2;
        end else begin
          extra[extras] = 8 * (frame_count + 2) + (base_bit + 4) % 8;
          extras = extras + 1;
        end
      end
    end
  endtask

  function is_regular;
    input integer position;
    is_regular = (position == next_edge) || (position % 8 == base_bit) || (position % 8 == (base_bit + 1) % 8);
  endfunction

  // Breaks near the run ends, at edge 62 or 63 of each run unless the
  // plusargs reference_break_edge and toggle_break_edge move them
  integer reference_break_edge = 60, toggle_break_edge = 60;

  reg reference_broken = 1'b0, toggle_broken = 1'b0;

  always @(posedge sclk)
    if (late_breaks != 0 && !dut.detect_rst && dut.settle == 4'd0) begin
      if (dut.use_reference && !reference_broken && dut.run == reference_break_edge) begin
        reference_broken = 1'b1;
        add_break(0);
      end else if (!dut.use_reference && !toggle_broken && !dut.valid && dut.run == toggle_break_edge) begin
        toggle_broken = 1'b1;
        add_break(0);
      end
    end

  // ==========================================================================
  // Expected answer
  // ==========================================================================

  // Positions in 1/64 bit. The toggle less the reference less the window is
  // taken within half a bit of the classes 0 to 1 (wanted, frame high before
  // E0), 2 to 3 (late), 4 to 5 (wanted, frame low) and 6 to 7 (late).
  integer reference_position, toggle_position, difference, expected_class;
  reg     expected_wanted, expected_half;
  reg [2:0] window_bits;

  task expect_answer;
    begin
      window_bits        = 3'd7 + {offset_value[1], offset_value};
      reference_position = 64 * reference_base_bit + reference_share;
      toggle_position    = 64 * toggle_base_bit + toggle_share;
      difference         = (toggle_position - reference_position - 64 * window_bits + 32 + 4096) % 512;
      expected_class     = difference / 128;
      expected_wanted    = (expected_class % 2) == 0;
      expected_half      = expected_class / 2;
    end
  endtask

  function [63:0] pattern_of;
    input integer ones;
    integer placed, slot;
    begin
      pattern_of = 64'd0;
      placed = 0;
      while (placed < ones && placed < 64) begin
        slot = ($random(seed) & 32'h7fffffff) % 64;
        if (!pattern_of[slot]) begin
          pattern_of[slot] = 1'b1;
          placed = placed + 1;
        end
      end
    end
  endfunction

  // Shares near the class boundaries and the rounding point are taken
  // more often than the rest
  function integer pick_share;
    input integer dummy;
    integer choice;
    begin
      choice = ($random(seed) & 32'h7fffffff) % 12;
      case (choice)
        0:       pick_share = 0;
        1:       pick_share = 1;
        2:       pick_share = 31;
        3:       pick_share = 32;
        4:       pick_share = 33;
        5:       pick_share = 63;
        6:       pick_share = 64;
        default: pick_share = ($random(seed) & 32'h7fffffff) % 65;
      endcase
    end
  endfunction

  task new_case;
    input integer index;
    begin
      reference_base_bit = index % 8;
      toggle_base_bit    = (index / 8) % 8;
      offset_value       = (index / 64) % 4;
      reference_share    = pick_share(0);
      // Every other case puts the toggle share at a class boundary
      if (index % 2 == 0)
        toggle_share = reference_share + 32 + ((($random(seed) & 32'h7fffffff) % 3) - 1) +
                       64 * (($random(seed) & 32'h7fffffff) % 2) - 64;
      else
        toggle_share = pick_share(0);
      if (toggle_share < 0) toggle_share = 0;
      if (toggle_share > 64) toggle_share = 64;
      // Lost edges would move a split run's mean, so those runs keep one bit
      if (lost_percent != 0) begin
        reference_share = (reference_share / 33) * 64;
        toggle_share    = (toggle_share / 33) * 64;
      end
      reference_pattern = pattern_of(reference_share);
      toggle_pattern    = pattern_of(toggle_share);
      expect_answer;
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  reg     own_reset = 1'b0;
  integer retries = 0;
  integer loads = 0;
  reg     last_mid = 1'b0;

  always @(posedge divider_reset)
    if (!own_reset && !core_rst)
      retries = retries + 1;

  // A load shows as sclk_mid holding its level across an sclk edge
  always @(posedge sclk) begin
    if (!dut.detect_rst && sclk_mid === last_mid && dut.mid_locked)
      loads = loads + 1;
    last_mid <= sclk_mid;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer cases = 0, decided = 0, interrupted = 0, timed_out = 0, wanted_cases = 0, late_cases = 0;
  integer status_mismatches = 0, broken = 0, lost_answers = 0, status_late = 0, status_class;
  integer longest_measure = 0;
  time    measure_start, first_valid = 0;

  // First answer of the measurement, before any slip the sequencer takes
  always @(posedge dut.valid)
    if (first_valid < measure_start)
      first_valid = $time;
  integer waited, break_count, break_at, relation_bad;
  reg     relation;
  reg [7:0] expected_status;

  task check;
    input            condition;
    input [8*64-1:0] what;
    begin
      if (!condition) begin
        errors = errors + 1;
        if (errors < 40)
          $display("FAIL at %0t ps: %0s, case %0d: reference %0d+%0d/64, toggle %0d+%0d/64, offset %0d",
                   $time, what, cases, reference_base_bit, reference_share, toggle_base_bit, toggle_share,
                   offset_value);
      end
    end
  endtask

  task judge_answer;
    begin
      check(dut.wanted == expected_wanted, "wanted decision as the mean positions give");
      check(dut.mid_locked == expected_wanted, "sclk_mid loaded exactly for a wanted answer");
      if (!expected_wanted)
        late_cases = late_cases + 1;

      if (expected_wanted && dut.wanted) begin
        wanted_cases = wanted_cases + 1;
        relation = sclk_mid ^ dut.frame;
        check(relation == !expected_half, "sclk_mid against frame as the half of the answer gives");

        // The side goes ready and stays clean while the toggle runs on
        waited = 0;
        while (!side_ready && retries == 0 && waited < 100) begin
          @(posedge core_clk);
          waited = waited + 1;
        end
        if (retries == 0) begin
          check(side_ready === 1'b1, "wanted answer taken by the sequencer");
          relation_bad = 0;
          repeat (watch_ns / 8) begin
            @(posedge sclk);
            #1;
            if ((sclk_mid ^ dut.frame) != relation)
              relation_bad = relation_bad + 1;
          end
          check(relation_bad == 0, "sclk_mid relation kept while ready");
          check(loads <= 1, "sclk_mid loaded once");
          check(phase_error === 1'b0, "no phase_error on the toggle's own two bits");

          // The host reads k from the status fields as the interface gives it
          expected_status = 8'hc0 + 8 * ((toggle_base_bit + (toggle_share >= 32)) % 8) +
                            (reference_base_bit + (reference_share >= 32)) % 8;
          status_class = (phase_status[5:3] - phase_status[2:0] - window_bits) & 7;
          if (status_class == 2 || status_class == 3 || status_class == 6 || status_class == 7) begin
            status_late = status_late + 1;
            if (status_strict != 0)
              check(1'b0, "status fields give the wanted k of the answer");
          end
          if (phase_status !== expected_status) begin
            status_mismatches = status_mismatches + 1;
            if (status_mismatches < 5)
              $display("status %b where the rounded mean positions give %b, case %0d", phase_status,
                       expected_status, cases);
          end
        end
      end
    end
  endtask

  task await_measure;
    begin
      waited = 0;
      while (dut.state != 4'd3 && waited < 200) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      retries          = 0;
      loads            = 0;
      reference_broken = 1'b0;
      toggle_broken    = 1'b0;
      measure_start    = $time;
    end
  endtask

  task pulse_side_reset;
    begin
      @(posedge core_clk);
      #1;
      own_reset  = 1'b1;
      side_reset = 1'b1;
      @(posedge core_clk);
      #1;
      side_reset = 1'b0;
      own_reset  = 1'b0;
    end
  endtask

  initial begin
    if ($value$plusargs("cases=%d", cases_wanted)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("breaks=%d", breaks)) ;
    if ($value$plusargs("interrupts=%d", interrupts)) ;
    if ($value$plusargs("watch_ns=%d", watch_ns)) ;
    if ($value$plusargs("late_breaks=%d", late_breaks)) ;
    if ($value$plusargs("status_strict=%d", status_strict)) ;
    if ($value$plusargs("lost_percent=%d", lost_percent)) ;
    if ($value$plusargs("reference_break_edge=%d", reference_break_edge)) ;
    if ($value$plusargs("toggle_break_edge=%d", toggle_break_edge)) ;

    new_case(0);
    #100000;
    @(posedge core_clk);
    #1 core_rst = 1'b0;

    while (cases < cases_wanted) begin
      // Wait for the measurement, then maybe break runs or cut it short
      await_measure;

      if ((($random(seed) & 32'h7fffffff) % 16) < interrupts) begin
        // Side reset somewhere in the measurement, before or inside the
        // decision pipeline, and new statistics from then on
        break_at = ($random(seed) & 32'h7fffffff) % 300;
        waited = 0;
        while (waited < break_at && !dut.valid) begin
          @(posedge sclk);
          waited = waited + 1;
        end
        if (!dut.valid) begin
          interrupted = interrupted + 1;
          new_case(($random(seed) & 32'h7fffffff) % 256);
          pulse_side_reset;
          await_measure;
        end
      end

      for (break_count = 0; break_count < breaks; break_count = break_count + 1) begin
        break_at = ($random(seed) & 32'h7fffffff) % 250;
        repeat (break_at) @(posedge sclk);
        // A stray edge after the lock would rightly raise phase_error
        if (!dut.valid && (dut.use_reference || dut.run < 7'd56)) begin
          add_break(($random(seed) & 32'h7fffffff) % 2);
          broken = broken + 1;
        end
      end

      // Decision, within the sequencer's measurement limit
      waited = 0;
      while (!dut.valid && retries == 0 && waited < 700) begin
        @(posedge sclk);
        waited = waited + 1;
      end
      cases = cases + 1;
      // An answer in the cycle of a retry, or one the sequencer cannot agree
      // on before its limit, is lost with the retry
      if (!dut.valid || retries != 0) begin
        timed_out = timed_out + 1;
        check(1'b0, "decision within the measurement");
      end else begin
        decided = decided + 1;
        if ((first_valid - measure_start) / 16000 > longest_measure)
          longest_measure = (first_valid - measure_start) / 16000;
        @(posedge sclk);
        #1;
        if (retries == 0)
          judge_answer;
        if (retries != 0) begin
          lost_answers = lost_answers + 1;
          check(1'b0, "answer taken before the retry");
        end
      end
      new_case(cases);
      pulse_side_reset;
    end

    $display("%0d ready sides whose status fields give a late k", status_late);
    $display("longest measurement %0d core_clk cycles from its start to the answer", longest_measure);
    $display("%0d cases, %0d decided (%0d wanted, %0d late), %0d timed out, %0d answers lost to the retry, %0d cut short by a side reset, %0d run breaks, %0d status fields off the rounded means",
             cases, decided, wanted_cases, late_cases, timed_out, lost_answers, interrupted, broken, status_mismatches);
    if (errors == 0) $display("PASS tb_detector_stats");
    else             $display("FAIL tb_detector_stats, %0d errors", errors);
    $finish;
  end

endmodule
