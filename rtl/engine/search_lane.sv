// Search lane

module search_lane
    import engine_pkg::*;
#(
    parameter int GRANT = GRANT_EVERY
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        hold,
    input  logic        cycle_odd,
    input  config_t     config_value,

    input  logic        head_valid,
    input  seed_t       head,
    input  logic        head_searchable,
    input  logic        head_stale,
    input  logic        head_error,
    output logic        head_pop,
    output logic        seed_drop,

    output logic        search_read,
    output logic [12:0] search_bin,
    input  logic        search_valid,
    input  logic [3:0]  search_live,
    input  logic [28:0] search_slot [4],

    output logic            candidate_valid,
    output pair_candidate_t candidate,
    input  logic            candidate_pop
);

    logic clear;
    assign clear = reset || hold;

    typedef struct packed {
        logic        delayed;
        logic [7:0]  center;
        logic [5:0]  energy;
        logic [7:0]  module_row;
        logic [8:0]  crystal;
        logic [2:0]  doi;
        logic [12:0] slice;
    } context_t;

    // Bounds on the partner's fine time and energy code, one pair per bin
    typedef struct packed {
        logic [9:0]  fine_low_lower, fine_high_lower;
        logic [9:0]  fine_low_upper, fine_high_upper;
        logic [7:0]  energy_low, energy_high;
    } bounds_t;

    // Pipeline and queue state
    logic       phase;
    logic [3:0] stage_valid;
    logic       result_full, spare_full, entry_full;

    // Grant of the next cycle
    logic grant_next;
    if (GRANT == GRANT_EVERY) begin : gen_grant_every
        assign grant_next = 1'b1;
    end else if (GRANT == GRANT_EVEN) begin : gen_grant_even
        assign grant_next = cycle_odd;
    end else begin : gen_grant_odd
        assign grant_next = !cycle_odd;
    end

    // Reserve room for every read whose cluster is not yet held. A lane reads
    // at most every other cycle, and three cluster registers keep that rate
    // with the store's three-cycle latency.
    logic room, issue, last_read;
    assign room = 3'(result_full) + 3'(spare_full) + 3'(entry_full)
                + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]) < 3'd3;

    assign issue = head_valid && !head_error && head_searchable
                && !(head_stale && !phase)
                && grant_next && room && !stage_valid[0];
    assign last_read = phase || !config_value.delayed_enable;

    always_comb begin
        seed_drop = 1'b0;
        head_pop  = 1'b0;
        if (head_valid && head_error) begin
            head_pop = 1'b1;
        end else if (head_valid && !phase && head_stale) begin
            head_pop  = 1'b1;
            seed_drop = 1'b1;
        end else if (issue && last_read) begin
            head_pop = 1'b1;
        end
    end

    tmr_reg #(.WIDTH(1)) phase_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(head_pop ? 1'b0 : (issue ? 1'b1 : phase)), .q(phase)
    );

    // Choose the reference bin and the two bins read
    logic [12:0] reference_bin, lower_bin;
    logic        fine_high;
    context_t    issue_context;

    assign fine_high     = head.fine[6];
    assign reference_bin = phase ? head.bin - 13'(config_value.delayed_offset) : head.bin;
    assign lower_bin     = fine_high ? reference_bin : reference_bin - 13'd1;

    // A partner in bin T_p with fine time f_p has dt = f_p + 128 (T_p - lower_bin) - center
    always_comb begin
        issue_context.delayed    = phase;
        issue_context.center     = {!fine_high, head.fine};
        issue_context.energy     = head.energy;
        issue_context.module_row = config_value.module_mask[head.crystal[8:6] * 8 +: 8];
        issue_context.crystal    = head.crystal;
        issue_context.doi        = head.doi;
        issue_context.slice      = head.slice[12:0];
    end

    // Read request and context pipeline
    context_t context_pipe [4];
    bounds_t  bounds;

    always_ff @(posedge clk) begin
        search_bin      <= lower_bin;
        context_pipe[0] <= issue_context;
        context_pipe[1] <= context_pipe[0];
        context_pipe[2] <= context_pipe[1];
        context_pipe[3] <= context_pipe[2];
    end

    always_ff @(posedge clk) begin
        logic [9:0] center, window;
        center = 10'(context_pipe[2].center);
        window = 10'(config_value.prompt_window);
        bounds.fine_low_lower  <= center - window;
        bounds.fine_high_lower <= center + window;
        bounds.fine_low_upper  <= center - 10'd128 - window;
        bounds.fine_high_upper <= center - 10'd128 + window;
        bounds.energy_low      <= 8'(config_value.energy_low) - 8'(context_pipe[2].energy);
        bounds.energy_high     <= 8'(config_value.energy_high) - 8'(context_pipe[2].energy);
    end

    tmr_reg #(.WIDTH(4)) stage_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({stage_valid[2:0], issue}), .q(stage_valid)
    );

    assign search_read = stage_valid[0];

    // Register the store's answer here. The store corrects its slots after
    // its last register and may sit across the die.
    logic        slot_valid;
    logic [3:0]  slot_live;
    logic [28:0] slot [4];

    always_ff @(posedge clk) begin
        slot_valid <= search_valid && !clear;
        slot_live  <= search_live;
        slot       <= search_slot;
    end

    // Test the returned slots
    cluster_t  found;
    logic      found_hit;
    context_t  current;

    assign current = context_pipe[3];

    always_comb begin
        found.delayed = current.delayed;
        found.crystal = current.crystal;
        found.doi     = current.doi;
        found.slice   = current.slice;
        for (int i = 0; i < 4; i++) begin
            logic [6:0] fine;
            logic [5:0] energy;
            logic [8:0] crystal;
            logic [9:0] window_low, window_high;
            logic       in_window, in_energy, in_mask;

            fine      = slot[i][10:4];
            crystal   = slot[i][19:11];
            energy    = slot[i][28:23];
            window_low  = (i >= 2) ? bounds.fine_low_upper : bounds.fine_low_lower;
            window_high = (i >= 2) ? bounds.fine_high_upper : bounds.fine_high_lower;

            in_window = $signed({3'b000, fine}) >= $signed(window_low)
                     && $signed({3'b000, fine}) <= $signed(window_high);
            in_energy = $signed({2'b00, energy}) >= $signed(bounds.energy_low)
                     && $signed({2'b00, energy}) <= $signed(bounds.energy_high);
            in_mask   = current.module_row[crystal[8:6]];

            found.candidate[i].valid   = slot_live[i] && in_window && in_energy && in_mask;
            found.candidate[i].crystal = crystal;
            found.candidate[i].doi     = slot[i][22:20];
            found.candidate[i].dt      = 8'(fine) + ((i >= 2) ? 8'd128 : 8'd0) - current.center;
        end
    end

    assign found_hit = stage_valid[3] && slot_valid
                    && (found.candidate[0].valid || found.candidate[1].valid
                     || found.candidate[2].valid || found.candidate[3].valid);

    // Pass a hit through the result and spare registers to the entry,
    // which hands out its candidates one at a time
    cluster_t   result, spare, entry;
    logic [3:0] entry_mask;
    logic       entry_multiple;
    logic       to_spare, to_entry, entry_done, load;

    assign entry_done = entry_full && candidate_pop && candidate.last;
    assign to_entry   = spare_full && (!entry_full || entry_done);
    assign to_spare   = result_full && (!spare_full || to_entry);

    // Load the result register whenever it is free, so its enable does not
    // wait for the slot tests
    assign load = !result_full || to_spare;

    logic [3:0] spare_valid;
    logic [3:0] first;

    always_comb begin
        for (int i = 0; i < 4; i++) spare_valid[i] = spare.candidate[i].valid;
    end

    assign first = entry_mask & -entry_mask;

    always_ff @(posedge clk) begin
        if (load)     result <= found;
        if (to_spare) spare  <= result;
        if (to_entry) begin
            entry          <= spare;
            entry_multiple <= spare_valid != 4'b0001 && spare_valid != 4'b0010
                           && spare_valid != 4'b0100 && spare_valid != 4'b1000;
        end
    end

    always_ff @(posedge clk) begin
        if (to_entry)                         entry_mask <= spare_valid;
        else if (entry_full && candidate_pop) entry_mask <= entry_mask & ~first;
    end

    tmr_reg #(.WIDTH(3)) queue_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({found_hit || (result_full && !to_spare),
            to_spare || (spare_full && !to_entry),
            to_entry || (entry_full && !entry_done)}),
        .q({result_full, spare_full, entry_full})
    );

    // Present the first remaining candidate
    always_comb begin
        candidate.position = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (first[i]) candidate.position = 2'(i);
        end

        candidate.delayed      = entry.delayed;
        candidate.multiple     = entry_multiple;
        candidate.last         = (entry_mask & ~first) == 4'd0;
        candidate.seed_crystal = entry.crystal;
        candidate.seed_doi     = entry.doi;
        candidate.slice        = entry.slice;
        candidate.crystal      = entry.candidate[candidate.position].crystal;
        candidate.doi          = entry.candidate[candidate.position].doi;
        candidate.dt           = entry.candidate[candidate.position].dt;
    end

    assign candidate_valid = entry_full;

    logic unused_inputs;
    assign unused_inputs = ^{cycle_odd, config_value.policy, current.energy};

endmodule
