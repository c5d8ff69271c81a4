// Matcher of three search lanes

module matcher
    import engine_pkg::*;
#(
    parameter int M = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        hold,
    input  logic        cycle_odd,
    input  config_t     config_value,

    input  logic [2:0]  head_valid,
    input  seed_t       head [3],
    input  logic [2:0]  head_searchable,
    input  logic [2:0]  head_stale,
    input  logic [2:0]  head_error,
    output logic [2:0]  head_pop,
    output logic [2:0]  seed_drop,

    output logic [2:0]  search_read,
    output logic [12:0] search_bin [3],
    input  logic [2:0]  search_valid,
    input  logic [3:0]  search_live [3],
    input  logic [28:0] search_slot [3][4],

    output logic [2:0]      candidate_valid,
    output pair_candidate_t candidate [3],
    input  logic [2:0]      candidate_pop
);

    for (genvar j = 0; j < 3; j++) begin : gen_lane
        search_lane #(.GRANT(lane_grant(3 * M + j))) lane (
            .clk, .reset, .hold, .cycle_odd, .config_value,
            .head_valid(head_valid[j]), .head(head[j]),
            .head_searchable(head_searchable[j]), .head_stale(head_stale[j]),
            .head_error(head_error[j]), .head_pop(head_pop[j]), .seed_drop(seed_drop[j]),
            .search_read(search_read[j]), .search_bin(search_bin[j]),
            .search_valid(search_valid[j]), .search_live(search_live[j]),
            .search_slot(search_slot[j]),
            .candidate_valid(candidate_valid[j]), .candidate(candidate[j]),
            .candidate_pop(candidate_pop[j])
        );
    end

endmodule
