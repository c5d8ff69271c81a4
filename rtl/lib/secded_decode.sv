// SECDED decoder

module secded_decode #(
    parameter int K = 29,
    parameter int R = 7
) (
    input  logic [K+R-1:0] codeword,
    output logic [K-1:0]   data,
    output logic           corrected,
    output logic           uncorrectable
);

    import secded_pkg::*;

    logic [R-1:0] syndrome;
    logic [K-1:0] flips;
    logic         check_error;

    // Pick the generated code for this size
    if (K == 29 && R == 7) begin : gen_code
        assign syndrome = secded29_syndrome(codeword);
        assign flips    = secded29_flips(syndrome);
    end else if (K == 48 && R == 8) begin : gen_code
        assign syndrome = secded48_syndrome(codeword);
        assign flips    = secded48_flips(syndrome);
    end else if (K == 56 && R == 8) begin : gen_code
        assign syndrome = secded56_syndrome(codeword);
        assign flips    = secded56_flips(syndrome);
    end else begin : gen_code
        $error("secded_decode has no code with K=%0d and R=%0d", K, R);
    end

    // Spot a single check-bit error
    always_comb begin
        check_error = 1'b0;
        for (int bit_index = 0; bit_index < R; bit_index++) begin
            check_error |= syndrome == (R'(1) << bit_index);
        end
    end

    // Correct one data bit, accept a check-bit error, flag the rest
    assign data          = codeword[K-1:0] ^ flips;
    assign corrected     = (flips != '0) || check_error;
    assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
