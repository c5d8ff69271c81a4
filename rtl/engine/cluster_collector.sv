// Cluster collector

module cluster_collector
    import engine_pkg::*;
(
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     hold,

    input  logic [LANES-1:0]         candidate_valid,
    input  pair_candidate_t          candidate [LANES],
    output logic [LANES-1:0]         candidate_grant,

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
    logic                  locked;
    logic                  capture_valid;
    logic                  capture_moves;
    logic                  capture_free;

    // Split lane numbers into a group of eight and a place in the group, so
    // the decodes below are built from small shared terms
    localparam int GROUPS = LANES / 8;

    if (LANES % 8 != 0 || GROUPS > 4) begin : gen_lane_count
        $error("cluster_collector: the lane groups need a multiple of 8 lanes, at most 32");
    end

    logic [1:0] group;
    logic [2:0] place;

    assign group = grant_lane[4:3];
    assign place = grant_lane[2:0];

    function automatic logic [2:0] first_place(input logic [7:0] requests);
        logic [2:0] number;
        number = '0;
        for (int i = 7; i >= 0; i--) begin
            if (requests[i]) number = 3'(i);
        end
        return number;
    endfunction

    // Round robin from the lane after the last one granted: first a later
    // lane of the same group, then the first lane of the next group that has
    // one, wrapping round to the granted group itself
    logic [7:0]        requests [GROUPS];
    logic [GROUPS-1:0] group_any;
    logic [7:0]        same_group;
    logic [1:0]        next_group;
    logic              found;
    logic [INDEX_BITS-1:0] chosen;

    always_comb begin
        for (int h = 0; h < GROUPS; h++) begin
            requests[h]  = candidate_valid[8 * h +: 8];
            group_any[h] = requests[h] != '0;
        end

        same_group = '0;
        for (int h = 0; h < GROUPS; h++) begin
            if (group == 2'(h)) same_group = requests[h];
        end
        for (int i = 0; i < 8; i++) begin
            if (3'(i) <= place) same_group[i] = 1'b0;
        end

        next_group = group;
        for (int step = GROUPS; step >= 1; step--) begin
            if (group_any[(int'(group) + step) % GROUPS]) next_group = 2'((int'(group) + step) % GROUPS);
        end

        if (same_group != '0) chosen = {group, first_place(same_group)};
        else                  chosen = {next_group, first_place(requests[next_group])};
    end

    assign found = group_any != '0;

    // Stay on a lane until the last candidate of its cluster, so a resolver
    // sees every cluster in one piece. Grant every other cycle, so a lane is
    // popped before it is looked at again. The lane number starts at the
    // last lane, so the first search after a reset begins at lane 0.
    logic                  grant;
    logic [INDEX_BITS-1:0] target;
    pair_candidate_t       granted;

    assign grant  = (locked || found) && !grant_valid && capture_free;
    assign target = locked ? grant_lane : chosen;

    tmr_reg #(.WIDTH(2 + INDEX_BITS), .RESET_VALUE({2'b00, INDEX_BITS'(LANES - 1)})) grant_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({grant, grant_valid ? !granted.last : locked, grant ? target : grant_lane}),
        .q({grant_valid, locked, grant_lane})
    );

    // Tell the lane of its grant a cycle ahead. It pops in the next cycle
    // and presents its candidate there, with every field zero in every other
    // cycle, so the granted candidate is an OR of all lanes. That is cheaper
    // than a multiplexer on the lane number. The chosen lane is decoded
    // apart from the held one, so the grant reaches the lanes two LUT levels
    // after the round robin, one more than it takes into grant_reg.
    logic              unlocked_grant, locked_grant;
    logic [GROUPS-1:0] chosen_group, held_group;
    logic [7:0]        chosen_place, held_place;

    assign unlocked_grant = grant && !locked;
    assign locked_grant   = grant && locked;

    for (genvar h = 0; h < GROUPS; h++) begin : gen_group
        assign chosen_group[h] = chosen[4:3] == 2'(h);
        assign held_group[h]   = group == 2'(h);
    end

    for (genvar i = 0; i < 8; i++) begin : gen_place
        assign chosen_place[i] = chosen[2:0] == 3'(i);
        assign held_place[i]   = place == 3'(i);
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_grant
        assign candidate_grant[l] = (unlocked_grant && chosen_group[l / 8] && chosen_place[l % 8])
                                 || (locked_grant && held_group[l / 8] && held_place[l % 8]);
    end

    always_comb begin
        granted = '0;
        for (int l = 0; l < LANES; l++) granted |= candidate[l];
    end

    // Capture the granted candidate and hand it to its resolver
    always_ff @(posedge clk) begin
        if (grant_valid) begin
            out_candidate <= granted;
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
