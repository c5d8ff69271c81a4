// Cluster collector

module cluster_collector
    import engine_pkg::*;
(
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          hold,

    input  logic [LANES-1:0]              cluster_valid,
    input  cluster_t                      cluster [LANES],
    output logic [LANES-1:0]              cluster_pop,

    output logic [1:0]                    out_valid,
    output cluster_t                      out_cluster,
    output logic [$clog2(LANES)-1:0]      out_lane,
    input  logic [1:0]                    out_ready
);

    localparam int INDEX_BITS = $clog2(LANES);

    logic clear;
    assign clear = reset || hold;

    logic                  grant_valid;
    logic [INDEX_BITS-1:0] grant_lane;
    logic [INDEX_BITS-1:0] next_lane;
    logic                  capture_valid;
    logic                  capture_moves;
    logic                  capture_free;

    // Round robin from next_lane
    logic [LANES-1:0]      upper, eligible;
    logic                  found;
    logic [INDEX_BITS-1:0] chosen;

    for (genvar l = 0; l < LANES; l++) begin : gen_upper
        assign upper[l] = cluster_valid[l] && INDEX_BITS'(l) >= next_lane;
    end

    assign eligible = (upper != '0) ? upper : cluster_valid;
    assign found    = cluster_valid != '0;

    always_comb begin
        chosen = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (eligible[l]) chosen = INDEX_BITS'(l);
        end
    end

    // Grant every other cycle, so a lane is popped before it is looked at again
    logic grant;
    assign grant = found && !grant_valid && capture_free;

    tmr_reg #(.WIDTH(1 + 2 * INDEX_BITS)) grant_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({grant,
            grant ? chosen : grant_lane,
            grant ? ((chosen == INDEX_BITS'(LANES - 1)) ? '0 : chosen + 1'b1) : next_lane}),
        .q({grant_valid, grant_lane, next_lane})
    );

    for (genvar l = 0; l < LANES; l++) begin : gen_pop
        assign cluster_pop[l] = grant_valid && grant_lane == INDEX_BITS'(l);
    end

    // Capture the granted cluster and hand it to its resolver
    always_ff @(posedge clk) begin
        if (grant_valid) begin
            out_cluster <= cluster[grant_lane];
            out_lane    <= grant_lane;
        end
    end

    assign capture_moves = capture_valid && out_ready[out_cluster.delayed];
    assign capture_free  = !capture_valid || capture_moves;

    tmr_reg #(.WIDTH(1)) capture_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(grant_valid || (capture_valid && !capture_moves)), .q(capture_valid)
    );

    assign out_valid = {capture_valid && out_cluster.delayed, capture_valid && !out_cluster.delayed};

endmodule
