// Request and answer crossing bench

`timescale 1ps / 1fs

module tb_cdc_handshake;

    localparam int WIDTH = 32;
    localparam int ANSWER_WIDTH = 24;

    realtime src_period = 8000.0;
    realtime dst_period = 11111.111;
    int seed = 1;

    logic src_clk = 1'b0;
    logic dst_clk = 1'b0;
    logic src_reset = 1'b1;
    logic dst_reset = 1'b1;

    logic                    src_valid = 1'b0;
    logic                    src_ready;
    logic [WIDTH-1:0]        src_data = '0;
    logic                    src_answer_valid;
    logic [ANSWER_WIDTH-1:0] src_answer;
    logic                    dst_valid;
    logic [WIDTH-1:0]        dst_data;
    logic                    dst_answer_valid;
    logic [ANSWER_WIDTH-1:0] dst_answer;
    logic                    dst_open;

    cdc_handshake #(.WIDTH(WIDTH), .ANSWER_WIDTH(ANSWER_WIDTH)) dut (.*);

    initial begin
        void'($value$plusargs("src_period=%f", src_period));
        void'($value$plusargs("dst_period=%f", dst_period));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        forever #(src_period / 2.0) src_clk = ~src_clk;
    end

    initial begin
        #(dst_period / 3.0);
        forever #(dst_period / 2.0) dst_clk = ~dst_clk;
    end

    int errors = 0;
    int requests = 0;
    int answers = 0;
    int deliveries = 0;
    int spurious = 0;
    int send_percent = 50;
    bit hold_source = 1'b0;
    bit disturbed = 1'b1;
    bit spurious_on = 1'b0;

    task automatic fail(input string message);
        if (errors < 12) $display("FAIL cdc_handshake at %0t ps: %s", $realtime, message);
        errors++;
    endtask

    function automatic logic [ANSWER_WIDTH-1:0] answer_of(input logic [WIDTH-1:0] request);
        return ANSWER_WIDTH'(request * 32'h2545_F491) ^ 24'h5A_C3E1;
    endfunction

    // Requests carry a serial number in the low bits
    localparam int NONE = 0;
    localparam int SURE = 1;
    localparam int MAYBE = 2;

    int next_serial = 1;
    int outstanding = NONE;
    logic [WIDTH-1:0] outstanding_data;
    realtime outstanding_since;
    int last_delivered = 0;
    realtime src_reset_since = -1.0;
    realtime dst_reset_since = -1.0;

    always @(posedge src_clk) begin
        if (src_reset && src_reset_since < 0.0) src_reset_since = $realtime;
        if (!src_reset) src_reset_since = -1.0;
    end

    always @(posedge dst_clk) begin
        if (dst_reset && dst_reset_since < 0.0) dst_reset_since = $realtime;
        if (!dst_reset) dst_reset_since = -1.0;
    end

    // Source side
    always @(posedge src_clk) begin
        if (src_ready && src_reset) fail("src_ready high in a cycle with src_reset");
        if (src_ready && dst_reset_since >= 0.0 && $realtime > dst_reset_since + dst_period + 3.0 * src_period + 1.0)
            fail("src_ready high while the destination is held in reset");

        if (src_answer_valid) begin
            answers++;
            if (outstanding == NONE) fail($sformatf("answer %h with no request outstanding", src_answer));
            else if (src_answer !== answer_of(outstanding_data))
                fail($sformatf("answer %h for request %h, expected %h", src_answer, outstanding_data, answer_of(outstanding_data)));
            outstanding = NONE;
        end else if (src_ready && outstanding == SURE) begin
            fail($sformatf("request %h dropped without an answer", outstanding_data));
            outstanding = NONE;
        end else if (src_ready && outstanding == MAYBE) begin
            outstanding = NONE;
        end

        if (outstanding == SURE && $realtime - outstanding_since > 40.0 * (src_period + dst_period))
            fail($sformatf("request %h not answered", outstanding_data));

        if (src_valid && src_ready) begin
            outstanding = disturbed ? MAYBE : SURE;
            outstanding_data = src_data;
            outstanding_since = $realtime;
            requests++;
            next_serial++;
        end

        // Hold a request until taken, and offer one through every reset
        if (!src_valid || src_ready) begin
            src_valid <= !hold_source && (src_reset || dst_reset || $urandom_range(99) < send_percent);
            src_data <= {WIDTH'($urandom) & 32'hFFF0_0000} | WIDTH'(next_serial);
        end
        if (hold_source && !(src_valid && !src_ready)) src_valid <= 1'b0;
    end

    // Destination side, answering at once or a few clocks later
    bit answer_now = 1'b0;
    int answer_wait = 0;
    bit late_fire = 1'b0;
    bit spurious_fire = 1'b0;
    logic [ANSWER_WIDTH-1:0] late_answer;

    assign dst_answer_valid = (dst_valid && answer_now) || late_fire || spurious_fire;
    assign dst_answer = dst_valid && answer_now ? answer_of(dst_data) : late_answer;

    always @(posedge dst_clk) begin
        if (dst_valid && dst_reset) fail("dst_valid high in a cycle with dst_reset");
        if (dst_valid && src_reset_since >= 0.0 && $realtime > src_reset_since + src_period + 3.0 * dst_period + 1.0)
            fail("dst_valid high while the source is held in reset");

        if (dst_valid) begin
            int serial;
            serial = int'(dst_data[19:0]);
            deliveries++;
            if (serial <= last_delivered || serial >= next_serial)
                fail($sformatf("request %0d delivered after %0d (next to send %0d)", serial, last_delivered, next_serial));
            last_delivered = serial;
        end

        late_fire <= 1'b0;
        spurious_fire <= 1'b0;
        if (dst_reset) begin
            answer_wait = 0;
        end else if (dst_valid && !answer_now) begin
            answer_wait = $urandom_range(1, 6);
            late_answer <= answer_of(dst_data);
        end else if (answer_wait > 0) begin
            answer_wait--;
            if (answer_wait == 0) late_fire <= 1'b1;
        end else if (spurious_on && $urandom_range(3) == 0) begin
            spurious_fire <= 1'b1;
            late_answer <= ANSWER_WIDTH'($urandom);
            spurious++;
        end
        answer_now <= $urandom_range(2) == 0;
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

    // The port must reopen within twice the documented six clocks of each side
    task automatic settle();
        #(12.0 * (src_period + dst_period));
        @(posedge src_clk);
        #1;
        if (!src_ready && outstanding == NONE && !src_valid)
            fail("src_ready still low 12 clocks after the resets ended");
        disturbed = 1'b0;
    endtask

    initial begin
        #1;
        $display("cdc_handshake: source period %0.3f ns, destination period %0.3f ns", src_period / 1000.0, dst_period / 1000.0);
        fork
            reset_source(4);
            reset_destination(4);
        join
        settle();

        $display("cdc_handshake: random requests");
        for (int phase = 0; phase < 8; phase++) begin
            send_percent = phase % 2 == 0 ? 100 : $urandom_range(5, 90);
            wait_both(2000);
        end

        $display("cdc_handshake: answers without a request are ignored");
        for (int round = 0; round < 10; round++) begin
            hold_source = 1'b1;
            wait_both(60);
            spurious_on = 1'b1;
            wait_both(30);
            spurious_on = 1'b0;
            wait_both(20);
            hold_source = 1'b0;
            wait_both(100);
        end

        $display("cdc_handshake: resets of each side in mid-request");
        for (int round = 0; round < 80; round++) begin
            send_percent = $urandom_range(30, 100);
            wait_both($urandom_range(3, 200));
            disturbed = 1'b1;
            if (outstanding == SURE) outstanding = MAYBE;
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
        end

        send_percent = 100;
        wait_both(500);
        hold_source = 1'b1;
        wait_both(100);
        if (outstanding != NONE) fail("last request not answered");

        $display("cdc_handshake: %0d requests, %0d delivered, %0d answers, %0d ignored answers, %0d errors",
                 requests, deliveries, answers, spurious, errors);
        if (errors == 0 && requests > 2000 && spurious > 50) $display("PASS tb_cdc_handshake");
        else $display("FAIL tb_cdc_handshake: %0d errors", errors);
        $finish;
    end

endmodule
