// ----------------------------------------------------------------------------
// ooc_link_tx.v  Slot grid and one transmitter timed alone
// ----------------------------------------------------------------------------

module ooc_link_tx (
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire [31:0] local_count,
  input  wire        symbol_k,
  input  wire [7:0]  symbol_data,
  input  wire        eclk,
  input  wire        sclk,
  input  wire        sclk_rst,
  input  wire        sclk_mid,
  output wire [31:0] slot_time,
  output wire        pad_out
);

  wire slot_strobe;

  slot_grid grid (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .local_count (local_count),
    .slot_strobe (slot_strobe),
    .slot_time   (slot_time)
  );

  // Scheduler output register
  reg       tx_valid;
  reg       tx_k;
  reg [7:0] tx_data;

  always @(posedge core_clk) begin
    tx_valid <= slot_strobe && !core_rst;
    tx_k     <= symbol_k;
    tx_data  <= symbol_data;
  end

  link_tx link (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .tx_valid (tx_valid),
    .tx_k     (tx_k),
    .tx_data  (tx_data),
    .eclk     (eclk),
    .sclk     (sclk),
    .sclk_rst (sclk_rst),
    .sclk_mid (sclk_mid),
    .pad_out  (pad_out)
  );

endmodule
