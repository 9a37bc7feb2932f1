// ----------------------------------------------------------------------------
// carry_map.v  Adders with a constant carry-in
// ----------------------------------------------------------------------------

// nextpnr-ecp5 packs a whole feed-in CCU2C in front of every chain whose
// carry-in is a constant. This map starts the chain with a half whose LUT4
// output is held at 0, so that half passes its LUT2 output (INIT0[3:0]) to
// the chain whatever the CIN pin sees, and scripts/trim_carry.py unhooks that
// pin. Other adders fail the map and go to the standard one.
//
// Odd width: the chain has a spare half at its top anyway, so the sum moves
// up one half and the bottom half, with constant inputs, generates the
// constant carry itself.
//
// Even width with a constant BI as well: the bottom half holds bit 0 and its
// LUT2 gives that bit's carry out from A0 and B0 with CI and BI folded in, so
// the chain keeps its width. Bit 0 of the sum and its carry out are formed in
// logic, which synthesis removes where nothing reads them.

(* techmap_celltype = "$alu" *)
module _90_alu_constant_carry (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH  = 1;
	parameter B_WIDTH  = 1;
	parameter Y_WIDTH  = 1;

	parameter _TECHMAP_CONSTMSK_CI_ = 0;
	parameter _TECHMAP_CONSTVAL_CI_ = 0;
	parameter _TECHMAP_CONSTMSK_BI_ = 0;
	parameter _TECHMAP_CONSTVAL_BI_ = 0;

	(* force_downto *)
	input [A_WIDTH-1:0] A;
	(* force_downto *)
	input [B_WIDTH-1:0] B;
	(* force_downto *)
	output [Y_WIDTH-1:0] X, Y;

	input CI, BI;
	(* force_downto *)
	output [Y_WIDTH-1:0] CO;

	localparam ODD  = Y_WIDTH > 4 && Y_WIDTH % 2 == 1 && _TECHMAP_CONSTMSK_CI_ == 1;
	localparam EVEN = Y_WIDTH > 4 && Y_WIDTH % 2 == 0 && _TECHMAP_CONSTMSK_CI_ == 1 &&
	                  _TECHMAP_CONSTMSK_BI_ == 1;

	wire _TECHMAP_FAIL_ = !ODD && !EVEN;

	localparam        CARRY_IN = _TECHMAP_CONSTVAL_CI_ === 1'b1;
	localparam        INVERT_B = _TECHMAP_CONSTVAL_BI_ === 1'b1;
	localparam [15:0] ADD_INIT = 16'b1001011010101010;

	(* force_downto *)
	wire [Y_WIDTH-1:0] A_buf, B_buf;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

	(* force_downto *)
	wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;

	assign X = A_buf ^ BB;

	// Each layout is elaborated only where it applies, so a failed match
	// leaves no out-of-range selects behind
	genvar i;
	generate if (ODD) begin : odd

		localparam        HALVES   = Y_WIDTH + 1;
		localparam [15:0] GEN_INIT = CARRY_IN ? 16'h0001 : 16'h0000;

		// Half h carries bit h - 1, half 0 the carry generator
		(* force_downto *)
		wire [HALVES-1:0] AH = {A_buf, 1'b0};
		(* force_downto *)
		wire [HALVES-1:0] BH = {B_buf, 1'b0};
		(* force_downto *)
		wire [HALVES-1:0] S, FCO;

		for (i = 0; i < HALVES; i = i + 2) begin : slice
			if (i == 0) begin : first
				CCU2C #(
					.INIT0(GEN_INIT), .INIT1(ADD_INIT),
					.INJECT1_0("NO"), .INJECT1_1("NO")
				) ccu2c_i (
					.A0(1'b0),   .B0(1'b0),   .C0(1'b0), .D0(1'b1),
					.A1(AH[1]),  .B1(BH[1]),  .C1(BI),   .D1(1'b1),
					.S0(S[0]),   .S1(S[1]),
					.COUT(FCO[0])
				);
			end else begin : next
				CCU2C #(
					.INIT0(ADD_INIT), .INIT1(ADD_INIT),
					.INJECT1_0("NO"), .INJECT1_1("NO")
				) ccu2c_i (
					.CIN(FCO[i-2]),
					.A0(AH[i]),   .B0(BH[i]),   .C0(BI), .D0(1'b1),
					.A1(AH[i+1]), .B1(BH[i+1]), .C1(BI), .D1(1'b1),
					.S0(S[i]),    .S1(S[i+1]),
					.COUT(FCO[i])
				);
			end

			// Bit i sits in the upper half, bit i - 1 in the lower half
			if (i < Y_WIDTH)
				assign CO[i] = FCO[i];
			if (i > 0)
				assign CO[i-1] = (A_buf[i-1] && BB[i-1]) || (CO[i-2] && (A_buf[i-1] || BB[i-1]));
		end

		assign Y = S[HALVES-1:1];

	end else if (EVEN) begin : even

		// LUT2 index {B0, A0}: the carry out of bit 0 is the majority of A0,
		// B0 (inverted with BI) and CI
		localparam [3:0]  GEN_LUT2 = INVERT_B ? (CARRY_IN ? 4'b1011 : 4'b0010)
		                                      : (CARRY_IN ? 4'b1110 : 4'b1000);
		localparam [15:0] GEN_INIT = {12'h000, GEN_LUT2};

		(* force_downto *)
		wire [Y_WIDTH-1:0] S, FCO;

		// Half h carries bit h
		for (i = 0; i < Y_WIDTH; i = i + 2) begin : slice
			if (i == 0) begin : first
				CCU2C #(
					.INIT0(GEN_INIT), .INIT1(ADD_INIT),
					.INJECT1_0("NO"), .INJECT1_1("NO")
				) ccu2c_i (
					.A0(A_buf[0]), .B0(B_buf[0]), .C0(1'b0),     .D0(1'b1),
					.A1(A_buf[1]), .B1(B_buf[1]), .C1(INVERT_B), .D1(1'b1),
					.S0(S[0]),     .S1(S[1]),
					.COUT(FCO[0])
				);
				assign CO[0] = (A_buf[0] && BB[0]) || (CARRY_IN && (A_buf[0] || BB[0]));
			end else begin : next
				CCU2C #(
					.INIT0(ADD_INIT), .INIT1(ADD_INIT),
					.INJECT1_0("NO"), .INJECT1_1("NO")
				) ccu2c_i (
					.CIN(FCO[i-2]),
					.A0(A_buf[i]),   .B0(B_buf[i]),   .C0(INVERT_B), .D0(1'b1),
					.A1(A_buf[i+1]), .B1(B_buf[i+1]), .C1(INVERT_B), .D1(1'b1),
					.S0(S[i]),       .S1(S[i+1]),
					.COUT(FCO[i])
				);
				assign CO[i] = (A_buf[i] && BB[i]) || (CO[i-1] && (A_buf[i] || BB[i]));
			end

			// This slice's carry out is that of bit i + 1
			assign CO[i+1] = FCO[i];
		end

		// S[0] is the bottom half's LUT4 output, held at 0, and is not the sum
		assign Y = {S[Y_WIDTH-1:1], A_buf[0] ^ BB[0] ^ CARRY_IN};

	end endgenerate
endmodule
