// Triplicated two-flop synchronizer

module cdc_sync_bits #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Start the chains at zero, as the device does
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic [1:0][WIDTH-1:0] chain0 = '0;
    (* keep *) logic [1:0][WIDTH-1:0] chain1 = '0;
    (* keep *) logic [1:0][WIDTH-1:0] chain2 = '0;
    /* verilator lint_on PROCASSINIT */

    // Sample the source in three chains, clear to zero on reset
    (* keep, tmr_copy = 0 *)
    always_ff @(posedge clk) begin
        if (reset) chain0 <= '0;
        else       chain0 <= {chain0[0], d};
    end

    (* keep, tmr_copy = 1 *)
    always_ff @(posedge clk) begin
        if (reset) chain1 <= '0;
        else       chain1 <= {chain1[0], d};
    end

    (* keep, tmr_copy = 2 *)
    always_ff @(posedge clk) begin
        if (reset) chain2 <= '0;
        else       chain2 <= {chain2[0], d};
    end

    // Vote the second stage
    // Chains may resolve a changing bit differently. A Gray-coded source has
    // one changing bit, so every bitwise vote is the old or the new value.
    (* keep *) tmr_vote #(.WIDTH(WIDTH)) voter (
        .a(chain0[1]),
        .b(chain1[1]),
        .c(chain2[1]),
        .voted(q)
    );

endmodule
