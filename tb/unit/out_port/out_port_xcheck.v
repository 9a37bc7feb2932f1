// ----------------------------------------------------------------------------
// out_port_xcheck.v  Four-state check of outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module out_port_xcheck;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg  [34:0] lane = 35'd0;
  reg         slot_strobe = 1'b0;
  reg  [31:0] slot_time = 32'd144;
  reg  [2:0]  phase = 3'd0;
  integer     cycle = 0;
  integer     unknown = 0;

  wire        inj_done, tx_valid, tx_k, rule_violation;
  wire [7:0]  tx_data;
  wire [11:0] fill_words;
  wire [15:0] events;
  wire        q_wr_ready, q_inj_done;
  wire [10:0] q_wr_free, q_fill;
  wire [3:0]  q_events;

  always #8000 clk = !clk;

  out_port #(.OUTPUT(0)) dut (
    .core_clk       (clk),
    .core_rst       (rst),
    .lane           ({1'b0, lane}),
    .cfg_enable     (2'b11),
    .cfg_mode       (2'b00),
    .cfg_latency    ({2{32'd2000}}),
    .tb_loaded      (1'b0),
    .tb_offset_lo   (32'd0),
    .slot_strobe    (slot_strobe),
    .slot_time      (slot_time),
    .inj_arm        (1'b0),
    .inj_bit        (7'd0),
    .inj_double     (1'b0),
    .inj_header     (1'b0),
    .inj_done       (inj_done),
    .q_wr_valid     (1'b0),
    .q_wr_data      (16'd0),
    .q_wr_commit    (1'b0),
    .q_wr_head      (48'd0),
    .q_wr_abort     (1'b0),
    .q_wr_ready     (q_wr_ready),
    .q_wr_free      (q_wr_free),
    .q_fill         (q_fill),
    .q_inj_arm      (1'b0),
    .q_inj_done     (q_inj_done),
    .q_events       (q_events),
    .tx_valid       (tx_valid),
    .tx_k           (tx_k),
    .tx_data        (tx_data),
    .fill_words     (fill_words),
    .rule_violation (rule_violation),
    .events         (events)
  );

  // Slot grid, four strobes in five cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    slot_strobe <= !rst && phase != 3'd3;
    if (slot_strobe)
      slot_time <= slot_time + 32'd20;
  end

  // Every output from the first cycle after reset
  always @(negedge clk)
    if (!rst && ^{inj_done, tx_valid, tx_k, tx_data, fill_words, rule_violation, events,
                  q_wr_ready, q_wr_free, q_fill, q_inj_done, q_events} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("unknown output at cycle %0d: tx %b %b %h events %h fill %h",
                 cycle, tx_valid, tx_k, tx_data, events, fill_words);
    end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (400) @(posedge clk);
    if (unknown != 0) begin
      $display("FAIL xcheck: %0d cycles with unknown outputs", unknown);
      $fatal(1);
    end
    $display("PASS xcheck");
    $finish;
  end

endmodule
