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
  //
  // The phase is kept as the lead of the next cycle's pin time over
  // local_count, in 4 ns units, so that it enters the adder directly. A gap
  // cycle already shows the next slot. The lead runs from 19 to 23, and
  // only its low three bits step, which holds while the range stays inside
  // one group of eight (check this if FIRST_SLOT_NS changes).
  localparam [31:0] LEAD_NS    = FIRST_SLOT_NS + `FHS_CORE_STEP_NS;
  localparam [4:0]  LEAD_FIRST = LEAD_NS[6:2];
  localparam [4:0]  LEAD_GAP   = LEAD_FIRST + 5'd4;

  reg  [4:0] lead;
  wire [4:0] lead_next = (lead == LEAD_GAP) ? LEAD_FIRST : {lead[4:3], lead[2:0] + 3'd1};

  reg        strobe;
  reg [31:0] time_ns;

  always @(posedge core_clk)
    if (core_rst) begin
      lead    <= LEAD_FIRST + 5'd1;
      strobe  <= 1'b1;
      time_ns <= FIRST_SLOT_NS;
    end else begin
      lead    <= lead_next;
      strobe  <= (lead != LEAD_GAP);
      time_ns <= local_count + {25'd0, lead, 2'b00};
    end

  assign slot_strobe = strobe;
  assign slot_time   = time_ns;

endmodule
