`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// IDDRX2F.v  Input DDR with 4:1 gearing
// ----------------------------------------------------------------------------
// Follows the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
// section 3, High-Speed I/O Interface Building Blocks (input DDR), and its
// generic DDR X2 receive interfaces.
// Bit order: Q0 is the earliest bit received, Q3 the latest.
// Latency: the bits sampled on the ECLK edges at t-8, t-6, t-4 and t-2 ns
// (rise, fall, rise, fall) appear on Q0..Q3 at the SCLK rising edge that
// coincides with the ECLK rising edge at t.
//
// An X or Z on D at a sampling edge is taken as a pseudo-random 0 or 1, so a
// line model that drives X around its transitions gives bit errors near the
// edges of the eye. A testbench may set pad_delay_ps to delay D before the
// sampler, which stands for a pad loop (output and input buffer), and
// pad_jitter_ps to add a pseudo-random 0 to pad_jitter_ps to each change. ALIGNWD is not used with DIV 2.0 and must be tied low,
// because word alignment is done by CLKDIVF.

module IDDRX2F (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  parameter GSR  = "ENABLED";

  // Model setting, not a device parameter
  parameter SEED = 32'h6a09e667;

  reg [31:0] lfsr = SEED;
  reg [3:0]  history = 4'b0;
  reg [3:0]  snapshot = 4'b0;
  reg [3:0]  word = 4'b0;

  function sample;
    input value;
    begin
      lfsr   = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sample = (value === 1'b0 || value === 1'b1) ? value : lfsr[0];
    end
  endfunction

  // Pad loop delay and jitter, transport
  integer    pad_delay_ps  = 0;
  integer    pad_jitter_ps = 0;
  reg [31:0] jitter_lfsr   = SEED ^ 32'h5bd1e995;
  reg        d_delayed;

  // Each change travels in one of eight lanes, taken in turn, so changes
  // closer together than the delay all arrive. Verilator treats an
  // intra-assignment delay as inertial and would drop them.
  reg  [7:0] lane_value = 8'd0;
  reg  [7:0] lane_start = 8'd0;
  reg  [2:0] lane       = 3'd0;
  integer    lane_delay [0:7];

  always @(D) begin
    jitter_lfsr = {jitter_lfsr[30:0], jitter_lfsr[31] ^ jitter_lfsr[21] ^ jitter_lfsr[1] ^ jitter_lfsr[0]};
    lane_value[lane] = D;
    lane_delay[lane] = pad_delay_ps + jitter_lfsr % (pad_jitter_ps + 1);
    lane_start[lane] = ~lane_start[lane];
    lane             = lane + 3'd1;
  end

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : lanes
      always @(lane_start[i]) begin
        #(lane_delay[i]);
        d_delayed <= lane_value[i];
      end
    end
  endgenerate

  wire d_in = (pad_delay_ps == 0 && pad_jitter_ps == 0) ? D : d_delayed;

  // Edge-clock sampling
  always @(posedge ECLK or negedge ECLK) begin
    if (ECLK)
      snapshot <= history;
    history <= {sample(d_in), history[3:1]};
  end

  // Word transfer
  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 4'b0;
    else
      word <= snapshot;

  always @(posedge ALIGNWD)
    $display("IDDRX2F %m: ALIGNWD is not modelled, tie it low");

  assign {Q3, Q2, Q1, Q0} = word;

endmodule
