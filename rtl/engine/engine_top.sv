// Coincidence engine

module engine_top
    import engine_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic [15:0] single_valid,
    output logic [15:0] single_ready,
    input  logic [47:0] single_data [16],
    input  logic [3:0]  fifo_corrected,
    input  logic [3:0]  fifo_uncorrectable,

    input  logic [15:0] sector_joined,
    output logic        sync_request,
    input  logic        time_zero,
    output logic        auto_sync_enable,
    output logic        flush,

    output logic        pair_valid,
    output logic [63:0] pair_data,
    input  logic        pair_ready,
    input  logic        pair_discard_valid,
    input  logic [9:0]  pair_discard_count,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_wdata,
    output logic        reg_done,
    output logic [31:0] reg_rdata,
    output logic [2:0]  reg_status
);

    // Control outputs
    logic [47:0] slice_now, slice_search;
    logic [3:0]  slice_cycle;
    logic        slice_start, search_next, search_turn, running, clearing, hold;
    config_t     config_value;
    logic [31:0] status_value [6];

    // Store signals
    logic [15:0] clear_done;
    logic [15:0] host_valid, host_done;
    logic        host_write;
    logic [8:0]  host_crystal;
    logic [28:0] host_wdata;
    logic [28:0] host_rdata [16];
    logic [15:0] count_accepted, count_energy_reject, count_late, count_overflow;
    logic [15:0] store_corrected, store_uncorrectable;
    logic [15:0] store_read;
    logic [12:0] store_bin [16];
    logic [15:0] store_valid;
    logic [3:0]  store_live [16];
    logic [28:0] store_slot [16][4];
    logic [15:0] store_lower_odd;

    // Shared store signals
    logic        store_idle, clear_active, stores_cleared, sweep_fetch, sweep_check, entry_small;
    logic [15:0] twenty_r, entry_slice, close_slice;
    logic [8:0]  common_address, shared_read_address, shared_write_address;
    logic [2:0]  sweep_epoch [2];
    logic        scrub_read, scrub_check, scrub_write, host_at_scrub;
    logic [3:0]  delay_write, delay_read_entry, delay_read_bin;
    logic [35:0] host_word;

    // Rate counter signals
    logic        rate_clear_active, rate_clear_done, rate_read_slot, rate_scrub_token;
    logic [8:0]  rate_clear_address, rate_scrub_address, rate_crystal;
    logic [15:0] rate_valid, rate_answer_valid, rate_answer_ok;
    logic [28:0] rate_answer_count [16];
    logic [15:0] rate_corrected, rate_uncorrectable;

    // Seed signals
    logic [15:0] seed_valid, seed_intact, seed_lane;
    seed_t       seed [16];
    logic [15:0] buffer_drop, buffer_corrected, buffer_uncorrectable;

    // Lane signals
    logic [LANES-1:0] head_valid, head_searchable, head_stale, head_error, head_pop;
    seed_t            head [LANES];
    logic [LANES-1:0] lane_seed_drop;
    logic [LANES-1:0] lane_read;
    logic [12:0]      lane_bin [LANES];
    logic [LANES-1:0] candidate_valid, candidate_waiting, candidate_pop;
    pair_candidate_t  candidate [LANES];
    logic [1:0]       collected_valid, collected_ready;
    pair_candidate_t  collected;
    logic [4:0]       collected_lane;

    // Output signals
    logic        prompt_valid, prompt_ready, prompt_pair;
    logic        delayed_valid, delayed_ready, delayed_pair;
    logic [55:0] prompt_word, delayed_word;
    logic [1:0]  cluster_rejected;
    logic [5:0]  pair_drops;

    // Reset stages
    // Each unit takes its reset from a register of its own, so no reset route
    // spans the engine within a cycle. Every unit sees the same one stage.
    logic        reset_control, reset_common, reset_collector, reset_merge, reset_rate_common;
    logic [1:0]  reset_resolver;
    logic [15:0] reset_store, reset_rate;
    logic [7:0]  reset_buffer, reset_matcher;

    reset_fanout #(.OUTPUTS(55)) reset_stages (
        .clk, .reset_in(reset),
        .reset_out({reset_rate_common, reset_rate, reset_merge, reset_resolver, reset_collector,
                    reset_matcher, reset_buffer, reset_store, reset_common, reset_control})
    );

    engine_control control (
        .clk, .reset(reset_control),
        .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_done, .reg_rdata, .reg_status,
        .clear_done, .time_zero, .sector_joined, .sync_request, .flush, .auto_sync_enable,
        .slice_now, .slice_cycle, .slice_search, .slice_start, .search_next, .search_turn,
        .running, .clearing, .hold, .config_value,
        .host_valid, .host_write, .host_crystal, .host_wdata, .host_done, .host_rdata,
        .rate_valid, .rate_crystal, .rate_answer_valid, .rate_answer_ok, .rate_answer_count,
        .count_accepted, .count_energy_reject, .count_late, .count_overflow,
        .ecc_corrected({rate_corrected, fifo_corrected, buffer_corrected, store_corrected}),
        .ecc_uncorrectable({rate_uncorrectable, fifo_uncorrectable, buffer_uncorrectable, store_uncorrectable}),
        .lane_seed_drop, .buffer_seed_drop(buffer_drop),
        .prompt_pair, .delayed_pair, .cluster_rejected, .pair_drops,
        .status_value
    );

    // Compute the slice values and the clearing once for every store
    store_common #(.CLOSE_SLICES(CLOSE_SLICES)) common (
        .clk, .reset(reset_common), .slice_now, .slice_cycle, .clearing,
        .store_idle, .clear_active, .clear_done(stores_cleared), .sweep_fetch, .common_address,
        .twenty_r, .entry_slice, .entry_small, .close_slice,
        .sweep_check, .sweep_epoch,
        .scrub_read, .scrub_check, .scrub_write, .shared_read_address, .shared_write_address, .host_at_scrub,
        .delay_write, .delay_read_entry, .delay_read_bin, .host_crystal, .host_wdata, .host_word
    );

    rate_common rate_control (
        .clk, .reset(reset_rate_common), .clearing, .slice_cycle, .host_request(rate_valid != '0),
        .clear_active(rate_clear_active), .clear_address(rate_clear_address), .clear_done(rate_clear_done),
        .read_slot(rate_read_slot), .scrub_token(rate_scrub_token), .scrub_address(rate_scrub_address)
    );

    assign clear_done = {16{stores_cleared && rate_clear_done}};

    for (genvar s = 0; s < SECTORS; s++) begin : gen_sector
        sector_store #(.SECTOR(s), .CLOSE_SLICES(CLOSE_SLICES)) store (
            .clk, .reset(reset_store[s]), .slice_cycle, .running,
            .store_idle, .clear_active, .sweep_fetch, .common_address,
            .twenty_r, .entry_slice, .entry_small, .close_slice,
            .sweep_check, .sweep_epoch,
            .scrub_read, .scrub_check, .scrub_write, .shared_read_address, .shared_write_address, .host_at_scrub,
            .delay_write, .delay_read_entry, .delay_read_bin,
            .single_valid(single_valid[s]), .single_ready(single_ready[s]),
            .single_data(single_data[s]),
            .seed_valid(seed_valid[s]), .seed_intact(seed_intact[s]), .seed_slice(seed[s].slice),
            .seed_bin(seed[s].bin),
            .seed_fine(seed[s].fine), .seed_crystal(seed[s].crystal), .seed_doi(seed[s].doi),
            .seed_energy(seed[s].energy), .seed_lane(seed_lane[s]),
            .search_read(store_read[s]), .search_bin(store_bin[s]),
            .search_valid(store_valid[s]), .search_live(store_live[s]),
            .search_slot(store_slot[s]), .search_lower_odd(store_lower_odd[s]),
            .host_valid(host_valid[s]), .host_write, .host_word,
            .host_done(host_done[s]), .host_rdata(host_rdata[s]),
            .count_accepted(count_accepted[s]), .count_energy_reject(count_energy_reject[s]),
            .count_late(count_late[s]), .count_overflow(count_overflow[s]),
            .count_ecc_corrected(store_corrected[s]),
            .count_ecc_uncorrectable(store_uncorrectable[s])
        );

        rate_counter rate (
            .clk, .reset(reset_rate[s]), .clearing,
            .clear_active(rate_clear_active), .clear_address(rate_clear_address),
            .read_slot(rate_read_slot), .scrub_token(rate_scrub_token), .scrub_address(rate_scrub_address),
            .seed_valid(seed_valid[s]), .seed_crystal(seed[s].crystal),
            .host_valid(rate_valid[s]), .host_crystal(rate_crystal),
            .answer_valid(rate_answer_valid[s]), .answer_ok(rate_answer_ok[s]),
            .answer_count(rate_answer_count[s]),
            .ecc_corrected(rate_corrected[s]), .ecc_uncorrectable(rate_uncorrectable[s])
        );

        // Sectors m and m + 8 share the seed buffer of matcher m
        if (s < 8) begin : gen_buffer
            seed_buffer buffer (
                .clk, .reset(reset_buffer[s]), .hold, .slice_search(slice_search[12:0]),
                .seed_valid({seed_valid[s + 8], seed_valid[s]}),
                .seed_intact({seed_intact[s + 8], seed_intact[s]}),
                .seed_lane({seed_lane[s + 8], seed_lane[s]}), .seed('{seed[s], seed[s + 8]}),
                .head_valid(head_valid[3 * s +: 3]), .head(head[3 * s +: 3]),
                .head_searchable(head_searchable[3 * s +: 3]), .head_stale(head_stale[3 * s +: 3]),
                .head_error(head_error[3 * s +: 3]), .head_pop(head_pop[3 * s +: 3]),
                .full_drop({buffer_drop[s + 8], buffer_drop[s]}),
                .ecc_corrected(buffer_corrected[s]), .ecc_uncorrectable(buffer_uncorrectable[s])
            );

            assign buffer_corrected[s + 8]     = 1'b0;
            assign buffer_uncorrectable[s + 8] = 1'b0;
        end

        // Share the search port between the lanes of this store. Each lane
        // reads only in its own cycles, so the two requests never coincide.
        localparam int FIRST = store_lane(s, 0);
        localparam int SECOND = store_lane(s, 1);

        if (SECOND < 0) begin : gen_one_reader
            assign store_read[s] = lane_read[FIRST];
            assign store_bin[s]  = lane_bin[FIRST];
        end else begin : gen_two_readers
            assign store_read[s] = lane_read[FIRST] || lane_read[SECOND];
            assign store_bin[s]  = lane_read[FIRST] ? lane_bin[FIRST] : lane_bin[SECOND];
        end
    end

    for (genvar m = 0; m < 8; m++) begin : gen_matcher
        logic [2:0]  search_valid;
        logic [3:0]  search_live [3];
        logic [28:0] search_slot [3][4];
        logic [2:0]  search_lower_odd;

        for (genvar j = 0; j < 3; j++) begin : gen_port
            localparam int PARTNER = lane_partner(3 * m + j);
            assign search_valid[j] = store_valid[PARTNER];
            assign search_live[j]  = store_live[PARTNER];
            assign search_slot[j]  = store_slot[PARTNER];
            assign search_lower_odd[j] = store_lower_odd[PARTNER];
        end

        matcher #(.M(m)) lanes (
            .clk, .reset(reset_matcher[m]), .hold, .search_next, .search_turn, .config_value,
            .head_valid(head_valid[3 * m +: 3]), .head(head[3 * m +: 3]),
            .head_searchable(head_searchable[3 * m +: 3]), .head_stale(head_stale[3 * m +: 3]),
            .head_error(head_error[3 * m +: 3]), .head_pop(head_pop[3 * m +: 3]),
            .seed_drop(lane_seed_drop[3 * m +: 3]),
            .search_read(lane_read[3 * m +: 3]), .search_bin(lane_bin[3 * m +: 3]),
            .search_valid, .search_live, .search_slot, .search_lower_odd,
            .candidate_valid(candidate_valid[3 * m +: 3]), .candidate_waiting(candidate_waiting[3 * m +: 3]),
            .candidate(candidate[3 * m +: 3]),
            .candidate_pop(candidate_pop[3 * m +: 3])
        );
    end

    cluster_collector collector (
        .clk, .reset(reset_collector), .hold,
        .candidate_valid, .candidate_waiting, .candidate, .candidate_pop,
        .out_valid(collected_valid), .out_candidate(collected), .out_lane(collected_lane),
        .out_ready(collected_ready)
    );

    resolver #(.DELAYED(1'b0)) prompt_resolver (
        .clk, .reset(reset_resolver[0]), .hold, .policy(config_value.policy),
        .in_valid(collected_valid[0]), .in_candidate(collected), .in_lane(collected_lane),
        .in_ready(collected_ready[0]),
        .word_valid(prompt_valid), .word(prompt_word), .word_ready(prompt_ready),
        .pair_emitted(prompt_pair), .cluster_rejected(cluster_rejected[0])
    );

    resolver #(.DELAYED(1'b1)) delayed_resolver (
        .clk, .reset(reset_resolver[1]), .hold, .policy(config_value.policy),
        .in_valid(collected_valid[1]), .in_candidate(collected), .in_lane(collected_lane),
        .in_ready(collected_ready[1]),
        .word_valid(delayed_valid), .word(delayed_word), .word_ready(delayed_ready),
        .pair_emitted(delayed_pair), .cluster_rejected(cluster_rejected[1])
    );

    event_merge merge (
        .clk, .reset(reset_merge), .hold, .slice_search, .slice_start, .status_value,
        .prompt_valid, .prompt_word, .prompt_ready,
        .delayed_valid, .delayed_word, .delayed_ready,
        .pair_valid, .pair_data, .pair_ready, .discard_valid(pair_discard_valid),
        .discard_count(pair_discard_count), .pair_drops
    );

endmodule
