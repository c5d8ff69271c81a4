// Majority voter

// Keep every voter as its own cell. Flattened, the three voters of a tmr_reg
// are identical functions of the same nets and synthesis merges them into one.
// The attribute reaches synth_ecp5 only when read_slang is given
// --best-effort-hierarchy.
(* keep_hierarchy *)
module tmr_vote #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] voted
);

    assign voted = (a & b) | (b & c) | (a & c);

endmodule
