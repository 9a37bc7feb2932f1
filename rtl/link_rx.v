// ----------------------------------------------------------------------------
// link_rx.v  Link receiver, pin to framed bytes with arrival time
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module link_rx #(
  parameter TRAIN_SYMBOLS = 128,
  parameter COMMA_WAIT    = 2304,
  parameter COMMA_LIMIT   = 4096
) (
  input  wire        eclk,
  input  wire        sclk,
  input  wire        sclk_rst,
  input  wire        sclk_mid,
  input  wire        pad_in,
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire [31:0] local_count,
  input  wire        enable,
  input  wire        relink_req,
  input  wire        side_ready,
  input  wire        tb_loaded,
  input  wire [31:0] tb_offset_lo,
  output wire        aligned,
  output wire [4:0]  rx_phase,
  output wire [6:0]  rx_tap,
  output wire [31:0] delay_d,
  output wire        delay_valid,
  output wire        fr_valid,
  output wire        fr_sop,
  output wire        fr_eop,
  output wire [7:0]  fr_data,
  output wire [2:0]  fr_status,
  output wire [31:0] fr_t_rx,
  output wire        cf_valid,
  output wire        cf_sof,
  output wire        cf_eof,
  output wire [7:0]  cf_data,
  output wire [2:0]  cf_kind,
  output wire [31:0] cf_t_rx,
  output wire [7:0]  events
);

  localparam TAP_PS = 25;
  localparam BIT_PS = 2000;

  // Pin to stage 1 for the first bit of an age-0 symbol, taken at its centre:
  //   ECLK sample of Q0 to the SCLK edge that presents the word     8 ns
  //   IDDRX2F word into the shift register                          8 ns
  //   shift register to select, two decode stages, E1 handoff      32 ns
  //   E1 to the capturing core_clk edge, less ECLKSYNCB 0.3 ns    7.7 ns
  //   sample point back to the start of its bit                     1 ns
  // The local_count read in stage 1 was loaded on the capture edge, and a
  // count value v stands for the edge at epoch + v, so that step adds
  // nothing. These add to 56.7 ns. Each bit of age is 2 ns more, and the
  // DELAYF delay is added before the whole is rounded up to the bit grid:
  //   T = local_count - 2 x age - 2 x ceil((PIPE_PS + tap x TAP_PS) / BIT_PS)
  localparam PIPE_PS    = 56700;
  localparam BASE_BITS  = (PIPE_PS + BIT_PS - 1) / BIT_PS;
  localparam TAP_EDGE_1 = (BASE_BITS * BIT_PS - PIPE_PS) / TAP_PS;
  localparam TAP_EDGE_2 = ((BASE_BITS + 1) * BIT_PS - PIPE_PS) / TAP_PS;

  localparam MAX_FRAME  = 8 + `FHS_PAYLOAD_MAX + 4;
  localparam RESIDUE    = 32'hDEBB20E3;

  // ==========================================================================
  // Pin, delay and gearing
  // ==========================================================================

  wire       delay_loadn, delay_move, delay_direction;
  wire       delayed;
  wire [3:0] word;

  DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(0)
  ) pin_delay (
    .A(pad_in), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG()
  );

  IDDRX2F pin_gear (
    .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(sclk_rst), .ALIGNWD(1'b0),
    .Q3(word[3]), .Q2(word[2]), .Q1(word[1]), .Q0(word[0])
  );

  // launched on E0, taken on E1
  reg core_enable;
  reg core_relink;

  always @(posedge core_clk) begin
    core_enable <= enable && !core_rst;
    core_relink <= relink_req;
  end

  wire       hand_valid, hand_k, hand_err, hand_aligned;
  wire [7:0] hand_data;
  wire [3:0] hand_age;
  wire [6:0] hand_tap;

  link_rx_gear #(
    .TAP_PS(TAP_PS),
    .BIT_PS(BIT_PS),
    .TRAIN_SYMBOLS(TRAIN_SYMBOLS),
    .COMMA_WAIT(COMMA_WAIT),
    .COMMA_LIMIT(COMMA_LIMIT)
  ) gear (
    .sclk(sclk), .sclk_rst(sclk_rst), .sclk_mid(sclk_mid),
    .word(word),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .core_enable(core_enable), .core_relink(core_relink),
    .hand_valid(hand_valid), .hand_k(hand_k), .hand_err(hand_err), .hand_data(hand_data),
    .hand_age(hand_age), .hand_aligned(hand_aligned), .hand_tap(hand_tap)
  );

  // ==========================================================================
  // Capture in core_clk
  // ==========================================================================

  reg        cap_valid;
  reg        cap_k;
  reg        cap_err;
  reg        cap_aligned;
  reg [7:0]  cap_data;
  reg [3:0]  cap_age;
  reg [6:0]  cap_tap;

  // hand_* change only on E1, 8 ns before this edge
  always @(posedge core_clk) begin
    cap_valid   <= hand_valid;
    cap_k       <= hand_k;
    cap_err     <= hand_err;
    cap_aligned <= hand_aligned;
    cap_data    <= hand_data;
    cap_age     <= hand_age;
    cap_tap     <= hand_tap;
  end

  // ==========================================================================
  // Symbol time
  // ==========================================================================

  // Residues mod 5 of 0 to 31, three bits each, as a table in logic
  function [95:0] five_table;
    input integer unused;
    integer       k;
    integer       residue;
    begin
      five_table = 96'd0;
      for (k = 0; k < 32; k = k + 1) begin
        residue = k % 5;
        five_table[3*k +: 3] = residue[2:0];
      end
    end
  endfunction

  localparam [95:0] FIVE_TABLE = five_table(0);

  function [4:0] mod20;
    input [31:0] value;
    reg   [31:0] quarter;
    reg   [6:0]  sum;
    reg   [4:0]  fold;
    reg   [4:0]  five;
    integer      i;
    begin
      // 16 is 1 mod 5, so the nibbles of value/4 add up to value/4 mod 5
      quarter = {2'b00, value[31:2]};
      sum = 7'd0;
      for (i = 0; i < 8; i = i + 1)
        sum = sum + {3'd0, quarter[4*i +: 4]};
      fold = {2'b00, sum[6:4]} + {1'b0, sum[3:0]};
      five = {2'b00, FIVE_TABLE[3*fold +: 3]};
      mod20 = {five[2:0], value[1:0]};
    end
  endfunction

  wire [7:0] extra_bits = ({25'd0, cap_tap} > TAP_EDGE_1 ? 8'd1 : 8'd0) +
                          ({25'd0, cap_tap} > TAP_EDGE_2 ? 8'd1 : 8'd0);
  wire [7:0] lag_bits   = BASE_BITS[7:0] + extra_bits + {4'd0, cap_age};

  // stage 1, exact time of every symbol
  reg        s1_valid, s1_k, s1_err, s1_aligned, s1_first;
  reg [7:0]  s1_data;
  reg [31:0] s1_time;
  reg        seen;

  // The side's edge clock stops during bring-up, so the sclk alignment flag
  // keeps its old value until the side runs again. It counts only once the
  // side is ready.
  wire       cap_live   = cap_aligned && side_ready && !core_rst;

  always @(posedge core_clk) begin
    s1_valid   <= cap_valid && cap_live;
    s1_k       <= cap_k;
    s1_err     <= cap_err;
    s1_data    <= cap_data;
    s1_aligned <= cap_live;
    s1_first   <= cap_valid && cap_live && !seen;
    s1_time    <= local_count - {23'd0, lag_bits, 1'b0};
    if (!cap_live)
      seen <= 1'b0;
    else if (cap_valid)
      seen <= 1'b1;
  end

  // stages 2 and 3, phase of the first symbol after alignment
  reg        s2_valid, s2_k, s2_err, s2_aligned, s2_first;
  reg [7:0]  s2_data;
  reg        s3_valid, s3_k, s3_err, s3_aligned, s3_first;
  reg [7:0]  s3_data;
  reg [31:0] first_time;
  reg [31:0] residue_source;
  reg [4:0]  gap_phase;
  reg [31:0] sym_time;

  wire [31:0] sym_following = sym_time + `FHS_SYMBOL_NS;

  // One mod-20 unit serves both residues. Its source holds the gap in stage
  // 2 and the first time in stage 3, where the new phase is taken directly.
  wire [4:0] residue   = mod20(residue_source);
  wire [4:0] new_phase = residue;

  always @(posedge core_clk) begin
    {s2_valid, s2_k, s2_err, s2_aligned, s2_first, s2_data} <=
      {s1_valid, s1_k, s1_err, s1_aligned, s1_first, s1_data};
    {s3_valid, s3_k, s3_err, s3_aligned, s3_first, s3_data} <=
      {s2_valid, s2_k, s2_err, s2_aligned, s2_first, s2_data};
    if (s1_first) begin
      first_time     <= s1_time;
      residue_source <= s1_time - sym_following;
    end
    if (s2_first) begin
      gap_phase      <= residue;
      residue_source <= first_time;
    end
  end

  // stage 4, keep the stored phase when the new one is within one bit
  reg        s4_valid, s4_k, s4_err, s4_aligned;
  reg [7:0]  s4_data;
  reg [4:0]  phase;
  reg        phase_valid;
  reg        phase_changed;

  always @(posedge core_clk) begin
    {s4_valid, s4_k, s4_err, s4_aligned, s4_data} <= {s3_valid, s3_k, s3_err, s3_aligned, s3_data};
    phase_changed <= 1'b0;
    if (core_rst) begin
      phase_valid <= 1'b0;
      phase       <= 5'd0;
      sym_time    <= 32'd0;
    end else if (s3_first) begin
      sym_time <= first_time + ((phase_valid && gap_phase == 5'd2)  ? 32'hFFFFFFFE :
                                (phase_valid && gap_phase == 5'd18) ? 32'd2 : 32'd0);
      if (!phase_valid || (gap_phase != 5'd0 && gap_phase != 5'd2 && gap_phase != 5'd18)) begin
        phase         <= new_phase;
        phase_changed <= phase_valid;
        phase_valid   <= 1'b1;
      end
    end else if (s3_valid)
      sym_time <= sym_following;
  end

  // ==========================================================================
  // Framer
  // ==========================================================================

  localparam F_IDLE = 2'd0;
  localparam F_IQ   = 2'd1;
  localparam F_CF   = 2'd2;
  localparam F_SKIP = 2'd3;

  wire beat     = s4_valid && s4_aligned;
  wire is_data  = !s4_k || s4_err;
  wire is_k     = s4_k && !s4_err;
  wire iq_start = is_k && s4_data == `FHS_K_IQ_START;
  wire cf_start = is_k && (s4_data == `FHS_K_CF_FIRST || s4_data == `FHS_K_CF_NEXT);
  wire end_mid  = is_k && s4_data == `FHS_K_END;
  wire end_last = is_k && s4_data == `FHS_K_END_LAST;
  wire end_drop = is_k && s4_data == `FHS_K_ABORT;

  reg  [1:0]  frame_state;
  reg  [11:0] count;
  reg  [31:0] crc;
  reg         code_seen;
  reg  [31:0] t_start;
  reg  [31:0] stamp;
  reg  [15:0] length;
  reg         cf_first;
  reg         was_aligned;
  reg         relink_seen;
  reg  [31:0] flight;

  wire [31:0] crc_next;

  crc32_byte frame_crc (.crc(crc), .data(s4_data), .next(crc_next));

  wire        length_bad = ({5'd0, count} != {1'b0, length} + 17'd12);
  wire [2:0]  iq_status  = code_seen  ? `FHS_ST_CODE :
                           length_bad ? `FHS_ST_LEN  :
                           (crc != RESIDUE) ? `FHS_ST_CRC : `FHS_ST_GOOD;

  reg         fr_valid_r, fr_sop_r, fr_eop_r;
  reg  [7:0]  fr_data_r;
  reg  [2:0]  fr_status_r;
  reg         cf_valid_r, cf_sof_r, cf_eof_r;
  reg  [7:0]  cf_data_r;
  reg  [2:0]  cf_kind_r;
  reg  [31:0] delay_d_r;
  reg         delay_valid_r;
  reg  [7:0]  events_r;

  // frame end with its status, eop only after a sop
  task iq_end;
    input [2:0] status;
    begin
      fr_valid_r  <= (count != 12'd0);
      fr_eop_r    <= (count != 12'd0);
      fr_status_r <= status;
      events_r[0] <= (status == `FHS_ST_GOOD);
      events_r[1] <= (status == `FHS_ST_CRC);
      events_r[2] <= (status == `FHS_ST_LEN);
      events_r[4] <= (status == `FHS_ST_TRUNC);
      if (status == `FHS_ST_GOOD && tb_loaded) begin
        delay_d_r     <= flight + tb_offset_lo;
        delay_valid_r <= 1'b1;
      end
    end
  endtask

  task cf_end;
    input [2:0] kind;
    begin
      cf_eof_r    <= (count != 12'd0);
      cf_kind_r   <= kind;
      events_r[7] <= (count != 12'd0) && (kind != 3'd4);
    end
  endtask

  task open_frame;
    begin
      count     <= 12'd0;
      crc       <= 32'hFFFFFFFF;
      code_seen <= 1'b0;
      t_start   <= sym_time;
      cf_first  <= (s4_data == `FHS_K_CF_FIRST);
      frame_state <= iq_start ? F_IQ : F_CF;
    end
  endtask

  // A good frame ends at least six beats after its last stamp byte, so the
  // flight time registered a cycle earlier has settled by then.
  always @(posedge core_clk)
    flight <= t_start - stamp;

  always @(posedge core_clk) begin
    fr_valid_r    <= 1'b0;
    fr_sop_r      <= 1'b0;
    fr_eop_r      <= 1'b0;
    cf_valid_r    <= 1'b0;
    cf_sof_r      <= 1'b0;
    cf_eof_r      <= 1'b0;
    events_r      <= 8'd0;
    events_r[3]   <= beat && s4_err;
    events_r[6]   <= phase_changed;
    was_aligned   <= s4_aligned;

    // alignment lost unless asked for
    if (relink_req || !enable)
      relink_seen <= 1'b1;
    else if (s4_aligned && !was_aligned)
      relink_seen <= 1'b0;
    events_r[5] <= was_aligned && !s4_aligned && !relink_seen;
    if (relink_req || (was_aligned && !s4_aligned))
      delay_valid_r <= 1'b0;

    case (frame_state)
      F_IDLE:
        if (beat && (iq_start || cf_start))
          open_frame;

      F_IQ:
        if (!s4_aligned) begin
          iq_end(`FHS_ST_TRUNC);
          frame_state <= F_IDLE;
        end else if (beat && is_data) begin
          if (count == MAX_FRAME) begin
            iq_end(`FHS_ST_LEN);
            frame_state <= F_SKIP;
          end else begin
            fr_valid_r <= 1'b1;
            fr_sop_r   <= (count == 12'd0);
            fr_data_r  <= s4_data;
            crc        <= crc_next;
            count      <= count + 12'd1;
            if (s4_err)
              code_seen <= 1'b1;
            case (count)
              12'd2: stamp[31:24] <= s4_data;
              12'd3: stamp[23:16] <= s4_data;
              12'd4: stamp[15:8]  <= s4_data;
              12'd5: stamp[7:0]   <= s4_data;
              12'd6: length[15:8] <= s4_data;
              12'd7: length[7:0]  <= s4_data;
              default: ;
            endcase
          end
        end else if (beat) begin
          if (end_mid)
            iq_end(iq_status);
          else if (end_drop)
            iq_end(`FHS_ST_TRUNC);
          else
            iq_end(`FHS_ST_CODE);
          frame_state <= F_IDLE;
          if (iq_start || cf_start)
            open_frame;
        end

      F_CF:
        if (!s4_aligned) begin
          cf_end(3'd4);
          frame_state <= F_IDLE;
        end else if (beat && is_data) begin
          if (count == `FHS_FRAGMENT_MAX || s4_err) begin
            cf_end(3'd4);
            frame_state <= F_SKIP;
          end else begin
            cf_valid_r <= 1'b1;
            cf_sof_r   <= (count == 12'd0);
            cf_kind_r  <= cf_first ? 3'd0 : 3'd1;
            cf_data_r  <= s4_data;
            count      <= count + 12'd1;
          end
        end else if (beat) begin
          cf_end(end_mid ? 3'd2 : end_last ? 3'd3 : 3'd4);
          frame_state <= F_IDLE;
          if (iq_start || cf_start)
            open_frame;
        end

      default: begin
        if (!s4_aligned || (beat && is_k))
          frame_state <= F_IDLE;
        if (beat && (iq_start || cf_start))
          open_frame;
      end
    endcase

    if (core_rst) begin
      frame_state   <= F_IDLE;
      delay_valid_r <= 1'b0;
      relink_seen   <= 1'b0;
      was_aligned   <= 1'b0;
      events_r      <= 8'd0;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign aligned     = s4_aligned;
  assign rx_phase    = phase;
  assign rx_tap      = cap_tap;
  assign delay_d     = delay_d_r;
  assign delay_valid = delay_valid_r;
  assign fr_valid    = fr_valid_r;
  assign fr_sop      = fr_sop_r;
  assign fr_eop      = fr_eop_r;
  assign fr_data     = fr_data_r;
  assign fr_status   = fr_status_r;
  assign fr_t_rx     = t_start;
  assign cf_valid    = cf_valid_r;
  assign cf_sof      = cf_sof_r;
  assign cf_eof      = cf_eof_r;
  assign cf_data     = cf_data_r;
  assign cf_kind     = cf_kind_r;
  assign cf_t_rx     = t_start;
  assign events      = events_r;

endmodule
