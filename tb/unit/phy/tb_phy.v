`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_phy.v  PHY, link partner and sink models on their own
// ----------------------------------------------------------------------------

// Testbench time arithmetic mixes 32-bit and 64-bit values on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

`include "rgmii_phy.v"

module tb_phy;

`include "tb_vectors.vh"

  integer         log_fd;
  wire [31:0]     log_handle = log_fd;
  reg  [8*512-1:0] log_path;
  reg  [63:0]     epoch_ps;
  reg  [63:0]     end_ps;
  integer         vector_fd;

  initial begin
    epoch_ps = 64'd1000;
    end_ps   = 0;
    if (!$value$plusargs("log=%s", log_path)) begin
      $display("FATAL: no +log=<file> given");
      $finish(2);
    end
    log_fd = $fopen(log_path, "w");
    $fdisplay(log_fd, "epoch %0d", epoch_ps);
    open_vectors(vector_fd);
    while (read_vector(vector_fd))
      if (v_kind == `VEC_END)
        end_ps = v_time;
    $fclose(vector_fd);
  end

  // ==========================================================================
  // PHY loops
  // ==========================================================================

  // Each PHY's receive pins come back to its own transmit capture with the
  // data 2 ns late, which turns the centred receive timing into the
  // edge-aligned timing of the slice's transmit pins.
  wire        rxc0, rxc1, ctl0, ctl1;
  wire [3:0]  rxd0, rxd1;
  wire        late_ctl0, late_ctl1;
  wire [3:0]  late_rxd0, late_rxd1;
  wire [31:0] line0, line1, sent0, sent1, seen0, seen1, faults0, faults1;

  assign #2000 late_ctl0 = ctl0;
  assign #2000 late_rxd0 = rxd0;
  assign #2000 late_ctl1 = ctl1;
  assign #2000 late_rxd1 = rxd1;

  rgmii_phy #(.PORT(0)) phy0 (
    .rxc (rxc0), .rxd (rxd0), .rx_ctl (ctl0),
    .txc (rxc0), .txd (late_rxd0), .tx_ctl (late_ctl0),
    .phy_reset_n (1'b1), .hold (1'b0), .epoch_ps (epoch_ps), .log_fd (log_handle),
    .last_line (line0), .sent_count (sent0), .seen_count (seen0), .fault_count (faults0)
  );

  rgmii_phy #(.PORT(1)) phy1 (
    .rxc (rxc1), .rxd (rxd1), .rx_ctl (ctl1),
    .txc (rxc1), .txd (late_rxd1), .tx_ctl (late_ctl1),
    .phy_reset_n (1'b1), .hold (1'b0), .epoch_ps (epoch_ps), .log_fd (log_handle),
    .last_line (line1), .sent_count (sent1), .seen_count (seen1), .fault_count (faults1)
  );

  // Every 1000th RXC rising edge of each PHY, for the frequency check
  integer edges0, edges1;

  initial begin
    edges0 = 0;
    edges1 = 0;
  end

  always @(posedge rxc0) begin
    edges0 = edges0 + 1;
    if (edges0 % 1000 == 0)
      $fdisplay(log_fd, "# rxcedge 0 %0d %0d", edges0, $time);
  end

  always @(posedge rxc1) begin
    edges1 = edges1 + 1;
    if (edges1 % 1000 == 0)
      $fdisplay(log_fd, "# rxcedge 1 %0d %0d", edges1, $time);
  end

  // Every data or RX_CTL change must sit midway between the RXC edges
  // around it, to 1 ps. Half periods that a clock stop cuts short or
  // stretches are not judged.
  reg [63:0] edge_ps [0:1];
  reg [63:0] change_ps [0:1];
  reg [1:0]  changed;

  initial begin
    edge_ps[0]   = 0;
    edge_ps[1]   = 0;
    change_ps[0] = 0;
    change_ps[1] = 0;
    changed      = 2'b00;
  end

  // Explicit waits, because a level-sensitive always without a timing
  // control is combinational logic to Verilator and may run at other times
  initial forever begin
    @(rxd0 or ctl0);
    change_ps[0] = $time;
    changed[0]   = 1'b1;
  end

  initial forever begin
    @(rxd1 or ctl1);
    change_ps[1] = $time;
    changed[1]   = 1'b1;
  end

  task judge_centre;
    input integer port;
    reg   [63:0]  since_edge, to_edge;
    begin
      if (changed[port] && edge_ps[port] != 0 && $time - edge_ps[port] > 3995 &&
          $time - edge_ps[port] < 4005) begin
        since_edge = change_ps[port] - edge_ps[port];
        to_edge    = $time - change_ps[port];
        if (since_edge > to_edge + 1 || to_edge > since_edge + 1)
          $fdisplay(log_fd, "# fail centre %0d at %0d: %0d ps after the edge, %0d ps before the next",
                    port, change_ps[port], since_edge, to_edge);
      end
      changed[port] = 1'b0;
      edge_ps[port] = $time;
    end
  endtask

  always @(posedge rxc0 or negedge rxc0) judge_centre(0);
  always @(posedge rxc1 or negedge rxc1) judge_centre(1);

  // ==========================================================================
  // Directed transmit faults
  // ==========================================================================

  // A third capture sees one frame with TX_ER on its third frame byte, then
  // TX_ER while TX_EN is low, then a TXC period of 12 ns
  reg         txc2, tx_ctl2, phy_reset_n2;
  reg  [3:0]  txd2;
  wire        unused_rxc2, unused_ctl2;
  wire [3:0]  unused_rxd2;
  wire [31:0] line2, sent2, seen2, faults2;
  reg  [7:0]  directed [0:11];
  integer     step;

  rgmii_phy #(.PORT(2)) phy2 (
    .rxc (unused_rxc2), .rxd (unused_rxd2), .rx_ctl (unused_ctl2),
    .txc (txc2), .txd (txd2), .tx_ctl (tx_ctl2),
    .phy_reset_n (phy_reset_n2), .hold (1'b0), .epoch_ps (epoch_ps), .log_fd (log_handle),
    .last_line (line2), .sent_count (sent2), .seen_count (seen2), .fault_count (faults2)
  );

  task directed_byte;
    input [7:0] value;
    input       enable;
    input       error;
    input integer period_ps;
    begin
      txc2    = 1'b1;
      txd2    = value[3:0];
      tx_ctl2 = enable;
      #(period_ps / 2);
      txc2    = 1'b0;
      txd2    = value[7:4];
      tx_ctl2 = enable ^ error;
      #(period_ps / 2);
    end
  endtask

  // TXC runs from 1 us, the PHY leaves reset at 2 us and checks start 1 us
  // later, and the PHY returns to reset before TXC stops
  initial begin
    txc2         = 1'b0;
    txd2         = 4'd0;
    tx_ctl2      = 1'b0;
    phy_reset_n2 = 1'b0;
    for (step = 0; step < 7; step = step + 1)
      directed[step] = 8'h55;
    directed[7]  = 8'hD5;
    directed[8]  = 8'h01;
    directed[9]  = 8'h02;
    directed[10] = 8'h03;
    directed[11] = 8'h04;
    #1000000;
    for (step = 0; step < 125; step = step + 1)
      directed_byte(8'h00, 1'b0, 1'b0, 8000);
    phy_reset_n2 = 1'b1;
    for (step = 0; step < 150; step = step + 1)
      directed_byte(8'h00, 1'b0, 1'b0, 8000);
    for (step = 0; step < 12; step = step + 1)
      directed_byte(directed[step], 1'b1, step == 10, 8000);
    for (step = 0; step < 12; step = step + 1)
      directed_byte(8'h00, 1'b0, step == 5, 8000);
    directed_byte(8'h00, 1'b0, 1'b0, 12000);
    for (step = 0; step < 20; step = step + 1)
      directed_byte(8'h00, 1'b0, 1'b0, 8000);
    phy_reset_n2 = 1'b0;
    for (step = 0; step < 5; step = step + 1)
      directed_byte(8'h00, 1'b0, 1'b0, 8000);
  end

  // ==========================================================================
  // Link partner to sink
  // ==========================================================================

  wire        line;
  wire [31:0] sink_errors, sink_frames;
  wire        sink_checking;

  link_partner #(.LINK(0)) partner (
    .pad      (line),
    .epoch_ps (epoch_ps),
    .log_fd   (log_handle)
  );

  link_sink #(.PORT(0)) sink (
    .pad               (line),
    .hold              (1'b0),
    .epoch_ps          (epoch_ps),
    .slot_origin_ns    (32'd0),
    .slot_origin_valid (1'b0),
    .log_fd            (log_handle),
    .error_count       (sink_errors),
    .frame_count       (sink_frames),
    .checking          (sink_checking)
  );

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    #3;
    #(end_ps - $time);
    $fclose(log_fd);
    $display("tb_phy: end at %0d ns, RGMII sent %0d %0d seen %0d %0d %0d faults %0d %0d %0d, sink frames %0d errors %0d",
             $time / 1000, sent0, sent1, seen0, seen1, seen2, faults0, faults1, faults2, sink_frames, sink_errors);
    $finish;
  end

endmodule
