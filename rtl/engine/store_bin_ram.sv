// Bin store block

module store_bin_ram (
    input  logic        clk,
    input  logic        a_write,
    input  logic [8:0]  a_address,
    input  logic [35:0] a_wdata,
    output logic [35:0] a_rdata,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [35:0] b_wdata,
    output logic [35:0] b_rdata
);

`ifdef SYNTHESIS
    // Port B uses the block's own output register, which the inferred RAM
    // would leave out, so the two 18-bit halves are instantiated directly.
    for (genvar h = 0; h < 2; h++) begin : gen_half
        DP16KD #(
            .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
            .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
            .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("WRITETHROUGH"),
            .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
            .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
            .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .GSR("DISABLED")
        ) memory (
            .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(a_write),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(a_write), .ADA1(a_write), .ADA2(1'b0), .ADA3(1'b0),
            .ADA4(a_address[0]), .ADA5(a_address[1]), .ADA6(a_address[2]), .ADA7(a_address[3]),
            .ADA8(a_address[4]), .ADA9(a_address[5]), .ADA10(a_address[6]), .ADA11(a_address[7]),
            .ADA12(a_address[8]), .ADA13(1'b0),
            .DIA0(a_wdata[18 * h + 0]), .DIA1(a_wdata[18 * h + 1]), .DIA2(a_wdata[18 * h + 2]),
            .DIA3(a_wdata[18 * h + 3]), .DIA4(a_wdata[18 * h + 4]), .DIA5(a_wdata[18 * h + 5]),
            .DIA6(a_wdata[18 * h + 6]), .DIA7(a_wdata[18 * h + 7]), .DIA8(a_wdata[18 * h + 8]),
            .DIA9(a_wdata[18 * h + 9]), .DIA10(a_wdata[18 * h + 10]), .DIA11(a_wdata[18 * h + 11]),
            .DIA12(a_wdata[18 * h + 12]), .DIA13(a_wdata[18 * h + 13]), .DIA14(a_wdata[18 * h + 14]),
            .DIA15(a_wdata[18 * h + 15]), .DIA16(a_wdata[18 * h + 16]), .DIA17(a_wdata[18 * h + 17]),
            .DOA0(a_rdata[18 * h + 0]), .DOA1(a_rdata[18 * h + 1]), .DOA2(a_rdata[18 * h + 2]),
            .DOA3(a_rdata[18 * h + 3]), .DOA4(a_rdata[18 * h + 4]), .DOA5(a_rdata[18 * h + 5]),
            .DOA6(a_rdata[18 * h + 6]), .DOA7(a_rdata[18 * h + 7]), .DOA8(a_rdata[18 * h + 8]),
            .DOA9(a_rdata[18 * h + 9]), .DOA10(a_rdata[18 * h + 10]), .DOA11(a_rdata[18 * h + 11]),
            .DOA12(a_rdata[18 * h + 12]), .DOA13(a_rdata[18 * h + 13]), .DOA14(a_rdata[18 * h + 14]),
            .DOA15(a_rdata[18 * h + 15]), .DOA16(a_rdata[18 * h + 16]), .DOA17(a_rdata[18 * h + 17]),
            .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(b_write),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(b_write), .ADB1(b_write), .ADB2(1'b0), .ADB3(1'b0),
            .ADB4(b_address[0]), .ADB5(b_address[1]), .ADB6(b_address[2]), .ADB7(b_address[3]),
            .ADB8(b_address[4]), .ADB9(b_address[5]), .ADB10(b_address[6]), .ADB11(b_address[7]),
            .ADB12(b_address[8]), .ADB13(1'b0),
            .DIB0(b_wdata[18 * h + 0]), .DIB1(b_wdata[18 * h + 1]), .DIB2(b_wdata[18 * h + 2]),
            .DIB3(b_wdata[18 * h + 3]), .DIB4(b_wdata[18 * h + 4]), .DIB5(b_wdata[18 * h + 5]),
            .DIB6(b_wdata[18 * h + 6]), .DIB7(b_wdata[18 * h + 7]), .DIB8(b_wdata[18 * h + 8]),
            .DIB9(b_wdata[18 * h + 9]), .DIB10(b_wdata[18 * h + 10]), .DIB11(b_wdata[18 * h + 11]),
            .DIB12(b_wdata[18 * h + 12]), .DIB13(b_wdata[18 * h + 13]), .DIB14(b_wdata[18 * h + 14]),
            .DIB15(b_wdata[18 * h + 15]), .DIB16(b_wdata[18 * h + 16]), .DIB17(b_wdata[18 * h + 17]),
            .DOB0(b_rdata[18 * h + 0]), .DOB1(b_rdata[18 * h + 1]), .DOB2(b_rdata[18 * h + 2]),
            .DOB3(b_rdata[18 * h + 3]), .DOB4(b_rdata[18 * h + 4]), .DOB5(b_rdata[18 * h + 5]),
            .DOB6(b_rdata[18 * h + 6]), .DOB7(b_rdata[18 * h + 7]), .DOB8(b_rdata[18 * h + 8]),
            .DOB9(b_rdata[18 * h + 9]), .DOB10(b_rdata[18 * h + 10]), .DOB11(b_rdata[18 * h + 11]),
            .DOB12(b_rdata[18 * h + 12]), .DOB13(b_rdata[18 * h + 13]), .DOB14(b_rdata[18 * h + 14]),
            .DOB15(b_rdata[18 * h + 15]), .DOB16(b_rdata[18 * h + 16]), .DOB17(b_rdata[18 * h + 17])
        );
    end
`else
    // The store never lets the two ports meet on one word with a write, so
    // the read-old-data rule across ports is dropped. With it Yosys builds
    // the array from flip-flops.
    (* no_rw_check *) logic [35:0] memory [512];
    logic [35:0] b_latch;

    // Read port A before its write
    always_ff @(posedge clk) begin
        a_rdata <= memory[a_address];
        if (a_write) memory[a_address] <= a_wdata;
    end

    // Pass port B writes through, then through the output register
    always_ff @(posedge clk) begin
        if (b_write) begin
            memory[b_address] <= b_wdata;
            b_latch           <= b_wdata;
        end else begin
            b_latch <= memory[b_address];
        end
        b_rdata <= b_latch;
    end
`endif

endmodule

`ifdef SYNTHESIS
// Block RAM and carry cells for read_slang, which reads no vendor library
(* blackbox *)
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule

(* blackbox *)
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input  CIN, A0, B0, C0, D0, A1, B1, C1, D1,
    output S0, S1, COUT
);
endmodule
`endif
