// ----------------------------------------------------------------------------
// stand_ins.v  Fabric stand-ins for IOLOGIC cells timed alone
// ----------------------------------------------------------------------------

// Out-of-context packing refuses DELAYF, IDDRX1F, IDDRX2F and ODDRX2F because
// no pad is present. Each cell is replaced by fabric registers on its slow
// clock, so the word-side paths are timed and the edge-clock half is not.

// ---- DELAYF ----------------------------------------------------------------

// The control inputs are folded into Z so the tap logic that drives them is
// kept and timed.
module delayf_stand_in #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  assign Z     = A ^ (LOADN & MOVE & DIRECTION);
  assign CFLAG = 1'b0;

endmodule

// ---- IDDRX2F ---------------------------------------------------------------

module iddrx2f_stand_in (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output wire Q3,
  output wire Q2,
  output wire Q1,
  output wire Q0
);

  reg [3:0] word;

  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 4'd0;
    else
      word <= {D, word[3:1]};

  assign {Q3, Q2, Q1, Q0} = word;

endmodule

// ---- ODDRX2F ---------------------------------------------------------------

module oddrx2f_stand_in (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output wire Q
);

  reg [3:0] word;

  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 4'd0;
    else
      word <= {D3, D2, D1, D0};

  assign Q = ^word;

endmodule

// ---- IDDRX1F ---------------------------------------------------------------

module iddrx1f_stand_in (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= Q0;
    end

endmodule

// ---- DELAYG ----------------------------------------------------------------

module delayg_stand_in #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);

  assign Z = A;

endmodule

// ---- ODDRX1F ---------------------------------------------------------------

module oddrx1f_stand_in (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg [1:0] pair;

  always @(posedge SCLK or posedge RST)
    if (RST)
      pair <= 2'd0;
    else
      pair <= {D1, D0};

  assign Q = ^pair;

endmodule
