// Triplicated register without keep attributes

// Same behaviour as rtl/lib/tmr_reg.sv, but nothing stops synthesis from
// merging the copies and their voters. check_tmr.py must reject the netlist.
// The module keeps the library name so that it replaces tmr_reg in a build.
/* verilator lint_off DECLFILENAME */
module tmr_reg #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] copy0;
    logic [WIDTH-1:0] copy1;
    logic [WIDTH-1:0] copy2;
    logic [WIDTH-1:0] voted0;
    logic [WIDTH-1:0] voted1;
    logic [WIDTH-1:0] voted2;

    assign voted0 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
    assign voted1 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);
    assign voted2 = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);

    always_ff @(posedge clk) begin
        if (reset) begin
            copy0 <= RESET_VALUE;
            copy1 <= RESET_VALUE;
            copy2 <= RESET_VALUE;
        end else begin
            copy0 <= enable ? d : voted0;
            copy1 <= enable ? d : voted1;
            copy2 <= enable ? d : voted2;
        end
    end

    assign q = voted0;

endmodule
