// Register bridge testbench

module tb_register_bridge;

    logic        sys_clk = 1'b0;
    logic        target_clock = 1'b0;
    logic        sys_reset = 1'b1;
    logic        target_reset = 1'b0;
    logic [0:0]  req_valid = '0;
    logic        req_write = 1'b0;
    logic [15:0] req_address = '0;
    logic [31:0] req_wdata = '0;
    logic        resp_valid, resp_busy;
    logic [2:0]  resp_status;
    logic [31:0] resp_rdata;

    logic [0:0]  target_valid, target_write;
    logic [15:0] target_address [1];
    logic [31:0] target_wdata [1];
    logic [0:0]  target_done = '0;
    logic [31:0] target_rdata [1];
    logic [2:0]  target_status [1];

    int errors = 0;
    int taken = 0;

    always #4000 sys_clk = !sys_clk;
    always #5555.555 target_clock = !target_clock;

    register_bridge #(.DOMAINS(1), .TIMEOUT(64)) dut (
        .sys_clk, .sys_reset,
        .req_valid, .req_write, .req_address, .req_wdata,
        .resp_valid, .resp_busy, .resp_status, .resp_rdata,
        .target_clk(target_clock), .target_reset(target_reset),
        .target_valid, .target_write, .target_address, .target_wdata,
        .target_done, .target_rdata, .target_status
    );

    assign target_rdata[0]  = 32'h600D_F00D;
    assign target_status[0] = 3'd0;

    // Check every access that the target takes against the issued word
    always @(posedge target_clock) begin
        target_done <= target_valid;
        if (target_valid[0]) begin
            taken++;
            if (target_write[0] !== 1'b1 || target_address[0] !== 16'h0031 || target_wdata[0] !== 32'h0123_4567) begin
                $display("FAIL target took write %b address %h data %h at %0t",
                         target_write[0], target_address[0], target_wdata[0], $time);
                errors++;
            end
        end
    end

    initial begin
        $display("register bridge: sys reset while the target takes a write");
        for (int delay = 0; delay < 60000; delay += 250) begin
            sys_reset <= 1'b1;
            repeat (4) @(posedge sys_clk);
            sys_reset <= 1'b0;
            repeat (60) @(posedge sys_clk);

            // Issue a write and hold its word, then reset sys and clear the
            // word as the protocol does
            req_valid   <= 1'b1;
            req_write   <= 1'b1;
            req_address <= 16'h0031;
            req_wdata   <= 32'h0123_4567;
            @(posedge sys_clk);
            req_valid <= 1'b0;
            #(delay);
            sys_reset   = 1'b1;
            req_write   = 1'b0;
            req_address = '0;
            req_wdata   = '0;
            repeat (40) @(posedge sys_clk);
        end
        $display("register bridge: %0d accesses taken", taken);
        if (taken == 0) begin
            $display("FAIL no access reached the target");
            errors++;
        end

        if (errors == 0) $display("PASS tb_register_bridge");
        else $display("FAIL tb_register_bridge: %0d errors", errors);
        $finish;
    end

endmodule
