// ----------------------------------------------------------------------------
// bringup.v  Gearing phase bring-up for one side
// ----------------------------------------------------------------------------

module bringup #(
  // Window of the toggle edge against the reference edge, in 2 ns bits
  // modulo 8. It is floor(D / 2 ns), where D is the core_clk launch less the
  // sclk launch at the pad (clock insertion and fabric route). The models
  // give D = -0.31 ns, hence 7, and the routed bound is in the clock plan.
  parameter [2:0] PHASE_WINDOW = 3'd7,
  parameter [2:0] MAX_ATTEMPTS = 3'd4
) (
  input  wire       core_clk,
  input  wire       core_rst,
  input  wire       side_reset_req,

  output reg        eclk_stop,
  output reg        divider_reset,
  output reg        divider_alignwd,
  output wire       phase_out,

  input  wire       sclk,
  input  wire [3:0] phase_word,
  output wire       sclk_rst,
  output reg        sclk_mid,

  output reg        side_ready,
  output reg        side_fail,
  output reg        phase_error,
  output reg  [2:0] attempts,
  output reg        slipped,

  input  wire [1:0] phase_offset,
  output reg  [7:0] phase_status
);

  // ==========================================================================
  // Core-clock sequencer
  // ==========================================================================

  localparam S_STOP       = 4'd0;
  localparam S_START      = 4'd1;
  localparam S_RELEASE    = 4'd2;
  localparam S_MEASURE    = 4'd3;
  localparam S_SLIP_STOP  = 4'd4;
  localparam S_SLIP_PULSE = 4'd5;
  localparam S_SLIP_START = 4'd6;
  localparam S_READY      = 4'd7;
  localparam S_FAIL       = 4'd8;

  // A measurement answers after about 140 cycles, and 400 leave room for a
  // broken run of each edge
  localparam WAIT_CYCLES    = 9'd15;
  localparam MEASURE_CYCLES = 9'd400;
  localparam AGREE_CYCLES   = 3'd7;

  reg  [3:0] state;
  reg  [8:0] timer;
  reg  [2:0] agree;
  reg        side_hold;
  reg        detect_clear;

  // Detector status into core_clk
  wire       found_valid;
  wire       found_wanted;
  wire       found_error;
  reg  [2:0] status_meta;
  reg  [2:0] status_sync;
  reg  [2:0] status_last;

  wire [7:0] found_status;
  reg  [7:0] status_hold;

  always @(posedge core_clk) begin
    status_meta  <= {found_error, found_wanted, found_valid};
    status_sync  <= status_meta;
    status_last  <= status_sync;
    status_hold  <= found_status;
    phase_status <= status_hold;
  end

  reg phase_toggle;

  always @(posedge core_clk)
    if (core_rst)
      phase_toggle <= 1'b0;
    else
      phase_toggle <= ~phase_toggle;

  // Each register is loaded on decoded conditions of the state, so that
  // the state turns into clock enables and set or reset inputs.
  wire restart      = core_rst || side_reset_req;
  wire waited       = (timer == WAIT_CYCLES);
  wire in_stop      = (state == S_STOP);
  wire in_start     = (state == S_START);
  wire in_release   = (state == S_RELEASE);
  wire in_measure   = (state == S_MEASURE);
  wire in_slip_stop = (state == S_SLIP_STOP);
  wire in_pulse     = (state == S_SLIP_PULSE);
  wire in_slip_go   = (state == S_SLIP_START);
  wire in_ready     = (state == S_READY);
  wire timed        = in_stop || in_start || in_release || in_slip_stop || in_pulse || in_slip_go;

  // measurement outcome
  wire agreed       = (agree == AGREE_CYCLES);
  wire matching     = (status_sync == status_last) && status_sync[0];
  wire take_wanted  = in_measure && agreed && status_sync[1];
  wire take_slip    = in_measure && agreed && !status_sync[1] && !slipped;
  wire give_up      = in_measure && !take_wanted && !take_slip && (agreed || timer == MEASURE_CYCLES);
  wire last_attempt = (attempts == MAX_ATTEMPTS - 3'd1);
  wire take_fail    = give_up && last_attempt;
  wire take_retry   = give_up && !last_attempt;

  always @(posedge core_clk)
    if (restart)
      state <= S_STOP;
    else
      case (state)
        S_STOP:       if (waited) state <= S_START;
        S_START:      if (waited) state <= S_RELEASE;
        S_RELEASE:    if (waited) state <= S_MEASURE;
        S_MEASURE:    if (take_wanted) state <= S_READY;
                      else if (take_slip) state <= S_SLIP_STOP;
                      else if (take_fail) state <= S_FAIL;
                      else if (take_retry) state <= S_STOP;
        S_SLIP_STOP:  if (waited) state <= S_SLIP_PULSE;
        S_SLIP_PULSE: if (waited) state <= S_SLIP_START;
        S_SLIP_START: if (waited) state <= S_RELEASE;
        default:      ;
      endcase

  // step timer, edge clock, divider and detector holds
  always @(posedge core_clk) begin
    if (restart || (timed && waited) || take_slip || take_retry || !(timed || in_measure))
      timer <= 9'd0;
    else
      timer <= timer + 9'd1;

    if (restart || take_slip || take_retry)
      eclk_stop <= 1'b1;
    else if ((in_stop || in_slip_go) && waited)
      eclk_stop <= 1'b0;

    if (restart || take_retry)
      divider_reset <= 1'b1;
    else if (in_start && waited)
      divider_reset <= 1'b0;

    if (restart || take_slip || take_retry)
      detect_clear <= 1'b1;
    else if (in_release && waited)
      detect_clear <= 1'b0;
  end

  // One-cycle slip, edge clock stopped around ALIGNWD
  always @(posedge core_clk)
    if (restart || (in_pulse && waited))
      divider_alignwd <= 1'b0;
    else if (in_slip_stop && waited)
      divider_alignwd <= 1'b1;

  // Read the detector until it holds one answer
  always @(posedge core_clk) begin
    if (restart || (in_release && waited) || (in_measure && !matching))
      agree <= 3'd0;
    else if (in_measure && !agreed)
      agree <= agree + 3'd1;

    if (restart)
      attempts <= 3'd0;
    else if (take_retry)
      attempts <= attempts + 3'd1;

    if (restart || take_retry)
      slipped <= 1'b0;
    else if (take_slip)
      slipped <= 1'b1;
  end

  // outcome
  always @(posedge core_clk)
    if (restart) begin
      side_hold   <= 1'b1;
      side_ready  <= 1'b0;
      side_fail   <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      if (take_wanted) begin
        side_hold  <= 1'b0;
        side_ready <= 1'b1;
      end
      if (take_fail)
        side_fail <= 1'b1;
      if (in_ready && status_sync[2])
        phase_error <= 1'b1;
    end

  // ==========================================================================
  // Divided-clock resets
  // ==========================================================================

  // Both resets assert at once from core_clk and release on sclk, so they
  // take effect while the divided clock is stopped.
  reg [1:0] hold_sync;
  reg [1:0] clear_sync;

  always @(posedge sclk or posedge side_hold)
    if (side_hold)
      hold_sync <= 2'b11;
    else
      hold_sync <= {hold_sync[0], 1'b0};

  always @(posedge sclk or posedge detect_clear)
    if (detect_clear)
      clear_sync <= 2'b11;
    else
      clear_sync <= {clear_sync[0], 1'b0};

  assign sclk_rst = hold_sync[1];

  wire detect_rst = clear_sync[1];

  // ==========================================================================
  // Phase-pad edge detector
  // ==========================================================================

  // The pad first carries the reference, launched on sclk every other cycle,
  // then the core_clk toggle. Each edge is placed in an 8-bit frame of two
  // words, so the pad loop delay is common to both and cancels in their
  // difference. Only the launch skew D between the two is left, and the
  // window PHASE_WINDOW must hold floor(D / 2 ns).
  reg        frame;
  reg        reference;
  reg        use_reference;
  reg  [1:0] offset_hold;
  reg  [1:0] offset_meta;
  reg  [1:0] offset_sync;

  assign phase_out = use_reference ? reference : phase_toggle;

  // Offset 0 to 3 moves the window by 0, +1, -2 and -1 bits. It is taken
  // only while the detector is held, so a write to a ready side waits for
  // its next bring-up.
  reg  [2:0] window;

  always @(posedge sclk)
    if (detect_rst)
      window <= PHASE_WINDOW + {offset_sync[1], offset_sync};

  // The offset is retimed in core_clk beside the detector first, so the
  // core_clk to sclk crossing stays short whatever drives phase_offset.
  always @(posedge core_clk)
    offset_hold <= phase_offset;

  always @(posedge sclk) begin
    offset_meta <= offset_hold;
    offset_sync <= offset_meta;
  end

  always @(posedge sclk)
    if (detect_rst) begin
      frame     <= 1'b0;
      reference <= 1'b0;
    end else begin
      frame     <= ~frame;
      reference <= reference ^ frame;
    end

  reg        last_bit;
  reg        word_change;
  reg        word_single;
  reg  [1:0] word_position;
  reg        word_frame;
  reg        mid_locked;
  reg  [2:0] edge_bit;
  reg        late;
  reg  [6:0] hits;
  reg  [6:0] run;
  reg  [2:0] reference_run_bit;
  reg  [6:0] reference_hits;
  reg  [8:0] reference_position;
  reg  [8:0] reference_base;
  reg  [2:0] toggle_run_bit;
  reg  [6:0] toggle_hits;
  reg  [8:0] toggle_position;
  reg  [1:0] offset;
  reg  [2:0] toggle_bit;
  reg  [2:0] answer_bit;
  reg  [2:0] decide;
  reg        valid;
  reg        wanted;
  reg        error;
  reg        valid_status;
  reg  [5:0] status_bits;
  reg  [4:0] settle;

  // Q0 is the earliest bit, so bit i of the change mask marks an edge just
  // before sample i of this word.
  wire [3:0] change = {phase_word[3] ^ phase_word[2],
                       phase_word[2] ^ phase_word[1],
                       phase_word[1] ^ phase_word[0],
                       phase_word[0] ^ last_bit};

  wire       single = (change == 4'b0001) || (change == 4'b0010) ||
                      (change == 4'b0100) || (change == 4'b1000);

  wire [1:0] position = change[3] ? 2'd3 : change[2] ? 2'd2 : change[1] ? 2'd1 : 2'd0;

  // Edge position, registered beside the pad
  always @(posedge sclk) begin
    last_bit      <= phase_word[3];
    word_change   <= !detect_rst && change != 4'b0000;
    word_single   <= single;
    word_position <= position;
    word_frame    <= frame;
  end

  // Words alternate between the two halves of the frame
  wire [2:0] frame_bit = {word_frame, word_position};

  // The run takes each word one sclk cycle later, with its drift already
  // classed against both bits the run can hold by then: the bit it holds
  // now, and the bit of the word it takes in this cycle. The run update
  // then starts from flops and one select instead of a subtraction.
  reg        step_single;
  reg        step_break;
  reg  [2:0] step_bit;
  reg  [2:0] kept_class;
  reg  [2:0] moved_class;
  reg        edge_moved;

  wire [2:0] drift_kept  = frame_bit - edge_bit;
  wire [2:0] drift_moved = frame_bit - step_bit;

  // class bits: drift 0, drift 1, drift 7
  always @(posedge sclk) begin
    step_single <= !detect_rst && word_change && word_single;
    step_break  <= !detect_rst && word_change && !word_single;
    step_bit    <= frame_bit;
    kept_class  <= {drift_kept == 3'd7, drift_kept == 3'd1, drift_kept == 3'd0};
    moved_class <= {drift_moved == 3'd7, drift_moved == 3'd1, drift_moved == 3'd0};
  end

  // An edge near a sampling point lands on either of two bits. A run keeps
  // its earlier bit and counts the edges on the later one, and its position
  // is the earlier bit plus the share of later edges, in 1/64 bit. The share
  // keeps the difference of the reference and toggle positions within half
  // a bit of its mean when the pad jitters, where placing each run on its
  // later bit once seen moves the difference by a whole bit with the
  // highest jitter each run happened to see. Each run takes 64 edges, where
  // the share of one run scatters by at most 1/16 bit (one standard
  // deviation) and the half-bit margin of the decision is 5.7 of the
  // difference's, against 4 with 32 edges.
  localparam integer EDGES_LOG2 = 6;
  localparam [6:0]   EDGES      = 7'd1 << EDGES_LOG2;

  // The run's length and the settle count are also decoded into flops, and
  // the update is split into kept decisions, each a few LUTs from flops.
  // Synthesis of the whole slice otherwise folds them into one chain of
  // up to ten LUT levels.
  reg        run_empty;
  reg        run_full;
  reg        run_done;
  reg        settled;

  (* keep *) wire [2:0] drift_class = edge_moved ? moved_class : kept_class;
  (* keep *) wire       near        = drift_class[0] || drift_class[1] || (drift_class[2] && !late);
  (* keep *) wire       active      = step_single && settled;
  (* keep *) wire       full_ready  = active && run_full;
  (* keep *) wire       grow_ready  = active && !run_empty && !run_done && !(use_reference && run_full);
  (* keep *) wire       switching   = full_ready && use_reference && near;
  (* keep *) wire       starting    = active && (run_empty || !near);
  (* keep *) wire       growing     = grow_ready && near;

  wire       earlier  = drift_class[2];
  wire [2:0] run_bit  = earlier ? step_bit : edge_bit;
  wire [6:0] hits_up  = hits + 7'd1;
  wire [6:0] run_hits = earlier ? run : drift_class[1] ? hits_up : hits;
  wire       take     = full_ready && near;

  // After the lock only a move of two bits or more is an error
  reg  [2:0] locked_bit;
  wire [2:0] moved      = step_bit - locked_bit;
  wire       jumped     = (moved != 3'd0) && (moved != 3'd1) && (moved != 3'd7);

  // Changes are ignored for 15 cycles after the pad switches to the toggle,
  // longer than the pad loop. Reference edges still under way and the pad's
  // change at the switch, which can fall one bit after the toggle's edges,
  // would otherwise start a run on the wrong bit. The switch reaches the pad
  // one cycle after the word that decides it, so the count starts at 16. The
  // answer is taken once, from the first EDGES edges of a toggle run, and
  // then held.
  always @(posedge sclk)
    if (detect_rst) begin
      run           <= 7'd0;
      run_empty     <= 1'b1;
      run_full      <= 1'b0;
      run_done      <= 1'b0;
      hits          <= 7'd0;
      use_reference <= 1'b1;
      edge_bit      <= 3'd0;
      edge_moved    <= 1'b0;
      late          <= 1'b0;
      error         <= 1'b0;
      settle        <= 5'd0;
      settled       <= 1'b1;
    end else begin
      edge_moved <= starting || (growing && earlier);

      if (!settled) begin
        settle  <= settle - 5'd1;
        settled <= (settle == 5'd1);
      end

      // run ends
      if ((settled && step_break) || switching) begin
        run       <= 7'd0;
        run_empty <= 1'b1;
        run_full  <= 1'b0;
        run_done  <= 1'b0;
      end

      if (switching) begin
        use_reference <= 1'b0;
        settle        <= 5'd16;
        settled       <= 1'b0;
      end

      if (growing) begin
        run      <= run + 7'd1;
        run_full <= (run == EDGES - 7'd2);
        run_done <= run_full;
        edge_bit <= run_bit;
        hits     <= run_hits;
        if (!drift_class[0])
          late <= 1'b1;
      end

      if (starting) begin
        run       <= 7'd1;
        run_empty <= 1'b0;
        run_full  <= 1'b0;
        run_done  <= 1'b0;
        edge_bit  <= step_bit;
        hits      <= 7'd0;
        late      <= 1'b0;
      end

      // mid_locked is only set once the pad carries the toggle, so no
      // switch can fall in the same cycle
      if (active && mid_locked && jumped)
        error <= 1'b1;
    end

  // The decision is pipelined over four cycles: the run's earlier bit and
  // later-edge count, its position, the offset against the reference, and
  // the answer. The reference's position and base are rebuilt every cycle
  // from its run, which ends at least 15 cycles before any toggle run does.
  // The toggle less the reference less the window lies within half a bit of
  // 0 to 1 or 4 to 5 in the wanted phase and two bits from there in the late
  // phase. Half a bit is taken off the base so that each class is a whole
  // band of the difference's bit number, whose upper two bits are kept:
  // the lower of them is 0 in the wanted phase, and the upper is the half.
  always @(posedge sclk)
    if (detect_rst) begin
      reference_run_bit <= 3'd0;
      reference_hits    <= 7'd0;
      decide            <= 3'b000;
      valid             <= 1'b0;
      wanted            <= 1'b0;
    end else begin
      if (take && use_reference) begin
        reference_run_bit <= run_bit;
        reference_hits    <= run_hits;
      end
      decide <= {decide[1:0], take && !use_reference && !valid && decide == 3'b000};
      if (decide[2]) begin
        valid  <= 1'b1;
        wanted <= !offset[0];
      end
    end

  wire [8:0] difference = toggle_position - reference_base;
  wire [2:0] reference_bit = reference_position[8:6] + {2'd0, reference_position[5]};

  always @(posedge sclk) begin
    if (take) begin
      toggle_run_bit <= run_bit;
      toggle_hits    <= run_hits;
    end
    reference_position <= {reference_run_bit, 6'd0} + ({2'd0, reference_hits} << (6 - EDGES_LOG2));
    reference_base     <= reference_position + {window, 6'd0} - 9'd32;
    toggle_position    <= {toggle_run_bit, 6'd0} + ({2'd0, toggle_hits} << (6 - EDGES_LOG2));
    offset             <= difference[8:7];
    toggle_bit         <= toggle_position[8:6] + {2'd0, toggle_position[5]};
    answer_bit         <= reference_bit + window + difference[8:6];
  end

  // sclk_mid is set once with the answer, then free-runs. Both sclk_mid and
  // frame turn every cycle, so the half of the answer fixes their relation
  // from whichever cycle it is loaded in.
  always @(posedge sclk)
    if (detect_rst) begin
      sclk_mid     <= 1'b0;
      mid_locked   <= 1'b0;
      locked_bit   <= 3'd0;
    end else if (decide[2] && !offset[0]) begin
      sclk_mid     <= frame ^ offset[1];
      locked_bit   <= toggle_bit;
      mid_locked   <= 1'b1;
    end else begin
      sclk_mid   <= ~sclk_mid;
    end

  // Once valid the toggle field is the rounded reference plus the window and
  // the whole bits of the answer, so that toggle less reference less window
  // in the status gives the class taken. The rounded toggle position can lie
  // one bit off that near a class boundary.
  wire [2:0] running_bit = valid ? answer_bit : edge_bit + {2'd0, late};

  // Valid is registered once more so that one flop feeds its synchronizer,
  // and the status bits are registered so that flops feed the status hold
  always @(posedge sclk) begin
    valid_status <= !detect_rst && valid && (mid_locked || !wanted);
    status_bits  <= {running_bit, reference_bit};
  end

  assign found_valid  = valid_status;
  assign found_wanted = wanted;
  assign found_error  = error;
  // Zero while the detector is held, since sclk may be stopped then
  assign found_status = detect_rst ? 8'd0 : {valid_status, wanted, status_bits};

endmodule
