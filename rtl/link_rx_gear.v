// ----------------------------------------------------------------------------
// link_rx_gear.v  Receive gearbox, eye training and symbol handoff
// ----------------------------------------------------------------------------

module link_rx_gear #(
  parameter TAP_PS        = 25,      // DELAYF step
  parameter BIT_PS        = 2000,
  parameter SETTLE_CYCLES = 16,
  parameter SWEEP_STEP    = 4,       // taps between tested taps, a power of two
  parameter TRAIN_SYMBOLS = 128,     // error-free symbols that pass a tap
  parameter COMMA_WAIT    = 2304,    // symbols to find a comma at one tap
  parameter COMMA_LIMIT   = 4096,    // symbols without a comma while aligned
  parameter ERROR_WINDOW  = 256,
  parameter ERROR_LIMIT   = 8
) (
  input  wire       sclk,
  input  wire       sclk_rst,
  input  wire       sclk_mid,

  input  wire [3:0] word,
  output reg        delay_loadn,
  output reg        delay_move,
  output wire       delay_direction,

  input  wire       core_enable,
  input  wire       core_relink,

  output reg        hand_valid,
  output reg        hand_k,
  output reg        hand_err,
  output reg  [7:0] hand_data,
  output reg  [3:0] hand_age,
  output reg        hand_aligned,
  output reg  [6:0] hand_tap
);

  localparam integer UI_TAPS_COUNT = BIT_PS / TAP_PS;
  localparam [7:0]   UI_TAPS       = UI_TAPS_COUNT[7:0];
  localparam integer LAST_COUNT    = 128 - SWEEP_STEP;
  localparam integer MASK_COUNT    = SWEEP_STEP - 1;
  localparam [7:0]   STEP          = SWEEP_STEP[7:0];
  localparam [6:0]   STEP_MASK     = MASK_COUNT[6:0];
  localparam [6:0]   LAST_TAP      = LAST_COUNT[6:0];

  assign delay_direction = 1'b0;

  // ==========================================================================
  // Control from core_clk, taken on E1
  // ==========================================================================

  reg enable;
  reg relink;

  // Local copy of the side reset, so its die-wide fan-out is not in series
  // with the alignment logic in one sclk period
  reg reset_local;

  always @(posedge sclk)
    reset_local <= sclk_rst;

  always @(posedge sclk)
    if (reset_local) begin
      enable <= 1'b0;
      relink <= 1'b0;
    end else if (sclk_mid) begin
      enable <= core_enable;
      relink <= core_relink;
    end

  // ==========================================================================
  // Gearbox 4 to 10
  // ==========================================================================

  // Bit 0 of shift is the oldest bit. Each word enters at the top.
  reg  [12:0] shift;
  reg  [3:0]  remaining;
  reg         search;

  wire [12:0] shift_next = {word, shift[12:4]};

  // Comma 0011111 or 1100000 as the first seven bits of a symbol at j.
  // The compare is made on the next contents of shift and registered beside
  // it, so the search costs no cycle and leaves the select path short.
  wire [3:0] comma_next;
  reg  [3:0] comma_at;
  reg  [1:0] comma_first;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : comma_detect
      assign comma_next[j] = (shift_next[j+6:j] == 7'b1111100) || (shift_next[j+6:j] == 7'b0000011);
    end
  endgenerate

  always @(posedge sclk) begin
    shift       <= shift_next;
    comma_at    <= comma_next;
    comma_first <= comma_next[0] ? 2'd0 : comma_next[1] ? 2'd1 :
                   comma_next[2] ? 2'd2 : 2'd3;
  end

  wire       found       = search && (comma_at != 4'b0000);
  wire       due         = (remaining[3:2] == 2'b00);
  wire [1:0] pick        = found ? comma_first : remaining[1:0];
  wire [3:0] pick_mask   = (found || due) ? (4'b0001 << pick) : 4'b0000;

  reg        sel_valid;
  reg [9:0]  sel_code;
  reg [3:0]  sel_age;
  reg        sel_first;
  reg        sel_comma;
  reg        sel_foreign;

  always @(posedge sclk) begin
    sel_valid   <= !reset_local && (found || due);
    sel_code    <= shift[{2'b00, pick} +: 10];
    sel_age     <= {!pick[1], pick[1], pick[1], !pick[0]};
    sel_first   <= found;
    sel_comma   <= comma_at[pick];
    sel_foreign <= !search && ((comma_at & ~pick_mask) != 4'b0000);

    if (reset_local)
      remaining <= 4'd0;
    else if (found || due)
      remaining <= {pick[1], !pick[1], !pick[1], pick[0]};
    else
      remaining <= {remaining[3:2] - 2'd1, remaining[1:0]};
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  // The lookup is registered without the running disparity, and both
  // disparities are checked from that register, so the loop through rd
  // stays a few LUTs.
  //
  // Keep pre_fields loaded straight from the lookup. Yosys turns the 6b case
  // into a ROM and merges a register into it, and with logic in between it
  // takes sel_code as the address register, which puts the lookup back into
  // the select cycle.
  wire [20:0] fields;

  dec8b10b_lookup lookup (.code(sel_code), .fields(fields));

  reg        pre_valid;
  reg [20:0] pre_fields;
  reg [3:0]  pre_age;
  reg        pre_first;
  reg        pre_first_rd;
  reg        pre_comma;
  reg        pre_foreign;

  always @(posedge sclk) begin
    pre_valid    <= sel_valid;
    pre_fields   <= fields;
    pre_age      <= sel_age;
    pre_first    <= sel_valid && sel_first;
    pre_first_rd <= sel_code[0];
    pre_comma    <= sel_valid && sel_comma;
    pre_foreign  <= sel_foreign;
  end

  wire [7:0] pre_data;
  wire       pre_k, pre_code_err;
  wire [1:0] pre_disp_err, pre_rd_next;

  dec8b10b_check check_negative (
    .fields(pre_fields), .rd_in(1'b0), .data(pre_data), .k(pre_k),
    .code_err(pre_code_err), .disp_err(pre_disp_err[0]), .rd_out(pre_rd_next[0])
  );

  dec8b10b_check check_positive (
    .fields(pre_fields), .rd_in(1'b1), .data(), .k(),
    .code_err(), .disp_err(pre_disp_err[1]), .rd_out(pre_rd_next[1])
  );

  // The comma that sets the alignment also sets the disparity, which is
  // negative before the 0011111 form and positive before 1100000.
  reg        rd;
  wire       rd_use   = pre_first ? pre_first_rd : rd;
  wire       pre_err  = pre_code_err || pre_disp_err[rd_use];

  reg        dec_valid;
  reg [7:0]  dec_data;
  reg        dec_k;
  reg        dec_err;
  reg [3:0]  dec_age;
  reg        dec_first;
  reg        dec_comma;
  reg        dec_foreign;

  // A symbol decoded in the cycle that ends on E0 is held here for one more
  // cycle, to be handed over on E1. Symbols are at least two cycles apart
  // outside the comma search, and the search reads none of the held fields.
  wire hold = dec_valid && !sclk_mid;

  always @(posedge sclk) begin
    dec_valid   <= pre_valid;
    if (!hold) begin
      dec_data  <= pre_data;
      dec_k     <= pre_k;
      dec_err   <= pre_err;
      dec_age   <= pre_age;
    end
    dec_first   <= pre_first;
    dec_comma   <= pre_comma && !pre_err;
    dec_foreign <= pre_foreign;
    if (pre_valid)
      rd <= pre_rd_next[rd_use];
  end

  // ==========================================================================
  // Eye training and alignment
  // ==========================================================================

  localparam S_IDLE    = 4'd0;
  localparam S_SETTLE  = 4'd1;
  localparam S_SEEK    = 4'd2;
  localparam S_CHECK   = 4'd3;
  localparam S_STEP    = 4'd4;
  localparam S_MOVE    = 4'd5;
  localparam S_PICK    = 4'd6;
  localparam S_GOTO    = 4'd7;
  localparam S_COMMA   = 4'd8;
  localparam S_ALIGNED = 4'd9;

  reg [3:0]  state;
  reg [12:0] count;
  reg        verify;
  reg        tap_good;
  reg [6:0]  tap;
  reg [6:0]  target;

  // Runs of good taps, counted in tested taps
  localparam STEP_SHIFT = $clog2(SWEEP_STEP);
  localparam POINT_BITS = 7 - STEP_SHIFT;

  wire [POINT_BITS-1:0] point = tap[6:STEP_SHIFT];

  reg [POINT_BITS:0]   run_len;
  reg [POINT_BITS-1:0] run_start;
  reg [POINT_BITS:0]   best_len;
  reg [POINT_BITS-1:0] best_start;
  reg [POINT_BITS-1:0] best_end;
  reg [POINT_BITS:0]   bad_len;
  reg [POINT_BITS:0]   gap_len;
  reg                  gap_seen;
  reg                  seen_good;

  // Monitor while aligned
  reg [8:0]  window_count;
  reg [3:0]  error_count;

  // Count limits one cycle late, which is safe because symbols come at
  // most every second cycle.
  reg        seek_over;
  reg        train_over;
  reg        lost;

  always @(posedge sclk) begin
    seek_over  <= (count == COMMA_WAIT - 1);
    train_over <= (count == TRAIN_SYMBOLS - 1);
    lost       <= (error_count >= ERROR_LIMIT) || (count >= COMMA_LIMIT);
  end

  wire       deliver  = (state == S_ALIGNED) || (state == S_COMMA && dec_valid && dec_comma);

  // The registers below are loaded on decoded conditions of the state, so
  // that the state turns into their clock enables and set or reset inputs.
  wire restart    = reset_local || !enable || relink;
  wire in_idle    = (state == S_IDLE);
  wire in_settle  = (state == S_SETTLE);
  wire in_seek    = (state == S_SEEK);
  wire in_check   = (state == S_CHECK);
  wire in_step    = (state == S_STEP);
  wire in_move    = (state == S_MOVE);
  wire in_pick    = (state == S_PICK);
  wire in_goto    = (state == S_GOTO);
  wire in_comma   = (state == S_COMMA);
  wire in_aligned = (state == S_ALIGNED);

  wire settled    = in_settle && (count == SETTLE_CYCLES - 1);
  wire moved      = in_move && (count == 13'd3);
  wire seek_fail  = in_seek && dec_valid && !dec_first && seek_over;
  wire check_bad  = in_check && dec_valid && (dec_err || dec_foreign);
  wire check_pass = in_check && dec_valid && !(dec_err || dec_foreign) && train_over;
  wire sweep      = in_step && !verify;
  wire keep       = in_aligned && !lost;

  always @(posedge sclk)
    if (restart)
      state <= S_IDLE;
    else
      case (state)
        S_IDLE:    state <= S_SETTLE;
        S_SETTLE:  if (settled) state <= S_SEEK;
        S_SEEK:    if (dec_valid && dec_first) state <= S_CHECK;
                   else if (seek_fail) state <= S_STEP;
        S_CHECK:   if (check_bad || check_pass) state <= S_STEP;
        S_STEP:    if (verify) state <= tap_good ? S_COMMA : S_IDLE;
                   else state <= (tap >= LAST_TAP) ? S_PICK : S_MOVE;
        S_MOVE:    if (moved && verify) state <= S_GOTO;
                   else if (moved && (((tap + 7'd1) & STEP_MASK) == 7'd0)) state <= S_SETTLE;
        S_PICK:    state <= (best_len == 0) ? S_IDLE : S_GOTO;
        S_GOTO:    state <= (tap == target) ? S_SETTLE : S_MOVE;
        S_COMMA:   if (dec_valid && dec_comma) state <= S_ALIGNED;
                   else if (dec_valid && (dec_err || seek_over)) state <= S_IDLE;
        S_ALIGNED: if (lost) state <= S_IDLE;
        default:   state <= S_IDLE;
      endcase

  // symbol and cycle count
  always @(posedge sclk)
    if (restart || in_idle || in_step || in_goto || settled || moved ||
        (dec_valid && ((in_seek && dec_first) || ((in_comma || keep) && dec_comma))))
      count <= 13'd0;
    else if (in_settle || in_move || (dec_valid && (in_seek || in_check || in_comma || keep)))
      count <= count + 13'd1;

  // DELAYF steps, taken on the falling edge of MOVE
  always @(posedge sclk) begin
    if (restart || in_idle || in_pick)
      tap <= 7'd0;
    else if (moved)
      tap <= tap + 7'd1;

    if (restart || in_idle || in_pick)
      delay_loadn <= 1'b0;
    else if (in_settle || in_goto)
      delay_loadn <= 1'b1;

    if (restart)
      delay_move <= 1'b0;
    else if (in_move)
      delay_move <= (count[12:1] == 12'd0);

    if (restart || found || seek_fail)
      search <= 1'b0;
    else if (settled)
      search <= 1'b1;
  end

  // tap verdict and sweep or verify pass
  always @(posedge sclk) begin
    if (!restart && in_idle)
      verify <= 1'b0;
    else if (!restart && in_pick)
      verify <= 1'b1;

    if (!restart && (seek_fail || check_bad))
      tap_good <= 1'b0;
    else if (!restart && check_pass)
      tap_good <= 1'b1;
  end

  // Runs of good taps, updated after every tested tap of the sweep
  always @(posedge sclk)
    if (!restart && in_idle) begin
      run_len   <= 0;
      best_len  <= 0;
      bad_len   <= 0;
      gap_seen  <= 1'b0;
      seen_good <= 1'b0;
    end else if (!restart && sweep) begin
      if (tap_good) begin
        if (run_len == 0)
          run_start <= point;
        if (run_len >= best_len) begin
          best_len   <= run_len + 1'b1;
          best_start <= (run_len == 0) ? point : run_start;
          best_end   <= point;
        end
        if (seen_good && bad_len != 0) begin
          gap_len  <= bad_len;
          gap_seen <= 1'b1;
        end
        run_len   <= run_len + 1'b1;
        bad_len   <= 0;
        seen_good <= 1'b1;
      end else begin
        run_len <= 0;
        bad_len <= bad_len + 1'b1;
      end
    end

  // Centre in the widest run. A run cut off by either end of the tap range
  // is centred half an eye from its inner edge, with the eye taken as one
  // bit less the last complete error band. The sweep reaches tap 127 only
  // with a step of one, so a run cut off at the top is never seen otherwise.
  localparam TOP_TESTED = (LAST_COUNT == 127);

  wire [7:0] best_taps  = {2'b00, best_len} << STEP_SHIFT;
  wire [6:0] start_tap  = {2'b00, best_start} << STEP_SHIFT;
  wire [6:0] end_tap    = {2'b00, best_end} << STEP_SHIFT;
  wire [7:0] eye_len    = UI_TAPS - ({2'b00, gap_len} << STEP_SHIFT);
  wire       eye_wider  = gap_seen && (best_taps < eye_len);
  wire [7:0] left_edge  = {1'b0, end_tap} - {1'b0, eye_len[7:1]};

  always @(posedge sclk)
    if (!restart && in_pick && best_len != 0) begin
      if (eye_wider && start_tap == 7'd0)
        target <= left_edge[7] ? 7'd0 : left_edge[6:0];
      else if (TOP_TESTED && eye_wider && end_tap == 7'd127)
        target <= start_tap + eye_len[7:1];
      else
        target <= start_tap + ((best_taps[6:0] - STEP[6:0]) >> 1);
    end

  always @(posedge sclk)
    if (!in_aligned) begin
      window_count <= 9'd0;
      error_count  <= 4'd0;
    end else if (dec_valid) begin
      window_count <= window_count + 9'd1;
      if (window_count == ERROR_WINDOW - 1) begin
        window_count <= 9'd0;
        error_count  <= 4'd0;
      end else if (dec_err || dec_foreign)
        error_count <= error_count + 4'd1;
    end

  // ==========================================================================
  // Handoff to core_clk
  // ==========================================================================

  // hand_* are loaded on E1 only and read directly by core_clk registers.
  // A held symbol is marked in pend_valid, and its age grows by the four
  // bits of the cycle it waited.
  reg        pend_valid;

  always @(posedge sclk)
    if (reset_local) begin
      pend_valid   <= 1'b0;
      hand_valid   <= 1'b0;
      hand_aligned <= 1'b0;
      hand_tap     <= 7'd0;
    end else if (sclk_mid) begin
      pend_valid   <= 1'b0;
      hand_valid   <= (dec_valid && deliver) || pend_valid;
      hand_aligned <= deliver;
      hand_tap     <= tap;
      hand_data    <= dec_data;
      hand_k       <= dec_k;
      hand_err     <= dec_err;
      hand_age     <= pend_valid ? {dec_age[3:2] + 2'd1, dec_age[1:0]} : dec_age;
    end else
      pend_valid   <= dec_valid && deliver;

endmodule
