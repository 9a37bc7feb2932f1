// ----------------------------------------------------------------------------
// ptp_parse.v  IEEE 1588 event message detection on a byte stream
// ----------------------------------------------------------------------------

module ptp_parse (
  input  wire       clk,
  input  wire       rst,
  input  wire       start,
  input  wire       valid,
  input  wire [7:0] data,
  output reg        ptp,
  output reg        vlan
);

  reg  [4:0] index;
  reg        high_ptp;
  reg        high_vlan;
  reg        type_ptp;
  reg        type_vlan;
  reg        inner_ptp;

  // start comes with the SFD, a cycle before the frame's first byte, so the
  // byte position is the index alone and start stays off the carry chain
  wire [4:0] position   = index;
  wire       event_type = data[3:0] <= 4'd3;

  always @(posedge clk) begin
    if (rst) begin
      index     <= 5'd0;
      ptp       <= 1'b0;
      vlan    <= 1'b0;
      high_ptp  <= 1'b0;
      high_vlan <= 1'b0;
      type_ptp  <= 1'b0;
      type_vlan <= 1'b0;
      inner_ptp <= 1'b0;
    end else begin
      if (start) begin
        index     <= 5'd0;
        ptp       <= 1'b0;
        vlan    <= 1'b0;
        type_ptp  <= 1'b0;
        type_vlan <= 1'b0;
        inner_ptp <= 1'b0;
      end

      if (valid) begin
        if (position != 5'd31)
          index <= position + 1'b1;

        case (position)
          5'd12: begin
            high_ptp  <= data == 8'h88;
            high_vlan <= data == 8'h81;
          end
          5'd13: begin
            type_ptp  <= high_ptp && data == 8'hF7;
            type_vlan <= high_vlan && data == 8'h00;
          end
          5'd14:
            if (type_ptp && event_type)
              ptp <= 1'b1;
          5'd16:
            high_ptp <= data == 8'h88;
          5'd17:
            inner_ptp <= type_vlan && high_ptp && data == 8'hF7;
          5'd18:
            if (inner_ptp && event_type) begin
              ptp    <= 1'b1;
              vlan <= 1'b1;
            end
          default: ;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && start && valid) begin
      $display("%0t ptp_parse: start and a frame byte in one cycle", $time);
      $stop;
    end
`endif

endmodule
