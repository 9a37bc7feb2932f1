// ----------------------------------------------------------------------------
// rx_line.svh  Receiver under test and its RGMII line driver
// ----------------------------------------------------------------------------

  wire [7:0] events;
  wire       clock_ok, bytes_valid, inj_done, head_valid, data_valid, data_last;
  wire [47:0] head;
  wire [15:0] data;
  wire [11:0] fill;
  wire [10:0] bytes;

  rgmii_rx #(.PORT(0)) dut (
    .rxc (rxc), .rxd (rxd), .rx_ctl (rx_ctl),
    .mac_tx_clk (mac_tx_clk), .mac_rst (mac_rst), .mac_time (mac_time),
    .core_clk (core_clk), .core_rst (core_rst), .enable (1'b1), .port_reset (1'b0),
    .delay_load (1'b0), .delay_move (1'b0), .delay_direction (1'b0), .delay_limit (),
    .rd_head_valid (head_valid), .rd_head (head), .rd_valid (data_valid), .rd_data (data),
    .rd_last (data_last), .rd_ready (1'b1), .rd_drop (1'b0), .fill (fill), .clock_ok (clock_ok),
    .inj_arm (1'b0), .inj_bit (5'd0), .inj_double (1'b0), .inj_header (1'b0), .inj_done (inj_done),
    .events (events), .bytes_valid (bytes_valid), .bytes (bytes)
  );

  // Line

  // Data is set 2 ns ahead of each RXC edge
  task automatic send_byte(input logic dv, input logic [7:0] value);
    @(negedge rxc);
    #2000;
    rxd = value[3:0];
    rx_ctl = dv;
    @(posedge rxc);
    #2000;
    rxd = value[7:4];
    rx_ctl = dv;
  endtask
