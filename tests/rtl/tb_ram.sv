// Block RAM bench

`timescale 1ns / 1ps

module sdp_ram_check #(
    parameter int WIDTH = 36,
    parameter int ADDR_BITS = 9,
    parameter real RD_PERIOD = 10.0
) (
    input logic wr_clk
);

    localparam int DEPTH = 1 << ADDR_BITS;

    logic                 rd_clk;
    logic                 wr_enable = 1'b0;
    logic [ADDR_BITS-1:0] wr_address = '0;
    logic [WIDTH-1:0]     wr_data = '0;
    logic                 rd_enable = 1'b0;
    logic [ADDR_BITS-1:0] rd_address = '0;
    logic [WIDTH-1:0]     rd_data;

    sdp_ram #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) dut (.*);

    // Read on the write clock or on a clock of its own
    if (RD_PERIOD == 10.0) begin : g_one_clock
        assign rd_clk = wr_clk;
    end else begin : g_two_clocks
        logic own_clock = 1'b0;
        initial begin
            #1.7;
            forever #(RD_PERIOD / 2.0) own_clock = ~own_clock;
        end
        assign rd_clk = own_clock;
    end

    int errors = 0;
    int checks = 0;
    bit random_on = 1'b0;
    bit filled = 1'b0;
    logic [WIDTH-1:0] model [DEPTH];
    realtime written_at [DEPTH];
    logic [WIDTH-1:0] expected;
    bit expect_known = 1'b0;

    task automatic fail(input string message);
        if (errors < 10) $display("FAIL sdp_ram %0dx%0d at %0t: %s", DEPTH, WIDTH, $realtime, message);
        errors++;
    endtask

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH+31:0] word;
        for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
        return word[WIDTH-1:0];
    endfunction

    // Write side
    always @(posedge wr_clk) begin
        if (wr_enable) begin
            model[wr_address] = wr_data;
            written_at[wr_address] = $realtime;
        end
        if (!filled) begin
            wr_enable <= 1'b1;
            wr_data <= random_word();
            wr_address <= wr_enable ? wr_address + 1'b1 : '0;
            if (wr_enable && wr_address == ADDR_BITS'(DEPTH - 1)) begin
                filled = 1'b1;
                wr_enable <= 1'b0;
            end
        end else if (random_on) begin
            wr_enable <= $urandom_range(1) == 1;
            wr_address <= ADDR_BITS'($urandom);
            wr_data <= random_word();
        end else begin
            wr_enable <= 1'b0;
        end
    end

    // Read side, one cycle latency and held output
    always @(posedge rd_clk) begin
        if (expect_known) begin
            checks++;
            if (rd_data !== expected) fail($sformatf("read %h, expected %h", rd_data, expected));
        end
        if (rd_enable) begin
            // A read of a word being written is not specified, so skip it
            expected = model[rd_address];
            if (RD_PERIOD == 10.0) expect_known = !(wr_enable && wr_address == rd_address);
            else expect_known = written_at[rd_address] < $realtime - 2.0 * (RD_PERIOD + 10.0);
        end
        rd_enable <= random_on && $urandom_range(3) != 0;
        rd_address <= ADDR_BITS'($urandom);
    end

endmodule

module tdp_ram_check #(
    parameter int WIDTH = 18,
    parameter int ADDR_BITS = 10
) (
    input logic clk
);

    localparam int DEPTH = 1 << ADDR_BITS;

    logic                 a_write = 1'b0;
    logic [ADDR_BITS-1:0] a_address = '0;
    logic [WIDTH-1:0]     a_wdata = '0;
    logic [WIDTH-1:0]     a_rdata;
    logic                 b_write = 1'b0;
    logic [ADDR_BITS-1:0] b_address = '0;
    logic [WIDTH-1:0]     b_wdata = '0;
    logic [WIDTH-1:0]     b_rdata;

    tdp_ram #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) dut (.*);

    int errors = 0;
    int checks = 0;
    int own_write_checks = 0;
    int collisions = 0;
    bit random_on = 1'b0;
    bit filled = 1'b0;
    logic [WIDTH-1:0] model [DEPTH];
    logic [WIDTH-1:0] a_expected;
    logic [WIDTH-1:0] b_expected;
    bit a_known = 1'b0;
    bit b_known = 1'b0;
    bit a_collision = 1'b0;
    bit b_collision = 1'b0;

    task automatic fail(input string message);
        if (errors < 10) $display("FAIL tdp_ram %0dx%0d at %0t: %s", DEPTH, WIDTH, $realtime, message);
        errors++;
    endtask

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH+31:0] word;
        for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
        return word[WIDTH-1:0];
    endfunction

    // Pick an address, often from a few hot words to force meetings
    function automatic logic [ADDR_BITS-1:0] pick_address();
        return $urandom_range(1) == 1 ? ADDR_BITS'($urandom_range(3)) : ADDR_BITS'($urandom);
    endfunction

    always @(posedge clk) begin
        // Check last cycle's reads
        if (a_known) begin
            checks++;
            if (a_rdata !== a_expected) fail($sformatf("port A read %h, expected %h", a_rdata, a_expected));
        end
        if (b_known) begin
            checks++;
            if (b_rdata !== b_expected) fail($sformatf("port B read %h, expected %h", b_rdata, b_expected));
        end
`ifdef __ICARUS__
        if (a_collision && a_rdata !== 'x) fail("port A read of a word written by port B is not x");
        if (b_collision && b_rdata !== 'x) fail("port B read of a word written by port A is not x");
`endif

        // Both ports read first, even the word they write themselves
        a_expected = model[a_address];
        b_expected = model[b_address];
        a_collision = filled && b_write && a_address == b_address;
        b_collision = filled && a_write && a_address == b_address;
        a_known = filled && !a_collision;
        b_known = filled && !b_collision;
        if (filled && a_write) own_write_checks++;
        if (a_collision || b_collision) collisions++;
        if (a_write) model[a_address] = a_wdata;
        if (b_write) model[b_address] = b_wdata;

        if (!filled) begin
            // Fill from both ports, A the low half and B the high half
            a_write <= 1'b1;
            b_write <= 1'b1;
            a_address <= a_write ? a_address + 1'b1 : '0;
            b_address <= b_write ? b_address + 1'b1 : ADDR_BITS'(DEPTH / 2);
            a_wdata <= random_word();
            b_wdata <= random_word();
            if (a_write && a_address == ADDR_BITS'(DEPTH / 2 - 1)) begin
                filled = 1'b1;
                a_write <= 1'b0;
                b_write <= 1'b0;
            end
        end else if (random_on) begin
            logic [ADDR_BITS-1:0] a_next;
            logic [ADDR_BITS-1:0] b_next;
            bit a_next_write;
            bit b_next_write;
            a_next = pick_address();
            b_next = pick_address();
            a_next_write = $urandom_range(2) == 0;
            b_next_write = $urandom_range(2) == 0;
            // Two writes to one word are undefined, so never ask for them
            if (a_next_write && b_next_write && a_next == b_next) b_next_write = 1'b0;
            a_write <= a_next_write;
            b_write <= b_next_write;
            a_address <= a_next;
            b_address <= b_next;
            a_wdata <= random_word();
            b_wdata <= random_word();
        end else begin
            a_write <= 1'b0;
            b_write <= 1'b0;
        end
    end

endmodule

module tb_ram;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    sdp_ram_check #(.WIDTH(36), .ADDR_BITS(9)) sdp_block (.wr_clk(clk));
    sdp_ram_check #(.WIDTH(8), .ADDR_BITS(4), .RD_PERIOD(7.3)) sdp_two_clocks (.wr_clk(clk));
    tdp_ram_check #(.WIDTH(18), .ADDR_BITS(10)) tdp_block (.clk);
    tdp_ram_check #(.WIDTH(36), .ADDR_BITS(9)) tdp_wide (.clk);

    initial begin
        int errors;
        $display("ram: filling");
        repeat (1100) @(negedge clk);
        sdp_block.random_on = 1'b1;
        sdp_two_clocks.random_on = 1'b1;
        tdp_block.random_on = 1'b1;
        tdp_wide.random_on = 1'b1;
        $display("ram: random reads and writes");
        repeat (40000) @(negedge clk);
        sdp_block.random_on = 1'b0;
        sdp_two_clocks.random_on = 1'b0;
        tdp_block.random_on = 1'b0;
        tdp_wide.random_on = 1'b0;
        repeat (10) @(negedge clk);

        errors = sdp_block.errors + sdp_two_clocks.errors + tdp_block.errors + tdp_wide.errors;
        $display("ram: sdp %0d and %0d reads checked, tdp %0d and %0d reads checked (%0d and %0d own-write reads, %0d and %0d meetings), %0d errors",
                 sdp_block.checks, sdp_two_clocks.checks, tdp_block.checks, tdp_wide.checks,
                 tdp_block.own_write_checks, tdp_wide.own_write_checks, tdp_block.collisions, tdp_wide.collisions, errors);
        if (errors == 0 && sdp_block.checks > 10000 && sdp_two_clocks.checks > 10000 && tdp_block.own_write_checks > 5000)
            $display("PASS tb_ram");
        else
            $display("FAIL tb_ram: %0d errors", errors);
        $finish;
    end

endmodule
