// ----------------------------------------------------------------------------
// enc8b10b.v  8b/10b symbol encoder with running disparity
// ----------------------------------------------------------------------------

// Code-groups follow IEEE Std 802.3, clause 36, built from the 5b/6b and
// 3b/4b sub-blocks. The code is {j,h,g,f,i,e,d,c,b,a} and bit a (code[0]) is
// sent first. Disparity is 0 for negative and 1 for positive. The encoder is
// combinational, so the user holds the disparity register.

module enc8b10b (
  input  wire       k,
  input  wire [7:0] data,
  input  wire       disparity_in,
  output wire [9:0] code,
  output wire       disparity_out,
  output wire       k_invalid,
  output wire [9:0] code_flip
);

  wire [4:0] x = data[4:0];
  wire [2:0] y = data[7:5];

  // --------------------------------------------------------------------------
  // 5b/6b sub-block
  // --------------------------------------------------------------------------

  // Negative-disparity form, written abcdei. The table is split on x[4] so
  // each code bit maps to two 4-input lookups and a select.
  reg [5:0] abcdei_low, abcdei_high;
  always @(*) begin
    case (x[3:0])
      4'd0:  begin abcdei_low = 6'b100111; abcdei_high = 6'b011011; end
      4'd1:  begin abcdei_low = 6'b011101; abcdei_high = 6'b100011; end
      4'd2:  begin abcdei_low = 6'b101101; abcdei_high = 6'b010011; end
      4'd3:  begin abcdei_low = 6'b110001; abcdei_high = 6'b110010; end
      4'd4:  begin abcdei_low = 6'b110101; abcdei_high = 6'b001011; end
      4'd5:  begin abcdei_low = 6'b101001; abcdei_high = 6'b101010; end
      4'd6:  begin abcdei_low = 6'b011001; abcdei_high = 6'b011010; end
      4'd7:  begin abcdei_low = 6'b111000; abcdei_high = 6'b111010; end
      4'd8:  begin abcdei_low = 6'b111001; abcdei_high = 6'b110011; end
      4'd9:  begin abcdei_low = 6'b100101; abcdei_high = 6'b100110; end
      4'd10: begin abcdei_low = 6'b010101; abcdei_high = 6'b010110; end
      4'd11: begin abcdei_low = 6'b110100; abcdei_high = 6'b110110; end
      4'd12: begin abcdei_low = 6'b001101; abcdei_high = 6'b001110; end
      4'd13: begin abcdei_low = 6'b101100; abcdei_high = 6'b101110; end
      4'd14: begin abcdei_low = 6'b011100; abcdei_high = 6'b011110; end
      4'd15: begin abcdei_low = 6'b010111; abcdei_high = 6'b101011; end
    endcase
  end

  // K28 differs from D.28 only in bit i
  wire [5:0] abcdei = (x[4] ? abcdei_high : abcdei_low) | {5'd0, k && x == 5'd28};

  // Unbalanced codes (x = 0, 1, 2, 4, 8, 15, 16, 23, 24, 27, 29, 30, 31 and
  // K28), split the same way
  wire [15:0] unbalanced_low  = 16'b1000_0001_0001_0111;
  wire [15:0] unbalanced_high = 16'b1110_1001_1000_0001;
  wire        unbalanced6     = (x[4] ? unbalanced_high[x[3:0]] : unbalanced_low[x[3:0]]) ||
                                (k && x == 5'd28);

  // D.7 is balanced but still has two forms
  wire       flip6 = disparity_in && (unbalanced6 || (x == 5'd7 && !k));
  wire [5:0] six = flip6 ? ~abcdei : abcdei;

  wire       disparity6 = disparity_in ^ unbalanced6;

  // --------------------------------------------------------------------------
  // 3b/4b sub-block
  // --------------------------------------------------------------------------

  // The alternate D.x.7 avoids a run of five across the sub-block boundary
  wire alternate7 = k ||
                    (!disparity6 && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                    ( disparity6 && (x == 5'd11 || x == 5'd13 || x == 5'd14));

  // Negative-disparity form, written fghj
  reg [3:0] fghj_data;
  always @(*) begin
    case (y)
      3'd0:    fghj_data = 4'b1011;
      3'd1:    fghj_data = 4'b1001;
      3'd2:    fghj_data = 4'b0101;
      3'd3:    fghj_data = 4'b1100;
      3'd4:    fghj_data = 4'b1101;
      3'd5:    fghj_data = 4'b1010;
      3'd6:    fghj_data = 4'b0110;
      default: fghj_data = alternate7 ? 4'b0111 : 4'b1110;
    endcase
  end

  // K28.1, .2, .5 and .6 take the complement of the data form
  wire       k_complement = k && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6);
  wire [3:0] fghj = k_complement ? ~fghj_data : fghj_data;

  // The complement keeps the balance, so y alone gives it
  wire       unbalanced4 = (y == 3'd0 || y == 3'd4 || y == 3'd7);

  wire       flip4 = disparity6 && (unbalanced4 || y == 3'd3 || k_complement);
  wire [3:0] four = flip4 ? ~fghj : fghj;

  assign disparity_out = disparity6 ^ unbalanced4;

  // --------------------------------------------------------------------------
  // Code word, a first
  // --------------------------------------------------------------------------

  assign code = {four[0], four[1], four[2], four[3],
                 six[0], six[1], six[2], six[3], six[4], six[5]};

  // --------------------------------------------------------------------------
  // Difference to the other starting disparity
  // --------------------------------------------------------------------------

  // The other disparity inverts each sub-block that is inverted in one form
  // only, and for D.x.7 it swaps the primary and alternate forms (f and j)
  // when x is one of the six values that choose the alternate by disparity.
  wire flip_six  = unbalanced6 || (x == 5'd7 && !k);
  wire flip_four = unbalanced4 || y == 3'd3 || k_complement;
  wire swap7     = !k && y == 3'd7 && (x == 5'd11 || x == 5'd13 || x == 5'd14 ||
                                       x == 5'd17 || x == 5'd18 || x == 5'd20);

  assign code_flip = {flip_four ^ swap7, flip_four, flip_four, flip_four ^ swap7, {6{flip_six}}};

  assign k_invalid = k && !(x == 5'd28 ||
                            (y == 3'd7 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30)));

endmodule
