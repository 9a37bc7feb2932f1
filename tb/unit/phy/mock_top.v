`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// mock_top.v  Behavioural slice stand-in for the testbench probes
// ----------------------------------------------------------------------------

// Testbench code, so delays and queues are behavioural
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off MULTIDRIVEN */

// The module and instance names are those the probes reach, so tb_top can
// be built on this file in place of the design. Each RGMII port loops its
// received frames back to its own transmit pins, and its receive FIFO
// crosses every commit into core_clk. MOCK_MISS holds back the read side's
// pointer for the second frame, which then crosses together with the third.


module mock_buffer (
  input  wire        wr_clk,
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        commit_in,
  input  wire [47:0] head_in,
  input  wire [10:0] length_in
);
  wire        wr_commit = commit_in;
  wire [47:0] wr_head   = head_in;
  wire        rd_rst    = core_rst;
  reg  [11:0] commit_words;
  reg  [11:0] meta;
  reg  [11:0] last_meta;
  integer     moves;

  generate
    if (1) begin : crossing
      reg [11:0] commit_capture;
      initial commit_capture = 12'd0;
    end
  endgenerate

  initial begin
    commit_words = 12'd0;
    meta         = 12'd0;
    last_meta    = 12'd0;
    moves        = 0;
  end

  always @(posedge wr_clk)
    if (commit_in)
      commit_words <= commit_words + 3 + (length_in + 1) / 2;

  // The read side takes the pointer two flops late, one frame at a time
  always @(posedge core_clk)
    if (rd_rst) begin
      meta      <= commit_words;
      last_meta  = commit_words;
      crossing.commit_capture <= commit_words;
    end else begin
      meta <= commit_words;
      if (meta != last_meta) begin
        last_meta = meta;
        moves     = moves + 1;
`ifdef MOCK_MISS
        if (moves != 2)
