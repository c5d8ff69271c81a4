// Crystal correction table

module store_table
    import secded_pkg::*;
    import store_ecc_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic [8:0]  lookup_crystal,
    output logic        lookup_blocked,
    output logic [28:0] lookup_word,
    output logic        lookup_corrected,
    output logic        lookup_bad,

    input  logic        host_valid,
    input  logic        host_write,
    input  logic [8:0]  host_crystal,
    input  logic [28:0] host_wdata,
    output logic        host_done,
    output logic [28:0] host_rdata,

    output logic        ecc_corrected,
    output logic        ecc_uncorrectable
);

    // Offset 0, energy window 0 to 1023
    localparam logic [35:0] DEFAULT_WORD = secded29_encode({10'd1023, 10'd0, 9'd0});

    localparam logic [3:0] SCRUB_READ  = 4'd0;
    localparam logic [3:0] SCRUB_CHECK = 4'd2;
    localparam logic [3:0] SCRUB_WRITE = 4'd3;

    // Step the scrub address every 16 cycles
    logic [8:0] scrub_address;
    logic [3:0] scrub_phase;

    tmr_reg #(.WIDTH(13)) scrub_reg (
        .clk, .reset, .enable(1'b1),
        .d({scrub_address, scrub_phase} + 13'd1),
        .q({scrub_address, scrub_phase})
    );

    // Hold the host request until the port is free
    logic       host_pending;
    logic       host_go;
    logic [1:0] host_read_stage;
    logic       request_write;
    logic [8:0] request_crystal;
    logic [28:0] request_wdata;

    assign host_go = host_pending && scrub_phase != SCRUB_READ && scrub_phase != SCRUB_WRITE;

    tmr_reg #(.WIDTH(3)) host_reg (
        .clk, .reset, .enable(1'b1),
        .d({host_valid || (host_pending && !host_go), host_read_stage[0], host_go && !request_write}),
        .q({host_pending, host_read_stage[1], host_read_stage[0]})
    );

    always_ff @(posedge clk) begin
        if (host_valid) begin
            request_write   <= host_write;
            request_crystal <= host_crystal;
            request_wdata   <= host_wdata;
        end
    end

    // Lookups stay off the write cycles so a read never meets a write to its word
    assign lookup_blocked = host_go || scrub_phase == SCRUB_READ || scrub_phase == SCRUB_WRITE;

    // Cancel the write-back when the host wrote the word after the scrub read it
    logic scrub_cancel;
    logic host_hits_scrub;

    assign host_hits_scrub = host_go && request_write && request_crystal == scrub_address;

    tmr_reg #(.WIDTH(1)) cancel_reg (
        .clk, .reset, .enable(1'b1),
        .d(scrub_phase != SCRUB_READ && (scrub_cancel || host_hits_scrub)),
        .q(scrub_cancel)
    );

    // Select the port users
    logic        write_enable;
    logic [8:0]  write_address;
    logic [35:0] write_data;
    logic [8:0]  read_address;
    logic [35:0] scrub_word;
    logic        scrub_repair;

    always_comb begin
        if (scrub_phase == SCRUB_READ) read_address = scrub_address;
        else if (host_go)              read_address = request_crystal;
        else                           read_address = lookup_crystal;

        if (host_go) begin
            write_enable  = request_write;
            write_address = request_crystal;
            write_data    = secded29_encode(request_wdata);
        end else begin
            write_enable  = scrub_phase == SCRUB_WRITE && scrub_repair && !scrub_cancel;
            write_address = scrub_address;
            write_data    = scrub_word;
        end
    end

    // Load the default word at configuration
    logic [35:0] memory [512];
    logic [35:0] ram_rdata;

    initial begin
        for (int i = 0; i < 512; i++) memory[i] = DEFAULT_WORD;
    end

    always_ff @(posedge clk) begin
        if (write_enable) memory[write_address] <= write_data;
        ram_rdata <= memory[read_address];
    end

    // Register the read word with its decode lines
    logic [23:0] ram_lines;
    logic [7:0]  ram_bad_lines;
    logic [35:0] read_codeword;
    logic [23:0] read_lines;
    logic [7:0]  read_bad_lines;

    /* verilator lint_off PINCONNECTEMPTY */
    store_syndrome table_syndrome (.codeword(ram_rdata), .syndrome(), .lines(ram_lines), .bad_lines(ram_bad_lines));
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk) begin
        read_codeword  <= ram_rdata;
        read_lines     <= ram_lines;
        read_bad_lines <= ram_bad_lines;
    end

    // Correct the word once for the lookup, the scrub and the host
    logic [35:0] read_fixed;
    logic        read_corrected, read_bad;

    assign read_fixed     = slot_fix_lines(read_codeword, read_lines);
    assign read_bad       = bad_from_lines(read_lines[23:16], read_bad_lines);
    assign read_corrected = !(read_lines[0] && read_lines[16]) && !read_bad;

    assign lookup_word      = read_fixed[28:0];
    assign lookup_corrected = read_corrected;
    assign lookup_bad       = read_bad;

    // Check the scrub word and answer host reads
    logic scrub_check;
    logic host_check;

    assign scrub_check = scrub_phase == SCRUB_CHECK;
    assign host_check  = host_read_stage[1];

    always_ff @(posedge clk) begin
        if (scrub_check) begin
            scrub_word   <= read_fixed;
            scrub_repair <= read_corrected;
        end
        if (host_check) host_rdata <= read_fixed[28:0];
        if (reset) begin
            host_done         <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            host_done         <= (host_go && request_write) || host_check;
            ecc_corrected     <= (scrub_check || host_check) && read_corrected;
            ecc_uncorrectable <= (scrub_check || host_check) && read_bad;
        end
    end

endmodule
