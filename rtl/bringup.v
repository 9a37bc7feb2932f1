// ----------------------------------------------------------------------------
// bringup.v  Gearing phase bring-up for one side
// ----------------------------------------------------------------------------

module bringup #(
  // Wanted-phase position of the phase-pad toggle edge, in 2 ns bits counted
  // from the E0 edge (0..7). The detected edge is taken as the wanted phase
  // when it lands on this bit or the next one (mod 4) and as the late phase
  // on the other two, so the nominal edge sits between 1 and 2 bits (2 to
  // 4 ns) from either threshold. Set it to round(L / 2 ns) mod 8, where L is
  // the routed delay from the core_clk edge through the toggle flop, the pad
  // and back to the IDDRX2F sampling point, less the edge-clock insertion
  // relative to core_clk. The simulation models give L = -0.3 ns, hence 0.
  parameter [2:0] PHASE_EDGE_BIT = 3'd0,
  parameter [2:0] MAX_ATTEMPTS   = 3'd4
) (
  input  wire       core_clk,
  input  wire       core_rst,
  input  wire       side_reset_req,

  output reg        eclk_stop,
  output reg        divider_reset,
  output reg        divider_alignwd,
  output reg        phase_toggle,

  input  wire       sclk,
  input  wire [3:0] phase_word,
  output wire       sclk_rst,
  output reg        sclk_mid,

  output reg        side_ready,
  output reg        side_fail,
  output reg        phase_error,
  output reg  [2:0] attempts,
  output reg        slipped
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

  localparam WAIT_CYCLES    = 8'd15;
  localparam MEASURE_CYCLES = 8'd250;
  localparam AGREE_CYCLES   = 3'd7;

  reg  [3:0] state;
  reg  [7:0] timer;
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

  always @(posedge core_clk) begin
    status_meta <= {found_error, found_wanted, found_valid};
    status_sync <= status_meta;
    status_last <= status_sync;
  end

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
      timer <= 8'd0;
    else
      timer <= timer + 8'd1;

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

  localparam [1:0] WANTED_BIT = PHASE_EDGE_BIT[1:0];
  localparam [2:0] PERIOD_BIT = PHASE_EDGE_BIT;

  reg        last_bit;
  reg        mid_locked;
  reg  [1:0] edge_bit;
  reg  [3:0] run;
  reg        valid;
  reg        wanted;
  reg        error;

  // Q0 is the earliest bit, so bit i of the change mask marks an edge just
  // before sample i of this word.
  wire [3:0] change = {phase_word[3] ^ phase_word[2],
                       phase_word[2] ^ phase_word[1],
                       phase_word[1] ^ phase_word[0],
                       phase_word[0] ^ last_bit};

  wire       single = (change == 4'b0001) || (change == 4'b0010) ||
                      (change == 4'b0100) || (change == 4'b1000);

  wire [1:0] position = change[3] ? 2'd3 : change[2] ? 2'd2 : change[1] ? 2'd1 : 2'd0;

  wire       in_wanted = (position == WANTED_BIT) || (position == WANTED_BIT + 2'd1);

  // Edge position within the core period, E0 at bit 0
  wire [2:0] period_bit = (position == WANTED_BIT) ? PERIOD_BIT : PERIOD_BIT + 3'd1;

  // A word whose edge lies in bits 0..3 is presented on an E1 edge and is
  // examined here one edge later, on E0.
  wire       word_on_e1 = (period_bit < 3'd4);

  always @(posedge sclk) begin
    last_bit <= phase_word[3];

    if (detect_rst) begin
      run    <= 4'd0;
      valid  <= 1'b0;
      wanted <= 1'b0;
      error  <= 1'b0;
    end else if (change != 4'b0000) begin
      if (!single) begin
        run   <= 4'd0;
        valid <= 1'b0;
      end else begin
        edge_bit <= position;
        if (run != 4'd0 && position == edge_bit)
          run <= (run == 4'd15) ? run : run + 4'd1;
        else
          run <= 4'd1;
        valid  <= (run >= 4'd8) && position == edge_bit;
        wanted <= in_wanted;
        if (mid_locked && (!in_wanted || sclk_mid == word_on_e1))
          error <= 1'b1;
      end
    end
  end

  // sclk_mid is set once from a settled wanted-phase edge, then free-runs

  always @(posedge sclk)
    if (detect_rst) begin
      sclk_mid   <= 1'b0;
      mid_locked <= 1'b0;
    end else if (!mid_locked && single && in_wanted && run >= 4'd8 && position == edge_bit) begin
      sclk_mid   <= word_on_e1;
      mid_locked <= 1'b1;
    end else begin
      sclk_mid   <= ~sclk_mid;
    end

  assign found_valid  = valid && (mid_locked || !wanted);
  assign found_wanted = wanted;
  assign found_error  = error;

endmodule
