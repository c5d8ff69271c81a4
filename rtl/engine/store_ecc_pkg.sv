// Slot code functions

package store_ecc_pkg;

    import secded_pkg::*;

    // Compares only, a subtraction here would be put on a carry chain
    function automatic logic check_bit_error(input logic [6:0] syndrome);
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < 7; i++) hit |= syndrome == 7'(1) << i;
        return hit;
    endfunction

    function automatic logic slot_corrected(input logic [6:0] syndrome);
        return secded29_flips(syndrome) != '0 || check_bit_error(syndrome);
    endfunction

    function automatic logic slot_uncorrectable(input logic [6:0] syndrome);
        return syndrome != '0 && !slot_corrected(syndrome);
    endfunction

    // One-hot lines of the two syndrome halves, so a flip needs one gate. No
    // column has the low half 15 or the high half 6 or 7, and every syndrome
    // with a high half of 6 or 7 is uncorrectable, so line 15 is left empty
    // and line 22 stands for both high halves.
    function automatic logic [23:0] syndrome_lines(input logic [6:0] syndrome);
        logic [23:0] lines;
        for (int x = 0; x < 15; x++) lines[x] = syndrome[3:0] == 4'(x);
        for (int x = 0; x < 6; x++) lines[16 + x] = syndrome[6:4] == 3'(x);
        lines[15] = 1'b0;
        lines[22] = syndrome[6:5] == 2'b11;
        lines[23] = 1'b0;
        return lines;
    endfunction

    function automatic logic line_match(input logic [23:0] lines, input logic [6:0] value);
        logic [15:0] low;
        logic [7:0]  high;
        {high, low} = lines;
        return low[value[3:0]] && high[value[6:4]];
    endfunction

    // Repair a whole codeword, check bits included, so it can be written back as is
    function automatic logic [28:0] data_fix_lines(input logic [28:0] data, input logic [23:0] lines);
        logic [28:0] fixed;
        for (int j = 0; j < 29; j++)
            fixed[j] = data[j] ^ line_match(lines, secded29_check(29'(1) << j));
        return fixed;
    endfunction

    function automatic logic [35:0] slot_fix_lines(input logic [35:0] codeword, input logic [23:0] lines);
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

    // Uncorrectable flag split by the upper syndrome half. Bit h is the flag for
    // syndrome {h, syndrome[3:0]}, so the flag is one AND-OR over the upper lines.
    function automatic logic [127:0] uncorrectable_table();
        logic [127:0] table_bits;
        for (int v = 0; v < 128; v++) table_bits[v] = slot_uncorrectable(7'(v));
        return table_bits;
    endfunction

    localparam logic [127:0] UNCORRECTABLE = uncorrectable_table();

    function automatic logic [7:0] syndrome_bad_lines(input logic [3:0] syndrome_low);
        logic [7:0] lines;
        for (int h = 0; h < 6; h++) lines[h] = UNCORRECTABLE[{3'(h), syndrome_low}];
        lines[6] = 1'b1;
        lines[7] = 1'b0;
        return lines;
    endfunction

    function automatic logic bad_from_lines(input logic [7:0] high_lines, input logic [7:0] bad_lines);
        return (high_lines & bad_lines) != '0;
    endfunction

endpackage
