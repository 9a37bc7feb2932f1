// ----------------------------------------------------------------------------
// carry_map.v  Odd-width adders with a constant carry-in
// ----------------------------------------------------------------------------

// nextpnr-ecp5 packs a whole feed-in CCU2C in front of every chain whose
// carry-in is a constant. For an odd width the chain has a spare half at its
// top anyway, so the sum moves up one half and the bottom half generates the
// constant carry itself: its LUT4 output is held at 0, which passes the LUT2
// output (INIT0[0]) to the chain whatever the CIN pin sees. Other adders fail
// this map and go to the standard one.

(* techmap_celltype = "$alu" *)
module _90_alu_constant_carry (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH  = 1;
	parameter B_WIDTH  = 1;
	parameter Y_WIDTH  = 1;

	parameter _TECHMAP_CONSTMSK_CI_ = 0;
	parameter _TECHMAP_CONSTVAL_CI_ = 0;

	(* force_downto *)
	input [A_WIDTH-1:0] A;
	(* force_downto *)
	input [B_WIDTH-1:0] B;
	(* force_downto *)
	output [Y_WIDTH-1:0] X, Y;

	input CI, BI;
	(* force_downto *)
	output [Y_WIDTH-1:0] CO;

	wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || Y_WIDTH % 2 == 0 || _TECHMAP_CONSTMSK_CI_ != 1;

	localparam        HALVES    = (Y_WIDTH + 2) / 2 * 2;
	localparam [15:0] ADD_INIT  = 16'b1001011010101010;
	localparam [15:0] GEN_INIT  = _TECHMAP_CONSTVAL_CI_ === 1'b1 ? 16'h0001 : 16'h0000;

	(* force_downto *)
	wire [Y_WIDTH-1:0] A_buf, B_buf;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

	// Half h carries bit h - 1, half 0 the carry generator
	(* force_downto *)
	wire [HALVES-1:0] AH = {A_buf, 1'b0};
	(* force_downto *)
	wire [HALVES-1:0] BH = {B_buf, 1'b0};
	(* force_downto *)
	wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;
	(* force_downto *)
	wire [HALVES-1:0] S, FCO;

	genvar i;
	generate for (i = 0; i < HALVES; i = i + 2) begin : slice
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
	end endgenerate

	assign Y = S[HALVES-1:1];
	assign X = A_buf ^ BB;
endmodule
