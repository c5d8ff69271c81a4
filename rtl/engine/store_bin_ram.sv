// Bin store block

module store_bin_ram (
    input  logic        clk,
    input  logic        a_write,
    input  logic [8:0]  a_address,
    input  logic [35:0] a_wdata,
    output logic [35:0] a_rdata,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [35:0] b_wdata,
    output logic [35:0] b_rdata
);

    // The store forwards port A writes to port B reads of the same word, so the
    // read-old-data rule across ports is dropped. With it Yosys builds the array from flip-flops.
    (* no_rw_check *) logic [35:0] memory [512];

    always_ff @(posedge clk) begin
        a_rdata <= memory[a_address];
        if (a_write) memory[a_address] <= a_wdata;
    end

    always_ff @(posedge clk) begin
        b_rdata <= memory[b_address];
        if (b_write) memory[b_address] <= b_wdata;
    end

endmodule
