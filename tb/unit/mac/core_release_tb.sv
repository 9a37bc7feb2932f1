// ----------------------------------------------------------------------------
// core_release_tb.sv  Receive frames around the end of a core reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module core_release_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // RXC runs at its own phase against core_clk, set by +rxc_phase=<ps>, and
  // stops low while rxc_run is clear
  int rxc_phase = 1000;
  bit rxc_run = 1;

  bit rxc = 0, core_clk = 0, mac_tx_clk = 0;

  initial begin
    void'($value$plusargs("rxc_phase=%d", rxc_phase));
    #(rxc_phase);
    forever #4000 rxc = rxc_run & ~rxc;
  end

  // core_clk stops low while core_run is clear, as at a PLL lock loss
  bit core_run = 1;

  always #4000 mac_tx_clk = ~mac_tx_clk;
  always #8000 core_clk = core_run & ~core_clk;

  logic [31:0] mac_time = 0;
  always @(posedge mac_tx_clk) mac_time <= mac_time + 8;

  // ==========================================================================
  // Receiver
  // ==========================================================================

  // The enable is tied high through every reset. In the slice a core reset
  // clears ETH_CTRL.enable, which also holds the PHY in reset, so these
  // cases test the receiver alone.

  logic [3:0] rxd = 0;
  logic       rx_ctl = 0;
  bit         core_rst = 1, mac_rst = 1;

  `include "rx_line.svh"

  // Two 64-byte frames, bytes i * 37 + 11 and i * 53 + 7, each with its FCS
  // from Python's zlib.crc32, low byte first
  logic [7:0] frame [2][64];

  initial begin
    for (int i = 0; i < 60; i++) begin
      frame[0][i] = 8'(i * 37 + 11);
      frame[1][i] = 8'(i * 53 + 7);
    end
    {frame[0][63], frame[0][62], frame[0][61], frame[0][60]} = 32'hC9367EED;
    {frame[1][63], frame[1][62], frame[1][61], frame[1][60]} = 32'h03362A6D;
  end

  task automatic send_frame(input int index, input int preamble);
    for (int i = 0; i < preamble; i++)
      send_byte(1'b1, 8'h55);
    send_byte(1'b1, 8'hD5);
    for (int i = 0; i < 64; i++)
      send_byte(1'b1, frame[index][i]);
    for (int i = 0; i < 12; i++)
      send_byte(1'b0, 8'h00);
  endtask

  // ==========================================================================
  // Reader
  // ==========================================================================

  int          words = 0;
  logic [7:0]  got [0:2047];
  logic [47:0] got_head;
  int          read_first = 0;
  int          read_second = 0;
  int          read_bad = 0;
  int          good_events = 0;
  int          bad_events = 0;
  string       last_bad;

  function automatic int match(input int length);
    bit same;
    for (int index = 0; index < 2; index++) begin
      same = (length == 64);
      for (int i = 0; i < 64 && same; i++)
        same = got[i] == frame[index][i];
      if (same)
        return index;
    end
    return -1;
  endfunction

  int index;

  always @(posedge core_clk) begin
    if (!core_rst && events[0])
      good_events++;
    if (!core_rst && events[1])
      bad_events++;
    if (data_valid === 1'b1) begin
      if (words == 0)
        got_head = head;
      got[2 * words]     = data[7:0];
      got[2 * words + 1] = data[15:8];
      words++;
      if (data_last === 1'b1 || words > 1000) begin
        index = (words == (int'(got_head[10:0]) + 1) / 2) ? match(int'(got_head[10:0])) : -1;
        if (index == 0)
          read_first++;
        else if (index == 1)
          read_second++;
        else begin
          read_bad++;
          last_bad = $sformatf("header length %0d, %0d words, first bytes %02x %02x %02x %02x",
                               got_head[10:0], words, got[0], got[1], got[2], got[3]);
        end
        words = 0;
      end
    end
  end

  // ==========================================================================
  // Reset edges
  // ==========================================================================

  time rx_release = 0, fifo_release = 0;

  // +fifo_route=<ps> delays the FIFO reset request on its way to the first
  // flop of its synchronizer, as a routed delay inside the one RXC period
  // that the crossing is allowed. The synchronizer is then rebuilt here from
  // the delayed request and forced over the receiver's own. +seen_route=<ps>
  // does the same for fifo_rst on its way back to the core_clk flops that
  // see the write side in reset, which are allowed one core_clk period.
  int         fifo_route = 0;
  int         seen_route = 0;
  wire [1:0]  fifo_sync_model;
  wire [1:0]  seen_model;

  routed_sync fifo_request (.clock (rxc), .request (dut.fifo_reset_hold), .route (fifo_route),
                                 .sync (fifo_sync_model));
  routed_sync seen_request (.clock (core_clk), .request (dut.fifo_rst), .route (seen_route),
                                 .sync (seen_model));

  initial begin
    void'($value$plusargs("fifo_route=%d", fifo_route));
    void'($value$plusargs("seen_route=%d", seen_route));
    if (fifo_route != 0)
      force dut.fifo_reset_sync = fifo_sync_model;
    if (seen_route != 0)
      force dut.wr_reset_seen = seen_model;
  end

  always @(negedge dut.rx_rst)   rx_release = $time;
  always @(negedge dut.fifo_rst) fifo_release = $time;

  int errors = 0;
  int trials = 0;

  // Every SFD the receiver takes while the core reset is asserted
  int taken_in_reset = 0;

  always @(posedge rxc)
    if (core_rst && dut.sfd_found)
      taken_in_reset++;

  // ==========================================================================
  // Clock stop
  // ==========================================================================

  // With +stop the core reset is asserted between core_clk edges and
  // core_clk stops for 2 us, as at a PLL lock loss, while two frames arrive.
  // The receiver must take neither, and the frames after the reset must be
  // read whole.
  task automatic clock_stop();
    int first_before = read_first;
    int second_before = read_second;
    @(posedge core_clk);
    #3000 core_rst = 1;
    #2000 core_run = 0;
    send_frame(0, 7);
    send_frame(0, 7);
    #2000000;
    core_run = 1;
    repeat (8) @(posedge core_clk);
    #1 core_rst = 0;
    repeat (40) @(posedge core_clk);
    for (int n = 0; n < 5; n++)
      send_frame(1, 7);
    repeat (60) @(posedge core_clk);
    trials++;
    $display("clock stop: %0d SFDs taken in reset, frames read %0d and %0d, %0d bad",
             taken_in_reset, read_first - first_before, read_second - second_before, read_bad);
    if (taken_in_reset != 0) begin
      $display("ERROR clock stop: the receiver took %0d frames while the core reset was asserted", taken_in_reset);
      errors++;
    end
    if (read_first != first_before || read_second - second_before != 5 || read_bad != 0) begin
      $display("ERROR clock stop: frames read wrongly after the reset");
      errors++;
    end
  endtask

  // ==========================================================================
  // RXC starting after a core reset
  // ==========================================================================

  // With +rxc_late RXC stops, a core and mac_tx_clk reset follows, and RXC
  // starts again a given time after it, first with no RXC loss seen (200 ns)
  // and then with one (1 us). A frame with the given preamble starts a
  // given number of RXC edges after RXC is back, and four more follow. Every
  // frame read must be whole, and the four must be read.
  task automatic rxc_late_trial(input int quiet_ns, input int offset, input int preamble);
    int first_before = read_first;
    int second_before = read_second;
    int bad_before = read_bad;
    rxc_run = 0;
    #1000000;
    @(posedge core_clk);
    #1 core_rst = 1;
    mac_rst = 1;
    repeat (5) @(posedge core_clk);
    #1 core_rst = 0;
    mac_rst = 0;
    #(quiet_ns * 1000);
    rxc_run = 1;
    repeat (offset) @(posedge rxc);
    send_frame(0, preamble);
    for (int n = 0; n < 4; n++)
      send_frame(1, 7);
    repeat (60) @(posedge core_clk);
    trials++;
    $display("RXC back %0d ns after the reset, first byte %0d RXC edges later, preamble %0d: frames read %0d and %0d, %0d bad",
             quiet_ns, offset, preamble, read_first - first_before, read_second - second_before,
             read_bad - bad_before);
    if (read_bad != bad_before || read_second - second_before != 4) begin
      $display("ERROR RXC back %0d ns after the reset, offset %0d, preamble %0d: %0d bad, %0d of the 4 later frames read",
               quiet_ns, offset, preamble, read_bad - bad_before, read_second - second_before);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // A five-cycle core reset, then a burst with the given preamble whose
  // first byte is put on the pins a given number of RXC edges after core_rst
  // falls, then a second frame with seven preamble bytes. A frame that is
  // read must be whole, the second one must always be read, and the first
  // one must be read whenever its first byte came after the receive reset.
  // Four more copies of the second frame show whether the reader recovers.
  int preambles [8] = '{0, 1, 2, 3, 4, 5, 6, 7};

  initial begin
    int first_before, second_before;
    int bad_before, good_before;
    time first_byte;
    int first_taken;

    repeat (20) @(posedge core_clk);
    #1 core_rst = 0;
    mac_rst = 0;
    repeat (40) @(posedge core_clk);

    if ($test$plusargs("rxc_late"))
      foreach (preambles[p])
        for (int offset = 0; offset <= 16; offset++) begin
          rxc_late_trial(200, offset, preambles[p]);
          rxc_late_trial(1000, offset, preambles[p]);
        end
    else if ($test$plusargs("stop"))
      clock_stop();
    else
      foreach (preambles[p])
        for (int offset = 0; offset <= 14; offset++) begin
          first_before  = read_first;
          second_before = read_second;
          bad_before  = read_bad;
          good_before = good_events;

          @(posedge core_clk);
          #1 core_rst = 1;
          repeat (5) @(posedge core_clk);
          #1 core_rst = 0;
          repeat (offset) @(posedge rxc);
          fork
            send_frame(0, preambles[p]);
            begin
              @(posedge rxc);
              first_byte = $time;
            end
          join
          for (int n = 0; n < 5; n++)
            send_frame(1, 7);
          repeat (60) @(posedge core_clk);

          trials++;
          first_taken = read_first - first_before;
          $display("preamble %0d, first byte %0d RXC edges after core_rst fell: rx_rst released %0d ps, fifo_rst %0d ps before the first byte; frames read %0d and %0d, %0d bad, %0d good events",
                   preambles[p], offset, longint'(first_byte) - longint'(rx_release),
                   longint'(first_byte) - longint'(fifo_release),
                   first_taken, read_second - second_before, read_bad - bad_before, good_events - good_before);
          if (read_bad != bad_before) begin
            $display("ERROR preamble %0d, offset %0d: a frame was read with wrong content (%s)",
                     preambles[p], offset, last_bad);
            errors++;
          end
          if (read_second - second_before != 5) begin
            $display("ERROR preamble %0d, offset %0d: %0d of the 5 later frames read", preambles[p], offset,
                     read_second - second_before);
            errors++;
          end
          if (rx_release < first_byte && fifo_release < first_byte && first_taken != 1) begin
            $display("ERROR preamble %0d, offset %0d: frame after the reset ended was not read", preambles[p], offset);
            errors++;
          end
        end

    $display("%0d trials, %0d errors", trials, errors);
    $display("%s core_release_tb", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

// ============================================================================
// Routed request into two flops
// ============================================================================

module routed_sync (
  input  logic       clock,
  input  logic       request,
  input  int         route,
  output logic [1:0] sync
);

  logic routed = 1'b1;

  initial sync = 2'b11;

  always @(request)
    routed <= #(route) request;

  always @(posedge clock)
    sync <= {sync[0], routed};

endmodule
