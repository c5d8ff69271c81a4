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
    input  logic        discard_valid,
    input  logic [9:0]  discard_count,
    output logic [5:0]  pair_drops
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

    // Build the side word, a time mark in step 1 and status words 0 to 5 in
    // steps 2 to 7. Each step selects its source with its own term, which
    // costs less than a multiplexer on the status number.
    logic        side_valid;
    logic [55:0] side_word, side_next;

    tmr_reg #(.WIDTH(1)) side_reg (
        .clk, .reset(clear), .enable(1'b1), .d(step != 3'd0), .q(side_valid)
    );

    // Pick the low word by the step with the slice multiplexers
    logic [31:0] low_word;

    for (genvar b = 0; b < 32; b++) begin : gen_low
        logic [7:0] column;

        assign column[0] = 1'b0;
        assign column[1] = slice_search[b];
        for (genvar i = 0; i < 6; i++) begin : gen_status
            assign column[i + 2] = status_value[i][b];
        end

        pick8 low_bit (.data(column), .select(step), .picked(low_word[b]));
    end

    always_comb begin
        side_next = '0;
        if (step == 3'd1) side_next = {1'b1, 3'd0, 4'd0, slice_search[47:32], 32'd0};
        for (int i = 0; i < 6; i++) begin
            if (step == 3'(i + 2)) side_next |= {1'b1, 3'd1, 5'd0, 3'(i), 44'd0};
        end
        side_next[31:0] = low_word;
    end

    always_ff @(posedge clk) begin
        side_word <= side_next;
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

    // Count refused words and the words a sys reset discarded from the FIFO
    // The discards arrive as one count of up to 515 and are passed on 32 a
    // cycle, because a counter increment has 6 bits.
    logic [9:0] discard_left;
    logic [5:0] discard_step;

    assign discard_step = |discard_left[9:5] ? 6'd32 : {1'b0, discard_left[4:0]};

    tmr_reg #(.WIDTH(10)) discard_reg (
        .clk, .reset, .enable(1'b1),
        .d(discard_left - 10'(discard_step) + (discard_valid ? discard_count : 10'd0)),
        .q(discard_left)
    );

    assign pair_drops = 6'(pair_valid && !pair_ready) + discard_step;

endmodule
