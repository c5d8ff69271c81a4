// Pulse crossing bench

`timescale 1ps / 1fs

module tb_cdc_pulse;

    realtime src_period = 8000.0;
    realtime dst_period = 11111.111;
    int seed = 1;

    logic src_clk = 1'b0;
    logic dst_clk = 1'b0;
    logic src_reset = 1'b1;
    logic dst_reset = 1'b1;
    logic src_pulse = 1'b0;
    logic src_ready;
    logic dst_pulse;

    cdc_pulse dut (.*);

    initial begin
        void'($value$plusargs("src_period=%f", src_period));
        void'($value$plusargs("dst_period=%f", dst_period));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        forever #(src_period / 2.0) src_clk = ~src_clk;
    end

    initial begin
        #(dst_period / 5.0);
        forever #(dst_period / 2.0) dst_clk = ~dst_clk;
    end

    int errors = 0;
    int offered = 0;
    int accepted = 0;
    int delivered = 0;
    int pending = 0;
    int maybe = 0;
    int pulse_percent = 20;
    bit hold_source = 1'b0;
    bit disturbed = 1'b1;
    bit closed_seen = 1'b0;
    realtime pending_since;
    realtime src_reset_since = -1.0;
    realtime dst_reset_since = -1.0;

    task automatic fail(input string message);
        if (errors < 12) $display("FAIL cdc_pulse at %0t ps: %s", $realtime, message);
        errors++;
    endtask

    always @(posedge src_clk) begin
        if (src_reset && src_reset_since < 0.0) src_reset_since = $realtime;
        if (!src_reset) src_reset_since = -1.0;
    end

    always @(posedge dst_clk) begin
        if (dst_reset && dst_reset_since < 0.0) dst_reset_since = $realtime;
        if (!dst_reset) dst_reset_since = -1.0;
    end

    // Source, pulsing also while src_ready is low
    always @(posedge src_clk) begin
        if (src_ready && src_reset) fail("src_ready high in a cycle with src_reset");
        if (src_ready && dst_reset_since >= 0.0 && $realtime > dst_reset_since + dst_period + 3.0 * src_period + 1.0)
            fail("src_ready high while the destination is held in reset");

        // Pulses from before the round are gone once the port reopens
        // src_ready is also low with 15 pulses waiting, so a closed port is
        // only taken from a cycle in which the queue cannot be full.
        if (disturbed && !src_ready && (src_reset || pending + maybe < 15)) closed_seen = 1'b1;
        if (disturbed && closed_seen && src_ready && !src_reset && !dst_reset) begin
            disturbed = 1'b0;
            closed_seen = 1'b0;
            maybe = 0;
        end

        if (src_pulse) offered++;
        if (src_pulse && src_ready) begin
            accepted++;
            if (disturbed) begin
                maybe++;
            end else begin
                if (pending == 0) pending_since = $realtime;
                pending++;
            end
        end
        if (pending > 0 && $realtime - pending_since > 40.0 * (src_period + dst_period))
            fail($sformatf("%0d pulses not delivered", pending));

        src_pulse <= !hold_source && (src_reset || dst_reset || $urandom_range(99) < pulse_percent);
    end

    // Destination
    always @(posedge dst_clk) begin
        if (dst_pulse && dst_reset) fail("dst_pulse high in a cycle with dst_reset");
        if (dst_pulse && src_reset_since >= 0.0 && $realtime > src_reset_since + src_period + 3.0 * dst_period + 1.0)
            fail("dst_pulse high while the source is held in reset");

        if (dst_pulse) begin
            delivered++;
            if (maybe > 0) begin
                maybe--;
            end else if (pending > 0) begin
                pending--;
                pending_since = $realtime;
            end else begin
                fail("pulse delivered that was never accepted, or twice");
            end
        end
    end

    task automatic wait_both(input int cycles);
        #((src_period > dst_period ? src_period : dst_period) * cycles);
    endtask

    task automatic reset_source(input int cycles);
        @(posedge src_clk);
        #1 src_reset = 1'b1;
        repeat (cycles) @(posedge src_clk);
        #1 src_reset = 1'b0;
    endtask

    task automatic reset_destination(input int cycles);
        @(posedge dst_clk);
        #1 dst_reset = 1'b1;
        repeat (cycles) @(posedge dst_clk);
        #1 dst_reset = 1'b0;
    endtask

    // The port must close and reopen within twice the documented six clocks
    task automatic settle();
        #(12.0 * (src_period + dst_period));
        if (disturbed) fail("src_ready did not close and reopen around the reset");
        disturbed = 1'b0;
    endtask

    task automatic check_drained(input string where);
        hold_source = 1'b1;
        wait_both(400);
        if (pending != 0) fail($sformatf("%0d pulses lost %s", pending, where));
        pending = 0;
        maybe = 0;
        hold_source = 1'b0;
    endtask

    initial begin
        #1;
        $display("cdc_pulse: source period %0.3f ns, destination period %0.3f ns", src_period / 1000.0, dst_period / 1000.0);
        fork
            reset_source(3);
            reset_destination(3);
        join
        settle();

        $display("cdc_pulse: random pulses");
        for (int phase = 0; phase < 8; phase++) begin
            pulse_percent = phase % 2 == 0 ? 100 : $urandom_range(2, 60);
            wait_both(2000);
        end
        check_drained("in random traffic");

        $display("cdc_pulse: resets of each side between pulses");
        for (int round = 0; round < 80; round++) begin
            bit source_reset;
            source_reset = round % 4 == 0 || round % 4 == 2 || round % 8 == 3;
            pulse_percent = source_reset ? $urandom_range(10, 100) : $urandom_range(2, 10);
            wait_both($urandom_range(3, 200));

            // Let the queue run down before a destination reset
            if (!source_reset) begin
                hold_source = 1'b1;
                for (int guard = 0; guard < 400 && pending + maybe > 4; guard++) wait_both(1);
                hold_source = 1'b0;
            end
            disturbed = 1'b1;
            maybe += pending;
            pending = 0;
            case (round % 4)
                0: reset_source($urandom_range(1, 5));
                1: reset_destination($urandom_range(1, 5));
                2: fork
                    reset_source($urandom_range(1, 12));
                    reset_destination($urandom_range(1, 12));
                join
                default: if (round % 8 == 3) reset_source(150); else reset_destination(150);
            endcase
            settle();
            if (round % 10 == 9) check_drained("after a reset");
        end
        check_drained("at the end");

        $display("cdc_pulse: %0d offered, %0d accepted, %0d delivered, %0d errors", offered, accepted, delivered, errors);
        if (errors == 0 && delivered > 2000 && offered > accepted) $display("PASS tb_cdc_pulse");
        else $display("FAIL tb_cdc_pulse: %0d errors", errors);
        $finish;
    end

endmodule
