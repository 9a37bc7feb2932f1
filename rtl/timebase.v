// ----------------------------------------------------------------------------
// timebase.v  Local count, time-base offset and SYNC capture
// ----------------------------------------------------------------------------

module timebase (
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        mac_tx_clk,
  input  wire        mac_rst,
  input  wire        mac_hold,
  input  wire        sync_pad,

  input  wire        arm,
  input  wire [63:0] prog,
  input  wire [31:0] sync_period,

  output wire [31:0] local_count,
  output reg  [31:0] mac_time,
  output reg  [63:0] offset,
  output reg         tb_loaded,
  output reg  [31:0] sync_last,
  output reg  [7:0]  events
);

  // ==========================================================================
  // Local count
  // ==========================================================================

  // Kept 64 bits wide so that the loaded time base never wraps. The low word
  // is the slice-wide local count.
  reg [63:0] local_time;
  reg        core_toggle;

  always @(posedge core_clk)
    if (core_rst) begin
      local_time  <= 64'd0;
      core_toggle <= 1'b0;
    end else begin
      local_time  <= local_time + 64'd16;
      core_toggle <= ~core_toggle;
    end

  assign local_count = local_time[31:0];

  // ==========================================================================
  // SYNC capture on mac_tx_clk
  // ==========================================================================

  wire sync_rise_sample;
  wire sync_fall_sample;

  // The SYNC pad is on the bottom edge, far from the mac_tx_clk reset, so its
  // register is left without reset. window is reloaded under mac_rst anyway.
  IDDRX1F sync_iddr (
    .D    (sync_pad),
    .SCLK (mac_tx_clk),
    .RST  (1'b0),
    .Q0   (sync_rise_sample),
    .Q1   (sync_fall_sample)
  );

  // Every other mac_tx_clk rising edge falls midway between core_clk edges.
  // Sample the core toggle on the falling edge, 4 ns clear of every core
  // edge, and retake it on the rising edge. A change between two retaken
  // samples marks the edge after them as midway, and since the midway edges
  // alternate, the mark is registered for the edge after that. Only a flop
  // then follows the falling edge, whose crossing nextpnr does not time and
  // so does not pull towards the loads. Around a core reset the first mark
  // comes one core cycle late and one extra mark follows the last.
  reg toggle_fall;
  reg toggle_seen;
  reg toggle_last;
  reg at_mid;

  always @(negedge mac_tx_clk)
    toggle_fall <= core_toggle;

  always @(posedge mac_tx_clk) begin
    toggle_seen <= toggle_fall;
    toggle_last <= toggle_seen;
    at_mid      <= toggle_seen != toggle_last;
  end

  // Four samples per core period, oldest in bit 0, reloaded on the midway
  // edge so core_clk takes a value that is 8 ns old and 8 ns from changing.
  reg [1:0] pair_last;
  reg [3:0] window;

  // Local count of every mac_tx_clk rising edge. The value a core edge loads
  // is the time of that edge, so the midway edge is 8 ns later, and the
  // count is reloaded there while local_count is 8 ns clear of changing.
  always @(posedge mac_tx_clk)
    if (at_mid)
      mac_time <= local_count + 32'd8;
    else
      mac_time <= mac_time + 32'd8;

  always @(posedge mac_tx_clk) begin
    pair_last   <= {sync_fall_sample, sync_rise_sample};
    if (mac_rst)
      window <= 4'b1111;
    else if (at_mid)
      window <= {sync_fall_sample, sync_rise_sample, pair_last};
  end

  // ==========================================================================
  // Edge search on core_clk
  // ==========================================================================

  reg  [3:0] window_core;
  reg        last_sample;
  reg  [2:0] warmup;

  always @(posedge core_clk)
    window_core <= window;

  wire [3:0] rising = window_core & ~{window_core[2:0], last_sample};

  wire [1:0] first_bit = rising[0] ? 2'd0 : rising[1] ? 2'd1 : rising[2] ? 2'd2 : 2'd3;

  // window_core holds samples taken at 32, 28, 24 and 20 ns before the core
  // edge whose local time sits in local_time now.
  // minus 32 plus 4 for each sample after the first, as one addend
  wire [63:0] edge_back = {{59{1'b1}}, 1'b0, first_bit, 2'b00};
  wire [63:0] edge_time = local_time + edge_back;

  wire [31:0] period_error = edge_time[31:0] - (sync_last + sync_period);
  wire        period_bad   = ($signed(period_error) > 32'sd8) || ($signed(period_error) < -32'sd8);

  // ==========================================================================
  // Arming, offset and period check
  // ==========================================================================

  reg armed;
  reg seen_before;

  always @(posedge core_clk) begin
    events <= 8'd0;

    if (core_rst) begin
      last_sample <= 1'b1;
      warmup      <= 3'd0;
      armed       <= 1'b0;
      seen_before <= 1'b0;
      tb_loaded   <= 1'b0;
      offset      <= 64'd0;
      sync_last   <= 32'd0;
    end else begin
      last_sample <= window_core[3];

      // A mac_tx_clk reset forces the window and the IDDRX1F, so the search
      // waits until the window again holds only real samples. An edge inside
      // that time is not captured.
      if (mac_hold)
        warmup <= 3'd0;
      else if (warmup != 3'd7)
        warmup <= warmup + 3'd1;

      if (warmup == 3'd7 && rising != 4'b0000) begin
        events[0]   <= 1'b1;
        sync_last   <= edge_time[31:0];
        seen_before <= 1'b1;

        if (seen_before && period_bad)
          events[1] <= 1'b1;

        if (armed) begin
          offset    <= prog - edge_time;
          tb_loaded <= 1'b1;
          armed     <= 1'b0;
          events[2] <= 1'b1;
        end
      end

      // An edge in the arming cycle reached the pin before the host wrote
      if (arm)
        armed <= 1'b1;
    end
  end

endmodule
