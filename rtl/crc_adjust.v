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
  output wire [31:0] adjust,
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

  wire step_now = !steps_done || extra != 3'd0;

  crc_zero_steps stepper (
    .clk    (clk),
    .rst    (rst),
    .start  (start),
    .delta  (delta),
    .step   (step_now),
    .adjust (adjust)
  );

  always @(posedge clk) begin
    if (rst) begin
      steps <= 16'd0;
      extra <= 3'd0;
    end else if (start) begin
      steps <= length;
      extra <= 3'd6;
    end else if (!steps_done) begin
      steps <= steps_less[15:0];
    end else if (extra != 3'd0) begin
      extra <= extra - 3'd1;
    end
  end

  assign done = steps_done && extra == 3'd0;

endmodule

// ----------------------------------------------------------------------------
// Zero-byte CRC steps from a loaded change
// ----------------------------------------------------------------------------

// A zero byte moves the reflected CRC register to (crc >> 8) ^ term, where
// term depends on crc[7:0] only. The table sits in block RAM and is read
// with the low byte of the register's next value under the register's own
// load, so the RAM's output always belongs to the register and term is ready
// in the same cycle. The entry for zero is zero, which covers a reset.

module crc_zero_steps (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [31:0] delta,
  input  wire        step,
  output reg  [31:0] adjust
);

  reg  [31:0] entries [0:255];
  reg  [31:0] term;

  function [31:0] entry_value;
    input integer index_value;
    integer bit_index;
    begin
      entry_value = index_value;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        entry_value = (entry_value >> 1) ^ (entry_value[0] ? 32'hEDB88320 : 32'h0);
    end
  endfunction

  integer entry;
  initial
    for (entry = 0; entry < 256; entry = entry + 1)
      entries[entry] = entry_value(entry);

  // The change is loaded byte-reversed
  wire        load       = start || step;
  wire [31:0] load_value = start ? {delta[7:0], delta[15:8], delta[23:16], delta[31:24]}
                                 : {8'h00, adjust[31:8]} ^ term;

  always @(posedge clk)
    if (rst) begin
      adjust <= 32'h0;
      term   <= 32'h0;
    end else if (load) begin
      adjust <= load_value;
      term   <= entries[load_value[7:0]];
    end

endmodule
