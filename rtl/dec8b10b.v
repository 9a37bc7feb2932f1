// ----------------------------------------------------------------------------
// dec8b10b.v  8b/10b decoder with disparity and code checks
// ----------------------------------------------------------------------------

// Code group bit order is {j,h,g,f,i,e,d,c,b,a}, bit a first on the line.
// Disparity is 0 for negative and 1 for positive.

module dec8b10b (
  input  wire [9:0] code,
  input  wire       rd_in,
  output wire [7:0] data,
  output wire       k,
  output wire       code_err,
  output wire       disp_err,
  output wire       rd_out
);

  wire [20:0] fields;

  dec8b10b_lookup lookup (.code(code), .fields(fields));

  dec8b10b_check check (
    .fields(fields), .rd_in(rd_in), .data(data), .k(k),
    .code_err(code_err), .disp_err(disp_err), .rd_out(rd_out)
  );

endmodule

// ============================================================================
// Sub-block lookup
// ============================================================================

// The lookup does not depend on the running disparity, so a pipelined
// receiver can register it ahead of the check. Its result is packed as
//   {data[7:0], k, valid6, valid4, rules_ok, class6[1:0], class4[1:0],
//    k28_inverted, rd6_force[1:0], rd4_force[1:0]}
//
// It is written as gates and bit columns, never as a case table. Yosys
// turns a case table into a ROM and can take the register on its input as
// the address register, which puts the lookup back in the cycle ahead.

