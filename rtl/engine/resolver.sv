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
    input  pair_candidate_t          in_candidate,
    input  logic [$clog2(LANES)-1:0] in_lane,
    output logic                     in_ready,

    output logic                     word_valid,
    output logic [55:0]              word,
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

    // Order of candidates under the best policy: smallest |dt|, then
    // smallest dt, partner crystal, partner doi and slot position
    function automatic logic [21:0] best_key(input logic [7:0] dt, input logic [8:0] crystal,
                                             input logic [2:0] doi, input logic [1:0] position);
        logic [6:0] magnitude;
        magnitude = dt[7] ? 7'(-dt) : dt[6:0];
        return {magnitude, !dt[7], crystal, doi, position};
    endfunction

    // Candidates of one cluster arrive in a row, the last one flagged
    pair_candidate_t       best;
    logic [INDEX_BITS-1:0] best_lane;
    logic                  best_valid;
    logic                  accept, better, emit;
    pair_candidate_t       emitted;
    logic [INDEX_BITS-1:0] emitted_lane;
    logic                  output_valid;

    assign in_ready = !output_valid || word_ready;
    assign accept   = in_valid && in_ready;
    assign better   = !best_valid
                   || best_key(in_candidate.dt, in_candidate.crystal, in_candidate.doi, in_candidate.position)
                    < best_key(best.dt, best.crystal, best.doi, best.position);

    always_comb begin
        emitted      = in_candidate;
        emitted_lane = in_lane;
        case (policy)
            2'd1:    emit = !in_candidate.multiple;
            2'd2: begin
                emit = in_candidate.last;
                if (!better) begin
                    emitted      = best;
                    emitted_lane = best_lane;
                end
            end
            default: emit = 1'b1;
        endcase
    end

    // Keep the best candidate so far
    always_ff @(posedge clk) begin
        if (accept && better) begin
            best      <= in_candidate;
            best_lane <= in_lane;
        end
    end

    tmr_reg #(.WIDTH(1)) best_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(accept ? !in_candidate.last : best_valid), .q(best_valid)
    );

    assign cluster_rejected = accept && policy == 2'd1 && in_candidate.multiple && in_candidate.last;
    assign pair_emitted     = accept && emit;

    // Form the pair word. The event merge adds the check bits.
    always_ff @(posedge clk) begin
        if (pair_emitted) begin
            word <= {1'b0, lane_sectors(emitted_lane), emitted.seed_crystal, emitted.crystal,
                     emitted.seed_doi, emitted.doi, emitted.dt, DELAYED, emitted.multiple,
                     emitted.slice};
        end
    end

    tmr_reg #(.WIDTH(1)) output_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(pair_emitted || (output_valid && !word_ready)), .q(output_valid)
    );

    assign word_valid = output_valid;

    logic unused_fields;
    assign unused_fields = ^{best.delayed, best.last, in_candidate.delayed,
                             emitted.delayed, emitted.last, emitted.position};

endmodule
