// Carry chains without packer feed cells

// nextpnr-ecp5 puts a whole CCU2C in front of a chain whose first carry in
// has a net, a constant included, and another behind a chain whose last
// carry out has one. Here the first half takes CI on both A0 and B0, so its
// sum LUT is 0 and it passes CI on and ignores the carry arriving from the
// west, and the half above the top bit passes the carry out as its sum.
// flow/carry_ends.py then disconnects the head's constant carry in and the
// unread last carry out.

(* techmap_celltype = "$alu" *)
module _90_chain_alu (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH = 1;
	parameter B_WIDTH = 1;
	parameter Y_WIDTH = 1;

	(* force_downto *)
	input [A_WIDTH-1:0] A;
	(* force_downto *)
	input [B_WIDTH-1:0] B;
	(* force_downto *)
	output [Y_WIDTH-1:0] X, Y;
	input CI, BI;
	(* force_downto *)
	output [Y_WIDTH-1:0] CO;

	// Leave narrow ones to the LUT mapping, as the stock map does
	wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

	(* force_downto *)
	wire [Y_WIDTH-1:0] A_buf, B_buf;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

	// Carry maker, one half a bit, carry tap
	localparam HALVES = Y_WIDTH + 2;
	localparam CELLS = (HALVES + 1) / 2;
	localparam PAD = 2 * CELLS - Y_WIDTH - 1;

	// Every half keeps the stock sum LUT and gets constant inputs where it
	// holds no bit. abc9 sees through the CCU2C model, and a half whose INIT
	// makes its sum a plain copy of the carry in can be folded to a constant
	// there, on some runs and not on others.
	(* force_downto *)
	wire [2*CELLS-1:0] AH, BH, CH, SH;
	(* force_downto *)
	wire [CELLS:0] FCO;
	assign AH = {{PAD{1'b0}}, A_buf, CI};
	assign BH = {{PAD{1'b0}}, B_buf, CI};
	assign CH = {{PAD{1'b0}}, {Y_WIDTH{BI}}, 1'b0};

	genvar c;
	generate for (c = 0; c < CELLS; c = c + 1) begin:slice
		CCU2C #(.INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
			.CIN(c == 0 ? 1'b0 : FCO[c]),
			.A0(AH[2*c]), .B0(BH[2*c]), .C0(CH[2*c]), .D0(1'b1),
			.A1(AH[2*c+1]), .B1(BH[2*c+1]), .C1(CH[2*c+1]), .D1(1'b1),
			.S0(SH[2*c]), .S1(SH[2*c+1]), .COUT(FCO[c+1]));
	end endgenerate

	// Inner carries from LUTs, kept only where something reads them
	(* force_downto *)
	wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;
	(* force_downto *)
	wire [Y_WIDTH:0] C;
	assign C[0] = CI;
	genvar i;
	generate for (i = 0; i < Y_WIDTH; i = i + 1) begin:carry
		if (i == Y_WIDTH - 1)
			assign CO[i] = SH[Y_WIDTH+1];
		else
			assign CO[i] = (A_buf[i] && BB[i]) || (C[i] && (A_buf[i] || BB[i]));
		assign C[i+1] = CO[i];
	end endgenerate

	assign Y = SH[Y_WIDTH:1];
	assign X = A_buf ^ BB;
endmodule
