// ----------------------------------------------------------------------------
// reset_edge_tb.sv  Receive reset release against a frame's first byte
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_edge_tb;

  bit rxc = 0, core_clk = 0, mac_tx_clk = 0;
  always #4000 rxc = ~rxc;
  always #4000 mac_tx_clk = ~mac_tx_clk;
  always #8000 core_clk = ~core_clk;

  logic [3:0] rxd = 0;
  logic       rx_ctl = 0;
  bit         core_rst = 1, mac_rst = 1;
  logic [31:0] mac_time = 0;
  always @(posedge mac_tx_clk) mac_time <= mac_time + 8;

  `include "rx_line.svh"

  // Bytes i * 37 + 11 and their FCS, from Python's zlib.crc32, low byte first
  logic [7:0] frame [64];

  initial begin
    for (int i = 0; i < 60; i++)
      frame[i] = 8'(i * 37 + 11);
    {frame[63], frame[62], frame[61], frame[60]} = {8'hC9, 8'h36, 8'h7E, 8'hED};
  end

  int good = 0;
  always @(posedge core_clk)
    if (!core_rst && events[0])
      good = good + 1;

  // ---- Sweep ---------------------------------------------------------------

  // The port reset synchronizer is forced high, and let go just before byte
  // 20 + offset of a burst whose first preamble byte is byte 20. The reset
  // ends two RXC edges after the release, as after a request.
  int good_before;
  int errors = 0;

  // A frame whose first byte is sampled in reset is waited out, and one whose
  // first byte follows the reset is taken whole, in both pairings
  initial begin
    string pairing = $test$plusargs("late") ? "late" : "early";
    logic [8:0] burst [$];
    if ($test$plusargs("early_only"))
      force dut.late_open = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst = 0;
    mac_rst = 0;
    repeat (40) @(posedge core_clk);

    for (int i = 0; i < 20; i++) burst.push_back(9'h000);
    for (int i = 0; i < 7; i++) burst.push_back(9'h155);
    burst.push_back(9'h1D5);
    for (int i = 0; i < 64; i++) burst.push_back({1'b1, frame[i]});
    for (int i = 0; i < 40; i++) burst.push_back(9'h000);

    for (int offset = -4; offset <= 2; offset++) begin
      good_before = good;
      force dut.rx_hold_sync = 2'b11;
      foreach (burst[i]) begin
        if (i == 20 + offset)
          release dut.rx_hold_sync;
        send_byte(burst[i][8], burst[i][7:0]);
      end
      repeat (20) @(posedge core_clk);
      $display("%s pairing, release at byte %0d of the burst: %0d good frame(s)", pairing, offset, good - good_before);
      if (good - good_before != (offset <= 0 ? 1 : 0)) begin
        $display("ERROR release at byte %0d: %0d good frames, expected %0d", offset, good - good_before,
                 offset <= 0 ? 1 : 0);
        errors++;
      end
    end
    $display("%s reset_edge_tb", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
