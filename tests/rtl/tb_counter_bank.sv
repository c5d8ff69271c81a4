// Counter bank testbench

module tb_counter_bank;

    localparam int PULSES = 64;
    localparam int TOTALS = 7;
    localparam int COUNTERS = PULSES + TOTALS;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        clear = 1'b0;
    logic [63:0] event_pulse = '0;
    logic [5:0]  increment [TOTALS];
    logic        read_request = 1'b0;
    logic [6:0]  read_index = '0;
    logic        read_done;
    logic [31:0] read_value;
    logic        update_valid;
    logic [6:0]  update_index;
    logic [31:0] update_value;
    logic        ecc_corrected, ecc_uncorrectable;

    int errors = 0;
    longint expected [COUNTERS];

    always #5 clk = !clk;

    counter_bank bank (
        .clk, .reset, .clear, .event_pulse, .increment,
        .read_request, .read_index, .read_done, .read_value,
        .update_valid, .update_index, .update_value,
        .ecc_corrected, .ecc_uncorrectable
    );

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic check(input int index, input string label);
        int waited;
        read_index   <= 7'(index);
        read_request <= 1'b1;
        @(posedge clk);
        read_request <= 1'b0;
        waited = 0;
        while (!read_done && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        if (!read_done) begin
            $display("FAIL %s: counter %0d gave no answer", label, index);
            errors++;
        end else if (read_value != 32'(expected[index])) begin
            $display("FAIL %s: counter %0d reads %0d, expected %0d", label, index, read_value, expected[index]);
            errors++;
        end else begin
            $display("ok   %s: counter %0d reads %0d", label, index, read_value);
        end
    endtask

    // Drive every total at its worst-case rate for a number of cycles
    task automatic totals_at_peak(input int cycles, input int burst);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            increment[0] <= 6'd1;
            increment[1] <= 6'd1;
            increment[2] <= cycle < burst ? 6'd63 : 6'd1;
            increment[3] <= 6'd48;
            increment[4] <= 6'd2;
            increment[5] <= 6'd33;
            increment[6] <= 6'd33;
            @(posedge clk);
            expected[PULSES + 0] += 1;
            expected[PULSES + 1] += 1;
            expected[PULSES + 2] += cycle < burst ? 63 : 1;
            expected[PULSES + 3] += 48;
            expected[PULSES + 4] += 2;
            expected[PULSES + 5] += 33;
            expected[PULSES + 6] += 33;
        end
        for (int t = 0; t < TOTALS; t++) increment[t] <= '0;
    endtask

    initial begin
        for (int t = 0; t < TOTALS; t++) increment[t] = '0;
        for (int c = 0; c < COUNTERS; c++) expected[c] = 0;

        // Start from a reset and let the clearing round finish
        $display("counter bank: reset and clearing round");
        idle(4);
        reset <= 1'b0;
        idle(300);
        check(0, "after first reset");

        // Count a few events on the first sector counter
        $display("counter bank: events on counter 0");
        repeat (3) begin
            event_pulse[0] <= 1'b1;
            @(posedge clk);
            event_pulse[0] <= 1'b0;
            idle(3);
            expected[0] += 1;
        end
        idle(300);
        check(0, "before engine reset");

        // Reset in mid-count and read in the first cycle after the reset ends
        $display("counter bank: engine reset, read in the first cycle after it");
        reset <= 1'b1;
        idle(3);
        reset <= 1'b0;
        for (int c = 0; c < COUNTERS; c++) expected[c] = 0;
        check(0, "first cycle after reset");
        idle(300);
        check(0, "one round after reset");
        check(5, "other sector counter after reset");

        // Counting resumes from zero
        repeat (5) begin
            event_pulse[0] <= 1'b1;
            @(posedge clk);
            event_pulse[0] <= 1'b0;
            idle(2);
            expected[0] += 1;
        end
        idle(300);
        check(0, "events after reset");

        // Reset at every phase of the round and for one to three cycles,
        // with events pending on every counter
        $display("counter bank: engine reset at every phase of the round");
        for (int phase = 0; phase < 128; phase++) begin
            event_pulse <= '1;
            for (int t = 0; t < TOTALS; t++) increment[t] <= 6'd5;
            idle(150 + phase);
            event_pulse <= '0;
            for (int t = 0; t < TOTALS; t++) increment[t] <= '0;
            reset <= 1'b1;
            idle(1 + phase % 3);
            reset <= 1'b0;
            for (int c = 0; c < COUNTERS; c++) expected[c] = 0;
            check(phase % COUNTERS, "first cycle after reset");
            idle(260);
            check((3 * phase + 1) % COUNTERS, "one round after reset");
        end

        // Every total at its peak rate, with a burst of 630 pair FIFO drops
        $display("counter bank: totals at their worst-case rates");
        totals_at_peak(400, 10);
        idle(300);
        for (int t = 0; t < TOTALS; t++) check(PULSES + t, "total at peak");

        if (errors == 0) $display("PASS tb_counter_bank");
        else $display("FAIL tb_counter_bank: %0d errors", errors);
        $finish;
    end

endmodule
