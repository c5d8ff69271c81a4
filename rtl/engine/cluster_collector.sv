// Cluster collector

module cluster_collector
    import engine_pkg::*;
(
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     hold,

    input  logic [LANES-1:0]         candidate_valid,
    input  pair_candidate_t          candidate [LANES],
    output logic [LANES-1:0]         candidate_pop,

    output logic [1:0]               out_valid,
    output pair_candidate_t          out_candidate,
    output logic [$clog2(LANES)-1:0] out_lane,
    input  logic [1:0]               out_ready
);

    localparam int INDEX_BITS = $clog2(LANES);

    logic clear;
    assign clear = reset || hold;

    logic                  grant_valid;
    logic [INDEX_BITS-1:0] grant_lane;
    logic [INDEX_BITS-1:0] next_lane;
    logic                  locked;
    logic                  capture_valid;
    logic                  capture_moves;
    logic                  capture_free;

    // Round robin from next_lane
    logic [LANES-1:0]      upper, eligible;
    logic                  found;
    logic [INDEX_BITS-1:0] chosen;

    for (genvar l = 0; l < LANES; l++) begin : gen_upper
        assign upper[l] = candidate_valid[l] && INDEX_BITS'(l) >= next_lane;
    end

    assign eligible = (upper != '0) ? upper : candidate_valid;
    assign found    = candidate_valid != '0;

    always_comb begin
        chosen = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (eligible[l]) chosen = INDEX_BITS'(l);
        end
    end

    // Stay on a lane until the last candidate of its cluster, so a resolver
    // sees every cluster in one piece. Grant every other cycle, so a lane is
    // popped before it is looked at again.
    logic                  grant;
    logic [INDEX_BITS-1:0] grant_next;
    logic                  locked_next;

    assign grant       = (locked || found) && !grant_valid && capture_free;
    assign grant_next  = locked ? next_lane : chosen;
    assign locked_next = grant_valid ? !candidate[grant_lane].last : locked;

    tmr_reg #(.WIDTH(2 + 2 * INDEX_BITS)) grant_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({grant, locked_next,
            grant ? grant_next : grant_lane,
            grant_valid && !candidate[grant_lane].last ? grant_lane
                : grant ? ((grant_next == INDEX_BITS'(LANES - 1)) ? '0 : grant_next + 1'b1)
                : next_lane}),
        .q({grant_valid, locked, grant_lane, next_lane})
    );

    for (genvar l = 0; l < LANES; l++) begin : gen_pop
        assign candidate_pop[l] = grant_valid && grant_lane == INDEX_BITS'(l);
    end

    // Capture the granted candidate and hand it to its resolver
    always_ff @(posedge clk) begin
        if (grant_valid) begin
            out_candidate <= candidate[grant_lane];
            out_lane      <= grant_lane;
        end
    end

    assign capture_moves = capture_valid && out_ready[out_candidate.delayed];
    assign capture_free  = !capture_valid || capture_moves;

    tmr_reg #(.WIDTH(1)) capture_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(grant_valid || (capture_valid && !capture_moves)), .q(capture_valid)
    );

    assign out_valid = {capture_valid && out_candidate.delayed, capture_valid && !out_candidate.delayed};

endmodule