`endif
        crossing.commit_capture <= meta;
      end
    end
endmodule

module rgmii_rx #(parameter PORT = 0) (
  input  wire        rxc,
  input  wire [3:0]  rxd,
  input  wire        rx_ctl,
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        mac_tx_clk,
  input  wire [31:0] mac_time,
  output reg  [3:0]  txd,
  output reg         tx_ctl
);
  reg  [7:0]  frame [0:4095];
  integer     count;
  reg         in_frame, sfd_seen, dv_rise;
  reg  [3:0]  low;
  integer     commit_in_cycles;
  reg         commit_pulse;
  reg  [47:0] commit_head;
  reg  [10:0] commit_length;
  reg  [31:0] stamp;

  mock_buffer fifo (
    .wr_clk    (rxc),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .commit_in (commit_pulse),
    .head_in   (commit_head),
    .length_in (commit_length)
  );

  initial begin
    in_frame         = 1'b0;
    sfd_seen         = 1'b0;
    dv_rise          = 1'b0;
    count            = 0;
    commit_in_cycles = 0;
    commit_pulse     = 1'b0;
    commit_head      = 48'd0;
    commit_length    = 11'd0;
  end

  always @(posedge rxc) begin
    commit_pulse <= (commit_in_cycles == 1);
    if (commit_in_cycles != 0)
      commit_in_cycles = commit_in_cycles - 1;
    dv_rise = rx_ctl;
    low     = rxd;
    if (!rx_ctl && in_frame) begin
      in_frame = 1'b0;
      if (sfd_seen && count >= 64) begin
        commit_in_cycles = 3;
        commit_length   <= count;
        commit_head     <= {stamp, 5'd0, count[10:0]};
        queue_frame;
      end
    end
  end

  always @(negedge rxc)
    if (dv_rise) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        sfd_seen = 1'b0;
        count    = 0;
      end
      if (sfd_seen) begin
        frame[count] = {rxd, low};
        count = count + 1;
      end else if ({rxd, low} == 8'hD5) begin
        sfd_seen = 1'b1;
        stamp    = mac_time;
      end
    end

  // Frames received good go back out of the transmit pins from mac_tx_clk,
  // each queued as its length in two bytes and then its bytes
  reg  [7:0] queue [0:16383];
  integer    queue_head, queue_tail, index;
  reg  [7:0] tx_byte;
  integer    tx_left, tx_wire, tx_idle;

  task queue_frame;
    begin
      queue[queue_tail % 16384]       = count >> 8;
      queue[(queue_tail + 1) % 16384] = count & 255;
      for (index = 0; index < count; index = index + 1)
        queue[(queue_tail + 2 + index) % 16384] = frame[index];
      queue_tail = queue_tail + 2 + count;
    end
  endtask

  initial begin
    queue_head = 0;
    queue_tail = 0;
    tx_left    = 0;
    tx_wire    = 0;
    tx_idle    = 0;
    tx_byte    = 8'h00;
    txd        = 4'd0;
    tx_ctl     = 1'b0;
  end

  always @(posedge mac_tx_clk) begin
    if (tx_left == 0 && queue_head != queue_tail && tx_idle >= 12) begin
      tx_left    = {queue[queue_head % 16384], queue[(queue_head + 1) % 16384]};
      queue_head = queue_head + 2;
      tx_wire    = 0;
    end
    if (tx_left != 0) begin
      if (tx_wire < 7)
        tx_byte = 8'h55;
      else if (tx_wire == 7)
        tx_byte = 8'hD5;
      else begin
        tx_byte    = queue[queue_head % 16384];
        queue_head = queue_head + 1;
        tx_left    = tx_left - 1;
      end
      tx_wire = tx_wire + 1;
      tx_ctl  = 1'b1;
      tx_idle = 0;
    end else begin
      tx_byte = 8'h00;
      tx_ctl  = 1'b0;
      tx_idle = tx_idle + 1;
    end
    txd = tx_byte[3:0];
  end

  always @(negedge mac_tx_clk)
    txd = tx_byte[7:4];
endmodule

module mock_link #(parameter integer INDEX = 0) (input wire core_rst);
  reg       aligned;
  reg [4:0] rx_phase;
  initial begin
    aligned  = 1'b0;
    rx_phase = 5'd0;
  end

  // Links align one after another once the core leaves reset
  always @(negedge core_rst) begin
    #(2000000 + INDEX * 100000);
    if (!core_rst)
      aligned = 1'b1;
  end

  always @(posedge core_rst)
    aligned = 1'b0;
endmodule

module mock_port;
  reg rule_violation;
  initial rule_violation = 1'b0;
endmodule

module mock_grid (input wire core_clk, input wire core_rst);
  reg        slot_strobe;
  reg [31:0] slot_time;
  integer    phase;
  initial begin
    slot_strobe = 1'b0;
    slot_time   = 0;
    phase       = 0;
  end

  // Four 20 ns slots in every five 16 ns cycles
  always @(posedge core_clk)
    if (core_rst) begin
      slot_strobe <= 1'b0;
      slot_time   <= 32'd80;
      phase        = 0;
    end else begin
      phase        = (phase + 1) % 5;
      slot_strobe <= (phase != 0);
      if (slot_strobe)
        slot_time <= slot_time + 20;
    end
endmodule

module mock_timebase (input wire core_clk, input wire core_rst);
  reg [31:0] local_count;
  reg [63:0] offset;
  reg        tb_loaded;
  initial begin
    local_count = 0;
    offset      = 64'd0;
    tb_loaded   = 1'b0;
  end
  always @(posedge core_clk)
    local_count <= core_rst ? 32'd0 : local_count + 32'd16;
endmodule

module mock_core (input wire core_clk, input wire core_rst, input wire mac_tx_clk,
                  input wire [1:0] rxc, input wire [7:0] rxd, input wire [1:0] rx_ctl,
                  output wire [7:0] txd, output wire [1:0] tx_ctl);
  mock_timebase timebase (.core_clk(core_clk), .core_rst(core_rst));

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : link_rx_g
      mock_link #(.INDEX(i)) rx (.core_rst(core_rst));
    end
    for (i = 0; i < 12; i = i + 1) begin : out_g
      mock_port port ();
      mock_grid grid (.core_clk(core_clk), .core_rst(core_rst));
    end
    for (i = 0; i < 2; i = i + 1) begin : eth_g
      rgmii_rx #(.PORT(i)) rx (
        .rxc (rxc[i]), .rxd (rxd[i*4 +: 4]), .rx_ctl (rx_ctl[i]),
        .core_clk (core_clk), .core_rst (core_rst), .mac_tx_clk (mac_tx_clk),
        .mac_time (timebase.local_count), .txd (txd[i*4 +: 4]), .tx_ctl (tx_ctl[i])
      );
    end
  endgenerate
endmodule

module mock_clocks;
  reg alignwd_left, alignwd_right;
  initial begin
    alignwd_left  = 1'b0;
    alignwd_right = 1'b0;
  end
endmodule

module fhs_top (
    input  wire        ref_clk,
    input  wire        ref_clk_copy,
    input  wire [11:0] link_rx,
    output wire [11:0] link_tx,
    inout  wire        phase_pad_left,
    inout  wire        phase_pad_right,
    input  wire        rgmii0_rxc,
    input  wire [3:0]  rgmii0_rxd,
    input  wire        rgmii0_rx_ctl,
    output wire        rgmii0_txc,
    output wire [3:0]  rgmii0_txd,
    output wire        rgmii0_tx_ctl,
    output wire        rgmii0_phy_reset_n,
    input  wire        rgmii1_rxc,
    input  wire [3:0]  rgmii1_rxd,
    input  wire        rgmii1_rx_ctl,
    output wire        rgmii1_txc,
    output wire [3:0]  rgmii1_txd,
    output wire        rgmii1_tx_ctl,
    output wire        rgmii1_phy_reset_n,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n,
    input  wire        sync_in,
    input  wire        reset_n,
    output wire [3:0]  led
);

  // mac_tx_clk at 125 MHz and core_clk at 62.5 MHz on its rising edges
  reg core_clk, mac_tx_clk, core_rst;
  reg [1:0] reset_meta;

  initial begin
    core_clk   = 1'b0;
    mac_tx_clk = 1'b0;
    core_rst   = 1'b1;
    reset_meta = 2'b00;
    #20000;
    forever begin
      mac_tx_clk = 1'b1;
      core_clk   = ~core_clk;
      #4000;
      mac_tx_clk = 1'b0;
      #4000;
    end
  end

  always @(posedge core_clk) begin
    reset_meta <= {reset_meta[0], reset_n};
    core_rst   <= !reset_meta[1];
  end

  mock_clocks clocks ();

  wire [7:0] txd;
  wire [1:0] tx_ctl;

  mock_core core (
    .core_clk (core_clk), .core_rst (core_rst), .mac_tx_clk (mac_tx_clk),
    .rxc ({rgmii1_rxc, rgmii0_rxc}), .rxd ({rgmii1_rxd, rgmii0_rxd}),
    .rx_ctl ({rgmii1_rx_ctl, rgmii0_rx_ctl}), .txd (txd), .tx_ctl (tx_ctl)
  );

  assign link_tx            = 12'd0;
  assign spi_miso           = 1'b0;
  assign irq_n              = 1'b1;
  assign led                = {2'b00, !core_rst, 1'b1};
  assign rgmii0_phy_reset_n = !core_rst;
  assign rgmii1_phy_reset_n = !core_rst;
  assign rgmii0_txc         = mac_tx_clk;
  assign rgmii1_txc         = mac_tx_clk;
  assign rgmii0_txd         = txd[3:0];
  assign rgmii1_txd         = txd[7:4];
  assign rgmii0_tx_ctl      = tx_ctl[0];
  assign rgmii1_tx_ctl      = tx_ctl[1];

endmodule
