// ----------------------------------------------------------------------------
// carry_adders.v  Adders and compares for the carry map check
// ----------------------------------------------------------------------------

module carry_adders (
    input  wire [30:0]       a,
    input  wire [30:0]       b,
    input  wire signed [8:0] c,
    input  wire signed [8:0] d,
    output wire [4:0]        sum5,
    output wire [5:0]        sum6,
    output wire [6:0]        difference7,
    output wire [8:0]        sum9_plus1,
    output wire [14:0]       mixed15,
    output wire [30:0]       sum31,
    output wire [8:0]        signed_difference9,
    output wire              less,
    output wire              signed_less,
    output wire              greater_equal,
    output wire [7:0]        difference8,
    output wire [9:0]        sum10_plus1,
    output wire [11:0]       difference12_minus1,
    output wire              less16,
    output wire              signed_greater_equal10
);

    assign sum5               = a[4:0] + b[4:0];
    assign sum6               = a[5:0] + b[5:0];
    assign difference7        = a[6:0] - b[6:0];
    assign sum9_plus1         = a[8:0] + b[8:0] + 9'd1;
    assign mixed15            = a[14:0] - 15'd3 + b[14:0];
    assign sum31              = a + b;
    assign signed_difference9 = c - d;
    assign less               = a[10:0] < b[10:0];
    assign signed_less        = c < d;
    assign greater_equal      = a[6:0] >= b[6:0];
    assign difference8        = a[7:0] - b[7:0];
    assign sum10_plus1        = a[9:0] + b[9:0] + 10'd1;
    assign difference12_minus1 = a[11:0] + ~b[11:0];
    assign less16             = a[15:0] < b[15:0];
    assign signed_greater_equal10 = $signed(a[9:0]) >= $signed(b[9:0]);

endmodule
