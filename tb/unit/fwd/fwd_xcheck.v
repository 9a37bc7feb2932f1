// ----------------------------------------------------------------------------
// fwd_xcheck.v  Four-state check of forwarder outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module fwd_xcheck;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg  [1:0]   rx_valid = 2'b00;
  reg  [95:0]  rx_head;
  integer      cycle = 0;
  integer      unknown = 0;
  integer      word = 0;
  integer      commits = 0;

  wire [1:0]   rx_ready, rx_drop;
  wire [31:0]  rx_data;
  wire [1:0]   rx_last;
  wire [11:0]  q_wr_valid, q_wr_commit, q_wr_abort, queue_drop;
  wire [191:0] q_wr_data;
  wire [575:0] q_wr_head;
  wire [15:0]  port_events;

  always #8000 clk = !clk;

  eth_fwd dut (
    .clk           (clk),
    .rst           (rst),
    .rx_head_valid (rx_valid),
    .rx_head       (rx_head),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_last       (rx_last),
    .rx_parity_error (2'b00),
    .rx_ready      (rx_ready),
    .rx_drop       (rx_drop),
    .da_addr       (768'd0),
    .da_mask       (192'd0),
    .da_valid      (16'd0),
    .flood_mask    (24'hFFF_FFF),
    .q_wr_valid    (q_wr_valid),
    .q_wr_data     (q_wr_data),
    .q_wr_commit   (q_wr_commit),
    .q_wr_head     (q_wr_head),
    .q_wr_abort    (q_wr_abort),
    .q_wr_ready    (12'hFFF),
    .q_free        ({12{11'd2000}}),
    .port_events   (port_events),
    .queue_drop    (queue_drop)
  );

  // Broadcast frames of 64 bytes, zero after the address, with their FCS
  reg [7:0]  frame [0:63];
  reg [31:0] crc;
  integer    i, k;

  initial begin
    for (i = 0; i < 60; i = i + 1)
      frame[i] = (i < 6) ? 8'hFF : 8'h00;
    crc = 32'hFFFFFFFF;
    for (i = 0; i < 60; i = i + 1)
      for (k = 0; k < 8; k = k + 1)
        crc = (crc >> 1) ^ ((crc[0] ^ frame[i][k]) ? 32'hEDB88320 : 32'h0);
    crc = ~crc;
    for (i = 0; i < 4; i = i + 1)
      frame[60 + i] = crc[8 * i +: 8];
    rx_head = {2{32'd0, 16'd64}};
  end

  // Port 0 sends frame after frame, port 1 stays idle
  assign rx_data = {16'd0, frame[2 * word + 1], frame[2 * word]};
  assign rx_last = {1'b0, word == 31};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      rx_valid <= 2'b00;
      word     <= 0;
    end else begin
      rx_valid <= 2'b01;
      if (rx_valid[0] && rx_ready[0])
        word <= (word == 31) ? 0 : word + 1;
    end
    if (!rst && q_wr_commit[0])
      commits = commits + 1;
  end

  // Control outputs from the first cycle after reset, data with its strobe
  always @(negedge clk)
    if (!rst && (^{rx_ready, rx_drop, q_wr_valid, q_wr_commit, q_wr_abort, queue_drop,
                   port_events} === 1'bx ||
                 (q_wr_valid[0] && ^q_wr_data[15:0] === 1'bx) ||
                 (q_wr_commit[0] && ^q_wr_head[47:0] === 1'bx))) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("unknown output at cycle %0d: ready %b valid %h commit %h abort %h events %h",
                 cycle, rx_ready, q_wr_valid, q_wr_commit, q_wr_abort, port_events);
    end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (600) @(posedge clk);
    if (unknown != 0 || commits < 5) begin
      $display("FAIL xcheck: %0d cycles with unknown outputs, %0d frames committed", unknown,
               commits);
      $finish;
    end
    $display("PASS xcheck: %0d frames committed, no unknown output", commits);
    $finish;
  end

endmodule
