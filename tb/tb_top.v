`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// tb_top.v  Slice testbench at the device pins
// ----------------------------------------------------------------------------

// Testbench time arithmetic mixes 32-bit and 64-bit values on purpose
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// The PHY model is included rather than listed, so every script that builds
// this testbench from its own source list picks it up
`include "rgmii_phy.v"

module tb_top;

`include "tb_vectors.vh"
`include "probes.vh"

  localparam integer LINKS = 12;

  // ==========================================================================
  // Pins
  // ==========================================================================

  reg         ref_clk;
  wire [11:0] link_rx;
  wire [11:0] link_tx;
  wire        phase_pad_left;
  wire        phase_pad_right;
  wire        rgmii0_rxc, rgmii0_rx_ctl;
  wire        rgmii1_rxc, rgmii1_rx_ctl;
  wire [3:0]  rgmii0_rxd, rgmii1_rxd;
  wire        rgmii0_txc, rgmii0_tx_ctl, rgmii0_phy_reset_n;
  wire        rgmii1_txc, rgmii1_tx_ctl, rgmii1_phy_reset_n;
  wire [3:0]  rgmii0_txd, rgmii1_txd;
  wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire        irq_n;
  reg         sync_in;
  reg         reset_n;
  wire [3:0]  led;

  fhs_top dut (
    .ref_clk            (ref_clk),
    .ref_clk_copy       (ref_clk),
    .link_rx            (link_rx),
    .link_tx            (link_tx),
    .phase_pad_left     (phase_pad_left),
    .phase_pad_right    (phase_pad_right),
    .rgmii0_rxc         (rgmii0_rxc),
    .rgmii0_rxd         (rgmii0_rxd),
    .rgmii0_rx_ctl      (rgmii0_rx_ctl),
    .rgmii0_txc         (rgmii0_txc),
    .rgmii0_txd         (rgmii0_txd),
    .rgmii0_tx_ctl      (rgmii0_tx_ctl),
    .rgmii0_phy_reset_n (rgmii0_phy_reset_n),
    .rgmii1_rxc         (rgmii1_rxc),
    .rgmii1_rxd         (rgmii1_rxd),
    .rgmii1_rx_ctl      (rgmii1_rx_ctl),
    .rgmii1_txc         (rgmii1_txc),
    .rgmii1_txd         (rgmii1_txd),
    .rgmii1_tx_ctl      (rgmii1_tx_ctl),
    .rgmii1_phy_reset_n (rgmii1_phy_reset_n),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq_n              (irq_n),
    .sync_in            (sync_in),
    .reset_n            (reset_n),
    .led                (led)
  );

  // ==========================================================================
  // Log and settings
  // ==========================================================================

  integer     log_fd;
  wire [31:0] log_handle = log_fd;
  reg  [63:0] epoch_ps;
  reg  [63:0] end_ps;
  reg  [63:0] sync_first_ps;
  reg  [63:0] sync_period_ps;
  integer     reset_ns;
  integer     vector_fd;
  reg  [8*512-1:0] log_path;

  initial begin
    epoch_ps       = 0;
    end_ps         = 0;
    sync_period_ps = 0;
    reset_ns       = 1000;
    if ($value$plusargs("reset_ns=%d", reset_ns)) ;
    if (!$value$plusargs("log=%s", log_path)) begin
      $display("FATAL: no +log=<file> given");
      $finish(2);
    end
    log_fd = $fopen(log_path, "w");
    if (log_fd == 0) begin
      $display("FATAL: cannot write log %0s", log_path);
      $finish(2);
    end

    open_vectors(vector_fd);
    while (read_vector(vector_fd)) begin
      if (v_kind == `VEC_END)
        end_ps = v_time;
      if (v_kind == `VEC_SYNC) begin
        sync_first_ps  = v_time;
        sync_period_ps = v_b * 64'd1000;
      end
    end
    $fclose(vector_fd);
    if (end_ps == 0) begin
      $display("FATAL: the stimulus has no end time");
      $finish(2);
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The reference keeps one 40 ns grid, also when it comes back after a
  // stop, and its rising edges fall at odd multiples of 20 ns
  reg ref_stopped;

  initial begin
    ref_clk     = 1'b0;
    ref_stopped = 1'b0;
    forever begin
      #20000;
      ref_clk = !ref_stopped && ($time / 20000) % 2 == 1;
    end
  end

  // ==========================================================================
  // Reset and SYNC
  // ==========================================================================

  integer event_fd;

  initial begin
    reset_n = 1'b0;
    #(reset_ns * 1000);
    reset_n = 1'b1;
    open_vectors(event_fd);
    while (read_vector(event_fd))
      if (v_kind == `VEC_RESET_CORE) begin
        if (v_time > $time)
          #(v_time - $time);
        reset_n = 1'b0;
        #(reset_ns * 1000);
        reset_n = 1'b1;
      end
  end

  // PLL lock loss: the reference stops, the PLL drops LOCK and its outputs,
  // and the slice restarts as after RESET_N. The pins are not judged until
  // the PLL has locked again and the core holds its outputs in reset.
  localparam [63:0] PLL_SETTLE_PS = 64'd6000000;

  reg        pll_hold;
  reg [63:0] pll_stop_ps;
  integer    pll_fd;

  initial begin
    pll_hold = 1'b0;
    open_vectors(pll_fd);
    while (read_vector(pll_fd))
      if (v_kind == `VEC_PLL_LOSS) begin
        pll_stop_ps = v_a * 64'd1000;
        if (v_time > $time)
          #(v_time - $time);
        ref_stopped = 1'b1;
        pll_hold    = 1'b1;
        $fdisplay(log_fd, "# pll reference stopped at %.3f for %0d ns", $signed($time - epoch_ps) / 1000.0,
                  pll_stop_ps / 1000);
        #(pll_stop_ps);
        ref_stopped = 1'b0;
        #(PLL_SETTLE_PS);
        pll_hold = 1'b0;
      end
  end

  // ==========================================================================
  // Status pins through a PLL lock loss
  // ==========================================================================

  // The PLL model drops LOCK 80 to 160 ns after the last reference edge and
  // locks 5 us after the reference returns, so every LED must be low and
  // irq_n high from 200 ns after the stop until then. The core then leaves
  // reset three core_clk cycles after the lock and a bring-up takes at least
  // 3 us, so led[3:1] must also stay low for 1 us after led[0] rises, and
  // led[0] must stay high until both sides are up. With +pll_irq_low the
  // case must also have irq_n low at the stop, so that edge is exercised.
  // With +pll_phy_reset both PHY reset pins must be high at the stop and low
  // from 200 ns after it until both sides are up again, because the reset
  // clears ETH_CTRL.enable.
  localparam [63:0] STATUS_DROP_PS    = 64'd200000;
  localparam [63:0] STATUS_RELOCK_PS  = 64'd5000000;
  localparam [63:0] STATUS_LOCKED_PS  = 64'd6000000;
  localparam [63:0] STATUS_QUIET_PS   = 64'd1000000;
  localparam [63:0] STATUS_BRINGUP_PS = 64'd20000000;

  reg [3:0]  status_led_low;
  reg [3:0]  status_led_high;
  reg        status_irq_high;
  reg        status_irq_low_wanted;
  reg        status_reported;
  reg        status_phy_wanted;
  reg        status_phy_low;
  reg        status_phy_reported;
  integer    status_errors;
  integer    status_fd;
  reg [63:0] status_stop_ps;
  reg [63:0] status_return_ps;
  reg [63:0] status_led_fall_ps;
  reg [63:0] status_lock_ps;

  task status_fail;
    input [8*80-1:0] what;
    begin
      status_errors = status_errors + 1;
      $fdisplay(log_fd, "# fail pll status %0s, led %b irq_n %b at %.3f", what, led, irq_n,
                $signed($time - epoch_ps) / 1000.0);
    end
  endtask

  // One failure for each lock loss in which a pin leaves its reset level
  always @(led or irq_n or status_led_low or status_led_high or status_irq_high)
    if (!status_reported && (((led & status_led_low) !== 4'b0000) || ((~led & status_led_high) !== 4'b0000) ||
                             (status_irq_high && irq_n !== 1'b1))) begin
      status_reported = 1'b1;
      status_fail("pin left its reset level in the lock loss");
    end

  always @(rgmii0_phy_reset_n or rgmii1_phy_reset_n or status_phy_low)
    if (!status_phy_reported && status_phy_low && {rgmii1_phy_reset_n, rgmii0_phy_reset_n} !== 2'b00) begin
      status_phy_reported = 1'b1;
      status_fail("PHY reset pin released in the lock loss");
    end

  always @(negedge led[0])
    status_led_fall_ps = $time;

  initial begin
    status_led_low        = 4'b0000;
    status_led_high       = 4'b0000;
    status_irq_high       = 1'b0;
    status_reported       = 1'b0;
    status_errors         = 0;
    status_led_fall_ps    = 0;
    status_irq_low_wanted = $test$plusargs("pll_irq_low");
    status_phy_wanted     = $test$plusargs("pll_phy_reset");
    status_phy_low        = 1'b0;
    status_phy_reported   = 1'b0;
    open_vectors(status_fd);
    while (read_vector(status_fd))
      if (v_kind == `VEC_PLL_LOSS) begin
        status_stop_ps   = v_time;
        status_return_ps = v_time + v_a * 64'd1000;
        if (v_time > $time)
          #(v_time - $time);
        if (led[1:0] !== 2'b11)
          status_fail("not locked with both sides up at the stop");
        if (status_irq_low_wanted && irq_n !== 1'b0)
          status_fail("no enabled alarm at the stop");
        if (status_phy_wanted && {rgmii1_phy_reset_n, rgmii0_phy_reset_n} !== 2'b11)
          status_fail("a PHY reset pin low at the stop");

        // Reference stopped, then back until the earliest lock
        #(STATUS_DROP_PS);
        status_reported = 1'b0;
        status_led_low  = 4'b1111;
        status_irq_high = 1'b1;
        status_phy_reported = 1'b0;
        status_phy_low  = status_phy_wanted;
        #(status_return_ps + STATUS_RELOCK_PS - $time);

        // Locked again, then both sides brought up
        status_led_low = 4'b1110;
        while (led[0] !== 1'b1 && $time < status_return_ps + STATUS_LOCKED_PS)
          #1000;
        status_lock_ps = $time;
        if (led[0] !== 1'b1)
          status_fail("led[0] not back within 6 us of the reference");
        status_led_high = 4'b0001;
        #(STATUS_QUIET_PS);
        status_led_low = 4'b0000;
        while (led[1] !== 1'b1 && $time < status_lock_ps + STATUS_BRINGUP_PS)
          #1000;
        if (led[1:0] !== 2'b11)
          status_fail("sides not back within 20 us of the lock");
        status_irq_high = 1'b0;
        status_led_high = 4'b0000;
        status_phy_low  = 1'b0;
        if (status_led_fall_ps > status_stop_ps)
          $fdisplay(log_fd, "# pll status: led[0] low %0d ns after the stop, back %0d ns after the reference, sides up %0d ns later",
                    (status_led_fall_ps - status_stop_ps) / 1000, (status_lock_ps - status_return_ps) / 1000,
                    ($time - status_lock_ps) / 1000);
      end
  end

  reg [63:0] sync_width_ps;

  initial begin
    sync_in = 1'b0;
    #2;
    if (sync_period_ps != 0) begin
      sync_width_ps = (sync_period_ps / 2 < 1000000) ? sync_period_ps / 2 : 1000000;
      #(sync_first_ps - $time);
      forever begin
        sync_in = 1'b1;
        #(sync_width_ps);
        sync_in = 1'b0;
        #(sync_period_ps - sync_width_ps);
      end
    end
  end

  // ==========================================================================
  // Link partners and sinks
  // ==========================================================================

  wire [1:0]  side_reset;
  reg  [1:0]  side_hold;
  wire        core_hold = !reset_n || pll_hold || (led[1] !== 1'b1 && side_hold == 2'b00);
  wire [31:0] sink_errors [0:LINKS-1];
  wire [31:0] sink_frames [0:LINKS-1];
  wire [11:0] sink_checking;
  reg  [31:0] slot_origin_ns;
  reg         slot_origin_valid;

  genvar i;
  generate
    for (i = 0; i < LINKS; i = i + 1) begin : link_g
      link_partner #(.LINK(i)) partner (
        .pad      (link_rx[i]),
        .epoch_ps (epoch_ps),
        .log_fd   (log_handle)
      );

      link_sink #(.PORT(i)) sink (
        .pad               (link_tx[i]),
        .hold              (core_hold || side_hold[i / 6]),
        .epoch_ps          (epoch_ps),
        .slot_origin_ns    (slot_origin_ns),
        .slot_origin_valid (slot_origin_valid),
        .log_fd            (log_handle),
        .error_count       (sink_errors[i]),
        .frame_count       (sink_frames[i]),
        .checking          (sink_checking[i])
      );
    end
  endgenerate

  // A side is held from the CTRL write until both sides report ready again,
  // and at least 1 us, because the ready LED may take a while to fall.
  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : side_g
      initial side_hold[s] = 1'b0;

      always @(posedge side_reset[s]) begin
        side_hold[s] = 1'b1;
        #1000000;
        wait (led[1] === 1'b1);
        side_hold[s] = 1'b0;
      end
    end
  endgenerate

  // ==========================================================================
  // RGMII PHYs
  // ==========================================================================

  // Receive reset of each port, for frames that start in the first RXC
  // cycle after it. A design without probes gives a level that never rises.
  wire [1:0]  port_rx_reset;
  wire        host_reg_reset;

`ifdef FHS_NO_PROBES
  assign port_rx_reset  = 2'b00;
  assign host_reg_reset = 1'b0;
`elsif FHS_NO_ETH_PROBES
  assign port_rx_reset  = 2'b00;
  assign host_reg_reset = `PROBE_REG_RESET;
`else
  assign port_rx_reset  = {`PROBE_ETH_RX_RESET(1), `PROBE_ETH_RX_RESET(0)};
  assign host_reg_reset = `PROBE_REG_RESET;
`endif

  wire [31:0] phy_line   [0:1];
  wire [31:0] phy_sent   [0:1];
  wire [31:0] phy_seen   [0:1];
  wire [31:0] phy_faults [0:1];

  rgmii_phy #(.PORT(0)) phy0 (
    .rxc         (rgmii0_rxc),
    .rxd         (rgmii0_rxd),
    .rx_ctl      (rgmii0_rx_ctl),
    .txc         (rgmii0_txc),
    .txd         (rgmii0_txd),
    .tx_ctl      (rgmii0_tx_ctl),
    .phy_reset_n (rgmii0_phy_reset_n),
    .hold        (!reset_n || pll_hold),
    .rx_reset    (port_rx_reset[0]),
    .epoch_ps    (epoch_ps),
    .log_fd      (log_handle),
    .last_line   (phy_line[0]),
    .sent_count  (phy_sent[0]),
    .seen_count  (phy_seen[0]),
    .fault_count (phy_faults[0])
  );

  rgmii_phy #(.PORT(1)) phy1 (
    .rxc         (rgmii1_rxc),
    .rxd         (rgmii1_rxd),
    .rx_ctl      (rgmii1_rx_ctl),
    .txc         (rgmii1_txc),
    .txd         (rgmii1_txd),
    .tx_ctl      (rgmii1_tx_ctl),
    .phy_reset_n (rgmii1_phy_reset_n),
    .hold        (!reset_n || pll_hold),
    .rx_reset    (port_rx_reset[1]),
    .epoch_ps    (epoch_ps),
    .log_fd      (log_handle),
    .last_line   (phy_line[1]),
    .sent_count  (phy_sent[1]),
    .seen_count  (phy_seen[1]),
    .fault_count (phy_faults[1])
  );

  // ==========================================================================
  // Register host
  // ==========================================================================

  wire [31:0] spi_errors;
  wire        spi_busy;
  reg  [11:0] probe_aligned;
  reg  [59:0] probe_phase;
  reg         probe_loaded;
  reg  [63:0] probe_offset;

`ifdef FHS_NO_PROBES
  localparam PROBES = 1'b0;
`else
  localparam PROBES = 1'b1;
`endif

  spi_host host (
    .sck          (spi_sck),
    .cs_n         (spi_cs_n),
    .mosi         (spi_mosi),
    .miso         (spi_miso),
    .epoch_ps     (epoch_ps),
    .log_fd       (log_handle),
    .core_reset   (!reset_n || pll_hold),
    .reg_reset    (host_reg_reset),
    .probes_valid (PROBES),
    .link_aligned (probe_aligned),
    .link_phase   (probe_phase),
    .tb_loaded    (probe_loaded),
    .tb_offset    (probe_offset),
    .side_reset   (side_reset),
    .error_count  (spi_errors),
    .busy         (spi_busy)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  real    local_ns;
  integer probe_errors;

  initial begin
    probe_aligned     = 12'd0;
    probe_phase       = 60'd0;
    probe_loaded      = 1'b0;
    probe_offset      = 64'd0;
    probe_errors      = 0;
    slot_origin_ns    = 0;
    slot_origin_valid = 1'b0;
  end

`ifndef FHS_NO_PROBES

  // Gearing phase of each ready side: every sclk rise must come a fixed
  // lead after a core_clk rise (E0) or 8 ns after that (E1), with sclk_mid
  // high exactly in the cycles that end on E1. The lead is the edge-clock
  // insertion plus the divider delay of the primitive models.
  integer sclk_lead_ps;
  time    core_rise_ps;
  time    sclk_offset_ps [0:1];
  integer gearing_ready  [0:1];
  integer gearing_bad    [0:1];

  initial begin
    sclk_lead_ps   = dut.clocks.eclk_sync_left.INSERTION_PS + dut.clocks.divider_left.OUTPUT_DELAY_PS;
    core_rise_ps   = 0;
    gearing_ready[0] = 0;
    gearing_ready[1] = 0;
    gearing_bad[0]   = 0;
    gearing_bad[1]   = 0;
  end

  always @(posedge `PROBE_CORE_CLK)
    core_rise_ps = $time;

  task gearing_edge;
    input integer side;
    input         sclk_mid;
    begin
      sclk_offset_ps[side] = $time - core_rise_ps;
      if (!((sclk_offset_ps[side] == sclk_lead_ps && !sclk_mid) ||
            (sclk_offset_ps[side] == sclk_lead_ps + 8000 && sclk_mid))) begin
        gearing_bad[side] = gearing_bad[side] + 1;
        if (gearing_bad[side] == 1) begin
          probe_errors = probe_errors + 1;
          $fdisplay(log_fd, "# fail gearing %0s sclk %0d ps after core_clk, sclk_mid %b at %.3f",
                    side ? "right" : "left", sclk_offset_ps[side], sclk_mid, $signed($time - epoch_ps) / 1000.0);
        end
      end
    end
  endtask

  always @(posedge `PROBE_SCLK_LEFT)
    if (`PROBE_SIDE_READY_LEFT === 1'b1 && `PROBE_SCLK_RST_LEFT === 1'b0)
      gearing_edge(0, `PROBE_SCLK_MID_LEFT);

  always @(posedge `PROBE_SCLK_RIGHT)
    if (`PROBE_SIDE_READY_RIGHT === 1'b1 && `PROBE_SCLK_RST_RIGHT === 1'b0)
      gearing_edge(1, `PROBE_SCLK_MID_RIGHT);

  // One failure line for each bring-up that is out of phase
  task gearing_up;
    input integer side;
    input [7:0]   status;
    begin
      gearing_bad[side]   = 0;
      gearing_ready[side] = gearing_ready[side] + 1;
      $fdisplay(log_fd, "# gearing %0s ready at %.3f, status %h", side ? "right" : "left",
                $signed($time - epoch_ps) / 1000.0, status);
    end
  endtask

  always @(posedge `PROBE_SIDE_READY_LEFT)
    gearing_up(0, `PROBE_PHASE_STATUS_LEFT);

  always @(posedge `PROBE_SIDE_READY_RIGHT)
    gearing_up(1, `PROBE_PHASE_STATUS_RIGHT);

  // With +phase_sweep=STEP, each core reset brings both sides up at a new
  // pad loop delay and divider start: the left pad steps by STEP every second
  // bring-up over one core_clk period, the right pad sits half a step later,
  // and the two sides start in opposite phases, swapping at every bring-up.
  integer phase_step_ps;
  integer bringup_index;

  task set_phase_sweep;
    integer delay_ps;
    begin
      delay_ps = (bringup_index / 2) * phase_step_ps % 16000;
      dut.clocks.phase_iddr_left.pad_delay_ps  = delay_ps;
      dut.clocks.phase_iddr_right.pad_delay_ps = (delay_ps + phase_step_ps / 2) % 16000;
      dut.clocks.divider_left.route_skew_ps    = (bringup_index % 2) ? 3000 : 0;
      dut.clocks.divider_right.route_skew_ps   = (bringup_index % 2) ? 0 : 3000;
      $fdisplay(log_fd, "# gearing bring-up %0d: pad delay %0d ps left, %0d ps right, %0s start left",
                bringup_index, delay_ps, (delay_ps + phase_step_ps / 2) % 16000,
                (bringup_index % 2) ? "wanted" : "late");
    end
  endtask

  initial begin
    phase_step_ps = 0;
    bringup_index = 0;
    if ($value$plusargs("phase_sweep=%d", phase_step_ps) && phase_step_ps > 0) begin
      #1;
      set_phase_sweep;
      forever begin
        @(negedge reset_n);
        if (gearing_ready[0] != bringup_index + 1 || gearing_ready[1] != bringup_index + 1) begin
          probe_errors = probe_errors + 1;
          $fdisplay(log_fd, "# fail gearing bring-up %0d not ready on both sides (%0d, %0d) at %.3f", bringup_index,
                    gearing_ready[0], gearing_ready[1], $signed($time - epoch_ps) / 1000.0);
        end
        bringup_index = bringup_index + 1;
        set_phase_sweep;
      end
    end
  end

  // Epoch: the count holds value v from epoch + v ns, so the edge where it
  // leaves zero after a reset is epoch + 16 ns
  reg [31:0] count_before;

  initial count_before = 32'd0;

  always @(`PROBE_LOCAL_COUNT) begin
    if (`PROBE_LOCAL_COUNT == 32'd16 && count_before == 32'd0) begin
      epoch_ps          = $time - 64'd16000;
      slot_origin_valid = 1'b0;
      $fdisplay(log_fd, "epoch %0d", epoch_ps);
    end
    count_before = `PROBE_LOCAL_COUNT;
  end

  // Slot grid origin, then every strobe must step by one symbol
  reg [31:0] slot_expected;

  always @(posedge `PROBE_CORE_CLK)
    // The count holds zero while the core is in reset, and the grid restarts after it
    if (reset_n && `PROBE_SLOT_STROBE === 1'b1 && epoch_ps != 0 && `PROBE_LOCAL_COUNT != 32'd0) begin
      if (!slot_origin_valid) begin
        slot_origin_ns    = `PROBE_SLOT_TIME;
        slot_origin_valid = 1'b1;
        $fdisplay(log_fd, "txslot %0d", `PROBE_SLOT_TIME);
      end else if (`PROBE_SLOT_TIME != slot_expected) begin
        probe_errors = probe_errors + 1;
        local_ns = $signed($time - epoch_ps) / 1000.0;
        $fdisplay(log_fd, "# fail slot %.3f slot_time %0d expected %0d",
                  local_ns, `PROBE_SLOT_TIME, slot_expected);
      end
      slot_expected = `PROBE_SLOT_TIME + 32'd20;
    end

  // mac_tx_clk reset from CTRL.mac_reset, at the synchronizer ahead of the
  // copies that reset the transmitters, and PLL lock for the log
  real mac_reset_on_ns;

  always @(posedge `PROBE_MAC_RESET)
    mac_reset_on_ns = $signed($time - epoch_ps) / 1000.0;

  always @(negedge `PROBE_MAC_RESET)
    $fdisplay(log_fd, "macreset %.3f %.3f", mac_reset_on_ns, $signed($time - epoch_ps) / 1000.0);

  // SYNC edges as the time base takes them, a comment for the reader of a log
  always @(posedge `PROBE_CORE_CLK)
    if (reset_n && `PROBE_SYNC_EVENTS[0] === 1'b1)
      $fdisplay(log_fd, "# sync edge at %0d, seen at %.3f%0s", `PROBE_SYNC_LAST,
                $signed($time - epoch_ps) / 1000.0, `PROBE_SYNC_EVENTS[1] === 1'b1 ? ", sync error" : "");

  always @(`PROBE_PLL_LOCK)
    if (epoch_ps != 0)
      $fdisplay(log_fd, "# pll lock %0d at %.3f", `PROBE_PLL_LOCK, $signed($time - epoch_ps) / 1000.0);

  // Gearing slips, so a log shows that bring-up took the retry path
  always @(posedge `PROBE_ALIGNWD_LEFT)
    $fdisplay(log_fd, "# bringup slip left at %.3f", $signed($time - epoch_ps) / 1000.0);
  always @(posedge `PROBE_ALIGNWD_RIGHT)
    $fdisplay(log_fd, "# bringup slip right at %.3f", $signed($time - epoch_ps) / 1000.0);

  // Time base load
  always @(`PROBE_TB_LOADED) begin
    #1;
    probe_offset = `PROBE_OFFSET;
    probe_loaded = `PROBE_TB_LOADED;
    if (probe_loaded) begin
      local_ns = $signed($time - epoch_ps) / 1000.0;
      $fdisplay(log_fd, "offset %016x  # at %.3f", probe_offset, local_ns);
    end
  end

  genvar p;
  generate
    for (p = 0; p < LINKS; p = p + 1) begin : probe_g

      // Phase at alignment, read after the flag settles. The flag's own
      // edge time goes in the align records, for the realignment times.
      real flag_ns;

      always @(`PROBE_ALIGNED(p)) begin
        flag_ns = $signed($time - epoch_ps) / 1000.0;
        #1;
        probe_phase[5 * p +: 5] = `PROBE_RX_PHASE(p);
        if (`PROBE_ALIGNED(p) === 1'b1) begin
          local_ns = $signed($time - epoch_ps) / 1000.0;
          $fdisplay(log_fd, "rxphase %0d %0d  # at %.3f", p, `PROBE_RX_PHASE(p), local_ns);
          $fdisplay(log_fd, "align %0d %.3f", p, flag_ns);
        end else if (probe_aligned[p])
          $fdisplay(log_fd, "rxdown %0d %.3f", p, flag_ns);
        probe_aligned[p] = (`PROBE_ALIGNED(p) === 1'b1);
      end

      always @(posedge `PROBE_CORE_CLK)
        if (reset_n && `PROBE_RULE_VIOLATION(p) === 1'b1) begin
          probe_errors = probe_errors + 1;
          local_ns = $signed($time - epoch_ps) / 1000.0;
          $fdisplay(log_fd, "viol %0d %.3f", p, local_ns);
        end
    end
  endgenerate

  // Transmit side of each output as its transmitter sees it. The side's
  // sclk reset stops the gearbox and leaves the pad low until it is released.
  task transmit_edge;
    input integer side;
    input         down;
    integer       output_index;
    begin
      for (output_index = 6 * side; output_index < 6 * side + 6; output_index = output_index + 1)
        $fdisplay(log_fd, "%0s %0d %.3f", down ? "txdown" : "txup", output_index,
                  $signed($time - epoch_ps) / 1000.0);
    end
  endtask

  always @(`PROBE_SCLK_RST_LEFT)
    if (epoch_ps != 0)
      transmit_edge(0, `PROBE_SCLK_RST_LEFT === 1'b1);
  always @(`PROBE_SCLK_RST_RIGHT)
    if (epoch_ps != 0)
      transmit_edge(1, `PROBE_SCLK_RST_RIGHT === 1'b1);

  // Each sink logs only what it decodes, from the third comma after it
  // locks until it is held or loses the line
  generate
    for (p = 0; p < LINKS; p = p + 1) begin : decode_g
      always @(sink_checking[p])
        if (epoch_ps != 0)
          $fdisplay(log_fd, "decode %0d %.3f %0s", p, $signed($time - epoch_ps) / 1000.0,
                    sink_checking[p] ? "on" : "off");
    end
  endgenerate

`ifndef FHS_NO_ETH_PROBES

  // Queue admissions, one record for each queue of a granted mask. The
  // admit bit in the grant cycle compares the free count that the forwarder
  // registered in the cycle before, so each queue keeps that count from the
  // falling edge before. The time is the edge that starts the copy.
  generate
    for (p = 0; p < LINKS; p = p + 1) begin : admit_g
      reg [10:0] free_before;
      integer    port_index;

      initial free_before = 11'd0;

      always @(negedge `PROBE_CORE_CLK) begin
        if (reset_n && epoch_ps != 0)
          for (port_index = 0; port_index < 2; port_index = port_index + 1)
            if (`PROBE_FWD_GRANT[port_index] === 1'b1 && `PROBE_FWD_MASK[12 * port_index + p] === 1'b1)
              $fdisplay(log_fd, "qadmit %0d %.3f %0d %08x %0d %0d", p,
                        $signed(core_rise_ps + 64'd16000 - epoch_ps) / 1000.0, port_index,
                        port_index ? `PROBE_FWD_HEAD(1)[47:16] : `PROBE_FWD_HEAD(0)[47:16], free_before,
                        `PROBE_FWD_ADMIT[12 * port_index + p]);
        free_before = `PROBE_FWD_FREE(p);
      end
    end
  endgenerate

  // Receive crossing of each RGMII port. Commits are queued in the rxc
  // domain with the line of the frame the PHY finished last, and each move
  // of the read side's commit pointer in core_clk takes the oldest. Commits
  // of frames of 64 bytes are at least 672 ns apart, so a commit older than
  // COMMIT_STALE_PS behind a later one was never seen to cross, and one
  // alone is given COMMIT_LOST_PS in case RXC stopped before it crossed.
  // The queue empties while the read side is in reset, which discards
  // every commit that has not crossed.
  localparam integer COMMIT_QUEUE    = 8;
  localparam [63:0]  COMMIT_STALE_PS = 64'd500000;
  localparam [63:0]  COMMIT_LOST_PS  = 64'd20000000;

  generate
    for (p = 0; p < 2; p = p + 1) begin : commit_g
      reg  [31:0] queue_line [0:COMMIT_QUEUE-1];
      reg  [47:0] queue_head [0:COMMIT_QUEUE-1];
      reg  [63:0] queue_ps   [0:COMMIT_QUEUE-1];
      integer     queued;
      integer     index;
      reg  [31:0] seen_before;
      reg         reset_before;
      reg  [63:0] edge_before_ps;
      real        commit_ns;

      initial begin
        queued         = 0;
        seen_before    = 0;
        reset_before   = 1'b1;
        edge_before_ps = 0;
      end

      task drop_oldest;
        begin
          for (index = 1; index < queued; index = index + 1) begin
            queue_line[index - 1] = queue_line[index];
            queue_head[index - 1] = queue_head[index];
            queue_ps[index - 1]   = queue_ps[index];
          end
          queued = queued - 1;
        end
      endtask

      always @(posedge `PROBE_ETH_RX_WR_CLK(p))
        if (reset_n && `PROBE_ETH_RX_COMMIT(p) === 1'b1) begin
          if (queued == COMMIT_QUEUE) begin
            probe_errors = probe_errors + 1;
            $fdisplay(log_fd, "# fail rxcommit %0d %.3f commit queue full", p,
                      $signed($time - epoch_ps) / 1000.0);
          end else begin
            queue_line[queued] = phy_line[p];
            queue_head[queued] = `PROBE_ETH_RX_HEAD(p);
            queue_ps[queued]   = $time;
            queued = queued + 1;
          end
        end

      always begin
        #1000000;
        if (queued != 0 && $time - queue_ps[0] > COMMIT_LOST_PS) begin
          probe_errors = probe_errors + 1;
          $fdisplay(log_fd, "# fail rxcommit %0d %.3f commit of line %0d never crossed", p,
                    $signed($time - epoch_ps) / 1000.0, queue_line[0]);
          drop_oldest;
        end
      end

      // The pointer seen after edge E is compared at E + 1, so a move is
      // dated to E, and the read-side reset acting at E is taken at E
      always @(posedge `PROBE_CORE_CLK) begin
        if (reset_before === 1'b1)
          queued = 0;
        else if (`PROBE_ETH_RX_SEEN(p) !== seen_before) begin
          commit_ns = $signed(edge_before_ps - epoch_ps) / 1000.0;
          while (queued > 1 && edge_before_ps - queue_ps[0] > COMMIT_STALE_PS) begin
            probe_errors = probe_errors + 1;
            $fdisplay(log_fd, "# fail rxcommit %0d %.3f commit of line %0d never crossed", p,
                      commit_ns, queue_line[0]);
            drop_oldest;
          end
          if (queued == 0) begin
            probe_errors = probe_errors + 1;
            $fdisplay(log_fd, "# fail rxcommit %0d %.3f crossing without a commit", p, commit_ns);
          end else begin
            $fdisplay(log_fd, "rxcommit %0d %.3f %0d %08x %04x", p, commit_ns, queue_line[0],
                      queue_head[0][47:16], queue_head[0][15:0]);
            drop_oldest;
          end
        end
        seen_before    = `PROBE_ETH_RX_SEEN(p);
        reset_before   = `PROBE_ETH_RX_RD_RST(p);
        edge_before_ps = $time;
      end
    end
  endgenerate

`endif

`endif

  // ==========================================================================
  // End of run
  // ==========================================================================

  integer link_index;
  integer failures;
  integer frames;

  initial begin
    #3;
    #(end_ps - $time);
    failures = spi_errors + probe_errors + status_errors;
    frames   = 0;
    for (link_index = 0; link_index < LINKS; link_index = link_index + 1) begin
      failures = failures + sink_errors[link_index];
      frames   = frames + sink_frames[link_index];
    end
    $fclose(log_fd);
    $display("tb_top: end at %0d ns, %0d frames sent by the slice, %0d of 12 outputs decoded, %0d testbench failures",
             $time / 1000, frames, $countones(sink_checking), failures);
    if (phy_sent[0] + phy_sent[1] + phy_seen[0] + phy_seen[1] + phy_faults[0] + phy_faults[1] != 0)
      $display("tb_top: RGMII frames sent %0d and %0d, seen %0d and %0d, line faults %0d and %0d",
               phy_sent[0], phy_sent[1], phy_seen[0], phy_seen[1], phy_faults[0], phy_faults[1]);
    $finish;
  end

endmodule
