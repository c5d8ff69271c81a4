// Slot code functions

package store_ecc_pkg;

    import secded_pkg::*;

    // One-hot lines of three syndrome groups, bits {6, 5, 0}, {2, 1} and
    // {4, 3}, so a flip needs one LUT of the data bit and three lines. No
    // column sets both bits 5 and 6, so lines 6 and 7 are never used, which
    // makes this grouping the one with the fewest lines.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [2:0] first_group(input logic [6:0] value);
        return {value[6], value[5], value[0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [15:0] syndrome_lines(input logic [6:0] syndrome);
        logic [15:0] lines;
        for (int x = 0; x < 8; x++) lines[x] = first_group(syndrome) == 3'(x);
        for (int x = 0; x < 4; x++) lines[8 + x] = syndrome[2:1] == 2'(x);
        for (int x = 0; x < 4; x++) lines[12 + x] = syndrome[4:3] == 2'(x);
        return lines;
    endfunction

    function automatic logic line_match(input logic [15:0] lines, input logic [6:0] value);
        return lines[{1'b0, first_group(value)}] && lines[{2'b10, value[2:1]}] && lines[{2'b11, value[4:3]}];
    endfunction

    // Lines that a column or the clean test reads
    function automatic logic [15:0] used_lines();
        logic [15:0] used;
        logic [6:0]  column;
        used = 16'h1101;
        for (int j = 0; j < 36; j++) begin
            column = j < 29 ? secded29_check(29'(1) << j) : 7'(1) << (j - 29);
            used[{1'b0, first_group(column)}] = 1'b1;
            used[{2'b10, column[2:1]}]       = 1'b1;
            used[{2'b11, column[4:3]}]       = 1'b1;
        end
        return used;
    endfunction

    // Only the kept line cells of synthesis read it
    /* verilator lint_off UNUSEDPARAM */
    localparam logic [15:0] USED_LINES = used_lines();
    /* verilator lint_on UNUSEDPARAM */

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic clean_from_lines(input logic [15:0] lines);
        return lines[0] && lines[8] && lines[12];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Every column has odd weight, so a single error always gives an odd
    // syndrome and a double error an even one. An even syndrome other than
    // zero is therefore taken as uncorrectable, without a column table.
    function automatic logic uncorrectable_from(input logic odd, input logic clean);
        return !odd && !clean;
    endfunction

    // Repair a whole codeword, check bits included, so it can be written back as is
    function automatic logic [28:0] data_fix_lines(input logic [28:0] data, input logic [15:0] lines);
        logic [28:0] fixed;
        for (int j = 0; j < 29; j++)
            fixed[j] = data[j] ^ line_match(lines, secded29_check(29'(1) << j));
        return fixed;
    endfunction

    function automatic logic [35:0] slot_fix_lines(input logic [35:0] codeword, input logic [15:0] lines);
        logic [35:0] fixed;
        fixed[28:0] = data_fix_lines(codeword[28:0], lines);
        for (int i = 0; i < 7; i++)
            fixed[29 + i] = codeword[29 + i] ^ line_match(lines, 7'(1) << i);
        return fixed;
    endfunction

    // Booking order from slot bits 28:4: fine, crystal, doi, energy
    function automatic logic [24:0] slot_key(input logic [24:0] fields);
        return {fields[6:0], fields[15:7], fields[18:16], fields[24:19]};
    endfunction

    // Written as a subtraction so that synthesis keeps it on the carry chain
    function automatic logic key_less(input logic [24:0] left, input logic [24:0] right);
        /* verilator lint_off UNUSEDSIGNAL */
        logic [25:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        difference = {1'b0, left} - {1'b0, right};
        return difference[25];
    endfunction

endpackage