module dec8b10b_lookup (
  input  wire [9:0]  code,
  output wire [20:0] fields
);

  wire a = code[0];
  wire b = code[1];
  wire c = code[2];
  wire d = code[3];
  wire e = code[4];
  wire i = code[5];

  wire [3:0] fghj = {code[6], code[7], code[8], code[9]};

  // ==========================================================================
  // 6b sub-block
  // ==========================================================================

  // Ones among abcd
  wire ones0 = !a && !b && !c && !d;
  wire ones1 = ((a ^ b) && !c && !d) || ((c ^ d) && !a && !b);
  wire ones2 = (a && b && !c && !d) || (c && d && !a && !b) || ((a ^ b) && (c ^ d));
  wire ones3 = ((a ^ b) && c && d) || ((c ^ d) && a && b);
  wire ones4 = a && b && c && d;

  // D.7 forms 111000 and 000111 without e and i
  wire d7_negative = a && b && c && !d;
  wire d7_positive = !a && !b && !c && d;

  // Each result is picked by two groups of abcd and then by e and i
  wire odd    = ones1 || ones3;
  wire middle = ones2 || ones3;
  wire valid6 = odd ? (middle ? !(e && i) : e || i) : middle;

  wire two_or_negative   = ones2 || d7_negative;
  wire three_or_negative = ones3 || d7_negative;
  wire two_or_positive   = ones2 || d7_positive;

  wire [1:0] class6;
  assign class6[0] = two_or_negative ? (three_or_negative ? !(e && i) : e && i) :
                                       three_or_negative && (e ^ i);
  assign class6[1] = two_or_positive ? (ones1 ? e || i : !e && !i) : ones1 && (e ^ i);

  wire low_count  = ones0 || ones1;
  wire low_pick   = ones0 || two_or_negative;
  wire high_count = ones3 || ones4;
  wire high_pick  = ones4 || two_or_positive;

  wire [1:0] rd6_force;
  assign rd6_force[0] = low_count  ? (low_pick  || !(e && i)) : low_pick  && !e && !i;
  assign rd6_force[1] = high_count ? (high_pick || e || i)    : high_pick && e && i;

  // 5b value, abcde with some bits complemented
  wire same_ei = e == i;
  wire two_bc  = ones2 && b && c && same_ei;
  wire two_nbc = ones2 && !b && !c && same_ei;
  wire two_ac  = ones2 && a && c && same_ei;
  wire two_nac = ones2 && !a && !c && same_ei;
  wire high_ab = a && b && e && i;
  wire low_ab  = !a && !b && !e && !i;
  wire shared  = (ones1 && d && e && i) || (ones1 && !e) || (!c && !d && !e && !i);
  wire three_i = ones3 && i;

  wire [4:0] flip;
  assign flip[0] = shared || three_i || two_nbc || two_nac || high_ab;
  assign flip[1] = shared || three_i || two_bc  || two_ac  || high_ab;
  assign flip[2] = shared || three_i || two_bc  || two_nac || low_ab;
  assign flip[3] = shared || three_i || two_nbc || two_ac  || high_ab;
  assign flip[4] = shared || (ones1 && !i) || two_nbc || two_nac || low_ab;

  // Masked with an AND, not a select of zero, to avoid a register behind
  // the lookup taking valid6 as a synchronous reset.
  wire [4:0] x = {5{valid6}} & (code[4:0] ^ flip);

  // Special codes
  wire k28_negative = !a && !b && c && d;
  wire k28_positive = a && b && !c && !d;
  wire k28          = (k28_negative && e && i) || (k28_positive && !e && !i);
  wire k28_inverted = k28_positive && !e && !i;
  wire k_x7         = (ones3 && e && !i) || (ones1 && !e && i);
  wire a7_low       = ones1 && !d && e && i;
  wire a7_high      = ones3 && d && !e && !i;

  // ==========================================================================
  // 4b sub-block
  // ==========================================================================

  wire valid4 = fghj != 4'b0000 && fghj != 4'b1111;

  localparam [15:0] MANY_ONES = 16'b1110_1000_1000_1000;
  localparam [15:0] FEW_ONES  = 16'b0001_0001_0001_0111;
  wire [1:0] rd4_force = {MANY_ONES[fghj], FEW_ONES[fghj]};

  // y by columns, indexed by fghj
  localparam [15:0] Y0 = 16'b0101_0111_1000_1010;
  localparam [15:0] Y1 = 16'b0101_0001_1110_1010;
  localparam [15:0] Y2 = 16'b0110_0101_1100_0110;

  // K28 after 110000 is the complement of its negative form. Complementing
  // fghj keeps y for 0, 3, 4 and 7 and complements it for 1, 2, 5 and 6.
  wire       mixed4 = (fghj[3] ^ fghj[2]) && (fghj[1] ^ fghj[0]);
  wire [2:0] y      = {Y2[fghj], Y1[fghj], Y0[fghj]} ^ {3{k28_inverted && mixed4}};

  wire negative4 = fghj == 4'b1011 || fghj == 4'b1100 || fghj == 4'b1101 ||
                   fghj == 4'b1110 || fghj == 4'b0111;
  wire positive4 = fghj == 4'b0100 || fghj == 4'b0011 || fghj == 4'b0010 ||
                   fghj == 4'b0001 || fghj == 4'b1000;
  wire [1:0] class4 = k28_inverted ? {negative4, positive4} : {positive4, negative4};

  // ==========================================================================
  // Combination rules
  // ==========================================================================

  // Alternate 7 is for K symbols and for the data codes that would
  // otherwise give a run of five, primary 7 for every other data code.
  // Complementing fghj keeps both sets, so K28 inverted needs no care here.
  wire alternate7 = fghj == 4'b0111 || fghj == 4'b1000;

  wire rules_ok = !((fghj == 4'b0111 && !(k28 || k_x7 || a7_low))  ||
                    (fghj == 4'b1000 && !(k28 || k_x7 || a7_high)) ||
                    (fghj == 4'b1110 && (k28 || a7_low))           ||
                    (fghj == 4'b0001 && (k28 || a7_high)));

  assign fields = {y, x, k28 || (alternate7 && k_x7), valid6, valid4, rules_ok,
                   class6, class4, k28_inverted, rd6_force, rd4_force};

endmodule

// ============================================================================
// Disparity and code check
// ============================================================================

module dec8b10b_check (
  input  wire [20:0] fields,
  input  wire        rd_in,
  output wire [7:0]  data,
  output wire        k,
  output wire        code_err,
  output wire        disp_err,
  output wire        rd_out
);

  localparam NEGATIVE = 2'd1;
  localparam POSITIVE = 2'd2;

  wire       valid6       = fields[11];
  wire       valid4       = fields[10];
  wire       rules_ok     = fields[9];
  wire [1:0] class6       = fields[8:7];
  wire [1:0] class4       = fields[6:5];
  wire       k28_inverted = fields[4];
  wire [1:0] rd6_force    = fields[3:2];
  wire [1:0] rd4_force    = fields[1:0];

  wire rd6    = rd6_force[1] ? 1'b1 : rd6_force[0] ? 1'b0 : rd_in;
  wire rd6_f4 = k28_inverted ? 1'b1 : rd6;

  wire disp6_bad = (class6 == NEGATIVE && rd_in)  || (class6 == POSITIVE && !rd_in);
  wire disp4_bad = (class4 == NEGATIVE && rd6_f4) || (class4 == POSITIVE && !rd6_f4);

  assign data     = fields[20:13];
  assign k        = fields[12];
  assign code_err = !valid6 || !valid4 || !rules_ok;
  assign disp_err = disp6_bad || disp4_bad;
  assign rd_out   = rd4_force[1] ? 1'b1 : rd4_force[0] ? 1'b0 : rd6;

endmodule
