// Reset synchronizer bench

`timescale 1ns / 1ps

module tb_tmr_reset_sync #(
    parameter int RELEASE_CLOCKS = 3
);

    logic clk = 1'b0;
    bit   clock_on = 1'b1;
    logic reset_async = 1'b0;
    logic reset;

    tmr_reset_sync #(.STAGES(RELEASE_CLOCKS)) dut (.clk, .reset_async, .reset);

    always #5 if (clock_on) clk = ~clk;

    int errors = 0;
    int upsets = 0;
    int releases = 0;
    int model_changes = 0;
    int output_changes = 0;
    int edges_since_release = 0;
    logic expected = 1'b1;
    bit upsets_on = 1'b0;
    int quiet_until = 0;
    int last_copy = 0;

    task automatic fail(input string message);
        if (errors < 10) $display("FAIL tmr_reset_sync at %0t: %s", $time, message);
        errors++;
    endtask

    task automatic flip_chain(input int copy, input int stage);
        case (copy)
            0: dut.chain0[stage] = ~dut.chain0[stage];
            1: dut.chain1[stage] = ~dut.chain1[stage];
            default: dut.chain2[stage] = ~dut.chain2[stage];
        endcase
    endtask

    // Model the release, counted in edges after reset_async falls
    always @(posedge clk or posedge reset_async) begin
        if (reset_async) begin
            edges_since_release <= 0;
            expected <= 1'b1;
        end else begin
            edges_since_release <= edges_since_release + 1;
            expected <= edges_since_release + 1 < RELEASE_CLOCKS;
            if (edges_since_release + 1 == RELEASE_CLOCKS) releases++;
        end
    end

    always @(expected) model_changes++;
    always @(reset) output_changes++;

    // Sample the output between edges
    initial begin
        #0.05;
        forever begin
            if (reset !== expected) fail($sformatf("reset %b, expected %b", reset, expected));
            #0.1;
        end
    end

    // Upset one chain at a time, then wait until it is flushed
    initial begin
        automatic int cycle = 0;
        forever begin
            @(posedge clk);
            cycle++;
            if (upsets_on && $urandom_range(2) == 0) begin
                int copy;
                copy = $urandom_range(2);
                if (copy == last_copy || cycle > quiet_until) begin
                    #(0.1 + $urandom_range(9800) / 1000.0);
                    flip_chain(copy, $urandom_range(RELEASE_CLOCKS - 1));
                    upsets++;
                    last_copy = copy;
                    quiet_until = cycle + RELEASE_CLOCKS + 1;
                    #0.001;
                    if (reset !== expected) fail($sformatf("upset in chain %0d reached reset", copy));
                end
            end
        end
    end

    // Keep both reset edges at least 0.1 ns away from a clock edge
    task automatic pulse_reset(input int max_cycles);
        realtime offset;
        realtime width;
        offset = 0.2 + $urandom_range(9000) / 1000.0;
        width = 10.0 * $urandom_range(max_cycles) + 0.1 + $urandom_range(int'((9.7 - offset) * 1000.0) - 100) / 1000.0;
        @(posedge clk);
        #(offset);
        reset_async = 1'b1;
        #0.01;
        if (reset !== 1'b1) fail("reset not asserted at once");
        #(width - 0.01);
        reset_async = 1'b0;
    endtask

    initial begin
        // Power-up release without any reset_async
        #0.5;
        if (reset !== 1'b1) fail("reset not asserted at power-up");
        repeat (RELEASE_CLOCKS + 2) @(posedge clk);
        if (releases != 1) fail("no release after power-up");

        $display("tmr_reset_sync: %0d stages, asynchronous pulses and releases", RELEASE_CLOCKS);
        for (int i = 0; i < 200; i++) begin
            pulse_reset(4);
            repeat ($urandom_range(8)) @(posedge clk);
        end

        $display("tmr_reset_sync: assertion with the clock stopped");
        @(negedge clk);
        clock_on = 1'b0;
        #20;
        reset_async = 1'b1;
        #0.01;
        if (reset !== 1'b1) fail("reset not asserted with the clock stopped");
        #20;
        reset_async = 1'b0;
        #20;
        clock_on = 1'b1;
        repeat (RELEASE_CLOCKS + 2) @(posedge clk);

        $display("tmr_reset_sync: single upsets, in and out of reset");
        upsets_on = 1'b1;
        for (int i = 0; i < 300; i++) begin
            repeat ($urandom_range(30)) @(posedge clk);
            pulse_reset(3);
        end
        repeat (2000) @(posedge clk);
        upsets_on = 1'b0;
        repeat (RELEASE_CLOCKS + 2) @(posedge clk);

        if (output_changes != model_changes)
            fail($sformatf("reset changed %0d times, expected %0d", output_changes, model_changes));
        $display("tmr_reset_sync: %0d releases, %0d upsets, %0d output changes, %0d errors",
                 releases, upsets, output_changes, errors);
        if (errors == 0 && releases > 400 && upsets > 1000) $display("PASS tb_tmr_reset_sync");
        else $display("FAIL tb_tmr_reset_sync: %0d errors", errors);
        $finish;
    end

endmodule
