// Asynchronous FIFO

module cdc_fifo #(
    parameter int WIDTH = 56,
    parameter int ADDR_BITS = 9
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
    output logic             rd_active
);

    localparam int PTR_BITS = ADDR_BITS + 1;

    if (ADDR_BITS < 2) begin : gen_size_check
        $error("cdc_fifo needs ADDR_BITS of at least 2");
    end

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
    logic                rd_pop;
    logic                out_valid;
    logic                ram_write;
    logic                ram_read;

    // Enter and leave reset with the far side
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

    // Write pointer
    // The binary pointer is kept beside the Gray one, so the increment never
    // waits for a Gray decode.
    assign wr_binary_next = wr_binary + 1'b1;
    assign wr_full  = (wr_gray ^ rd_gray_seen) == {2'b11, {(PTR_BITS - 2){1'b0}}};
    assign wr_ready = wr_active && !wr_full;
    assign wr_push  = wr_valid && wr_ready;

    tmr_reg #(.WIDTH(PTR_BITS)) wr_binary_reg (
        .clk(wr_clk),
        .reset(wr_clear),
        .enable(wr_push),
        .d(wr_binary_next),
        .q(wr_binary)
    );

    tmr_reg #(.WIDTH(PTR_BITS)) wr_gray_reg (
        .clk(wr_clk),
        .reset(wr_clear),
        .enable(wr_push),
        .d(wr_binary_next ^ (wr_binary_next >> 1)),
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

    // Read pointer and output word
    // The pointer counts words fetched into the RAM output register, so a
    // slot is returned to the writer as soon as its word has left the array.
    assign rd_binary_next = rd_binary + 1'b1;
    assign rd_empty = rd_gray == wr_gray_seen;
    assign rd_valid = rd_active && out_valid;
    assign rd_pop   = rd_valid && rd_ready;
    assign rd_fetch = rd_active && !rd_empty && (!out_valid || rd_ready);

    tmr_reg #(.WIDTH(PTR_BITS)) rd_binary_reg (
        .clk(rd_clk),
        .reset(rd_clear),
        .enable(rd_fetch),
        .d(rd_binary_next),
        .q(rd_binary)
    );

    tmr_reg #(.WIDTH(PTR_BITS)) rd_gray_reg (
        .clk(rd_clk),
        .reset(rd_clear),
        .enable(rd_fetch),
        .d(rd_binary_next ^ (rd_binary_next >> 1)),
        .q(rd_gray)
    );

    tmr_reg #(.WIDTH(1)) out_valid_reg (
        .clk(rd_clk),
        .reset(rd_clear),
        .enable(rd_fetch || rd_pop),
        .d(rd_fetch),
        .q(out_valid)
    );

    // Storage
    // The RAM enables leave out the handshake state, because the array sits
    // far from the pointers. A write is harmless while the FIFO is not full,
    // since it goes to the free slot that the next push writes again. A read
    // only refills an output register whose word is not valid or is taken,
    // and every reset round clears out_valid before the port opens again.
    assign ram_write = wr_valid && !wr_full;
    assign ram_read  = !out_valid || rd_ready;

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

endmodule
