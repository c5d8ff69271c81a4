// Triplicated register bench

`timescale 1ns / 1ps

module tmr_reg_check #(
    parameter int WIDTH = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0,
    parameter int SEED = 1
) (
    input logic clk
);

    logic             reset = 1'b0;
    logic             enable = 1'b0;
    logic [WIDTH-1:0] d = '0;
    logic [WIDTH-1:0] q;
    logic [WIDTH-1:0] expected = RESET_VALUE;

    tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) dut (.clk, .reset, .enable, .d, .q);

    int errors = 0;
    int upsets = 0;
    int cycles = 0;
    bit upsets_on = 1'b0;
    bit stimulus_on = 1'b0;
    int seed = SEED;

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH+31:0] word;
        for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
        return word[WIDTH-1:0];
    endfunction

    task automatic fail(input string message);
        if (errors < 10) $display("FAIL tmr_reg WIDTH=%0d at %0t: %s", WIDTH, $time, message);
        errors++;
    endtask

    function automatic logic [WIDTH-1:0] read_copy(input int copy);
        case (copy)
            0: return dut.copy0;
            1: return dut.copy1;
            default: return dut.copy2;
        endcase
    endfunction

    task automatic flip_copy(input int copy, input logic [WIDTH-1:0] mask);
        case (copy)
            0: dut.copy0 = dut.copy0 ^ mask;
            1: dut.copy1 = dut.copy1 ^ mask;
            default: dut.copy2 = dut.copy2 ^ mask;
        endcase
    endtask

    // Track the register contents
    always @(posedge clk) begin
        cycles++;
        if (reset) expected <= RESET_VALUE;
        else if (enable) expected <= d;
    end

    // Drive random inputs between edges
    always @(negedge clk) begin
        if (stimulus_on) begin
            reset  <= $urandom_range(99) < 4;
            enable <= $urandom_range(99) < 30;
            d      <= random_word();
        end
    end

    // Sample q between edges, never on one
    initial begin
        #0.05;
        forever begin
            if (q !== expected) fail($sformatf("q %h, expected %h", q, expected));
            #0.1;
        end
    end

    // Check the repair just after each edge
    always @(posedge clk) begin
        #0.02;
        if (upsets_on && (dut.copy0 !== expected || dut.copy1 !== expected || dut.copy2 !== expected))
            fail($sformatf("copies %h %h %h not repaired to %h", dut.copy0, dut.copy1, dut.copy2, expected));
    end

    // Upset one copy at a random time in about half of the cycles
    initial begin
        void'($urandom(seed));
        forever begin
            @(posedge clk);
            if (upsets_on && $urandom_range(1) == 1) begin
                int copy;
                logic [WIDTH-1:0] mask;
                copy = $urandom_range(2);
                mask = $urandom_range(3) == 0 ? random_word() | WIDTH'(1) : WIDTH'(1) << $urandom_range(WIDTH - 1);
                #(0.1 + $urandom_range(9800) / 1000.0);
                flip_copy(copy, mask);
                upsets++;
                #0.001;
                if (q !== expected) fail($sformatf("upset in copy %0d (mask %h) reached q", copy, mask));
            end
        end
    end

    task automatic run_random(input int count);
        stimulus_on = 1'b1;
        upsets_on = 1'b1;
        repeat (count) @(posedge clk);
        upsets_on = 1'b0;
        stimulus_on = 1'b0;
        @(negedge clk);
        reset = 1'b0;
        enable = 1'b0;
    endtask

    // Upset two copies at once, which is beyond what the cell masks
    task automatic run_double_upset();
        logic [WIDTH-1:0] mask;
        logic [WIDTH-1:0] previous;
        int first;
        int second;

        repeat (2) @(negedge clk);
        previous = q;

        // Show that different bits in two copies are still masked
        if (WIDTH > 1) begin
            #1.234;
            flip_copy(0, WIDTH'(1));
            flip_copy(2, WIDTH'(2));
            #0.001;
            if (q !== previous) fail("upsets of different bits in two copies reached q");
            @(posedge clk);
            #0.02;
            if (q !== previous || read_copy(0) !== previous || read_copy(2) !== previous)
                fail("upsets of different bits in two copies not repaired");
        end

        // Show that the same bit in two copies wins the vote
        for (int round = 0; round < 6; round++) begin
            @(negedge clk);
            previous = q;
            first = round % 3;
            second = (round + 1) % 3;
            mask = WIDTH'(1) << (round % WIDTH);
            #(0.5 + round);
            flip_copy(first, mask);
            flip_copy(second, mask);
            expected = previous ^ mask;
            #0.001;
            if (q !== (previous ^ mask))
                fail($sformatf("q %h did not follow two upset copies (%0d, %0d) to %h", q, first, second, previous ^ mask));
            @(posedge clk);
            #0.02;
            if (q !== (previous ^ mask) || read_copy(0) !== read_copy(1) || read_copy(1) !== read_copy(2))
                fail("copies did not settle on the majority after a double upset");
        end
        $display("tmr_reg WIDTH=%0d: the same bit upset in two copies passed to q, as documented", WIDTH);
    endtask

    task automatic run();
        // Power-up value previous any reset
        #0.5;
        if (q !== RESET_VALUE) fail($sformatf("power-up q %h, expected %h", q, RESET_VALUE));

        // Load, hold and reset
        @(negedge clk);
        d = ~RESET_VALUE;
        enable = 1'b1;
        @(negedge clk);
        enable = 1'b0;
        d = RESET_VALUE;
        repeat (3) @(negedge clk);
        if (q !== ~RESET_VALUE) fail("value not held with enable low");
        reset = 1'b1;
        enable = 1'b1;
        d = ~RESET_VALUE;
        @(negedge clk);
        if (q !== RESET_VALUE) fail("reset did not override enable");
        reset = 1'b0;
        enable = 1'b0;
        @(negedge clk);

        $display("tmr_reg WIDTH=%0d: random loads and single upsets", WIDTH);
        run_random(20000);
        $display("tmr_reg WIDTH=%0d: %0d cycles, %0d single upsets, %0d errors", WIDTH, cycles, upsets, errors);
        run_double_upset();
    endtask

endmodule

module tb_tmr_reg;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    tmr_reg_check #(.WIDTH(8), .RESET_VALUE(8'hA5), .SEED(11)) byte_reg (.clk);
    tmr_reg_check #(.WIDTH(1), .RESET_VALUE(1'b1), .SEED(12)) bit_reg (.clk);
    tmr_reg_check #(.WIDTH(37), .RESET_VALUE(37'h15_0F0F_3C3C), .SEED(13)) wide_reg (.clk);

    initial begin
        fork
            byte_reg.run();
            bit_reg.run();
            wide_reg.run();
        join
        if (byte_reg.errors + bit_reg.errors + wide_reg.errors == 0
                && byte_reg.upsets > 1000 && bit_reg.upsets > 1000 && wide_reg.upsets > 1000)
            $display("PASS tb_tmr_reg");
        else
            $display("FAIL tb_tmr_reg: %0d errors", byte_reg.errors + bit_reg.errors + wide_reg.errors);
        $finish;
    end

endmodule
