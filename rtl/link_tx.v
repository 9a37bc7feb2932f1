// ----------------------------------------------------------------------------
// link_tx.v  Link transmitter, encode, handoff and 10:4 gearbox
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module link_tx (
  input  wire       core_clk,
  input  wire       core_rst,
  input  wire       tx_valid,
  input  wire       tx_k,
  input  wire [7:0] tx_data,
  input  wire       eclk,
  input  wire       sclk,
  input  wire       sclk_rst,
  input  wire       sclk_mid,
  output wire       pad_out
);

  // Slot phase of a handoff word. Phases 0 to 3 carry a symbol, the gap
  // carries none, and DEAD marks a core side that is in reset.
  localparam [2:0] GAP  = 3'd4;
  localparam [2:0] DEAD = 3'd7;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The scheduler registers its symbol once, so tx_* arrive one cycle after
  // the strobe and this phase runs one cycle behind slot_grid.
  reg [2:0] phase;
  always @(posedge core_clk)
    if (core_rst)
      phase <= GAP;
    else
      phase <= (phase == GAP) ? 3'd0 : phase + 3'd1;

  // A slot without a symbol is filled with an idle
  wire       slot   = (phase != GAP);
  wire       send_k = (slot && tx_valid) ? tx_k    : 1'b1;
  wire [7:0] send   = (slot && tx_valid) ? tx_data : `FHS_K_IDLE;

  // Both disparity forms go across and the line side picks one, so the
  // running disparity stays legal through a reset of either domain alone.
  // The positive form goes as the sub-block inversions that turn the
  // negative form into it, three bits in place of ten.
  wire [9:0] code_negative;
  wire [9:0] code_flip;
  wire       unbalanced;
  wire       unused_negative_k;

  enc8b10b encode_negative (
    .k             (send_k),
    .data          (send),
    .disparity_in  (1'b0),
    .code          (code_negative),
    .disparity_out (unbalanced),
    .k_invalid     (unused_negative_k),
    .code_flip     (code_flip)
  );

  // Handoff register, launched on E0
  reg [2:0] handoff_phase;
  reg       handoff_unbalanced;
  reg [9:0] handoff_negative;
  reg [2:0] handoff_flip;

  always @(posedge core_clk)
    if (core_rst) begin
      handoff_phase      <= DEAD;
      handoff_unbalanced <= 1'b0;
      handoff_negative   <= 10'd0;
      handoff_flip       <= 3'd0;
    end else begin
      handoff_phase      <= phase;
      handoff_unbalanced <= unbalanced;
      handoff_negative   <= code_negative;
      handoff_flip       <= {code_flip[9], code_flip[8], code_flip[0]};
    end

  // ==========================================================================
  // Line side
  // ==========================================================================

  // Capture on E1, the only path from core_clk into sclk
  reg [2:0] capture_phase;
  reg       capture_unbalanced;
  reg [9:0] capture_negative;
  reg [2:0] capture_flip;

  always @(posedge sclk)
    if (sclk_rst) begin
      capture_phase      <= DEAD;
      capture_unbalanced <= 1'b0;
      capture_negative   <= 10'd0;
      capture_flip       <= 3'd0;
    end else if (sclk_mid) begin
      capture_phase      <= handoff_phase;
      capture_unbalanced <= handoff_unbalanced;
      capture_negative   <= handoff_negative;
      capture_flip       <= handoff_flip;
    end

  // Gearbox schedule
  // The word index in the 40-bit period is 2 * capture_phase + sclk_mid, so
  // the gearbox needs no counter of its own and takes its place again from
  // every capture. Codes enter at bit 0 of the buffer for words 0 and 5 and
  // at bit 2 for words 2 and 7. Nothing enters while the core side is dead,
  // so the buffer drains whole symbols and the pad then stays low.
  wire load_first  = (capture_phase == 3'd0 && !sclk_mid) || (capture_phase == 3'd2 && sclk_mid);
  wire load_second = (capture_phase == 3'd1 && !sclk_mid) || (capture_phase == 3'd3 && sclk_mid);

  // Running disparity follows the line
  reg        disparity;
  wire [9:0] capture_positive = capture_negative ^ {capture_flip[2], {2{capture_flip[1]}}, capture_flip[2],
                                                    {6{capture_flip[0]}}};
  wire [9:0] code = disparity ? capture_positive : capture_negative;

  reg  [3:0] word;
  reg  [7:0] remainder;
  reg [11:0] merged;

  always @(*)
    if (load_first)
      merged = {2'b00, code};
    else if (load_second)
      merged = {code, remainder[1:0]};
    else
      merged = {4'b0000, remainder};

  always @(posedge sclk)
    if (sclk_rst) begin
      disparity <= 1'b0;
      word      <= 4'd0;
      remainder <= 8'd0;
    end else begin
      if (load_first || load_second)
        disparity <= disparity ^ capture_unbalanced;
      word      <= merged[3:0];
      remainder <= merged[11:4];
    end

  // ==========================================================================
  // Output DDR, D0 first
  // ==========================================================================

  ODDRX2F serializer (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (sclk_rst),
    .D0   (word[0]),
    .D1   (word[1]),
    .D2   (word[2]),
    .D3   (word[3]),
    .Q    (pad_out)
  );

endmodule
