// Triplicated reset synchronizer

module tmr_reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic reset_async,
    output logic reset
);

    // Power up in reset, as the device does
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic [STAGES-1:0] chain0 = '1;
    (* keep *) logic [STAGES-1:0] chain1 = '1;
    (* keep *) logic [STAGES-1:0] chain2 = '1;
    /* verilator lint_on PROCASSINIT */

    // Set at once on reset, shift in the release
    (* keep, tmr_copy = 0 *)
    always_ff @(posedge clk or posedge reset_async) begin
        if (reset_async) chain0 <= '1;
        else             chain0 <= {chain0[STAGES-2:0], 1'b0};
    end

    (* keep, tmr_copy = 1 *)
    always_ff @(posedge clk or posedge reset_async) begin
        if (reset_async) chain1 <= '1;
        else             chain1 <= {chain1[STAGES-2:0], 1'b0};
    end

    (* keep, tmr_copy = 2 *)
    always_ff @(posedge clk or posedge reset_async) begin
        if (reset_async) chain2 <= '1;
        else             chain2 <= {chain2[STAGES-2:0], 1'b0};
    end

    // Vote the last stage
    // An upset in one chain is flushed out within STAGES clocks and is outvoted
    // meanwhile, so the chains need no feedback voters.
    (* keep *) tmr_vote #(.WIDTH(1)) voter (
        .a(chain0[STAGES-1]),
        .b(chain1[STAGES-1]),
        .c(chain2[STAGES-1]),
        .voted(reset)
    );

endmodule
