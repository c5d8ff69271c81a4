// Asynchronous FIFO

module cdc_fifo #(
    parameter int WIDTH = 56,
    parameter int ADDR_BITS = 9,
    parameter bit BINARY_POINTER = 1'b1,
    parameter bit OUTPUT_REGISTER = 1'b0,
    parameter bit SHARED_BRIDGE = 1'b0,
    parameter bit COUNT_DISCARDS = 1'b0
) (
    input  logic             wr_clk,
    input  logic             wr_reset,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    input  logic             rd_clk,
    input  logic             rd_reset,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data,
    output logic             wr_active,
    output logic             rd_active,
    input  logic             shared_wr_active = 1'b0,
    input  logic             shared_wr_clear = 1'b0,
    input  logic             shared_rd_active = 1'b0,
    input  logic             shared_rd_clear = 1'b0,
    input  logic             rd_taken = 1'b0,
    output logic             wr_discard_valid,
    output logic [ADDR_BITS:0] wr_discard_count
);

    localparam int PTR_BITS = ADDR_BITS + 1;

    if (ADDR_BITS < 2) begin : gen_size_check
        $error("cdc_fifo needs ADDR_BITS of at least 2");
    end

    if (OUTPUT_REGISTER && ADDR_BITS > 9) begin : gen_register_check
        $error("cdc_fifo with OUTPUT_REGISTER needs ADDR_BITS of at most 9");
    end

    function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // Reduce each bit on its own, because the chained form maps to a serial
    // XOR path through the whole pointer
    function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
        logic [PTR_BITS-1:0] result;
        for (int i = 0; i < PTR_BITS; i++) result[i] = ^(value >> i);
        return result;
    endfunction

    logic                wr_clear;
    logic                rd_clear;
    logic [PTR_BITS-1:0] wr_gray;
    logic [PTR_BITS-1:0] wr_binary;
    logic [PTR_BITS-1:0] wr_binary_next;
    logic [PTR_BITS-1:0] wr_gray_seen;
    logic [PTR_BITS-1:0] rd_gray;
    logic [PTR_BITS-1:0] rd_binary;
    logic [PTR_BITS-1:0] rd_binary_next;
    logic [PTR_BITS-1:0] rd_gray_seen;
    logic                wr_full;
    logic                wr_push;
    logic                rd_empty;
    logic                rd_fetch;
    logic                out_valid;
    logic                ram_write;

    // Enter and leave reset with the far side
    // FIFOs on the same two resets can share one bridge outside, which then
    // drives the shared ports in place of an own bridge.
    if (SHARED_BRIDGE) begin : gen_bridge
        logic unused_resets;

        assign unused_resets = wr_reset ^ rd_reset;
        assign wr_active     = shared_wr_active;
        assign wr_clear      = shared_wr_clear;
        assign rd_active     = shared_rd_active;
        assign rd_clear      = shared_rd_clear;
    end else begin : gen_bridge
        logic unused_shared;

        assign unused_shared = shared_wr_active ^ shared_wr_clear ^ shared_rd_active ^ shared_rd_clear;

        cdc_reset_bridge reset_bridge (
            .a_clk(wr_clk),
            .a_reset(wr_reset),
            .a_active(wr_active),
            .a_clear(wr_clear),
            .b_clk(rd_clk),
            .b_reset(rd_reset),
            .b_active(rd_active),
            .b_clear(rd_clear)
        );
    end

    // Write pointer
    // Every pointer register loads each cycle and holds through its d input,
    // so it costs one voter LUT a bit instead of the six of a real enable.
    assign wr_binary_next = wr_binary + 1'b1;
    assign wr_full  = (wr_gray ^ rd_gray_seen) == {2'b11, {(PTR_BITS - 2){1'b0}}};
    assign wr_ready = wr_active && !wr_full;
    assign wr_push  = wr_valid && wr_ready;

    // Keep a binary copy for the increment, or decode it from the Gray pointer
    // The copy keeps the decode out of the increment path, which matters only
    // above about 125 MHz.
    if (BINARY_POINTER) begin : gen_wr_binary
        tmr_reg #(.WIDTH(PTR_BITS)) wr_binary_reg (
            .clk(wr_clk),
            .reset(wr_clear),
            .enable(1'b1),
            .d(wr_push ? wr_binary_next : wr_binary),
            .q(wr_binary)
        );
    end else begin : gen_wr_binary
        assign wr_binary = from_gray(wr_gray);
    end

    tmr_reg #(.WIDTH(PTR_BITS)) wr_gray_reg (
        .clk(wr_clk),
        .reset(wr_clear),
        .enable(1'b1),
        .d(wr_push ? to_gray(wr_binary_next) : wr_gray),
        .q(wr_gray)
    );

    // Exchange Gray pointers
    cdc_sync_bits #(.WIDTH(PTR_BITS)) wr_to_rd (
        .clk(rd_clk),
        .reset(1'b0),
        .d(wr_gray),
        .q(wr_gray_seen)
    );

    cdc_sync_bits #(.WIDTH(PTR_BITS)) rd_to_wr (
        .clk(wr_clk),
        .reset(1'b0),
        .d(rd_gray),
        .q(rd_gray_seen)
    );

    // Read pointer
    // The pointer counts words fetched out of the array, so a slot is
    // returned to the writer as soon as its word has left it.
    assign rd_binary_next = rd_binary + 1'b1;
    assign rd_empty = rd_gray == wr_gray_seen;
    assign rd_valid = rd_active && out_valid;

    if (BINARY_POINTER) begin : gen_rd_binary
        tmr_reg #(.WIDTH(PTR_BITS)) rd_binary_reg (
            .clk(rd_clk),
            .reset(rd_clear),
            .enable(1'b1),
            .d(rd_fetch ? rd_binary_next : rd_binary),
            .q(rd_binary)
        );
    end else begin : gen_rd_binary
        assign rd_binary = from_gray(rd_gray);
    end

    tmr_reg #(.WIDTH(PTR_BITS)) rd_gray_reg (
        .clk(rd_clk),
        .reset(rd_clear),
        .enable(1'b1),
        .d(rd_fetch ? to_gray(rd_binary_next) : rd_gray),
        .q(rd_gray)
    );

    // Count the words that a reset of the read side discards
    // The read side works the count out when it clears, from the write
    // pointer it sees and the words its user has taken, so words held in the
    // user's own stages count too. The write side takes the count when it
    // clears, at least two of its clocks after the read side loaded it.
    if (COUNT_DISCARDS) begin : gen_discards
        logic [PTR_BITS-1:0] taken;
        logic [PTR_BITS-1:0] taken_next;
        logic [PTR_BITS-1:0] discard_word;
        logic                reset_seen;

        assign taken_next = taken + PTR_BITS'(rd_taken);

        tmr_reg #(.WIDTH(PTR_BITS)) taken_reg (
            .clk(rd_clk),
            .reset(rd_clear),
            .enable(1'b1),
            .d(taken_next),
            .q(taken)
        );

        // Remember a read-side reset until the round clears
        tmr_reg #(.WIDTH(1)) reset_seen_reg (
            .clk(rd_clk),
            .reset(1'b0),
            .enable(1'b1),
            .d(rd_reset || (reset_seen && !rd_active && !rd_clear)),
            .q(reset_seen)
        );

        tmr_reg #(.WIDTH(PTR_BITS)) discard_word_reg (
            .clk(rd_clk),
            .reset(1'b0),
            .enable(1'b1),
            .d(rd_clear ? ((reset_seen || rd_reset) ? from_gray(wr_gray_seen) - taken_next : '0) : discard_word),
            .q(discard_word)
        );

        tmr_reg #(.WIDTH(PTR_BITS + 1)) discard_seen_reg (
            .clk(wr_clk),
            .reset(1'b0),
            .enable(1'b1),
            .d({wr_clear, wr_clear ? discard_word : '0}),
            .q({wr_discard_valid, wr_discard_count})
        );
    end else begin : gen_discards
        logic unused_taken;

        assign unused_taken     = rd_taken;
        assign wr_discard_valid = 1'b0;
        assign wr_discard_count = '0;
    end

    // Output stages and storage
    // The RAM enables leave out the handshake state, because the array sits
    // far from the pointers. A write is harmless while the FIFO is not full,
    // since it goes to the free slot that the next push writes again. A read
    // only refills a stage whose word is not valid or moves on, and every
    // reset round clears the valid flags before the port opens again.
    assign ram_write = wr_valid && !wr_full;

    if (!OUTPUT_REGISTER) begin : gen_output
        logic rd_pop;
        logic ram_read;

        assign rd_pop   = rd_valid && rd_ready;
        assign ram_read = !out_valid || rd_ready;
        assign rd_fetch = rd_active && !rd_empty && ram_read;

        tmr_reg #(.WIDTH(1)) out_valid_reg (
            .clk(rd_clk),
            .reset(rd_clear),
            .enable(1'b1),
            .d(rd_fetch || (out_valid && !rd_pop)),
            .q(out_valid)
        );

        sdp_ram #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) storage (
            .wr_clk(wr_clk),
            .wr_enable(ram_write),
            .wr_address(wr_binary[ADDR_BITS-1:0]),
            .wr_data(wr_data),
            .rd_clk(rd_clk),
            .rd_enable(ram_read),
            .rd_address(rd_binary[ADDR_BITS-1:0]),
            .rd_data(rd_data)
        );
    end else begin : gen_output
        logic array_valid;
        logic ram_read;
        logic ram_shift;

        // The array output and the RAM output register form two stages. A
        // word can leave the second stage while the side is inactive, which
        // only happens inside a reset round that clears both flags anyway.
        assign ram_shift = !out_valid || rd_ready;
        assign ram_read  = !array_valid || ram_shift;
        assign rd_fetch  = rd_active && !rd_empty && ram_read;

        tmr_reg #(.WIDTH(2)) stage_valid_reg (
            .clk(rd_clk),
            .reset(rd_clear),
            .enable(1'b1),
            .d({rd_fetch || (array_valid && !ram_shift), ram_shift ? array_valid : out_valid}),
            .q({array_valid, out_valid})
        );

`ifdef SYNTHESIS
        // Instantiate the blocks, because inference never sets OUTREG
        localparam int BLOCKS = (WIDTH + 35) / 36;

        logic [BLOCKS-1:0][35:0] write_word;
        logic [BLOCKS-1:0][35:0] read_word;
        logic [8:0]              write_address;
        logic [13:0]             read_address;

        assign write_word    = (BLOCKS * 36)'(wr_data);
        assign rd_data       = WIDTH'(read_word);
        assign write_address = 9'(wr_binary[ADDR_BITS-1:0]);
        assign read_address  = {9'(rd_binary[ADDR_BITS-1:0]), 5'd0};

        for (genvar b = 0; b < BLOCKS; b++) begin : gen_block
            PDPW16KD #(
                .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("OUTREG"),
                .RESETMODE("SYNC"), .GSR("DISABLED")
            ) block (
                .CLKW(wr_clk), .CEW(ram_write), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
                .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
                .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]), .ADW3(write_address[3]), .ADW4(write_address[4]), .ADW5(write_address[5]),
                .ADW6(write_address[6]), .ADW7(write_address[7]), .ADW8(write_address[8]),
                .DI0(write_word[b][0]), .DI1(write_word[b][1]), .DI2(write_word[b][2]), .DI3(write_word[b][3]), .DI4(write_word[b][4]), .DI5(write_word[b][5]),
                .DI6(write_word[b][6]), .DI7(write_word[b][7]), .DI8(write_word[b][8]), .DI9(write_word[b][9]), .DI10(write_word[b][10]), .DI11(write_word[b][11]),
                .DI12(write_word[b][12]), .DI13(write_word[b][13]), .DI14(write_word[b][14]), .DI15(write_word[b][15]), .DI16(write_word[b][16]), .DI17(write_word[b][17]),
                .DI18(write_word[b][18]), .DI19(write_word[b][19]), .DI20(write_word[b][20]), .DI21(write_word[b][21]), .DI22(write_word[b][22]), .DI23(write_word[b][23]),
                .DI24(write_word[b][24]), .DI25(write_word[b][25]), .DI26(write_word[b][26]), .DI27(write_word[b][27]), .DI28(write_word[b][28]), .DI29(write_word[b][29]),
                .DI30(write_word[b][30]), .DI31(write_word[b][31]), .DI32(write_word[b][32]), .DI33(write_word[b][33]), .DI34(write_word[b][34]), .DI35(write_word[b][35]),
                .CLKR(rd_clk), .CER(ram_read), .OCER(ram_shift), .RST(1'b0),
                .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
                .ADR0(read_address[0]), .ADR1(read_address[1]), .ADR2(read_address[2]), .ADR3(read_address[3]), .ADR4(read_address[4]), .ADR5(read_address[5]),
                .ADR6(read_address[6]), .ADR7(read_address[7]), .ADR8(read_address[8]), .ADR9(read_address[9]), .ADR10(read_address[10]), .ADR11(read_address[11]),
                .ADR12(read_address[12]), .ADR13(read_address[13]),
                .DO0(read_word[b][0]), .DO1(read_word[b][1]), .DO2(read_word[b][2]), .DO3(read_word[b][3]), .DO4(read_word[b][4]), .DO5(read_word[b][5]),
                .DO6(read_word[b][6]), .DO7(read_word[b][7]), .DO8(read_word[b][8]), .DO9(read_word[b][9]), .DO10(read_word[b][10]), .DO11(read_word[b][11]),
                .DO12(read_word[b][12]), .DO13(read_word[b][13]), .DO14(read_word[b][14]), .DO15(read_word[b][15]), .DO16(read_word[b][16]), .DO17(read_word[b][17]),
                .DO18(read_word[b][18]), .DO19(read_word[b][19]), .DO20(read_word[b][20]), .DO21(read_word[b][21]), .DO22(read_word[b][22]), .DO23(read_word[b][23]),
                .DO24(read_word[b][24]), .DO25(read_word[b][25]), .DO26(read_word[b][26]), .DO27(read_word[b][27]), .DO28(read_word[b][28]), .DO29(read_word[b][29]),
                .DO30(read_word[b][30]), .DO31(read_word[b][31]), .DO32(read_word[b][32]), .DO33(read_word[b][33]), .DO34(read_word[b][34]), .DO35(read_word[b][35])
            );
        end
`else
        // Model the array output and the output register of the blocks
        logic [WIDTH-1:0] memory [2**ADDR_BITS];
        logic [WIDTH-1:0] array_data;

        always_ff @(posedge wr_clk) begin
            if (ram_write) memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end

        always_ff @(posedge rd_clk) begin
            if (ram_read) array_data <= memory[rd_binary[ADDR_BITS-1:0]];
            if (ram_shift) rd_data <= array_data;
        end
`endif
    end

endmodule
