// SECDED encoder

module secded_encode #(
    parameter int K = 29,
    parameter int R = 7
) (
    input  logic [K-1:0]   data,
    output logic [K+R-1:0] codeword
);

    import secded_pkg::*;

    if (K == 29 && R == 7) begin : gen_code
        assign codeword = secded29_encode(data);
    end else if (K == 48 && R == 8) begin : gen_code
        assign codeword = secded48_encode(data);
    end else if (K == 56 && R == 8) begin : gen_code
        assign codeword = secded56_encode(data);
    end else begin : gen_code
        $error("secded_encode has no code with K=%0d and R=%0d", K, R);
    end

endmodule
