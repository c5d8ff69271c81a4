// Slot syndrome and weight lines

// Synthesis does not see the 4.3 ns clock-to-out of the block RAM, so it treats
// the paths behind it as short and deepens them to save area. In synthesis the
// trees and tests are therefore built from kept LUT4 cells, two levels for the
// syndrome and one for the weight lines, which a flat read of the image keeps
// as well.
module store_syndrome
    import secded_pkg::*;
    import store_ecc_pkg::*;
#(
    // Build the single-bit tests, which only a check-bit repair reads
    parameter bit CHECK_LINES = 1'b1
) (
    input  logic [35:0]   codeword,
    output logic [6:0]    syndrome,
    output weight_lines_t lines,
    output logic          odd
);

    // First-level parity groups of the (36, 29) code, bit 36 reads as 0.
    // Eight of them lie inside two check rows and serve both, which saves
    // eight LUTs against groups taken row by row.
    localparam int GROUPS = 17;
    localparam int GROUP_BITS [GROUPS][4] = '{
        '{11, 12, 15, 18}, '{0, 1, 10, 20}, '{21, 22, 25, 28}, '{8, 9, 19, 36},
        '{3, 14, 24, 36}, '{4, 6, 17, 27}, '{2, 7, 13, 23}, '{5, 16, 26, 36},
        '{4, 11, 21, 29}, '{8, 12, 22, 30}, '{0, 2, 3, 5}, '{6, 9, 31, 36},
        '{1, 15, 25, 32}, '{7, 18, 28, 33}, '{10, 13, 14, 16}, '{17, 19, 34, 36},
        '{20, 23, 24, 26}
    };

    // Inputs of each row sum, a group or RAW plus a codeword bit
    localparam int RAW = 64;
    localparam int ROW_TERMS [7][4] = '{
        '{1, 6, 7, 8}, '{1, 4, 5, 9}, '{0, 2, 10, 11}, '{3, 4, 6, 12},
        '{3, 5, 7, 13}, '{0, 14, 15, RAW + 36}, '{2, 16, RAW + 27, RAW + 35}
    };

    // Check the tables against the code columns while elaborating
    function automatic logic [36:0] term_bits(input int term);
        logic [36:0] bits;
        bits = '0;
        if (term >= RAW) bits[term - RAW] = 1'b1;
        else for (int n = 0; n < 4; n++) bits[GROUP_BITS[term][n]] ^= 1'b1;
        return bits;
    endfunction

    function automatic bit tables_match();
        logic [36:0] row;
        logic [6:0]  column;
        for (int i = 0; i < 7; i++) begin
            row = '0;
            for (int n = 0; n < 4; n++) row ^= term_bits(ROW_TERMS[i][n]);
            for (int j = 0; j < 36; j++) begin
                column = j < 29 ? secded29_check(29'(1) << j) : 7'(1) << (j - 29);
                if (row[j] != column[i]) return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    if (!tables_match()) begin : g_bad_tables
        $fatal(1, "store_syndrome: parity groups do not match the (36, 29) columns");
    end

    logic [36:0]       padded;
    logic [GROUPS-1:0] partial;
    logic [3:0]        sum_inputs [7];

    assign padded = {1'b0, codeword};

    always_comb begin
        for (int i = 0; i < 7; i++)
            for (int n = 0; n < 4; n++)
                sum_inputs[i][n] = ROW_TERMS[i][n] >= RAW ? padded[ROW_TERMS[i][n] - RAW] : partial[ROW_TERMS[i][n]];
    end

`ifdef SYNTHESIS
    // Parity of four bits, then of the four row inputs
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        (* keep *) LUT4 #(.INIT(16'h6996)) parity (
            .A(padded[GROUP_BITS[g][0]]), .B(padded[GROUP_BITS[g][1]]),
            .C(padded[GROUP_BITS[g][2]]), .D(padded[GROUP_BITS[g][3]]), .Z(partial[g])
        );
    end

    for (genvar i = 0; i < 7; i++) begin : g_check
        (* keep *) LUT4 #(.INIT(16'h6996)) sum (
            .A(sum_inputs[i][0]), .B(sum_inputs[i][1]), .C(sum_inputs[i][2]), .D(sum_inputs[i][3]), .Z(syndrome[i])
        );
    end

    // Zero tests of both halves, then the single-bit tests
    (* keep *) LUT4 #(.INIT(16'h0001)) low_zero (
        .A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]), .D(syndrome[3]), .Z(lines.low_zero)
    );
    (* keep *) LUT4 #(.INIT(16'h0001)) high_zero (
        .A(syndrome[4]), .B(syndrome[5]), .C(syndrome[6]), .D(1'b0), .Z(lines.high_zero)
    );

    if (CHECK_LINES) begin : g_single
        for (genvar i = 0; i < 4; i++) begin : g_low
            (* keep *) LUT4 #(.INIT(16'(1) << (1 << i))) line (
                .A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]), .D(syndrome[3]), .Z(lines.low_single[i])
            );
        end
        for (genvar i = 0; i < 3; i++) begin : g_high
            (* keep *) LUT4 #(.INIT(16'(1) << (1 << i))) line (
                .A(syndrome[4]), .B(syndrome[5]), .C(syndrome[6]), .D(1'b0), .Z(lines.high_single[i])
            );
        end
    end else begin : g_no_single
        assign lines.low_single  = '0;
        assign lines.high_single = '0;
    end

    logic low_parity;

    (* keep *) LUT4 #(.INIT(16'h6996)) low_sum (
        .A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]), .D(syndrome[3]), .Z(low_parity)
    );
    (* keep *) LUT4 #(.INIT(16'h6996)) odd_sum (
        .A(low_parity), .B(syndrome[4]), .C(syndrome[5]), .D(syndrome[6]), .Z(odd)
    );
`else
    always_comb begin
        for (int g = 0; g < GROUPS; g++)
            partial[g] = ^{padded[GROUP_BITS[g][0]], padded[GROUP_BITS[g][1]],
                           padded[GROUP_BITS[g][2]], padded[GROUP_BITS[g][3]]};
        for (int i = 0; i < 7; i++) syndrome[i] = ^sum_inputs[i];
    end

    always_comb begin
        lines = weight_lines(syndrome);
        if (!CHECK_LINES) begin
            lines.low_single  = '0;
            lines.high_single = '0;
        end
    end

    assign odd = ^syndrome;
`endif

endmodule
