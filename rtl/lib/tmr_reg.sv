// Triplicated register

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

    // Start the copies at RESET_VALUE. ECP5 flip-flops power up at their
    // reset value, so simulation then matches the device before any reset.
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic [WIDTH-1:0] copy0 = RESET_VALUE;
    (* keep *) logic [WIDTH-1:0] copy1 = RESET_VALUE;
    (* keep *) logic [WIDTH-1:0] copy2 = RESET_VALUE;
    /* verilator lint_on PROCASSINIT */
    (* keep *) logic [WIDTH-1:0] voted0;
    (* keep *) logic [WIDTH-1:0] voted1;
    (* keep *) logic [WIDTH-1:0] voted2;

    // One voter per copy
    (* keep *) tmr_vote #(.WIDTH(WIDTH)) voter0 (.a(copy0), .b(copy1), .c(copy2), .voted(voted0));
    (* keep *) tmr_vote #(.WIDTH(WIDTH)) voter1 (.a(copy0), .b(copy1), .c(copy2), .voted(voted1));
    (* keep *) tmr_vote #(.WIDTH(WIDTH)) voter2 (.a(copy0), .b(copy1), .c(copy2), .voted(voted2));

    // Load new data or refresh from own voter
    (* keep, tmr_copy = 0 *)
    always_ff @(posedge clk) begin
        if (reset) copy0 <= RESET_VALUE;
        else       copy0 <= enable ? d : voted0;
    end

    (* keep, tmr_copy = 1 *)
    always_ff @(posedge clk) begin
        if (reset) copy1 <= RESET_VALUE;
        else       copy1 <= enable ? d : voted1;
    end

    (* keep, tmr_copy = 2 *)
    always_ff @(posedge clk) begin
        if (reset) copy2 <= RESET_VALUE;
        else       copy2 <= enable ? d : voted2;
    end

    assign q = voted0;

endmodule
