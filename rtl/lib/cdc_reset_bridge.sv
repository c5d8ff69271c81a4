// Crossing reset handshake

module cdc_reset_bridge (
    input  logic a_clk,
    input  logic a_reset,
    output logic a_active,
    output logic a_clear,
    input  logic b_clk,
    input  logic b_reset,
    output logic b_active,
    output logic b_clear
);

    // Each side keeps a step count (mod 4, Gray coded) and shows it to the
    // other side. Even steps are running, odd steps are held in reset. Side A
    // is never more than one step ahead of side B. A reset runs one round:
    //   1. A steps to odd (hold) on its own reset or on B's request.
    //   2. B sees A ahead, clears its state and steps to the same odd step.
    //   3. A sees B caught up, clears its state and steps to even (release)
    //      once its own reset is gone.
    //   4. B sees A ahead, steps to the same even step once its own reset is
    //      gone, and is active. A sees B caught up and is active.
    // Each side clears only while the other is held, and the counts only move
    // forward, so a delayed view of the far side is always one of its two
    // latest steps and never a stale value from an earlier round.

    logic [1:0] a_step;
    logic [1:0] b_step;
    logic [1:0] a_step_seen;
    logic [1:0] b_step_seen;
    logic       b_request;
    logic       b_request_seen;
    logic       a_caught_up;
    logic       a_odd;
    logic       a_advance;
    logic       b_behind;
    logic       b_caught_up;
    logic       b_odd;
    logic       b_advance;
    logic       b_settled;

    function automatic logic [1:0] next_step(input logic [1:0] step);
        return {step[0], ~step[1]};
    endfunction

    // Side A
    assign a_caught_up = a_step == b_step_seen;
    assign a_odd       = ^a_step;
    assign a_advance   = a_caught_up && (a_odd ? !a_reset : (a_reset || b_request_seen));
    assign a_clear     = a_caught_up && a_odd && !a_reset;
    assign a_active    = a_caught_up && !a_odd && !a_reset && !b_request_seen;

    tmr_reg #(.WIDTH(2)) a_step_reg (
        .clk(a_clk),
        .reset(1'b0),
        .enable(a_advance),
        .d(next_step(a_step)),
        .q(a_step)
    );

    // Side B
    // B enters a hold whenever A is ahead, but leaves it only without reset.
    assign b_behind    = a_step_seen == next_step(b_step);
    assign b_caught_up = a_step_seen == b_step;
    assign b_odd       = ^b_step;
    assign b_advance   = b_behind && (!b_odd || !b_reset);
    assign b_clear     = b_behind && !b_odd;
    assign b_active    = b_caught_up && !b_odd && b_settled && !b_reset && !b_request;

    tmr_reg #(.WIDTH(2)) b_step_reg (
        .clk(b_clk),
        .reset(1'b0),
        .enable(b_advance),
        .d(next_step(b_step)),
        .q(b_step)
    );

    // Wait one more clock before B is active
    // A clears its state on the clock edge that releases its step, and the
    // two reach B through separate synchronizers that can differ by one clock.
    tmr_reg #(.WIDTH(1)) b_settled_reg (
        .clk(b_clk),
        .reset(1'b0),
        .enable(1'b1),
        .d(b_caught_up && !b_odd),
        .q(b_settled)
    );

    // Ask A for a round on a reset of B alone
    tmr_reg #(.WIDTH(1)) b_request_reg (
        .clk(b_clk),
        .reset(1'b0),
        .enable(1'b1),
        .d(b_clear ? 1'b0 : (b_request || (b_caught_up && !b_odd && b_reset))),
        .q(b_request)
    );

    // Cross the steps and the request
    // Each crossing bit is a voter output. Majority is monotone, so when all
    // three copies switch together the voter cannot glitch, and a Gray step
    // changes one bit at a time. These synchronizers are never reset, because
    // a cleared copy of the far step would be a value the far side never had.
    cdc_sync_bits #(.WIDTH(2)) a_to_b (
        .clk(b_clk),
        .reset(1'b0),
        .d(a_step),
        .q(a_step_seen)
    );

    cdc_sync_bits #(.WIDTH(3)) b_to_a (
        .clk(a_clk),
        .reset(1'b0),
        .d({b_request, b_step}),
        .q({b_request_seen, b_step_seen})
    );

endmodule
