`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// DELAYG.v  Fixed input delay, 128 taps of 25 ps
// ----------------------------------------------------------------------------
// Follows the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
// section 3, High-Speed I/O Interface Building Blocks (input and output
// delay), and the ECP5 and ECP5-5G Family Data Sheet for the step size.
// Latency: Z is A delayed by DEL_VALUE x TAP_PS, as a transport delay. The
// tap is fixed when the device is configured.
//
// Only DEL_MODE "USER_DEFINED" sets the tap from DEL_VALUE. The other modes
// select a delay that the device derives for a named interface, which this
// model does not know, so they are modelled as tap 0 and reported.

module DELAYG (
  input  A,
  output Z
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // Model setting, not a device parameter
  parameter TAP_PS    = 25;

  reg [6:0] tap;
  reg       z_r = 1'b0;

  initial begin
    tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 7'd0;
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYG %m: DEL_MODE %0s modelled as tap 0", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $display("DELAYG %m: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);
  end

  // Transport delay through a queue of pending edges, so pulses shorter than
  // the delay pass in every simulator.
  reg        pending_value [0:63];
  time       pending_time  [0:63];
  integer    write_index = 0;
  integer    read_index  = 0;

  always @(A) begin
    pending_value[write_index % 64] = A;
    pending_time[write_index % 64]  = $time + tap * TAP_PS;
    write_index = write_index + 1;
  end

  always begin
    wait (read_index != write_index);
    if (pending_time[read_index % 64] > $time)
      #(pending_time[read_index % 64] - $time);
    z_r = pending_value[read_index % 64];
    read_index = read_index + 1;
  end

  assign Z = z_r;

endmodule
