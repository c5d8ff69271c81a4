// Register bridge bench

`timescale 1ps / 1fs

module tb_reg_bridge;

    localparam int ADDR_BITS = 16;
    localparam int TIMEOUT = 64;
    localparam int LATE_MARGIN = 8;
    localparam int MAX_REQUESTS = 8192;

    realtime sys_period = 8000.0;
    realtime target_period = 11111.111;
    int seed = 1;
    string scenario = "";

    logic sys_clk = 1'b0;
    logic target_clk = 1'b0;
    bit   target_clock_on = 1'b1;
    logic sys_reset = 1'b1;
    logic target_reset = 1'b1;

    logic                 req_valid = 1'b0;
    logic                 req_write = 1'b0;
    logic [ADDR_BITS-1:0] req_address = '0;
    logic [31:0]          req_wdata = '0;
    logic                 resp_valid;
    logic [31:0]          resp_rdata;
    logic                 resp_busy;
    logic                 target_valid;
    logic                 target_write;
    logic [ADDR_BITS-1:0] target_address;
    logic [31:0]          target_wdata;
    logic                 target_done = 1'b0;
    logic [31:0]          target_rdata = '0;

    reg_bridge #(.ADDR_BITS(ADDR_BITS), .TIMEOUT(TIMEOUT)) dut (.*);

    initial begin
        void'($value$plusargs("sys_period=%f", sys_period));
        void'($value$plusargs("target_period=%f", target_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("scenario=%s", scenario));
        void'($urandom(seed));
        forever #(sys_period / 2.0) sys_clk = ~sys_clk;
    end

    initial begin
        #(target_period / 3.0);
        forever begin
            #(target_period / 2.0);
            if (target_clock_on || target_clk) target_clk = ~target_clk;
        end
    end

    int errors = 0;
    int ok_answers = 0;
    int busy_answers = 0;
    int ignored_offers = 0;

    task automatic fail(input string message);
        if (errors < 12) $display("FAIL reg_bridge at %0t ps: %s", $realtime, message);
        errors++;
    endtask

    // Requests, numbered from 1
    bit                   request_write[MAX_REQUESTS];
    logic [ADDR_BITS-1:0] request_address[MAX_REQUESTS];
    logic [31:0]          request_wdata[MAX_REQUESTS];
    int                   seen_at_target[MAX_REQUESTS];
    logic [31:0]          target_answer[MAX_REQUESTS];

    int  next_id = 1;
    int  outstanding = 0;
    int  outstanding_age = 0;
    bit  outstanding_disturbed = 1'b0;
    bit  disturbed = 1'b1;
    bit  traffic_on = 1'b0;
    int  gap = 0;
    bit  force_next = 1'b0;
    bit  force_read = 1'b0;
    logic [ADDR_BITS-1:0] force_address;
    logic [ADDR_BITS-1:0] previous_address = '0;

    function automatic logic [31:0] initial_value(input logic [ADDR_BITS-1:0] address);
        return 32'(address) * 32'h0101_7A3B ^ 32'hC0DE_0000;
    endfunction

    function automatic logic [ADDR_BITS-1:0] pick_address();
        logic [ADDR_BITS-1:0] address;
        do address = $urandom_range(3) == 0 ? 16'h4000 | (ADDR_BITS'($urandom) & 16'h3FFF) : ADDR_BITS'($urandom_range(31));
        while (address == previous_address);
        return address;
    endfunction

    // Host side
    always @(posedge sys_clk) begin
        if (resp_valid && sys_reset) fail("resp_valid high in a cycle with sys_reset");

        // Take a request offered while nothing is outstanding
        if (req_valid && outstanding == 0 && !sys_reset) begin
            outstanding = next_id;
            outstanding_age = 0;
            outstanding_disturbed = disturbed;
            request_write[next_id] = req_write;
            request_address[next_id] = req_address;
            request_wdata[next_id] = req_wdata;
            seen_at_target[next_id] = 0;
            next_id++;
        end else if (req_valid) begin
            ignored_offers++;
        end

        if (outstanding != 0) outstanding_age++;
        if (resp_valid) begin
            if (outstanding == 0) begin
                fail("answer with no access outstanding");
            end else if (resp_busy) begin
                busy_answers++;
                if (!outstanding_disturbed) fail($sformatf("access %0d answered busy in normal operation", outstanding));
                if (resp_rdata !== 32'h0) fail("busy answer with non-zero data");
                if (outstanding_age < TIMEOUT) fail($sformatf("busy answer after %0d cycles, busy_before the timeout", outstanding_age));
                if (seen_at_target[outstanding] > 1) fail("busy access carried out twice");
            end else begin
                ok_answers++;
                if (seen_at_target[outstanding] != 1)
                    fail($sformatf("access %0d answered OK but seen %0d times by the target", outstanding, seen_at_target[outstanding]));
                else if (!request_write[outstanding] && resp_rdata !== target_answer[outstanding])
                    fail($sformatf("read %0d of %h answered %h, target gave %h", outstanding, request_address[outstanding],
                                   resp_rdata, target_answer[outstanding]));
            end
            outstanding = 0;
        end
        if (outstanding != 0 && outstanding_age == TIMEOUT + LATE_MARGIN)
            fail($sformatf("access %0d not answered within %0d cycles", outstanding, TIMEOUT + LATE_MARGIN));

        // Offer a new request, or junk that must be ignored while one is outstanding
        req_valid <= 1'b0;
        if (outstanding == 0 && !resp_valid && (force_next || (traffic_on && gap == 0))) begin
            logic [ADDR_BITS-1:0] address;
            address = force_next ? force_address : pick_address();
            previous_address = address;
            req_valid <= 1'b1;
            req_write <= force_next ? !force_read : $urandom_range(1) == 1;
            req_address <= address;
            req_wdata <= {16'(next_id), 16'($urandom)};
            force_next = 1'b0;
            gap = $urandom_range(3) == 0 ? $urandom_range(1, 5) : 0;
        end else if (outstanding != 0 && outstanding_age <= 2 && $urandom_range(1) == 1) begin
            req_valid <= 1'b1;
            req_write <= 1'b1;
            req_address <= 16'hF000 | 16'($urandom_range(4095));
            req_wdata <= $urandom;
        end else if (gap > 0) begin
            gap--;
        end
    end

    // Target, answering in order after a short or a long wait
    int   queue_id[$];
    int   queue_wait[$];
    int   late_wait = 0;
    bit   drop_next = 1'b0;
    bit   hold_answers = 1'b0;
    int   last_target_id = 0;
    int   late_behind_newer = 0;
    logic [31:0] memory[logic [ADDR_BITS-1:0]];

    always @(posedge target_clk) begin
        target_done <= 1'b0;
        if (target_valid && target_reset) fail("target_valid high in a cycle with target_reset");

        if (target_valid && !target_reset) begin
            int id;
            id = 0;
            for (int candidate = last_target_id + 1; candidate < next_id; candidate++) begin
                if (request_write[candidate] == target_write && request_address[candidate] == target_address
                        && (!target_write || request_wdata[candidate] == target_wdata)) begin
                    id = candidate;
                    break;
                end
            end
            if (id == 0) begin
                fail($sformatf("target access %b %h %h matches no request sent since %0d",
                               target_write, target_address, target_wdata, last_target_id));
            end else begin
                last_target_id = id;
                seen_at_target[id]++;
                if (!memory.exists(target_address)) memory[target_address] = initial_value(target_address);
                target_answer[id] = target_write ? 32'h0 : memory[target_address];
                if (target_write) memory[target_address] = target_wdata;
                if (drop_next) begin
                    drop_next = 1'b0;
                end else begin
                    queue_id.push_back(id);
                    queue_wait.push_back(late_wait > 0 ? late_wait : $urandom_range(0, 5));
                end
                late_wait = 0;
            end
        end

        if (target_reset) begin
            queue_id.delete();
            queue_wait.delete();
        end else if (queue_id.size() > 0 && !hold_answers) begin
            if (queue_wait[0] == 0) begin
                if (next_id - 1 > queue_id[0] && !request_write[queue_id[0]]) late_behind_newer++;
                target_done <= 1'b1;
                target_rdata <= target_answer[queue_id[0]];
                void'(queue_id.pop_front());
                void'(queue_wait.pop_front());
            end else begin
                queue_wait[0]--;
            end
        end
    end

    task automatic sys_cycles(input int cycles);
        repeat (cycles) @(posedge sys_clk);
    endtask

    task automatic wait_idle();
        int guard;
        guard = 0;
        while ((outstanding != 0 || req_valid || force_next) && guard < 4 * TIMEOUT) begin
            @(posedge sys_clk);
            guard++;
        end
        #1;
    endtask

    // Issue one request from the scenario and wait for its answer
    // Each such request gets an address of its own, so that a target access
    // carried out late can always be told from a newer one.
    logic [ADDR_BITS-1:0] scenario_address = 16'h1000;

    function automatic logic [ADDR_BITS-1:0] new_address();
        scenario_address++;
        return scenario_address;
    endfunction

    task automatic access(input bit write);
        wait_idle();
        force_read = !write;
        force_address = new_address();
        force_next = 1'b1;
        @(posedge sys_clk);
        wait_idle();
    endtask

    task automatic access_no_wait(input bit write);
        wait_idle();
        force_read = !write;
        force_address = new_address();
        force_next = 1'b1;
        @(posedge sys_clk);
        #1;
    endtask

    task automatic settle();
        traffic_on = 1'b0;
        wait_idle();
        sys_cycles(4 * TIMEOUT);
        disturbed = 1'b0;
        outstanding_disturbed = 1'b0;
    endtask

    task automatic normal_traffic(input int cycles);
        traffic_on = 1'b1;
        sys_cycles(cycles);
        traffic_on = 1'b0;
        wait_idle();
    endtask

    task automatic disturb();
        disturbed = 1'b1;
        outstanding_disturbed = 1'b1;
    endtask


    // Late answer of a timed-out read while the next read is outstanding
    // Read A is answered 30 target cycles after it reaches the target, so it times out
    // either behind a stopped target clock (late_stopped) or in a slow target
    // (late_running), and read B follows once the crossing is active again. The target
    // answers A while B is outstanding, and B must then get its own data or busy.
    task automatic late_answer_scenario();
        int held_id;
        int busy_before;
        int rounds;
        int restart_wait;
        int answer_wait;
        realtime stopped_at;
        realtime stop_length;
        bit stopped;

        stopped = scenario == "late_stopped";
        if (!stopped && scenario != "late_running") begin
            fail($sformatf("unknown scenario %s", scenario));
            return;
        end
        rounds = 24;
        busy_before = busy_answers;

        for (int round = 0; round < rounds; round++) begin
            disturb();

            // Send read A with a late answer
            answer_wait = stopped ? 30 : int'(TIMEOUT * sys_period / target_period) + 12 + 2 * (round % 12);
            late_wait = answer_wait;
            access_no_wait(1'b0);
            while (outstanding == 0) @(posedge sys_clk);
            held_id = outstanding;
            while (seen_at_target[held_id] == 0) @(posedge target_clk);

            // Stop the target clock one target cycle later
            if (stopped) begin
                @(posedge target_clk);
                #1 target_clock_on = 1'b0;
                stopped_at = $realtime;
            end

            // Wait for the busy answer of A
            wait_idle();

            // Restart the clock after 1 to 3 us, then send read B
            if (stopped) begin
                stop_length = 1000000.0 + 2000000.0 * (round % 5) / 4.0;
                if ($realtime < stopped_at + stop_length) #(stopped_at + stop_length - $realtime);
                target_clock_on = 1'b1;
                restart_wait = 6 + round % 6;
                repeat (restart_wait) @(posedge target_clk);
            end else begin
                sys_cycles(8 + round % 8);
            end
            $display("reg_bridge: %s round %0d, read %0d answered %0d target cycles late, read %0d follows",
                     scenario, round, held_id, answer_wait, next_id);
            access(1'b0);
            settle();
        end

        $display("reg_bridge: %0d OK, %0d busy, %0d late answers while a newer read was outstanding, %0d errors",
                 ok_answers, busy_answers, late_behind_newer, errors);
        if (busy_answers - busy_before < rounds) fail("a timed-out read was not answered busy");
        if (late_behind_newer < rounds / 4) fail($sformatf("only %0d late answers met a newer read", late_behind_newer));
        if (errors == 0) $display("PASS tb_reg_bridge");
        else $display("FAIL tb_reg_bridge: %0d errors", errors);
    endtask

    initial begin
        int busy_before;
        int held_id;

        #1;
        $display("reg_bridge: sys period %0.3f ns, target period %0.3f ns", sys_period / 1000.0, target_period / 1000.0);
        sys_cycles(4);
        #1 sys_reset = 1'b0;
        @(posedge target_clk);
        #1 target_reset = 1'b0;
        settle();

        if (scenario != "") begin
            late_answer_scenario();
        end else begin
            $display("reg_bridge: reads and writes");
            normal_traffic(6000);
            $display("reg_bridge: %0d OK, %0d busy, %0d errors", ok_answers, busy_answers, errors);

            for (int round = 0; round < 6; round++) begin
                $display("reg_bridge: round %0d, target held in reset", round);
                disturb();
                @(posedge target_clk);
                #1 target_reset = 1'b1;
                busy_before = busy_answers;
                repeat (3) access(round % 2 == 0);
                if (busy_answers - busy_before != 3) fail("access to a target in reset not answered busy");
                @(posedge target_clk);
                #1 target_reset = 1'b0;
                settle();
                access(1'b0);
                normal_traffic(300);

                $display("reg_bridge: round %0d, target clock stopped", round);
                disturb();
                traffic_on = 1'b1;
                sys_cycles($urandom_range(0, 40));
                traffic_on = 1'b0;
                sys_cycles($urandom_range(0, 6));
                target_clock_on = 1'b0;
                wait_idle();
                busy_before = busy_answers;
                access(1'b1);
                access(1'b0);
                if (busy_answers - busy_before != 2) fail("access with the target clock stopped not answered busy");
                sys_cycles($urandom_range(1, 100));
                target_clock_on = 1'b1;
                settle();
                access(1'b0);
                normal_traffic(300);

                $display("reg_bridge: round %0d, clock restarted with an answer due and a new request", round);
                disturb();
                hold_answers = 1'b1;
                access_no_wait(1'b0);
                while (outstanding == 0) @(posedge sys_clk);
                held_id = outstanding;
                while (seen_at_target[held_id] == 0) @(posedge target_clk);
                repeat ($urandom_range(0, 2)) @(posedge target_clk);
                #1 target_clock_on = 1'b0;
                hold_answers = 1'b0;
                wait_idle();
                sys_cycles($urandom_range(1, 20));
                if (queue_wait.size() == 0) fail("held answer lost from the target model");
                else queue_wait[0] = 0;
                force_read = 1'b1;
                force_address = new_address();
                force_next = 1'b1;
                repeat ($urandom_range(0, 3)) @(posedge sys_clk);
                target_clock_on = 1'b1;
                wait_idle();
                settle();
                normal_traffic(300);

                $display("reg_bridge: round %0d, target never answers", round);
                disturb();
                drop_next = 1'b1;
                busy_before = busy_answers;
                access(1'b0);
                if (busy_answers - busy_before != 1) fail("unanswered access not answered busy");
                repeat (16 * TIMEOUT) @(posedge target_clk);
                settle();
                normal_traffic(300);

                $display("reg_bridge: round %0d, late answer", round);
                disturb();
                late_wait = int'((TIMEOUT + 10 + 8 * round) * sys_period / target_period);
                busy_before = busy_answers;
                access(1'b0);
                if (busy_answers - busy_before != 1) fail("late answer not turned into a busy answer");
                access(1'b0);
                access(1'b0);
                settle();
                normal_traffic(300);

                $display("reg_bridge: round %0d, host reset in mid-access and an access right after it", round);
                disturb();
                wait_idle();
                force_read = 1'b0;
                force_address = new_address();
                force_next = 1'b1;
                sys_cycles($urandom_range(1, 30));
                #1 sys_reset = 1'b1;
                outstanding = 0;
                force_next = 1'b0;
                sys_cycles($urandom_range(1, 5));
                #1 sys_reset = 1'b0;
                force_read = 1'b1;
                force_address = new_address();
                force_next = 1'b1;
                wait_idle();
                settle();
                normal_traffic(300);

                $display("reg_bridge: round %0d, target reset in mid-access", round);
                disturb();
                traffic_on = 1'b1;
                sys_cycles($urandom_range(1, 30));
                @(posedge target_clk);
                #1 target_reset = 1'b1;
                repeat ($urandom_range(1, 8)) @(posedge target_clk);
                #1 target_reset = 1'b0;
                sys_cycles(100);
                settle();
                normal_traffic(300);
            end

            $display("reg_bridge: %0d OK, %0d busy, %0d ignored offers, %0d errors", ok_answers, busy_answers, ignored_offers, errors);
            if (errors == 0 && ok_answers > 1000 && busy_answers >= 48 && ignored_offers > 100) $display("PASS tb_reg_bridge");
            else $display("FAIL tb_reg_bridge: %0d errors", errors);
        end
        $finish;
    end

endmodule
