// Slot syndrome and decode lines

// Synthesis does not see the clock-to-out of the block RAM, so inside a flat
// netlist it treats these paths as short and deepens them to save area. As its
// own cell the module keeps its minimum depth of three LUTs.
(* keep_hierarchy *)
module store_syndrome
    import secded_pkg::*;
    import store_ecc_pkg::*;
(
    input  logic [35:0] codeword,
    output logic [6:0]  syndrome,
    output logic [23:0] lines,
    output logic [7:0]  bad_lines
);

    // Bits of group g of check bit i: the 4g-th to 4g+3-th bit that check bit covers
    function automatic logic [35:0] group_mask(input int check, input int group);
        logic [35:0] covered;
        logic [6:0]  column;
        logic [35:0] mask;
        int          count;
        for (int j = 0; j < 29; j++) begin
            column     = secded29_check(29'(1) << j);
            covered[j] = column[check];
        end
        covered[35:29] = 7'(1) << check;
        mask  = '0;
        count = 0;
        for (int j = 0; j < 36; j++) begin
            if (covered[j]) begin
                if (count / 4 == group) mask[j] = 1'b1;
                count++;
            end
        end
        return mask;
    endfunction

    // Balanced parity trees. The partial sums are kept, or the trees are folded
    // into each other and into the decoders.
    for (genvar i = 0; i < 7; i++) begin : gen_check
        (* keep *) logic [3:0] partial;
        for (genvar g = 0; g < 4; g++) begin : gen_group
            assign partial[g] = ^(codeword & group_mask(i, g));
        end
        assign syndrome[i] = ^partial;
    end

    assign lines     = syndrome_lines(syndrome);
    assign bad_lines = syndrome_bad_lines(syndrome[3:0]);

endmodule
