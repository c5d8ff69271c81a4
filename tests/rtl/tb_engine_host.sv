// Engine correction write testbench

module tb_engine_host;
    import engine_pkg::*;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_address = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_done;
    logic [31:0] reg_rdata;
    logic [2:0]  reg_status;

    logic [15:0] host_valid;
    logic        host_write;
    logic [8:0]  host_crystal;
    logic [28:0] host_wdata;
    logic [15:0] host_done = '0;
    logic [28:0] host_rdata [16];

    logic [15:0] rate_valid;
    logic [8:0]  rate_crystal;
    logic [15:0] rate_answer_valid = '0;
    logic [15:0] rate_answer_ok = '0;
    logic [28:0] rate_answer_count [16];

    logic [47:0] slice_now, slice_search;
    logic [3:0]  slice_cycle;
    logic        slice_start, search_next, search_turn, running, clearing, hold, sync_request, flush, auto_sync_enable;
    config_t     config_value;
    logic [31:0] status_value [6];

    int errors = 0;
    int upset_bit = -1;
    int port_wait = 12;
    bit drop_done = 1'b0;
    bit drop_rate_answer = 1'b0;
    bit upset_after_write = 1'b0;
    logic [28:0] written_word;
    logic [8:0]  written_crystal;
    int          writes = 0;

    always #5 clk = !clk;

    engine_control dut (
        .clk, .reset,
        .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_done, .reg_rdata, .reg_status,
        .clear_done('1), .time_zero(1'b0), .sector_joined('0), .sync_request, .flush, .auto_sync_enable,
        .slice_now, .slice_cycle, .slice_search, .slice_start, .search_next, .search_turn,
        .running, .clearing, .hold, .config_value,
        .host_valid, .host_write, .host_crystal, .host_wdata, .host_done, .host_rdata,
        .rate_valid, .rate_crystal, .rate_answer_valid, .rate_answer_ok, .rate_answer_count,
        .count_accepted('0), .count_energy_reject('0), .count_late('0), .count_overflow('0),
        .ecc_corrected('0), .ecc_uncorrectable('0), .lane_seed_drop('0), .buffer_seed_drop('0),
        .prompt_pair(1'b0), .delayed_pair(1'b0), .cluster_rejected('0), .pair_drops('0),
        .status_value
    );

    // Model one correction table that waits for its port slot and then
    // issues the write or the read in one cycle, as the store does
    initial begin
        for (int s = 0; s < 16; s++) host_rdata[s] = 29'h0ABCDEF;
        forever begin
            @(posedge clk);
            if (host_valid != '0) begin
                repeat (port_wait) @(posedge clk);
                if (host_write) begin
                    written_word    = host_wdata;
                    written_crystal = host_crystal;
                    writes++;
                    // Upset the held word after the write and before its done flag
                    if (upset_after_write) begin
                        #1 dut.request_wdata[5] = !dut.request_wdata[5];
                        @(posedge clk);
                    end
                    if (!drop_done) host_done <= 16'd1 << 3;
                    @(posedge clk);
                    host_done <= '0;
                end else begin
                    @(posedge clk);
                    host_done <= 16'd1 << 3;
                    @(posedge clk);
                    host_done <= '0;
                end
            end
        end
    end

    // Model the rate counters: the one asked answers its crystal a few
    // cycles later with a word made from its sector and crystal
    int address_upset = -1;

    function automatic logic [28:0] rate_word(input int sector, input logic [8:0] crystal);
        return 29'(sector * 1000 + crystal * 3 + 1);
    endfunction

    initial begin
        for (int s = 0; s < 16; s++) rate_answer_count[s] = '0;
        forever begin
            @(posedge clk);
            for (int s = 0; s < 16; s++) begin
                if (rate_valid[s]) begin
                    logic [8:0] asked;
                    asked = rate_crystal;
                    if (address_upset >= 0) #1 dut.request_address[address_upset] = !dut.request_address[address_upset];
                    repeat (5) @(posedge clk);
                    rate_answer_valid[s]    <= !drop_rate_answer;
                    rate_answer_ok[s]       <= asked == rate_crystal;
                    rate_answer_count[s]    <= asked == rate_crystal ? rate_word(s, asked) : '0;
                    @(posedge clk);
                    rate_answer_valid[s]    <= 1'b0;
                    rate_answer_ok[s]       <= 1'b0;
                    rate_answer_count[s]    <= '0;
                end
            end
        end
    end

    // Flip one request bit while the table waits, as an upset would
    initial begin
        forever begin
            @(posedge clk);
            if (upset_bit >= 0 && host_valid != '0) begin
                repeat (4) @(posedge clk);
                if (upset_bit == 29) #1 dut.request_write = !dut.request_write;
                else                 #1 dut.request_wdata[upset_bit] = !dut.request_wdata[upset_bit];
            end
        end
    end

    // Flip one address bit in the first cycle of a counter read
    int address_bit = -1;

    initial begin
        forever begin
            @(posedge clk);
            if (address_bit >= 0 && dut.request_state == 3'd3) begin
                #1 dut.request_address[address_bit] = !dut.request_address[address_bit];
                address_bit = -1;
            end
        end
    end

    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [2:0] status);
        int waited;
        reg_valid   <= 1'b1;
        reg_write   <= write;
        reg_address <= address;
        reg_wdata   <= data;
        @(posedge clk);
        reg_valid <= 1'b0;
        waited = 0;
        while (!reg_done && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        if (!reg_done) begin
            $display("FAIL access to %h not answered within 200 cycles", address);
            errors++;
        end
        status = reg_status;
        @(posedge clk);
    endtask

    logic [2:0] status;

    initial begin
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        repeat (4) @(posedge clk);

        // Write a correction word with no upset
        $display("engine host: clean correction write");
        access(1'b1, 16'h0030, 32'((3 << 9) | 17), status);
        access(1'b1, 16'h0031, 32'h0123_4567, status);
        if (status != 3'd0 || writes != 1 || written_word != 29'h0123_4567 || written_crystal != 9'd17) begin
            $display("FAIL clean write: status %0d, %0d writes, word %h, crystal %0d",
                     status, writes, written_word, written_crystal);
            errors++;
        end else $display("ok   clean write answered OK and written once");

        // Upset every data bit and then the write bit while the table waits
        for (int bit_index = 0; bit_index < 30; bit_index++) begin
            writes    = 0;
            upset_bit = bit_index;
            access(1'b1, 16'h0031, 32'h0123_4567, status);
            upset_bit = -1;
            if (writes != 0 || status != 3'd1) begin
                $display("FAIL upset of request bit %0d: status %0d, %0d writes, word %h",
                         bit_index, status, writes, written_word);
                errors++;
            end else $display("ok   upset of request bit %0d: no write, answered BUSY", bit_index);
        end

        // Repair the data with a clean write, which must still pass
        writes = 0;
        access(1'b1, 16'h0031, 32'h0765_4321, status);
        if (status != 3'd0 || writes != 1 || written_word != 29'h0765_4321) begin
            $display("FAIL write after upsets: status %0d, %0d writes, word %h", status, writes, written_word);
            errors++;
        end else $display("ok   write after upsets answered OK");

        // Lose the done flag of a made write: the guard answers UNKNOWN
        $display("engine host: guard answers");
        writes    = 0;
        drop_done = 1'b1;
        access(1'b1, 16'h0031, 32'h0111_2222, status);
        drop_done = 1'b0;
        if (status != 3'd7 || writes != 1) begin
            $display("FAIL write without its done flag: status %0d, %0d writes", status, writes);
            errors++;
        end else $display("ok   write without its done flag answered UNKNOWN after the guard");

        // Upset the held word in the cycle after the write: still OK
        writes = 0;
        upset_after_write = 1'b1;
        access(1'b1, 16'h0031, 32'h0333_4444, status);
        upset_after_write = 1'b0;
        if (status != 3'd0 || writes != 1 || written_word != 29'h0333_4444) begin
            $display("FAIL upset after the write: status %0d, %0d writes, word %h", status, writes, written_word);
            errors++;
        end else $display("ok   upset in the cycle after the write answered OK");

        // Lose the answer of a rate read: UNKNOWN
        drop_rate_answer = 1'b1;
        access(1'b0, 16'(32'h2000 + 3 * 512 + 11), 32'd0, status);
        drop_rate_answer = 1'b0;
        if (status != 3'd7) begin
            $display("FAIL rate read without its answer: status %0d", status);
            errors++;
        end else $display("ok   rate read without its answer answered UNKNOWN after the guard");

        // Read rate counters, and refuse writes to them
        $display("engine host: rate counter reads");
        for (int k = 0; k < 4; k++) begin
            int sector, crystal;
            sector  = 5 * k;
            crystal = 100 * k + 7;
            access(1'b0, 16'(32'h2000 + sector * 512 + crystal), 32'd0, status);
            if (status != 3'd0 || reg_rdata != 32'(rate_word(sector, 9'(crystal)))) begin
                $display("FAIL rate read sector %0d crystal %0d: status %0d, data %h", sector, crystal, status, reg_rdata);
                errors++;
            end else $display("ok   rate read sector %0d crystal %0d answered %0d", sector, crystal, reg_rdata);
        end
        access(1'b1, 16'h2345, 32'd1, status);
        if (status != 3'd3) begin
            $display("FAIL rate write answered %0d, not BAD_ADDRESS", status);
            errors++;
        end else $display("ok   rate write answered BAD_ADDRESS");

        // Upset every address bit while the counter works: never OK
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            address_upset = bit_index;
            access(1'b0, 16'h2000 + 16'(9 * 512 + 300), 32'd0, status);
            address_upset = -1;
            if (status == 3'd0) begin
                $display("FAIL upset of address bit %0d answered OK with %h", bit_index, reg_rdata);
                errors++;
            end
        end
        $display("ok   upsets of the 16 address bits during a rate read never answered OK");

        // Read a counter clean, then with each address bit upset while it waits
        $display("engine host: counter reads");
        access(1'b0, 16'h00A0, 32'd0, status);
        if (status != 3'd0) begin
            $display("FAIL clean counter read: status %0d", status);
            errors++;
        end else $display("ok   clean counter read answered OK");

        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            address_bit = bit_index;
            access(1'b0, 16'h00A0, 32'd0, status);
            if (status != 3'd1) begin
                $display("FAIL upset of counter address bit %0d: status %0d", bit_index, status);
                errors++;
            end else $display("ok   upset of counter address bit %0d: answered BUSY", bit_index);
        end

        access(1'b0, 16'h00A5, 32'd0, status);
        if (status != 3'd0) begin
            $display("FAIL counter read after upsets: status %0d", status);
            errors++;
        end else $display("ok   counter read after upsets answered OK");

        if (errors == 0) $display("PASS tb_engine_host");
        else $display("FAIL tb_engine_host: %0d errors", errors);
        $finish;
    end

endmodule
