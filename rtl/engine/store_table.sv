// Crystal correction table

module store_table
    import secded_pkg::*;
    import store_ecc_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scrub_read,
    input  logic        scrub_check,
    input  logic        scrub_write,
    input  logic [8:0]  shared_read_address,
    input  logic [8:0]  shared_write_address,
    input  logic        host_at_scrub,

    input  logic [8:0]  lookup_crystal,
    output logic        lookup_blocked,
    output logic [28:0] lookup_word,
    output logic        lookup_corrected,
    output logic        lookup_bad,

    input  logic        host_valid,
    input  logic        host_write,
    input  logic [35:0] host_word,
    output logic        host_done,
    output logic [28:0] host_rdata,

    output logic        ecc_corrected,
    output logic        ecc_uncorrectable
);

    // Offset 0, energy window 0 to 1023
    localparam logic [35:0] DEFAULT_WORD = secded29_encode({10'd1023, 10'd0, 9'd0});

    // Hold the host request until the port is free. The request fields are
    // used as they arrive, because the engine holds them until host_done.
    logic       host_pending;
    logic       host_go;
    logic [1:0] host_read_stage;

    assign host_go = host_pending && !scrub_read && !scrub_write;

    tmr_reg #(.WIDTH(3)) host_reg (
        .clk, .reset, .enable(1'b1),
        .d({host_valid || (host_pending && !host_go), host_read_stage[0], host_go && !host_write}),
        .q({host_pending, host_read_stage[1], host_read_stage[0]})
    );

    // Lookups stay off the write cycles so a read never meets a write to its word
    assign lookup_blocked = host_go || scrub_read || scrub_write;

    // Cancel the write-back when the host wrote the word after the scrub read it
    logic scrub_cancel;
    logic host_hits_scrub;

    assign host_hits_scrub = host_go && host_write && host_at_scrub;

    tmr_reg #(.WIDTH(1)) cancel_reg (
        .clk, .reset, .enable(1'b1),
        .d(!scrub_read && (scrub_cancel || host_hits_scrub)),
        .q(scrub_cancel)
    );

    // Select the port users. The scrub and the host never share a cycle, so
    // their addresses are chosen once for every table.
    logic        write_enable;
    logic [8:0]  write_address;
    logic [35:0] write_data;
    logic [8:0]  read_address;
    logic [35:0] held_word;
    logic        scrub_repair;

    assign read_address  = scrub_read || host_go ? shared_read_address : lookup_crystal;
    assign write_address = shared_write_address;
    assign write_enable  = host_go ? host_write : scrub_write && scrub_repair && !scrub_cancel;
    assign write_data    = host_go ? host_word : held_word;

    // Load the default word at configuration. A word read in the cycle of a
    // write to it is never used (lookups are blocked then, and a host write
    // reads nothing back), so the read-old-data rule is dropped. With it
    // Yosys adds a bypass multiplexer behind the block.
    (* no_rw_check *) logic [35:0] memory [512];
    logic [35:0] ram_rdata;

    initial begin
        for (int i = 0; i < 512; i++) memory[i] = DEFAULT_WORD;
    end

    always_ff @(posedge clk) begin
        if (write_enable) memory[write_address] <= write_data;
        ram_rdata <= memory[read_address];
    end

    // Register the read word with its syndrome and weight lines
    logic [6:0]    ram_syndrome;
    weight_lines_t ram_lines;
    logic          ram_odd;
    logic [35:0]   read_codeword;
    logic [6:0]    read_syndrome;
    weight_lines_t read_lines;
    logic          read_odd;

    store_syndrome table_syndrome (.codeword(ram_rdata), .syndrome(ram_syndrome), .lines(ram_lines), .odd(ram_odd));

    always_ff @(posedge clk) begin
        read_codeword <= ram_rdata;
        read_syndrome <= ram_syndrome;
        read_lines    <= ram_lines;
        read_odd      <= ram_odd;
    end

    // Correct the word once for the lookup, the scrub and the host
    logic [35:0] read_fixed;
    logic        read_corrected, read_bad;

    assign read_fixed     = slot_fix(read_codeword, read_syndrome, read_lines);
    assign read_bad       = uncorrectable_from(read_odd, clean_from(read_lines));
    assign read_corrected = read_odd;

    assign lookup_word      = read_fixed[28:0];
    assign lookup_corrected = read_corrected;
    assign lookup_bad       = read_bad;

    // Check the scrub word and answer host reads. A host check never falls
    // on the scrub check, and the scrub writes its word back in the cycle
    // after, so both can share one holding register.
    logic host_check;

    assign host_check = host_read_stage[1];
    assign host_rdata = held_word[28:0];

    always_ff @(posedge clk) begin
        if (scrub_check || host_check) held_word <= read_fixed;
        if (scrub_check) scrub_repair <= read_corrected;
        if (reset) begin
            host_done         <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            host_done         <= (host_go && host_write) || host_check;
            ecc_corrected     <= (scrub_check || host_check) && read_corrected;
            ecc_uncorrectable <= (scrub_check || host_check) && read_bad;
        end
    end

endmodule
