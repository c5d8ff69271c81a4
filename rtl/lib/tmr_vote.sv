// Majority voter

// Every voter bit is its own LUT4 instance in synthesis (SYNTHESIS defined).
// Built from plain logic, the three voters of a tmr_reg are identical
// functions of the same nets and a flat synthesis merges them into one. As
// instances they are merged only when their inputs are wired in the same
// order, so tmr_reg rotates the inputs of its voters. Reading the library
// hierarchically instead keeps thousands of voter modules, which makes
// whole-image synthesis take hours.
module tmr_vote #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] voted
);

`ifdef SYNTHESIS
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        LUT4 #(.INIT(16'hE8E8)) majority (
            .A(a[i]), .B(b[i]), .C(c[i]), .D(1'b0), .Z(voted[i])
        );
    end
`else
    assign voted = (a & b) | (b & c) | (a & c);
`endif

endmodule
