// Event merge

module event_merge (
    input  logic        clk,
    input  logic        reset,
    input  logic        hold,
    input  logic [47:0] slice_search,
    input  logic        slice_start,
    input  logic [31:0] status_value [6],

    input  logic        prompt_valid,
    input  logic [55:0] prompt_word,
    output logic        prompt_ready,
    input  logic        delayed_valid,
    input  logic [55:0] delayed_word,
    output logic        delayed_ready,

    output logic        pair_valid,
    output logic [63:0] pair_data,
    input  logic        pair_ready,
    output logic        pair_dropped
);

    logic clear;
    assign clear = reset || hold;

    // Time mark and status sequence
    logic [2:0]  step;
    logic        mark_due;
    logic [2:0]  step_next;

    assign mark_due  = slice_start && slice_search[9:0] == '0;
    assign step_next = mark_due ? 3'd1 : ((step == 3'd0 || step == 3'd7) ? 3'd0 : step + 3'd1);

    tmr_reg #(.WIDTH(3)) step_reg (
        .clk, .reset(clear), .enable(1'b1), .d(step_next), .q(step)
    );

    // Build the side word
    logic        side_valid;
    logic [55:0] side_word;
    logic [2:0]  status_number;

    assign status_number = step - 3'd2;

    tmr_reg #(.WIDTH(1)) side_reg (
        .clk, .reset(clear), .enable(1'b1), .d(step != 3'd0), .q(side_valid)
    );

    logic [31:0] status;

    always_comb begin
        status = status_value[0];
        for (int i = 1; i < 6; i++) begin
            if (status_number == 3'(i)) status = status_value[i];
        end
    end

    always_ff @(posedge clk) begin
        if (step == 3'd1) side_word <= {1'b1, 3'd0, 4'd0, slice_search};
        else              side_word <= {1'b1, 3'd1, 5'd0, status_number, 12'd0, status};
    end

    // Alternate between the resolvers
    logic favor_delayed, take_prompt, take_delayed;

    assign take_prompt   = !side_valid && prompt_valid && (!delayed_valid || !favor_delayed);
    assign take_delayed  = !side_valid && delayed_valid && !take_prompt;
    assign prompt_ready  = take_prompt;
    assign delayed_ready = take_delayed;

    tmr_reg #(.WIDTH(1)) favor_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(take_prompt ? 1'b1 : (take_delayed ? 1'b0 : favor_delayed)), .q(favor_delayed)
    );

    // Offer one word a cycle and never wait
    tmr_reg #(.WIDTH(1)) valid_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(side_valid || take_prompt || take_delayed), .q(pair_valid)
    );

    // Encode after the choice, so one encoder serves all three sources
    logic [55:0] chosen;

    always_comb begin
        if (side_valid)       chosen = side_word;
        else if (take_prompt) chosen = prompt_word;
        else                  chosen = delayed_word;
    end

    always_ff @(posedge clk) begin
        pair_data <= secded_pkg::secded56_encode(chosen);
    end

    assign pair_dropped = pair_valid && !pair_ready;

endmodule
