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
    // smallest dt, partner crystal and partner doi. Candidates that tie on
    // all four form the same pair word, so the slot position is left out and
    // the earlier one is kept. The rank puts |dt| above the sign without a
    // negation, because the inverted bits of a negative dt are |dt| - 1.
    function automatic logic [7:0] dt_rank(input logic [7:0] dt);
        return {dt[6:0] ^ {7{dt[7]}}, dt[7]};
    endfunction

    // Candidates of one cluster arrive in a row, the last one flagged. The
    // cluster is a multiple when a candidate follows another or is not last.
    // A candidate to be emitted, or the best one so far, waits in the held
    // register, and the word is formed from there.
    pair_candidate_t       held;
    logic [7:0]            held_rank, in_rank;
    logic [INDEX_BITS-1:0] held_lane;
    logic                  held_multiple;
    logic                  best_valid, pending, output_valid;
    logic                  accept, better, emit, take, multiple, move;

    assign move     = pending && (!output_valid || word_ready);
    assign in_ready = !pending || move;
    assign accept   = in_valid && in_ready;
    assign multiple = best_valid || !in_candidate.last;
    assign in_rank  = dt_rank(in_candidate.dt);
    assign better   = !best_valid
                   || {in_rank, in_candidate.crystal, in_candidate.doi} < {held_rank, held.crystal, held.doi};

    always_comb begin
        case (policy)
            2'd1:    emit = !multiple;
            2'd2:    emit = in_candidate.last;
            default: emit = 1'b1;
        endcase
        take = accept && (policy == 2'd2 ? better : emit);
    end

    always_ff @(posedge clk) begin
        if (take) begin
            held      <= in_candidate;
            held_rank <= in_rank;
            held_lane <= in_lane;
        end
        if (accept && emit) held_multiple <= multiple;
    end

    tmr_reg #(.WIDTH(3)) state_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({accept ? !in_candidate.last : best_valid,
            (accept && emit) || (pending && !move),
            move || (output_valid && !word_ready)}),
        .q({best_valid, pending, output_valid})
    );

    assign cluster_rejected = accept && policy == 2'd1 && multiple && in_candidate.last;
    assign pair_emitted     = accept && emit;

    // Form the pair word. The event merge adds the check bits.
    always_ff @(posedge clk) begin
        if (move) begin
            word <= {1'b0, lane_sectors(held_lane), held.seed_crystal, held.crystal,
                     held.seed_doi, held.doi, held.dt, DELAYED, held_multiple, held.slice};
        end
    end

    assign word_valid = output_valid;

    logic unused_fields;
    assign unused_fields = ^{held.delayed, held.last, in_candidate.delayed};

endmodule
