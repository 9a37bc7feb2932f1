// ----------------------------------------------------------------------------
// tiny.v  Small crossing design for the synchronizer check
// ----------------------------------------------------------------------------

module tiny #(
    parameter LUT_ARM = 0
) (
    input  wire       core_clk,
    input  wire       rgmii0_rxc,
    input  wire       spi_mosi,
    output wire [3:0] led
);

    // ---- core_clk side -----------------------------------------------------

    reg [3:0] count = 4'd0;
    reg [3:0] value = 4'd0;
    reg       arm_q = 1'b0;
    reg [1:0] mosi_sync = 2'd0;

    always @(posedge core_clk) begin
        count     <= count + 4'd1;
        arm_q     <= count[3] & count[2];
        mosi_sync <= {mosi_sync[0], spi_mosi};
        if (count == 4'd0)
            value <= value + {3'd0, mosi_sync[1]};
    end

    // The faulty variant feeds the decode straight to the synchronizer
    wire arm = LUT_ARM ? count[3] & count[2] : arm_q;

    // ---- rgmii0_rxc side ---------------------------------------------------

    reg [1:0] arm_sync = 2'd0;
    reg [3:0] held_rx  = 4'd0;

    always @(posedge rgmii0_rxc) begin
        arm_sync <= {arm_sync[0], arm};
        if (arm_sync[1])
            held_rx <= value + 4'd1;
    end

    assign led = held_rx;

endmodule
