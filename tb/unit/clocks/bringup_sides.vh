// ----------------------------------------------------------------------------
// bringup_sides.vh  Per-side bring-up counters and core reset start
// ----------------------------------------------------------------------------

  // Index 0 is the left side and 1 the right. Retries and slips are counted
  // at the divider pins, so they do not rest on the sequencer's own count.
  wire [1:0] ready_side    = {ready_right, ready_left};
  wire [1:0] sclk_side     = {sclk_right, sclk_left};
  wire [1:0] sclk_mid_side = {sclk_mid_right, sclk_mid_left};
  wire [1:0] sclk_rst_side = {sclk_rst_right, sclk_rst_left};
  wire [1:0] divider_rst   = {dut.divider_right.RST, dut.divider_left.RST};
  wire [1:0] alignwd       = {dut.divider_right.ALIGNWD, dut.divider_left.ALIGNWD};

  reg     counting = 1'b0;
  time    core_rise = 0;
  time    released = 0;
  integer lead = 310;
  integer pad_delay [0:1];
  integer restarts [0:1];
  integer slips [0:1];
  integer late_edges [0:1];
  time    ready_after [0:1];

  always @(posedge core_clk) core_rise = $time;

  always @(negedge core_rst) released = $time;

  // A ready side puts every sclk rise one lead after a core edge (E0), or
  // 8 ns after that with sclk_mid high (E1). The lead is the edge-clock
  // insertion and the divider delay of the models, 310 ps unless the
  // testbench changes the insertion.
  genvar side;

  generate
    for (side = 0; side < 2; side = side + 1) begin : monitor
      time offset;

      always @(posedge divider_rst[side])
        if (counting) restarts[side] = restarts[side] + 1;

      always @(posedge alignwd[side])
        if (counting) slips[side] = slips[side] + 1;

      always @(posedge ready_side[side])
        if (counting) ready_after[side] = $time - released;

      always @(posedge sclk_side[side])
        if (counting && ready_side[side] && !sclk_rst_side[side]) begin
          offset = $time - core_rise;
          if (!((offset == lead && !sclk_mid_side[side]) || (offset == lead + 8000 && sclk_mid_side[side])))
            late_edges[side] = late_edges[side] + 1;
        end
    end
  endgenerate

  // Core reset with the pad delays of pad_delay and the given jitter, then a
  // wait for both sides. Four attempts take at most 39.3 us.
  integer start_index, start_waited;

  task start_sides;
    input late_start;
    input integer jitter_ps;
    begin
      reset_n  = 1'b0;
      counting = 1'b0;
      dut.divider_left.route_skew_ps     = late_start ? 0 : 3000;
      dut.divider_right.route_skew_ps    = late_start ? 0 : 3000;
      dut.phase_iddr_left.pad_delay_ps   = pad_delay[0];
      dut.phase_iddr_right.pad_delay_ps  = pad_delay[1];
      dut.phase_iddr_left.pad_jitter_ps  = jitter_ps;
      dut.phase_iddr_right.pad_jitter_ps = jitter_ps;
      #200000;
      for (start_index = 0; start_index < 2; start_index = start_index + 1) begin
        restarts[start_index]    = 0;
        slips[start_index]       = 0;
        late_edges[start_index]  = 0;
        ready_after[start_index] = 0;
      end
      counting = 1'b1;
      reset_n  = 1'b1;

      start_waited = 0;
      while (!(ready_left === 1'b1 && ready_right === 1'b1) && start_waited < 45) begin
        #1000000;
        start_waited = start_waited + 1;
      end
    end
  endtask
