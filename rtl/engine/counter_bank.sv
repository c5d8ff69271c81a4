// Per-sector event counters

module counter_bank #(
    parameter int COUNTERS = 64,
    parameter int PENDING_BITS = 6
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        clear,
    input  logic [COUNTERS-1:0]         event_pulse,

    input  logic                        read_request,
    input  logic [$clog2(COUNTERS)-1:0] read_index,
    output logic                        read_done,
    output logic [31:0]                 read_value,

    output logic                        ecc_corrected,
    output logic                        ecc_uncorrectable
);

    localparam int INDEX_BITS = $clog2(COUNTERS);
    localparam int ADDR_BITS = 9;

    // Visit state
    logic [INDEX_BITS-1:0] visit;
    logic [INDEX_BITS:0]   clear_left;
    logic                  visiting;

    // Host read slot. A read of the word being written back in the same
    // cycle returns undefined data from the block RAM, so such a read waits
    // one cycle. The next write-back goes to another counter.
    logic                  write_enable;
    logic [ADDR_BITS-1:0]  write_address;
    logic                  host_read, host_waiting, collides;
    logic [INDEX_BITS-1:0] host_index, waiting_index;

    assign host_index = host_waiting ? waiting_index : read_index;
    assign collides   = write_enable && write_address == ADDR_BITS'(host_index);
    assign host_read  = (read_request || host_waiting) && !collides;
    assign visiting   = !host_read;

    tmr_reg #(.WIDTH(1 + INDEX_BITS)) host_wait_reg (
        .clk, .reset, .enable(1'b1),
        .d({(read_request || host_waiting) && collides, host_index}),
        .q({host_waiting, waiting_index})
    );

    tmr_reg #(.WIDTH(INDEX_BITS)) visit_reg (
        .clk, .reset, .enable(1'b1),
        .d(visiting ? visit + 1'b1 : visit), .q(visit)
    );

    tmr_reg #(.WIDTH(INDEX_BITS + 1), .RESET_VALUE((INDEX_BITS + 1)'(COUNTERS))) clear_reg (
        .clk, .reset, .enable(1'b1),
        .d(clear ? (INDEX_BITS + 1)'(COUNTERS)
                 : (visiting && clear_left != '0) ? clear_left - 1'b1 : clear_left),
        .q(clear_left)
    );

    // Pending events, handed over when their counter is visited
    logic [PENDING_BITS-1:0] pending [COUNTERS];
    logic [PENDING_BITS-1:0] taken;

    for (genvar c = 0; c < COUNTERS; c++) begin : gen_pending
        tmr_reg #(.WIDTH(PENDING_BITS)) pending_reg (
            .clk, .reset(reset || clear), .enable(1'b1),
            .d(((visiting && visit == INDEX_BITS'(c)) ? '0 : pending[c]) + PENDING_BITS'(event_pulse[c])),
            .q(pending[c])
        );
    end

    // Read-modify-write pipeline
    logic                    read1_visit, read1_host, read1_clear;
    logic                    read2_visit, read2_host, read2_clear;
    logic                    read3_visit, read3_clear;
    logic [INDEX_BITS-1:0]   read1_index, read2_index, read3_index;
    logic [PENDING_BITS-1:0] read1_taken, read2_taken, read3_taken;

    assign taken = pending[visit];

    tmr_reg #(.WIDTH(3 + INDEX_BITS + PENDING_BITS)) stage1_reg (
        .clk, .reset, .enable(1'b1),
        .d({visiting, host_read, clear_left != '0, visit, taken}),
        .q({read1_visit, read1_host, read1_clear, read1_index, read1_taken})
    );

    tmr_reg #(.WIDTH(3 + INDEX_BITS + PENDING_BITS)) stage2_reg (
        .clk, .reset, .enable(1'b1),
        .d({read1_visit, read1_host, read1_clear, read1_index, read1_taken}),
        .q({read2_visit, read2_host, read2_clear, read2_index, read2_taken})
    );

    tmr_reg #(.WIDTH(2 + INDEX_BITS + PENDING_BITS)) stage3_reg (
        .clk, .reset, .enable(1'b1),
        .d({read2_visit, read2_clear, read2_index, read2_taken}),
        .q({read3_visit, read3_clear, read3_index, read3_taken})
    );

    // Counter memory
    logic [55:0] read_word;
    logic [47:0] decoded;
    logic        corrected, uncorrectable;
    logic [31:0] write_value;

    sdp_ram #(.WIDTH(56), .ADDR_BITS(ADDR_BITS)) counter_memory (
        .wr_clk(clk), .wr_enable(write_enable), .wr_address(write_address),
        .wr_data(secded_pkg::secded48_encode({16'd0, write_value})),
        .rd_clk(clk), .rd_enable(1'b1),
        .rd_address(ADDR_BITS'(visiting ? visit : host_index)), .rd_data(read_word)
    );

    // Register the memory output ahead of the decoder
    logic [55:0] read_word_q;

    always_ff @(posedge clk) begin
        read_word_q <= read_word;
    end

    secded_decode #(.K(48), .R(8)) decoder (
        .codeword(read_word_q), .data(decoded), .corrected, .uncorrectable
    );

    // Add the handed events and write back
    logic [31:0] current;

    logic unused_spare;
    assign unused_spare = ^decoded[47:32];

    always_ff @(posedge clk) begin
        current <= decoded[31:0];
    end

    always_ff @(posedge clk) begin
        write_value   <= (read3_clear ? 32'd0 : current) + 32'(read3_taken);
        write_address <= ADDR_BITS'(read3_index);
    end

    tmr_reg #(.WIDTH(1)) write_reg (
        .clk, .reset, .enable(1'b1), .d(read3_visit), .q(write_enable)
    );

    // Answer host reads
    always_ff @(posedge clk) begin
        read_value <= decoded[31:0];
        if (reset) begin
            read_done         <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            read_done         <= read2_host;
            ecc_corrected     <= read2_visit && corrected && !read2_clear;
            ecc_uncorrectable <= read2_visit && uncorrectable && !read2_clear;
        end
    end

endmodule
