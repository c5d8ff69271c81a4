// Multiples resolver

module resolver
    import engine_pkg::*;
#(
    parameter bit DELAYED = 1'b0
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     hold,
    input  logic [1:0]               policy,

    input  logic                     in_valid,
    input  cluster_t                 in_cluster,
    input  logic [$clog2(LANES)-1:0] in_lane,
    output logic                     in_ready,

    output logic                     word_valid,
    output logic [63:0]              word,
    input  logic                     word_ready,

    output logic                     pair_emitted,
    output logic                     cluster_rejected
);

    localparam int INDEX_BITS = $clog2(LANES);

    logic clear;
    assign clear = reset || hold;

    // Lane sectors
    function automatic logic [7:0] lane_sectors(input logic [INDEX_BITS-1:0] lane);
        logic [7:0] sectors;
        sectors = '0;
        for (int l = 0; l < LANES; l++) begin
            if (lane == INDEX_BITS'(l)) sectors = {4'(lane_seed_sector(l)), 4'(lane_partner(l))};
        end
        return sectors;
    endfunction

    // Apply the policy
    logic [3:0]  valid;
    logic [2:0]  candidates;
    logic [3:0]  best;
    logic [21:0] key [4];
    logic        ahead [4][4];
    logic [3:0]  emit;
    logic        multiple, reject;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [7:0] dt;
            logic [6:0] magnitude;
            dt        = in_cluster.candidate[i].dt;
            magnitude = dt[7] ? 7'(-dt) : dt[6:0];
            valid[i]  = in_cluster.candidate[i].valid;
            key[i]    = {magnitude, !dt[7], in_cluster.candidate[i].crystal,
                         in_cluster.candidate[i].doi, 2'(i)};
        end

        // Keys are unique, so one comparison serves each pair
        for (int i = 0; i < 4; i++) begin
            ahead[i][i] = 1'b1;
            for (int j = i + 1; j < 4; j++) begin
                ahead[i][j] = key[i] < key[j];
                ahead[j][i] = !ahead[i][j];
            end
        end

        candidates = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);

        for (int i = 0; i < 4; i++) begin
            best[i] = valid[i];
            for (int j = 0; j < 4; j++) begin
                if (valid[j] && !ahead[i][j]) best[i] = 1'b0;
            end
        end

        multiple = candidates >= 3'd2;
        reject   = 1'b0;
        case (policy)
            2'd1: begin
                emit     = multiple ? 4'b0000 : valid;
                reject   = multiple;
                multiple = 1'b0;
            end
            2'd2:    emit = best;
            default: emit = valid;
        endcase
    end

    // Selected cluster, one pair out per cycle
    cluster_t              selected;
    logic [INDEX_BITS-1:0] selected_lane;
    logic                  selected_multiple;
    logic                  select_valid;
    logic [3:0]            select_mask;
    logic [3:0]            remaining;
    logic [3:0]            first;
    logic                  take;
    logic                  accept;
    logic                  output_valid;
    logic                  output_free;

    assign first     = select_mask & -select_mask;
    assign take      = select_valid && select_mask != '0 && output_free;
    assign remaining = select_mask & ~first;
    assign in_ready  = !select_valid || select_mask == '0 || (take && remaining == '0);
    assign accept    = in_valid && in_ready;

    always_ff @(posedge clk) begin
        if (accept) begin
            selected          <= in_cluster;
            selected_lane     <= in_lane;
            selected_multiple <= multiple;
        end
    end

    tmr_reg #(.WIDTH(5)) select_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({accept || (select_valid && !in_ready),
            accept ? emit : (take ? remaining : select_mask)}),
        .q({select_valid, select_mask})
    );

    assign cluster_rejected = accept && reject;

    // Form the pair word
    candidate_t  chosen_candidate;
    logic [7:0]  sectors;
    logic [55:0] pair;

    always_comb begin
        chosen_candidate = selected.candidate[0];
        for (int i = 3; i >= 0; i--) begin
            if (first[i]) chosen_candidate = selected.candidate[i];
        end
    end

    logic unused_flags;
    assign unused_flags = ^{selected.delayed, chosen_candidate.valid};

    assign sectors = lane_sectors(selected_lane);
    assign pair = {1'b0, sectors, selected.crystal, chosen_candidate.crystal,
                   selected.doi, chosen_candidate.doi, chosen_candidate.dt,
                   DELAYED, selected_multiple, selected.slice};

    assign output_free  = !output_valid || word_ready;
    assign pair_emitted = take;

    always_ff @(posedge clk) begin
        if (take) word <= secded_pkg::secded56_encode(pair);
    end

    tmr_reg #(.WIDTH(1)) output_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(take || (output_valid && !word_ready)), .q(output_valid)
    );

    assign word_valid = output_valid;

endmodule
