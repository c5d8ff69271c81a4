// Simple dual-port RAM

module sdp_ram #(
    parameter int WIDTH = 36,
    parameter int ADDR_BITS = 9
) (
    input  logic                 wr_clk,
    input  logic                 wr_enable,
    input  logic [ADDR_BITS-1:0] wr_address,
    input  logic [WIDTH-1:0]     wr_data,
    input  logic                 rd_clk,
    input  logic                 rd_enable,
    input  logic [ADDR_BITS-1:0] rd_address,
    output logic [WIDTH-1:0]     rd_data
);

    logic [WIDTH-1:0] memory [2**ADDR_BITS];

    always_ff @(posedge wr_clk) begin
        if (wr_enable) memory[wr_address] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
        if (rd_enable) rd_data <= memory[rd_address];
    end

endmodule
