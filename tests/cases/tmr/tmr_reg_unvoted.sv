// Triplicated register read past its voter (bad case)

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
    logic [WIDTH-1:0] voted0;
    logic [WIDTH-1:0] voted1;
    logic [WIDTH-1:0] voted2;

    // One voter per copy, inputs rotated so synthesis cannot merge them. With
    // enable tied high the copies reload from one next state, voters 1 and 2
    // read nothing and synthesis removes them.
    tmr_vote #(.WIDTH(WIDTH)) voter0 (.a(copy0), .b(copy1), .c(copy2), .voted(voted0));
    tmr_vote #(.WIDTH(WIDTH)) voter1 (.a(copy1), .b(copy2), .c(copy0), .voted(voted1));
    tmr_vote #(.WIDTH(WIDTH)) voter2 (.a(copy2), .b(copy0), .c(copy1), .voted(voted2));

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

    assign q = copy0;

endmodule
