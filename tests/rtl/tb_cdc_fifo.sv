// Asynchronous FIFO bench

`timescale 1ps / 1fs

module cdc_fifo_check #(
    parameter int WIDTH = 40,
    parameter int ADDR_BITS = 2,
    parameter bit BINARY_POINTER = 1'b1,
    parameter bit OUTPUT_REGISTER = 1'b0,
    parameter bit SHARED_BRIDGE = 1'b0
) (
    input logic    wr_clk,
    input logic    rd_clk,
    input logic    wr_reset,
    input logic    rd_reset,
    input int      wr_percent,
    input int      rd_percent,
    input bit      writer_idle,
    input realtime wr_period,
    input realtime rd_period
);

    localparam int CAPACITY = (1 << ADDR_BITS) + 1 + int'(OUTPUT_REGISTER);

    logic             wr_valid = 1'b0;
    logic             wr_ready;
    logic [WIDTH-1:0] wr_data = '0;
    logic             rd_valid;
    logic             rd_ready = 1'b0;
    logic [WIDTH-1:0] rd_data;
    logic             wr_active;
    logic             rd_active;

    logic shared_wr_active;
    logic shared_wr_clear;
    logic shared_rd_active;
    logic shared_rd_clear;

    // Run the reset handshake outside the FIFO, as a link side does
    cdc_reset_bridge bridge (
        .a_clk(wr_clk), .a_reset(wr_reset), .a_active(shared_wr_active), .a_clear(shared_wr_clear),
        .b_clk(rd_clk), .b_reset(rd_reset), .b_active(shared_rd_active), .b_clear(shared_rd_clear)
    );

    cdc_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .BINARY_POINTER(BINARY_POINTER),
               .OUTPUT_REGISTER(OUTPUT_REGISTER), .SHARED_BRIDGE(SHARED_BRIDGE)) dut (
        .wr_clk, .wr_reset, .wr_valid, .wr_ready, .wr_data,
        .rd_clk, .rd_reset, .rd_valid, .rd_ready, .rd_data,
        .wr_active, .rd_active,
        .shared_wr_active, .shared_wr_clear, .shared_rd_active, .shared_rd_clear
    );

    int errors = 0;
    int written = 0;
    int read_count = 0;
    int write_rounds = 0;
    int read_rounds = 0;

    // Write side state, words are numbered from 0 across rounds
    int next_word = 0;
    int write_epoch = 0;
    int epoch_of[int];
    int first_word_of[int];
    bit wr_active_seen = 1'b0;
    realtime rd_reset_since = -1.0;

    // Read side state
    int last_word = -1;
    int read_epoch = 0;
    bit round_seen = 1'b0;
    bit rd_active_seen = 1'b0;
    realtime wr_reset_since = -1.0;
    logic [WIDTH-1:0] held_data;
    bit held = 1'b0;
    bit quiet = 1'b0;

    task automatic fail(input string message);
        if (errors < 12)
            $display("FAIL cdc_fifo ADDR_BITS=%0d BINARY_POINTER=%0d OUTPUT_REGISTER=%0d SHARED_BRIDGE=%0d at %0t ps: %s",
                     ADDR_BITS, BINARY_POINTER, OUTPUT_REGISTER, SHARED_BRIDGE, $realtime, message);
        errors++;
    endtask

    function automatic logic [WIDTH-1:0] make_word(input int number);
        logic [63:0] hash;
        logic [WIDTH+63:0] word;
        hash = 64'(number) * 64'h9E37_79B9_7F4A_7C15;
        word = {hash, hash[63:32] ^ 32'(number)};
        word[31:0] = 32'(number);
        return word[WIDTH-1:0];
    endfunction

    // Write side
    always @(posedge wr_clk) begin
        if (wr_ready && !wr_active) fail("wr_ready high while wr_active is low");
        if (wr_ready && wr_reset) fail("wr_ready high in a cycle with wr_reset");
        if (wr_ready && rd_reset_since >= 0.0 && $realtime > rd_reset_since + rd_period + 3.0 * wr_period + 1.0)
            fail("wr_ready high while the read side is held in reset");

        // Start a new epoch when the side enters a reset round
        if (wr_active_seen && !wr_active) begin
            write_epoch++;
            write_rounds++;
        end
        wr_active_seen = wr_active;

        if (wr_valid && wr_ready) begin
            if (!first_word_of.exists(write_epoch)) first_word_of[write_epoch] = next_word;
            epoch_of[next_word] = write_epoch;
            next_word++;
            written++;
        end

        // Present a word, held until taken, and always one through a reset
        if (writer_idle) begin
            wr_valid <= 1'b0;
        end else if (!wr_valid || wr_ready) begin
            wr_valid <= wr_reset || rd_reset || $urandom_range(99) < wr_percent;
        end
        wr_data <= make_word(next_word);
    end

    // Track how long each side has been in reset, in the other domain's view
    always @(posedge rd_clk) begin
        if (rd_reset && rd_reset_since < 0.0) rd_reset_since = $realtime;
        if (!rd_reset) rd_reset_since = -1.0;
    end

    always @(posedge wr_clk) begin
        if (wr_reset && wr_reset_since < 0.0) wr_reset_since = $realtime;
        if (!wr_reset) wr_reset_since = -1.0;
    end

    // Read side
    always @(posedge rd_clk) begin
        if (rd_valid && !rd_active) fail("rd_valid high while rd_active is low");
        if (rd_valid && rd_reset) fail("rd_valid high in a cycle with rd_reset");
        if (rd_valid && wr_reset_since >= 0.0 && $realtime > wr_reset_since + wr_period + 3.0 * rd_period + 1.0)
            fail("rd_valid high while the write side is held in reset");

        if (rd_active_seen && !rd_active) begin
            round_seen = 1'b1;
            read_rounds++;
        end
        rd_active_seen = rd_active;

        // A word on offer must stay until taken
        if (held && quiet && (!rd_valid || rd_data !== held_data))
            fail($sformatf("offered word %h withdrawn or changed to %h (rd_valid %b)", held_data, rd_data, rd_valid));

        if (rd_valid && rd_ready) check_word(rd_data);
        held = rd_valid && !rd_ready;
        held_data = rd_data;

        rd_ready <= rd_reset || wr_reset || $urandom_range(99) < rd_percent;
    end

    task automatic check_word(input logic [WIDTH-1:0] data);
        int number;
        int epoch;
        number = int'(data[31:0]);
        read_count++;

        if (number < 0 || number >= next_word || data !== make_word(number)) begin
            fail($sformatf("read %h, which was never written", data));
            return;
        end
        epoch = epoch_of[number];

        if (epoch < read_epoch) begin
            fail($sformatf("word %0d of epoch %0d read again after epoch %0d", number, epoch, read_epoch));
        end else if (epoch == read_epoch) begin
            if (round_seen)
                fail($sformatf("word %0d survived a reset round", number));
            else if (number != last_word + 1)
                fail($sformatf("read word %0d after %0d", number, last_word));
        end else begin
            if (!round_seen)
                fail($sformatf("word %0d of epoch %0d read without a read-side reset round", number, epoch));
            if (number != first_word_of[epoch])
                fail($sformatf("first word after a reset is %0d, expected %0d", number, first_word_of[epoch]));
        end
        read_epoch = epoch;
        last_word = number;
        round_seen = 1'b0;
    endtask

    // Check the contents after a phase of the scenario
    function automatic int occupancy();
        if (epoch_of.exists(last_word) && epoch_of[last_word] == write_epoch) return next_word - last_word - 1;
        if (first_word_of.exists(write_epoch)) return next_word - first_word_of[write_epoch];
        return 0;
    endfunction

    task automatic check_full();
        if (occupancy() != CAPACITY || wr_ready || !rd_valid)
            fail($sformatf("full FIFO holds %0d words (wr_ready %b, rd_valid %b), expected %0d",
                           occupancy(), wr_ready, rd_valid, CAPACITY));
    endtask

    task automatic check_empty();
        if (occupancy() != 0 || rd_valid || !wr_ready)
            fail($sformatf("drained FIFO holds %0d words (rd_valid %b, wr_ready %b)", occupancy(), rd_valid, wr_ready));
    endtask

    task automatic check_nothing_to_read();
        if (rd_valid) fail("a word is offered after a reset with nothing written since");
    endtask

endmodule

module tb_cdc_fifo;

    realtime wr_period = 8000.0;
    realtime rd_period = 11111.111;
    realtime wr_phase = 0.0;
    int seed = 1;

    logic wr_clk = 1'b0;
    logic rd_clk = 1'b0;
    logic wr_reset = 1'b1;
    logic rd_reset = 1'b1;
    int   wr_percent = 0;
    int   rd_percent = 0;
    bit   writer_idle = 1'b0;

    cdc_fifo_check #(.WIDTH(40), .ADDR_BITS(2)) fifo_small (.*);
    cdc_fifo_check #(.WIDTH(20), .ADDR_BITS(4)) fifo_lut (.*);
    cdc_fifo_check #(.WIDTH(56), .ADDR_BITS(9)) fifo_block (.*);
    cdc_fifo_check #(.WIDTH(40), .ADDR_BITS(2), .BINARY_POINTER(1'b0), .OUTPUT_REGISTER(1'b1)) fifo_small_staged (.*);
    cdc_fifo_check #(.WIDTH(56), .ADDR_BITS(9), .BINARY_POINTER(1'b0), .OUTPUT_REGISTER(1'b1),
                     .SHARED_BRIDGE(1'b1)) fifo_block_staged (.*);

    initial begin
        void'($value$plusargs("wr_period=%f", wr_period));
        void'($value$plusargs("rd_period=%f", rd_period));
        void'($value$plusargs("wr_phase=%f", wr_phase));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #(wr_phase);
        forever #(wr_period / 2.0) wr_clk = ~wr_clk;
    end

    initial forever #(rd_period / 2.0) rd_clk = ~rd_clk;

    function automatic int total_errors();
        return fifo_small.errors + fifo_lut.errors + fifo_block.errors
             + fifo_small_staged.errors + fifo_block_staged.errors;
    endfunction

    task automatic wait_both(input int cycles);
        realtime longest;
        longest = wr_period > rd_period ? wr_period : rd_period;
        #(longest * cycles);
    endtask

    task automatic set_quiet(input bit value);
        fifo_small.quiet = value;
        fifo_lut.quiet = value;
        fifo_block.quiet = value;
        fifo_small_staged.quiet = value;
        fifo_block_staged.quiet = value;
    endtask

    // Reset one side for a number of its clocks
    // Drive the resets just after the edge, so that no process at the edge
    // can see the new value early.
    task automatic reset_write(input int cycles);
        @(posedge wr_clk);
        #1 wr_reset = 1'b1;
        repeat (cycles) @(posedge wr_clk);
        #1 wr_reset = 1'b0;
    endtask

    task automatic reset_read(input int cycles);
        @(posedge rd_clk);
        #1 rd_reset = 1'b1;
        repeat (cycles) @(posedge rd_clk);
        #1 rd_reset = 1'b0;
    endtask

    // Both sides must be out of the round within twice the documented six clocks
    task automatic check_reopen();
        #(12.0 * (wr_period + rd_period));
        if (!fifo_small.wr_active || !fifo_small.rd_active || !fifo_lut.wr_active || !fifo_lut.rd_active
                || !fifo_block.wr_active || !fifo_block.rd_active
                || !fifo_small_staged.wr_active || !fifo_small_staged.rd_active
                || !fifo_block_staged.wr_active || !fifo_block_staged.rd_active) begin
            $display("FAIL cdc_fifo at %0t ps: a side is still inactive 12 clocks after the resets ended", $realtime);
            fifo_small.errors++;
        end
    endtask

    task automatic drain();
        writer_idle = 1'b1;
        rd_percent = 100;
        wait_both(2 * 520 + 40);
    endtask

    initial begin
        int kind;

        #1;
        $display("cdc_fifo: write period %0.3f ns, read period %0.3f ns, seed %0d", wr_period / 1000.0, rd_period / 1000.0, seed);

        // Leave the power-up reset
        fork
            reset_write(4);
            reset_read(4);
        join
        check_reopen();
        set_quiet(1'b1);

        $display("cdc_fifo: random traffic");
        for (int phase = 0; phase < 12; phase++) begin
            wr_percent = phase % 4 == 0 ? 100 : $urandom_range(10, 100);
            rd_percent = phase % 4 == 1 ? 100 : $urandom_range(10, 100);
            wait_both(1500);
        end

        $display("cdc_fifo: fill and drain");
        drain();
        writer_idle = 1'b0;
        wr_percent = 100;
        rd_percent = 0;
        wait_both(2 * 520 + 40);
        fifo_small.check_full();
        fifo_lut.check_full();
        fifo_block.check_full();
        fifo_small_staged.check_full();
        fifo_block_staged.check_full();
        drain();
        fifo_small.check_empty();
        fifo_lut.check_empty();
        fifo_block.check_empty();
        fifo_small_staged.check_empty();
        fifo_block_staged.check_empty();
        writer_idle = 1'b0;
        $display("cdc_fifo: %0d words read, %0d errors", fifo_small.read_count + fifo_lut.read_count + fifo_block.read_count
                 + fifo_small_staged.read_count + fifo_block_staged.read_count, total_errors());

        $display("cdc_fifo: resets of each side in mid-traffic");
        for (int round = 0; round < 60; round++) begin
            wr_percent = $urandom_range(20, 100);
            rd_percent = $urandom_range(20, 100);
            kind = round % 6;

            // Fill first in some rounds, so the reset meets a full FIFO
            if (kind == 4) rd_percent = 0;
            wait_both($urandom_range(20, 700));
            set_quiet(1'b0);

            case (kind)
                0, 4: reset_write($urandom_range(1, 6));
                1, 5: reset_read($urandom_range(1, 6));
                2: fork
                    reset_write($urandom_range(1, 20));
                    begin
                        #($urandom_range(0, 5) * rd_period);
                        reset_read($urandom_range(1, 20));
                    end
                join
                default: if (round % 12 == 3) reset_write(200); else reset_read(200);
            endcase
            check_reopen();
            set_quiet(1'b1);
        end

        $display("cdc_fifo: a reset empties both sides");
        for (int round = 0; round < 4; round++) begin
            wr_percent = 100;
            rd_percent = 0;
            wait_both(600);
            writer_idle = 1'b1;
            wait_both(2);
            set_quiet(1'b0);
            if (round % 2 == 0) reset_write(2); else reset_read(2);
            check_reopen();
            rd_percent = 100;
            wait_both(40);
            fifo_small.check_nothing_to_read();
            fifo_lut.check_nothing_to_read();
            fifo_block.check_nothing_to_read();
            fifo_small_staged.check_nothing_to_read();
            fifo_block_staged.check_nothing_to_read();
            set_quiet(1'b1);
            writer_idle = 1'b0;
        end

        $display("cdc_fifo: final drain");
        wr_percent = 70;
        rd_percent = 70;
        wait_both(2000);
        drain();
        fifo_small.check_empty();
        fifo_lut.check_empty();
        fifo_block.check_empty();
        fifo_small_staged.check_empty();
        fifo_block_staged.check_empty();

        $display("cdc_fifo: %0d/%0d/%0d/%0d/%0d words read, write rounds %0d/%0d/%0d/%0d/%0d, read rounds %0d/%0d/%0d/%0d/%0d, %0d errors",
                 fifo_small.read_count, fifo_lut.read_count, fifo_block.read_count,
                 fifo_small_staged.read_count, fifo_block_staged.read_count,
                 fifo_small.write_rounds, fifo_lut.write_rounds, fifo_block.write_rounds,
                 fifo_small_staged.write_rounds, fifo_block_staged.write_rounds,
                 fifo_small.read_rounds, fifo_lut.read_rounds, fifo_block.read_rounds,
                 fifo_small_staged.read_rounds, fifo_block_staged.read_rounds, total_errors());
        if (fifo_small.write_rounds != fifo_small.read_rounds || fifo_block.write_rounds != fifo_block.read_rounds
                || fifo_small_staged.write_rounds != fifo_small_staged.read_rounds
                || fifo_block_staged.write_rounds != fifo_block_staged.read_rounds) begin
            $display("FAIL cdc_fifo: write and read sides went through different numbers of reset rounds");
            fifo_small.errors++;
        end
        if (total_errors() == 0 && fifo_small.read_count > 10000 && fifo_block.read_count > 10000
                && fifo_small_staged.read_count > 10000 && fifo_block_staged.read_count > 10000
                && fifo_small.write_rounds >= 60 && fifo_small_staged.write_rounds >= 60)
            $display("PASS tb_cdc_fifo");
        else
            $display("FAIL tb_cdc_fifo: %0d errors", total_errors());
        $finish;
    end

endmodule
