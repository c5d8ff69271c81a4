// Rate counter testbench

module tb_rate_counter;
    import secded_pkg::*;

    localparam logic [27:0] COUNT_MAX = '1;
    localparam int SLICE_CYCLES = 9;
    localparam int SCRUB_PASS = 512 * SLICE_CYCLES;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        clearing = 1'b0;
    logic [3:0]  slice_cycle = '0;
    logic        clear_active, clear_done, read_slot, scrub_token;
    logic [8:0]  clear_address, scrub_address;
    logic        seed_valid = 1'b0;
    logic [8:0]  seed_crystal = '0;
    logic        host_valid = 1'b0;
    logic [8:0]  host_crystal = '0;
    logic        answer_valid, answer_ok;
    logic [28:0] answer_count;
    logic        ecc_corrected, ecc_uncorrectable;

    always #5 clk = !clk;

    always @(posedge clk) slice_cycle <= slice_cycle == 4'(SLICE_CYCLES - 1) ? 4'd0 : slice_cycle + 4'd1;

    rate_common control (
        .clk, .reset, .clearing, .slice_cycle, .host_request(host_valid),
        .clear_active, .clear_address, .clear_done, .read_slot, .scrub_token, .scrub_address
    );

    rate_counter dut (
        .clk, .reset, .clearing, .clear_active, .clear_address, .read_slot, .scrub_token, .scrub_address,
        .seed_valid, .seed_crystal, .host_valid, .host_crystal,
        .answer_valid, .answer_ok, .answer_count, .ecc_corrected, .ecc_uncorrectable
    );

    int errors = 0;
    int checks = 0;
    int corrected_total = 0;
    int uncorrectable_total = 0;
    logic [28:0] expected [512];

    task automatic check(input bit good, input string message);
        checks++;
        if (!good) begin
            errors++;
            $display("FAIL %s", message);
        end
    endtask

    // Count the ECC events and check that an answer is zero unless it is OK
    always @(posedge clk) begin
        if (ecc_corrected) corrected_total++;
        if (ecc_uncorrectable) uncorrectable_total++;
        if (!answer_ok && answer_count != '0) begin
            errors++;
            $display("FAIL answer word %h without OK at %0t", answer_count, $time);
        end
    end

    function automatic logic [28:0] incremented(input logic [28:0] word);
        return {word[28], word[27:0] == COUNT_MAX ? COUNT_MAX : word[27:0] + 28'd1};
    endfunction

    // Follow the increments that the counter samples at this edge. A
    // clearing drops every count and every increment made during it. The
    // count a host read must answer is taken in the cycle that issues it.
    // The bench drives its inputs at the falling edge.
    logic [28:0] read_expected;

    always @(posedge clk) begin
        if (dut.issue_host) read_expected = expected[host_crystal];
        if (clearing) begin
            for (int c = 0; c < 512; c++) expected[c] = '0;
        end else if (seed_valid) begin
            expected[seed_crystal] = incremented(expected[seed_crystal]);
        end
    end

    // Check the schedule: increments only in cycles 4 and 8, every other
    // operation only in cycle 3
    int misplaced = 0;
    int scrubs = 0;
    int host_reads = 0;
    int scrub_visits [512];

    always @(posedge clk) begin
        if (seed_valid && slice_cycle != 4'd4 && slice_cycle != 4'd8) begin
            misplaced++;
            if (misplaced <= 4) $display("FAIL increment in cycle %0d of the slice at %0t", slice_cycle, $time);
        end
        if (dut.issue && !dut.increment && slice_cycle != 4'd3) begin
            misplaced++;
            if (misplaced <= 4) $display("FAIL read issued in cycle %0d of the slice at %0t", slice_cycle, $time);
        end
        if (dut.issue && !dut.increment && !dut.issue_host) begin
            scrubs++;
            scrub_visits[dut.read_address]++;
        end
        if (dut.issue_host) host_reads++;
    end

    // Present one increment of a crystal in the next seed cycle
    task automatic increment_next(input logic [8:0] crystal);
        while (slice_cycle != 4'd4 && slice_cycle != 4'd8) @(negedge clk);
        seed_valid   = 1'b1;
        seed_crystal = crystal;
        @(negedge clk);
        seed_valid = 1'b0;
    endtask

    // Drive every seed cycle of a number of slices, each with the given chance of an increment
    task automatic seed_slices(input int slices, input int percent, input logic [8:0] low, input logic [8:0] high);
        repeat (2 * slices) begin
            while (slice_cycle != 4'd4 && slice_cycle != 4'd8) @(negedge clk);
            seed_valid   = $urandom_range(99) < percent;
            seed_crystal = 9'($urandom_range(high, low));
            @(negedge clk);
            seed_valid = 1'b0;
        end
    endtask

    task automatic host_read(input logic [8:0] crystal, output logic ok, output logic [28:0] value,
                             output int waited);
        host_valid   = 1'b1;
        host_crystal = crystal;
        @(negedge clk);
        host_valid = 1'b0;
        waited = 1;
        while (!answer_valid && waited < 64) begin
            @(negedge clk);
            waited++;
        end
        ok    = answer_valid && answer_ok;
        value = answer_count;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Read every word and compare it with the expected counts
    task automatic read_all(input string label);
        logic        ok;
        logic [28:0] value;
        int          wrong, waited;
        wrong = 0;
        for (int c = 0; c < 512; c++) begin
            host_read(9'(c), ok, value, waited);
            if (!ok || value != expected[c]) begin
                if (wrong < 4) $display("FAIL %s: crystal %0d read %h (ok %0b), expected %h", label, c, value, ok,
                                        expected[c]);
                wrong++;
            end
        end
        checks++;
        if (wrong != 0) errors++;
        else $display("ok   %s: all 512 words as expected", label);
    endtask

    task automatic run_clearing(input string label);
        int cycles;
        clearing = 1'b1;
        @(negedge clk);
        cycles = 0;
        while (!clear_done && cycles < 2000) begin
            @(negedge clk);
            cycles++;
        end
        check(clear_done && cycles >= 512, $sformatf("%s: clearing took %0d cycles", label, cycles));
        clearing = 1'b0;
        @(negedge clk);
        $display("ok   %s: cleared in %0d cycles", label, cycles);
    endtask

    // Plant a word directly in the block, with flipped bits
    task automatic plant(input logic [8:0] crystal, input logic [28:0] word, input logic [35:0] flips);
        dut.memory[crystal] = secded29_encode(word) ^ flips;
    endtask

    logic        ok;
    logic [28:0] value;
    int          waited, longest;
    int          before_corrected, before_uncorrectable;

    initial begin
        for (int c = 0; c < 512; c++) expected[c] = '0;
        idle(4);
        reset = 1'b0;
        idle(4);

        // Clear a block holding old counts
        $display("rate counter: clearing");
        for (int c = 0; c < 512; c++) plant(9'(c), 29'(c * 7 + 3), '0);
        run_clearing("first clearing");
        read_all("after clearing");

        // Increment one crystal in every seed cycle, 4 and 5 cycles apart,
        // then two crystals in turn and in pairs
        $display("rate counter: increments in every seed cycle");
        for (int i = 0; i < 40; i++) increment_next(9'd5);
        for (int i = 0; i < 40; i++) increment_next(9'(10 + i % 2));
        for (int i = 0; i < 40; i++) increment_next(9'(20 + (i / 2) % 2));
        idle(8);
        for (int c = 0; c < 32; c++) begin
            host_read(9'(c), ok, value, waited);
            check(ok && value == expected[c],
                  $sformatf("seed cycles: crystal %0d read %h (ok %0b), expected %h", c, value, ok, expected[c]));
        end
        $display("ok   seed cycles: crystals 0 to 31 read as expected, crystal 5 at %0d, crystal 10 at %0d",
                 expected[5], expected[10]);

        // Random increments, half of them on the word being scrubbed, with
        // host reads of incremented crystals in between. Each read must
        // answer exactly the increments issued before it.
        $display("rate counter: random increments against the scrub and the host reads");
        before_corrected = corrected_total;
        longest = 0;
        for (int round = 0; round < 150; round++) begin
            repeat (24) begin
                while (slice_cycle != 4'd4 && slice_cycle != 4'd8) @(negedge clk);
                seed_valid   = $urandom_range(99) < 80;
                seed_crystal = $urandom_range(1) == 1 ? scrub_address + 9'($urandom_range(1))
                                                  : 9'($urandom_range(300, 303));
                @(negedge clk);
                seed_valid = 1'b0;
            end
            idle($urandom_range(8));
            fork
                host_read(9'($urandom_range(300, 303)), ok, value, waited);
                seed_slices(2, 90, 9'd300, 9'd303);
            join
            longest = waited > longest ? waited : longest;
            check(ok && value == read_expected,
                  $sformatf("read during increments: crystal %0d read %h, expected %h", host_crystal, value,
                            read_expected));
        end
        idle(8);
        check(corrected_total == before_corrected && uncorrectable_total == 0,
              $sformatf("random increments: %0d corrections and %0d uncorrectable words on clean words",
                        corrected_total - before_corrected, uncorrectable_total));
        check(longest <= 13, $sformatf("host read answered after up to %0d cycles", longest));
        read_all("random increments");
        $display("ok   host reads during increments: 150 exact answers, the slowest after %0d cycles", longest);

        // Saturate one word and carry the lost bit of another
        $display("rate counter: saturation");
        plant(9'd100, {1'b0, COUNT_MAX - 28'd2}, '0);
        expected[100] = {1'b0, COUNT_MAX - 28'd2};
        plant(9'd101, {1'b1, 28'd5}, '0);
        expected[101] = {1'b1, 28'd5};
        for (int i = 0; i < 4; i++) increment_next(9'd100);
        increment_next(9'd101);
        idle(8);
        host_read(9'd100, ok, value, waited);
        check(ok && value == {1'b0, COUNT_MAX}, $sformatf("saturation: read %h", value));
        host_read(9'd101, ok, value, waited);
        check(ok && value == {1'b1, 28'd6}, $sformatf("lost bit kept: read %h", value));
        $display("ok   saturation: read %h after four increments from 2^28 - 3", {1'b0, COUNT_MAX});

        // Flip one bit in eight words, data and check bits, and let the scrub
        // repair them within one pass
        $display("rate counter: scrub correction");
        idle(8);
        before_corrected = corrected_total;
        for (int k = 0; k < 8; k++) begin
            int crystal;
            crystal = 64 + 37 * k;
            plant(9'(crystal), expected[crystal], 36'(1) << (k * 5));
        end
        idle(SCRUB_PASS + 16);
        check(corrected_total - before_corrected == 8,
              $sformatf("scrub: %0d corrections for 8 upset words", corrected_total - before_corrected));
        for (int k = 0; k < 8; k++) begin
            int crystal;
            crystal = 64 + 37 * k;
            check(dut.memory[crystal] == secded29_encode(expected[crystal]),
                  $sformatf("scrub: word %0d holds %h after the pass", crystal, dut.memory[crystal]));
        end
        check(uncorrectable_total == 0, "scrub: an uncorrectable word was reported");
        $display("ok   scrub: %0d corrections counted in one pass of %0d cycles, words written back clean",
                 corrected_total - before_corrected, SCRUB_PASS);

        // Correct a word found by an increment, once
        before_corrected = corrected_total;
        plant(9'd77, expected[77], 36'(1) << 33);
        increment_next(9'd77);
        increment_next(9'd77);
        idle(8);
        host_read(9'd77, ok, value, waited);
        check(ok && value == expected[77] && corrected_total - before_corrected == 1,
              $sformatf("increment on an upset word: read %h, expected %h, %0d corrections",
                        value, expected[77], corrected_total - before_corrected));

        // Increment an upset word in the cycle after its scrub. Both read the
        // word before either writes it, the error is counted once and the
        // increment is written last.
        $display("rate counter: increment right after the scrub of an upset word");
        before_corrected = corrected_total;
        begin
            logic [8:0] watched;
            watched = scrub_address + 9'd1;
            plant(watched, expected[watched], 36'(1) << 9);
            while (!(scrub_address == watched && slice_cycle == 4'd3)) @(negedge clk);
            @(negedge clk);
            seed_valid   = 1'b1;
            seed_crystal = watched;
            @(negedge clk);
            seed_valid = 1'b0;
            idle(8);
            check(corrected_total - before_corrected == 1,
                  $sformatf("increment after scrub: %0d corrections for one upset word",
                            corrected_total - before_corrected));
            check(dut.memory[watched] == secded29_encode(expected[watched]),
                  $sformatf("increment after scrub: word %0d holds %h, expected the count %h", watched,
                            dut.memory[watched], expected[watched]));
        end
        $display("ok   increment after scrub: one correction, the increment kept");

        // The same for a host read of an upset word
        before_corrected = corrected_total;
        plant(9'd150, expected[150], 36'(1) << 20);
        while (slice_cycle != 4'd0) @(negedge clk);
        fork
            host_read(9'd150, ok, value, waited);
            increment_next(9'd150);
        join
        idle(8);
        check(ok && value == read_expected && value + 29'd1 == expected[150],
              $sformatf("increment after read: read %h, expected %h before the increment", value, read_expected));
        check(corrected_total - before_corrected == 1,
              $sformatf("increment after read: %0d corrections for one upset word", corrected_total - before_corrected));
        check(dut.memory[150] == secded29_encode(expected[150]),
              $sformatf("increment after read: word 150 holds %h", dut.memory[150]));
        $display("ok   increment after read: one correction, the read answered the count before the increment");

        // Two flipped bits: count zero with the lost bit set, counted once
        $display("rate counter: uncorrectable words");
        before_uncorrectable = uncorrectable_total;
        plant(9'd200, {1'b0, 28'd37}, 36'h0000_0_0011);
        expected[200] = {1'b1, 28'd0};
        host_read(9'd200, ok, value, waited);
        check(ok && value == {1'b1, 28'd0}, $sformatf("uncorrectable on read: read %h", value));
        plant(9'd201, {1'b0, 28'd99}, 36'h2_0000_0001);
        expected[201] = {1'b1, 28'd0};
        increment_next(9'd201);
        increment_next(9'd201);
        idle(2);
        expected[201] = {1'b1, 28'd1};
        plant(9'd202, {1'b0, 28'd12}, 36'h0_0300_0000);
        expected[202] = {1'b1, 28'd0};
        idle(SCRUB_PASS + 16);
        check(uncorrectable_total - before_uncorrectable == 3,
              $sformatf("uncorrectable: %0d counted for 3 words", uncorrectable_total - before_uncorrectable));
        for (int c = 200; c < 203; c++) begin
            host_read(9'(c), ok, value, waited);
            check(ok && value == expected[c], $sformatf("uncorrectable: crystal %0d read %h, expected %h",
                                                         c, value, expected[c]));
        end
        check(uncorrectable_total - before_uncorrectable == 3, "uncorrectable: a lost word was counted again");
        $display("ok   uncorrectable: three words read as lost with count 0 plus later increments");

        // A host read that arrives in the read slot waits for the next one
        while (slice_cycle != 4'd3) @(negedge clk);
        host_read(9'd5, ok, value, waited);
        check(ok && value == expected[5] && waited == 13,
              $sformatf("read arriving in the read slot: read %h after %0d cycles", value, waited));
        $display("ok   host read arriving in the read slot answered after %0d cycles", waited);

        // A host crystal that changes after the read is issued is not answered OK
        $display("rate counter: host answer checks");
        host_valid   = 1'b1;
        host_crystal = 9'd5;
        @(negedge clk);
        host_valid = 1'b0;
        while (slice_cycle != 4'd4) @(negedge clk);
        host_crystal = 9'd6;
        while (!answer_valid) @(negedge clk);
        check(!answer_ok && answer_count == '0, $sformatf("changed crystal answered OK with %h", answer_count));
        host_read(9'd5, ok, value, waited);
        check(ok && value == expected[5], $sformatf("read after a refused answer: %h", value));
        $display("ok   host answer: refused when the crystal changed, then read %h", value);

        // Host reads take read slots from the scrub, which then visits its
        // word in the next slot, so a pass still visits every word once
        $display("rate counter: scrub pass with host reads");
        while (!(scrub_address == '0 && slice_cycle == 4'd0)) @(negedge clk);
        scrubs = 0;
        host_reads = 0;
        for (int c = 0; c < 512; c++) scrub_visits[c] = 0;
        while (scrubs < 512) begin
            if ($urandom_range(3) == 0) host_read(9'($urandom_range(511)), ok, value, waited);
            else idle($urandom_range(1, 20));
        end
        begin
            int missed, twice;
            missed = 0;
            twice = 0;
            for (int c = 0; c < 512; c++) begin
                missed += scrub_visits[c] == 0;
                twice += scrub_visits[c] > 1;
            end
            check(missed == 0 && twice == 0 && host_reads > 20,
                  $sformatf("scrub pass: %0d words missed and %0d visited twice around %0d host reads",
                            missed, twice, host_reads));
            $display("ok   scrub pass: every word visited once in 512 scrubs around %0d host reads", host_reads);
        end

        // Start a clearing in the middle of increments: those of the clearing
        // are dropped and counting resumes after it
        $display("rate counter: clearing during increments");
        fork
            seed_slices(200, 90, 9'd0, 9'd8);
            begin
                idle(50);
                run_clearing("clearing during increments");
            end
        join
        idle(8);
        read_all("after the second clearing");

        check(misplaced == 0, $sformatf("%0d operations outside their cycles of the slice", misplaced));
        $display("%0d checks", checks);
        if (errors == 0) $display("PASS tb_rate_counter");
        else $display("FAIL tb_rate_counter: %0d errors", errors);
        $finish;
    end

endmodule
