// ----------------------------------------------------------------------------
// event_cross.v  Event counter carried across clocks in gray code
// ----------------------------------------------------------------------------

// Events can come faster than one strobe every second destination cycle, so
// they are counted in a 4-bit gray counter and drained one strobe at a time.
// Up to 15 events may be outstanding.
module event_cross (
  input  wire src_clk,
  input  wire src_rst,
  input  wire event_in,

  input  wire dst_clk,
  input  wire dst_hold,
  output reg  strobe
);

  reg  [3:0] binary;
  reg  [3:0] gray;
  reg  [3:0] gray_meta;
  reg  [3:0] gray_sync;
  reg  [3:0] taken;

  wire [3:0] binary_next = binary + 4'd1;
  wire [3:0] seen        = {gray_sync[3], ^gray_sync[3:2], ^gray_sync[3:1], ^gray_sync[3:0]};

  always @(posedge src_clk)
    if (src_rst) begin
      binary <= 4'd0;
      gray   <= 4'd0;
    end else if (event_in) begin
      binary <= binary_next;
      gray   <= binary_next ^ {1'b0, binary_next[3:1]};
    end

  always @(posedge dst_clk) begin
    gray_meta <= gray;
    gray_sync <= gray_meta;
    if (dst_hold) begin
      taken  <= seen;
      strobe <= 1'b0;
    end else if (seen != taken && !strobe) begin
      taken  <= taken + 4'd1;
      strobe <= 1'b1;
    end else
      strobe <= 1'b0;
  end

endmodule
