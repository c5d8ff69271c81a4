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

    // The store never lets the two ports meet on one word with a write, so
    // the read-old-data rule across ports is dropped. With it Yosys builds
    // the array from flip-flops.
    (* no_rw_check *) logic [35:0] memory [512];

    // Read port A before its write
    always_ff @(posedge clk) begin
        a_rdata <= memory[a_address];
        if (a_write) memory[a_address] <= a_wdata;
    end

    // Pass port B writes through to its output
    always_ff @(posedge clk) begin
        if (b_write) begin
            memory[b_address] <= b_wdata;
            b_rdata           <= b_wdata;
        end else begin
            b_rdata <= memory[b_address];
        end
    end

endmodule
