// ----------------------------------------------------------------------------
// slot_grid.v  Shared transmit slot strobe and pin time
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module slot_grid (
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire [31:0] local_count,
  output wire        slot_strobe,
  output wire [31:0] slot_time
);

  // Slot 0 is decided in the cycle where local_count reads 0 and its first
  // bit leaves the pin 60 ns later. The scheduler register, the link_tx
  // handoff register, the capture on the midway sclk edge, the gearbox word
  // and the ODDRX2F word capture take 16, 16, 8, 8 and 8 ns, and the
  // serializer sends D0 4 ns after its capture edge.
  localparam [31:0] FIRST_SLOT_NS = 32'd60;

  // Phase 4 of every five cycles is the gap. The phase runs on from reset
  // and is never taken from local_count, because 2^32 ns is not a multiple
  // of 80 ns and the grid must not move when the count wraps.
  reg  [2:0] phase;
  wire [2:0] phase_next = (phase == 3'd4) ? 3'd0 : phase + 3'd1;

  // Pin time for the next cycle. A gap cycle already shows the next slot.
  wire [31:0] lead_next = FIRST_SLOT_NS + `FHS_CORE_STEP_NS + {27'd0, phase_next, 2'b00};

  reg        strobe;
  reg [31:0] time_ns;

  always @(posedge core_clk)
    if (core_rst) begin
      phase   <= 3'd0;
      strobe  <= 1'b1;
      time_ns <= FIRST_SLOT_NS;
    end else begin
      phase   <= phase_next;
      strobe  <= (phase_next != 3'd4);
      time_ns <= local_count + lead_next;
    end

  assign slot_strobe = strobe;
  assign slot_time   = time_ns;

endmodule
