// ----------------------------------------------------------------------------
// link_rx_gear.v  Receive gearbox, eye training and symbol handoff
// ----------------------------------------------------------------------------

module link_rx_gear #(
  parameter TAP_PS        = 25,      // DELAYF step
  parameter BIT_PS        = 2000,
  parameter SETTLE_CYCLES = 16,
  parameter SWEEP_STEP    = 4,       // taps between tested taps in the sweep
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

  always @(posedge sclk) begin
    dec_valid   <= pre_valid;
    dec_data    <= pre_data;
    dec_k       <= pre_k;
    dec_err     <= pre_err;
    dec_age     <= pre_age;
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

  // Runs of good taps
  reg [7:0]  run_len;
  reg [6:0]  run_start;
  reg [7:0]  best_len;
  reg [6:0]  best_start;
  reg [7:0]  bad_len;
  reg [7:0]  gap_len;
  reg        seen_good;

  // Monitor while aligned
  reg [8:0]  window_count;
  reg [3:0]  error_count;

  reg  [6:0] best_end;
  reg  [7:0] eye_len;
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

  always @(posedge sclk)
    if (reset_local || !enable || relink) begin
      state       <= S_IDLE;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
      search      <= 1'b0;
      tap         <= 7'd0;
      count       <= 13'd0;
    end else begin
      case (state)
        S_IDLE: begin
          delay_loadn <= 1'b0;
          tap         <= 7'd0;
          verify      <= 1'b0;
          run_len     <= 8'd0;
          best_len    <= 8'd0;
          bad_len     <= 8'd0;
          gap_len     <= 8'd0;
          seen_good   <= 1'b0;
          count       <= 13'd0;
          state       <= S_SETTLE;
        end

        S_SETTLE: begin
          delay_loadn <= 1'b1;
          count       <= count + 13'd1;
          if (count == SETTLE_CYCLES - 1) begin
            count  <= 13'd0;
            search <= 1'b1;
            state  <= S_SEEK;
          end
        end

        // comma search at this tap
        S_SEEK:
          if (dec_valid) begin
            count <= count + 13'd1;
            if (dec_first) begin
              count  <= 13'd0;
              state  <= S_CHECK;
            end else if (seek_over) begin
              search   <= 1'b0;
              tap_good <= 1'b0;
              state    <= S_STEP;
            end
          end

        // error-free window
        S_CHECK:
          if (dec_valid) begin
            count <= count + 13'd1;
            if (dec_err || dec_foreign) begin
              tap_good <= 1'b0;
              state    <= S_STEP;
            end else if (train_over) begin
              tap_good <= 1'b1;
              state    <= S_STEP;
            end
          end

        S_STEP: begin
          count <= 13'd0;
          if (verify) begin
            state <= tap_good ? S_COMMA : S_IDLE;
          end else begin
            if (tap_good) begin
              if (run_len == 8'd0)
                run_start <= tap;
              if (run_len >= best_len) begin
                best_len   <= run_len + STEP;
                best_start <= (run_len == 8'd0) ? tap : run_start;
                best_end   <= tap;
              end
              if (seen_good && bad_len != 8'd0) begin
                gap_len <= bad_len;
                eye_len <= UI_TAPS - bad_len;
              end
              run_len   <= run_len + STEP;
              bad_len   <= 8'd0;
              seen_good <= 1'b1;
            end else begin
              run_len <= 8'd0;
              bad_len <= bad_len + STEP;
            end
            state <= (tap >= LAST_TAP) ? S_PICK : S_MOVE;
          end
        end

        // one DELAYF step, taken on the falling edge of MOVE, repeated up
        // to the next tested tap during the sweep
        S_MOVE: begin
          count      <= count + 13'd1;
          delay_move <= (count[12:1] == 12'd0);
          if (count == 13'd3) begin
            tap   <= tap + 7'd1;
            count <= 13'd0;
            if (verify)
              state <= S_GOTO;
            else if (((tap + 7'd1) & STEP_MASK) == 7'd0)
              state <= S_SETTLE;
          end
        end

        // Centre in the widest run. A run cut off by either end of the tap
        // range is centred half an eye from its inner edge, with the eye
        // taken as one bit less the widest complete error band.
        S_PICK: begin
          delay_loadn <= 1'b0;
          tap         <= 7'd0;
          verify      <= 1'b1;
          if (best_len == 8'd0)
            state <= S_IDLE;
          else begin
            if (gap_len != 8'd0 && best_start == 7'd0 && best_len < eye_len)
              target <= (best_end >= eye_len[7:1]) ? best_end - eye_len[7:1] : 7'd0;
            else if (gap_len != 8'd0 && best_end == 7'd127 && best_len < eye_len)
              target <= best_start + eye_len[7:1];
            else
              target <= best_start + ((best_len[6:0] - STEP[6:0]) >> 1);
            state <= S_GOTO;
          end
        end

        S_GOTO: begin
          delay_loadn <= 1'b1;
          count       <= 13'd0;
          state       <= (tap == target) ? S_SETTLE : S_MOVE;
        end

        // wait for a comma at the chosen alignment
        S_COMMA:
          if (dec_valid) begin
            count <= count + 13'd1;
            if (dec_comma) begin
              count <= 13'd0;
              state <= S_ALIGNED;
            end else if (dec_err || seek_over)
              state <= S_IDLE;
          end

        S_ALIGNED:
          if (lost)
            state <= S_IDLE;
          else if (dec_valid)
            count <= dec_comma ? 13'd0 : count + 13'd1;

        default:
          state <= S_IDLE;
      endcase

      if (found)
        search <= 1'b0;
    end

  always @(posedge sclk)
    if (state != S_ALIGNED) begin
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
  // A symbol decoded in the cycle that ends on E0 waits one cycle in pend,
  // and its age grows by the four bits of that cycle.
  reg        pend_valid;
  reg [7:0]  pend_data;
  reg        pend_k;
  reg        pend_err;
  reg [3:0]  pend_age;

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
      if (dec_valid && deliver) begin
        hand_data <= dec_data;
        hand_k    <= dec_k;
        hand_err  <= dec_err;
        hand_age  <= dec_age;
      end else begin
        hand_data <= pend_data;
        hand_k    <= pend_k;
        hand_err  <= pend_err;
        hand_age  <= {pend_age[3:2] + 2'd1, pend_age[1:0]};
      end
    end else begin
      pend_valid <= dec_valid && deliver;
      pend_data  <= dec_data;
      pend_k     <= dec_k;
      pend_err   <= dec_err;
      pend_age   <= dec_age;
    end

endmodule
