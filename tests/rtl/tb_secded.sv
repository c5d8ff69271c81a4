// SECDED encoder and decoder bench

module secded_size_check #(
    parameter int K = 29,
    parameter int R = 7
) ();

    logic [K-1:0]   data_in;
    logic [K+R-1:0] codeword;
    logic [K+R-1:0] received;
    logic [K-1:0]   data_out;
    logic           corrected;
    logic           uncorrectable;

    secded_encode #(.K(K), .R(R)) encoder (.data(data_in), .codeword);
    secded_decode #(.K(K), .R(R)) decoder (.codeword(received), .data(data_out), .corrected, .uncorrectable);

    int errors = 0;
    int vectors = 0;

    task automatic run(input string path);
        int file;
        int fields;
        int mode;
        logic [63:0] value;
        logic [63:0] expect_word;
        int expect_corrected;
        int expect_uncorrectable;
        int compare_data;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL (%0d, %0d): cannot open %s", K + R, K, path);
            errors++;
            return;
        end

        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %h %h %d %d %d\n", mode, value, expect_word,
                             expect_corrected, expect_uncorrectable, compare_data);
            if (fields != 6) begin
                $display("FAIL (%0d, %0d): unreadable vector line %0d", K + R, K, vectors + 1);
                errors++;
                break;
            end
            vectors++;

            // Encode mode compares the codeword
            if (mode == 0) begin
                data_in = value[K-1:0];
                #1;
                if (codeword !== expect_word[K+R-1:0]) begin
                    if (errors < 10)
                        $display("FAIL (%0d, %0d): encode %h gave %h, expected %h",
                                 K + R, K, data_in, codeword, expect_word[K+R-1:0]);
                    errors++;
                end
                continue;
            end

            // Decode mode compares flags, and data unless uncorrectable
            received = value[K+R-1:0];
            #1;
            if (corrected !== expect_corrected[0] || uncorrectable !== expect_uncorrectable[0]
                    || (compare_data != 0 && data_out !== expect_word[K-1:0])) begin
                if (errors < 10)
                    $display("FAIL (%0d, %0d): decode %h gave data %h corrected %b uncorrectable %b, expected %h %0d %0d",
                             K + R, K, received, data_out, corrected, uncorrectable,
                             expect_word[K-1:0], expect_corrected, expect_uncorrectable);
                errors++;
            end
        end
        $fclose(file);
        $display("(%0d, %0d): %0d vectors, %0d errors", K + R, K, vectors, errors);
    endtask

endmodule

module tb_secded;

    secded_size_check #(.K(29), .R(7)) size36 ();
    secded_size_check #(.K(48), .R(8)) size56 ();
    secded_size_check #(.K(56), .R(8)) size64 ();

    initial begin
        string folder;
        int errors;

        if (!$value$plusargs("vectors=%s", folder)) folder = ".";
        size36.run({folder, "/secded_29.txt"});
        size56.run({folder, "/secded_48.txt"});
        size64.run({folder, "/secded_56.txt"});

        errors = size36.errors + size56.errors + size64.errors;
        if (errors == 0 && size36.vectors > 0 && size56.vectors > 0 && size64.vectors > 0)
            $display("PASS tb_secded");
        else
            $display("FAIL tb_secded: %0d errors", errors);
        $finish;
    end

endmodule
