`timescale 1ps/1ps
// ----------------------------------------------------------------------------
// DP16KD.v  Block RAM model for netlist simulation
// ----------------------------------------------------------------------------
// Follows the ECP5 and ECP5-5G Memory Usage Guide, sections on the DP16KD and
// PDPW16KD primitives. Both ports must use the same width, where 36 is the
// pseudo dual-port form that Yosys maps onto DP16KD: port A writes with byte
// enables on ADA3..ADA0, port B reads, and DOA carries bits 17:0 of the word
// and DOB bits 35:18. A write and a read of one word on one edge return the
// old word. Initial contents are taken as Yosys writes them: 18-bit slot k
// sits in INITVAL_(k / 16) at bits 20 (k % 16) upwards, a word of the 18-bit
// form is one slot and a word of the 36-bit form is slots 2w and 2w + 1, low
// half first. Other forms with contents other than zero are refused.

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter WID                 = 0;

  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // ==========================================================================
  // Geometry
  // ==========================================================================

  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer SHIFT = (WIDTH == 1) ? 0 : (WIDTH == 2) ? 1 : (WIDTH == 4) ? 2 :
                             (WIDTH == 9) ? 3 : (WIDTH == 18) ? 4 : 5;
  localparam integer DEPTH = 16384 >> SHIFT;
  localparam integer BYTES = (WIDTH == 36) ? 4 : (WIDTH == 18) ? 2 : 1;
  localparam integer LANE  = (WIDTH >= 9) ? 9 : WIDTH;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                     ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                     ADB4, ADB3, ADB2, ADB1, ADB0};

  function [2:0] decode;
    input [8*5-1:0] text;
    decode = {text[16], text[8], text[0]};
  endfunction

  wire select_a = ({CSA2, CSA1, CSA0} == decode(CSDECODE_A));
  wire select_b = ({CSB2, CSB1, CSB0} == decode(CSDECODE_B));
  wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // Byte enables sit below the word address in the 18 and 36 bit forms
  wire [3:0] enables_a_bus = (WIDTH == 36) ? ada[3:0] : (WIDTH == 18) ? {2'b00, ada[1:0]} : 4'b0001;
  wire [3:0] enables_b_bus = (WIDTH == 18) ? {2'b00, adb[1:0]} : 4'b0001;
  wire [BYTES-1:0] enables_a = enables_a_bus[BYTES-1:0];
  wire [BYTES-1:0] enables_b = enables_b_bus[BYTES-1:0];

  wire [13-SHIFT:0] address_a = ada[13:SHIFT];
  wire [13-SHIFT:0] address_b = adb[13:SHIFT];
  wire [35:0]       write_a_bus = {dib, dia};
  wire [35:0]       write_b_bus = {18'd0, dib};
  wire [WIDTH-1:0]  write_a   = write_a_bus[WIDTH-1:0];
  wire [WIDTH-1:0]  write_b   = write_b_bus[WIDTH-1:0];

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  integer          index;
  reg [20479:0]    contents;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 ||
        WIDTH == 9 || WIDTH == 18 || WIDTH == 36)) begin
      $display("DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish(2);
    end
    contents = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
                INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
                INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
                INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
                INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    if (contents != 0 && WIDTH != 18 && WIDTH != 36) begin
      $display("DP16KD %m: initial contents of the %0d-bit form are not modelled", WIDTH);
      $finish(2);
    end
    for (index = 0; index < DEPTH; index = index + 1)
      memory[index] = {WIDTH{1'b0}};
    if (WIDTH == 18)
      for (index = 0; index < 1024; index = index + 1)
        memory[index] = contents[index * 20 +: 18];
    if (WIDTH == 36)
      for (index = 0; index < 512; index = index + 1)
        memory[index] = {contents[(2 * index + 1) * 20 +: 18], contents[2 * index * 20 +: 18]};
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg [WIDTH-1:0] latch_a, latch_b, output_a, output_b;
  reg [WIDTH-1:0] merged_a, merged_b;
  integer lane;

  always @(*) begin
    merged_a = memory[address_a];
    for (lane = 0; lane < BYTES; lane = lane + 1)
      if (enables_a[lane])
        merged_a[lane * LANE +: LANE] = write_a[lane * LANE +: LANE];
    merged_b = memory[address_b];
    for (lane = 0; lane < BYTES; lane = lane + 1)
      if (enables_b[lane])
        merged_b[lane * LANE +: LANE] = write_b[lane * LANE +: LANE];
  end

  wire reset_a_now = RSTA && RESETMODE == "ASYNC";
  wire reset_b_now = RSTB && RESETMODE == "ASYNC";

  always @(posedge clock_a or posedge reset_a_now)
    if (RSTA)
      latch_a <= {WIDTH{1'b0}};
    else if (CEA && select_a) begin
      if (WEA) begin
        memory[address_a] <= merged_a;
        if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= merged_a;
        else if (WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= memory[address_a];
      end else if (WIDTH != 36)
        latch_a <= memory[address_a];
    end

  always @(posedge clock_b or posedge reset_b_now)
    if (RSTB)
      latch_b <= {WIDTH{1'b0}};
    else if (CEB && select_b) begin
      if (WEB && WIDTH != 36) begin
        memory[address_b] <= merged_b;
        if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= merged_b;
        else if (WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= memory[address_b];
      end else
        latch_b <= memory[address_b];
    end

  // Output registers
  always @(posedge clock_a)
    if (RSTA)
      output_a <= {WIDTH{1'b0}};
    else if (OCEA)
      output_a <= latch_a;

  always @(posedge clock_b)
    if (RSTB)
      output_b <= {WIDTH{1'b0}};
    else if (OCEB)
      output_b <= latch_b;

  wire [WIDTH-1:0] read_a = (REGMODE_A == "OUTREG") ? output_a : latch_a;
  wire [WIDTH-1:0] read_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;

  // The 36 bit form reads on port B only and splits the word over both buses
  wire [71:0] read_a_bus = {36'd0, read_a};
  wire [71:0] read_b_bus = {36'd0, read_b};
  wire [35:0] bus_a = (WIDTH == 36) ? {18'd0, read_b_bus[17:0]} : read_a_bus[35:0];
  wire [35:0] bus_b = (WIDTH == 36) ? {18'd0, read_b_bus[35:18]} : read_b_bus[35:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = bus_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = bus_b[17:0];

endmodule
