// True dual-port RAM, read-first

module tdp_ram #(
    parameter int WIDTH = 18,
    parameter int ADDR_BITS = 10
) (
    input  logic                 clk,
    input  logic                 a_write,
    input  logic [ADDR_BITS-1:0] a_address,
    input  logic [WIDTH-1:0]     a_wdata,
    output logic [WIDTH-1:0]     a_rdata,
    input  logic                 b_write,
    input  logic [ADDR_BITS-1:0] b_address,
    input  logic [WIDTH-1:0]     b_wdata,
    output logic [WIDTH-1:0]     b_rdata
);

    logic [WIDTH-1:0] memory [2**ADDR_BITS];
    logic             same_address;

    assign same_address = a_address == b_address;

    // Return x when the other port writes the word being read. Stating the
    // collision lets synthesis use READBEFOREWRITE on both EBR ports instead
    // of falling back to flip-flops. Writes from both ports to one word in
    // one cycle leave it undefined in hardware.
    always_ff @(posedge clk) begin
        if (b_write && same_address) a_rdata <= 'x;
        else                         a_rdata <= memory[a_address];
        if (a_write) memory[a_address] <= a_wdata;
    end

    always_ff @(posedge clk) begin
        if (a_write && same_address) b_rdata <= 'x;
        else                         b_rdata <= memory[b_address];
        if (b_write) memory[b_address] <= b_wdata;
    end

endmodule
