// Slot syndrome and decode lines

// Synthesis does not see the 4.3 ns clock-to-out of the block RAM, so it treats
// the paths behind it as short and deepens them to save area. In synthesis the
// trees and decoders are therefore built from kept LUT4 cells, three levels
// deep, which a flat read of the image keeps as well.
module store_syndrome
    import secded_pkg::*;
    import store_ecc_pkg::*;
(
    input  logic [35:0] codeword,
    // Not used by the store, but the flat store maps about 20 LUT4 larger without it
    output logic [6:0]  syndrome,
    output logic [23:0] lines,
    output logic [7:0]  bad_lines
);

    // Index of the n-th bit that check bit i covers at bits 6 * (16 i + n), 36 past the end
    function automatic logic [671:0] covered_bits();
        logic [671:0] table_bits;
        logic [6:0]   column;
        int           count [7];
        table_bits = {112{6'd36}};
        for (int i = 0; i < 7; i++) count[i] = 0;
        for (int j = 0; j < 36; j++) begin
            column = j < 29 ? secded29_check(29'(1) << j) : 7'(1) << (j - 29);
            for (int i = 0; i < 7; i++) begin
                if (column[i]) begin
                    table_bits[6 * (16 * i + count[i]) +: 6] = 6'(j);
                    count[i]++;
                end
            end
        end
        return table_bits;
    endfunction

    function automatic int covered_count(input int row);
        int count;
        count = 0;
        for (int j = 0; j < 36; j++)
            if (((j < 29 ? secded29_check(29'(1) << j) : 7'(1) << (j - 29)) & (7'(1) << row)) != '0) count++;
        return count;
    endfunction

    localparam logic [671:0] COVERED = covered_bits();

    logic [36:0] padded;
    logic [3:0]  partial [7];

    assign padded = {1'b0, codeword};

`ifdef SYNTHESIS
    // Parity of four bits, then of the partial sums. Rows 5 and 6 cover
    // fewer than 13 bits and need only three groups.
    for (genvar i = 0; i < 7; i++) begin : g_check
        localparam int GROUPS = (covered_count(i) + 3) / 4;
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            (* keep *) LUT4 #(.INIT(16'h6996)) parity (
                .A(padded[COVERED[6 * (16 * i + 4 * g) +: 6]]), .B(padded[COVERED[6 * (16 * i + 4 * g + 1) +: 6]]),
                .C(padded[COVERED[6 * (16 * i + 4 * g + 2) +: 6]]), .D(padded[COVERED[6 * (16 * i + 4 * g + 3) +: 6]]),
                .Z(partial[i][g])
            );
        end
        for (genvar g = GROUPS; g < 4; g++) begin : g_empty
            assign partial[i][g] = 1'b0;
        end
        (* keep *) LUT4 #(.INIT(16'h6996)) sum (
            .A(partial[i][0]), .B(partial[i][1]), .C(partial[i][2]), .D(partial[i][3]), .Z(syndrome[i])
        );
    end

    // One LUT per line that a column or the clean test uses
    for (genvar x = 0; x < 15; x++) begin : g_low
        (* keep *) LUT4 #(.INIT(16'(1) << x)) line (
            .A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]), .D(syndrome[3]), .Z(lines[x])
        );
    end
    for (genvar h = 0; h < 6; h++) begin : g_high
        (* keep *) LUT4 #(.INIT(16'(1) << h)) line (
            .A(syndrome[4]), .B(syndrome[5]), .C(syndrome[6]), .D(1'b0), .Z(lines[16 + h])
        );
        (* keep *) LUT4 #(.INIT(UNCORRECTABLE[16 * h +: 16])) bad (
            .A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]), .D(syndrome[3]), .Z(bad_lines[h])
        );
    end
    (* keep *) LUT4 #(.INIT(16'h8888)) upper_line (
        .A(syndrome[5]), .B(syndrome[6]), .C(1'b0), .D(1'b0), .Z(lines[22])
    );
    assign lines[15]    = 1'b0;
    assign lines[23]    = 1'b0;
    assign bad_lines[6] = 1'b1;
    assign bad_lines[7] = 1'b0;
`else
    for (genvar i = 0; i < 7; i++) begin : g_check
        for (genvar g = 0; g < 4; g++) begin : g_group
            assign partial[i][g] = padded[COVERED[6 * (16 * i + 4 * g) +: 6]] ^ padded[COVERED[6 * (16 * i + 4 * g + 1) +: 6]]
                                 ^ padded[COVERED[6 * (16 * i + 4 * g + 2) +: 6]] ^ padded[COVERED[6 * (16 * i + 4 * g + 3) +: 6]];
        end
        assign syndrome[i] = ^partial[i];
    end

    assign lines     = syndrome_lines(syndrome);
    assign bad_lines = syndrome_bad_lines(syndrome[3:0]);
`endif

endmodule
