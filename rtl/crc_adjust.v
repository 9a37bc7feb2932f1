// ----------------------------------------------------------------------------
// crc_adjust.v  CRC correction term for a changed stamp
// ----------------------------------------------------------------------------

`include "fhs_defs.vh"

module crc_adjust (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [31:0] delta,
  input  wire [15:0] length,
  output reg  [31:0] adjust,
  output wire        done
);

  // The stamp change is run through the CRC register from zero, followed by
  // one zero byte for each of the 2 + length bytes up to the CRC. The result
  // is XORed into the CRC bytes, least significant byte first.

  // Four bytes fed into a zero register leave the same register as four zero
  // bytes fed into those bytes loaded in line order from bit 0. The change is
  // therefore loaded byte-reversed and only zero bytes are fed, so the term
  // matches the byte-serial form from the fourth step on.

  // The 6 + length steps are counted as the length and then six more, and the
  // borrow of the length count stands in for its zero test.
  reg [15:0] steps;
  reg [2:0]  extra;

  wire [16:0] steps_less = {1'b0, steps} - 17'd1;
  wire        steps_done = steps_less[16];
  wire [31:0] next_adjust;

  crc32_byte step (
    .crc  (adjust),
    .data (8'h00),
    .next (next_adjust)
  );

  always @(posedge clk) begin
    if (rst) begin
      adjust <= 32'h0;
      steps  <= 16'd0;
      extra  <= 3'd0;
    end else if (start) begin
      adjust <= {delta[7:0], delta[15:8], delta[23:16], delta[31:24]};
      steps  <= length;
      extra  <= 3'd6;
    end else if (!steps_done) begin
      adjust <= next_adjust;
      steps  <= steps_less[15:0];
    end else if (extra != 3'd0) begin
      adjust <= next_adjust;
      extra  <= extra - 3'd1;
    end
  end

  assign done = steps_done && extra == 3'd0;

endmodule
