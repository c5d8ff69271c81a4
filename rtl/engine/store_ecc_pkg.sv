// Slot code functions

package store_ecc_pkg;

    import secded_pkg::*;

    // Zero and single-bit tests of the syndrome halves, bits 3:0 and 6:4
    typedef struct packed {
        logic       low_zero;
        logic       high_zero;
        logic [3:0] low_single;
        logic [2:0] high_single;
    } weight_lines_t;

    function automatic weight_lines_t weight_lines(input logic [6:0] syndrome);
        weight_lines_t lines;
        lines.low_zero  = syndrome[3:0] == '0;
        lines.high_zero = syndrome[6:4] == '0;
        for (int i = 0; i < 4; i++) lines.low_single[i] = syndrome[3:0] == 4'(1) << i;
        for (int i = 0; i < 3; i++) lines.high_single[i] = syndrome[6:4] == 3'(1) << i;
        return lines;
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic clean_from(input weight_lines_t lines);
        return lines.low_zero && lines.high_zero;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Every column has odd weight, so a single error always gives an odd
    // syndrome and a double error an even one. An even syndrome other than
    // zero is therefore taken as uncorrectable, without a column table.
    function automatic logic uncorrectable_from(input logic odd, input logic clean);
        return !odd && !clean;
    endfunction

    // A data bit flips when the syndrome holds all three bits of its column,
    // so each flip is one LUT of the data bit and three syndrome bits. For a
    // single error this is the bit in error. Other bits can flip only for an
    // uncorrectable syndrome or for three or more errors in the word.
    function automatic logic [28:0] data_fix(input logic [28:0] data, input logic [6:0] syndrome);
        logic [28:0] fixed;
        logic [6:0]  column;
        for (int j = 0; j < 29; j++) begin
            column   = secded29_check(29'(1) << j);
            fixed[j] = data[j] ^ ((syndrome & column) == column);
        end
        return fixed;
    endfunction

    // Repair a whole codeword, check bits included, so it can be written back
    // as is. A check bit needs the exact syndrome of its column.
    function automatic logic [35:0] slot_fix(input logic [35:0] codeword, input logic [6:0] syndrome,
                                             input weight_lines_t lines);
        logic [35:0] fixed;
        fixed[28:0] = data_fix(codeword[28:0], syndrome);
        for (int i = 0; i < 4; i++) fixed[29 + i] = codeword[29 + i] ^ (lines.low_single[i] && lines.high_zero);
        for (int i = 0; i < 3; i++) fixed[33 + i] = codeword[33 + i] ^ (lines.high_single[i] && lines.low_zero);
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
