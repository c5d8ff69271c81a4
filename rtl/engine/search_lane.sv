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
        logic [8:0]  crystal;
        logic [2:0]  doi;
        logic [12:0] slice;
    } context_t;

    // Window on the partner's time above the lower bin, and energy bounds
    typedef struct packed {
        logic [7:0] fine_low, fine_high;
        logic [7:0] energy_low, energy_high;
    } bounds_t;

    // Pipeline and queue state
    logic       phase;
    logic [4:0] stage_valid;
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
    // at most every other cycle, so at most two reads are in stages 1 to 4,
    // and three cluster registers keep that rate.
    logic room, issue, last_read;
    assign room = 3'(result_full) + 3'(spare_full) + 3'(entry_full)
                + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3])
                + 3'(stage_valid[4]) < 3'd3;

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

    // Choose the lower of the two bins read. One adder forms
    // bin - offset - 1 + fine_high, with fine_high as the carry in.
    logic [12:0] offset, lower_bin;
    logic [13:0] lower_sum;
    logic        fine_high;
    context_t    issue_context;

    assign fine_high = head.fine[6];
    assign offset    = phase ? 13'(config_value.delayed_offset) : 13'd0;
    assign lower_sum = {head.bin, 1'b1} + {~offset, fine_high};
    assign lower_bin = lower_sum[13:1];

    // A partner in bin T_p with fine time f_p has dt = f_p + 128 (T_p - lower_bin) - center
    always_comb begin
        issue_context.delayed    = phase;
        issue_context.center     = {!fine_high, head.fine};
        issue_context.energy     = head.energy;
        issue_context.crystal    = head.crystal;
        issue_context.doi        = head.doi;
        issue_context.slice      = head.slice[12:0];
    end

    // Read request and context pipeline
    context_t context_pipe [3];

    always_ff @(posedge clk) begin
        search_bin      <= lower_bin;
        context_pipe[0] <= issue_context;
        context_pipe[1] <= context_pipe[0];
        context_pipe[2] <= context_pipe[1];
    end

    tmr_reg #(.WIDTH(5)) stage_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({stage_valid[3:0], issue}), .q(stage_valid)
    );

    assign search_read = stage_valid[0];

    // Register the store's answer, its context and the bounds. The store
    // corrects its slots after its last register and may sit across the die.
    // They are held for the two test cycles of the read.
    logic        slot_valid;
    logic [3:0]  slot_live;
    logic [28:0] slot [4];
    context_t    current;
    bounds_t     bounds;
    logic [7:0]  module_row;

    // The center lies in 64 to 191 and the window is at most 64, so both
    // bounds fit in 0 to 255
    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            slot_valid <= search_valid;
            slot_live  <= search_live;
            slot       <= search_slot;
            current    <= context_pipe[2];
            module_row <= config_value.module_mask[context_pipe[2].crystal[8:6] * 8 +: 8];
            bounds.fine_low    <= context_pipe[2].center - 8'(config_value.prompt_window);
            bounds.fine_high   <= context_pipe[2].center + 8'(config_value.prompt_window);
            bounds.energy_low  <= 8'(config_value.energy_low) - 8'(context_pipe[2].energy);
            bounds.energy_high <= 8'(config_value.energy_high) - 8'(context_pipe[2].energy);
        end
    end

    // Test the lower bin in stage 3 and the upper bin in stage 4. A partner
    // in the upper bin sits 128 fine steps above the lower bin, so a window
    // test is two 7-bit compares and the top bits of the bounds.
    logic       upper;
    logic [1:0] pass, lower_pass;

    assign upper = stage_valid[4];

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            logic [6:0] fine;
            logic [5:0] energy;
            logic [2:0] module_number;
            logic       above_low, below_high;
            logic       in_window, in_energy, in_mask;

            fine          = upper ? slot[2 + k][10:4] : slot[k][10:4];
            energy        = upper ? slot[2 + k][28:23] : slot[k][28:23];
            module_number = upper ? slot[2 + k][19:17] : slot[k][19:17];

            above_low  = fine >= bounds.fine_low[6:0];
            below_high = fine <= bounds.fine_high[6:0];
            if (upper) begin
                in_window = (!bounds.fine_low[7] || above_low) && bounds.fine_high[7] && below_high;
            end else begin
                in_window = !bounds.fine_low[7] && above_low && (bounds.fine_high[7] || below_high);
            end
            in_energy = $signed({2'b00, energy}) >= $signed(bounds.energy_low)
                     && $signed({2'b00, energy}) <= $signed(bounds.energy_high);
            in_mask   = module_row[module_number];

            pass[k] = (upper ? slot_live[2 + k] : slot_live[k]) && in_window && in_energy && in_mask;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[3]) lower_pass <= pass;
    end

    // Gather the cluster
    cluster_t found;
    logic     found_hit;

    always_comb begin
        found.delayed = current.delayed;
        found.center  = current.center;
        found.crystal = current.crystal;
        found.doi     = current.doi;
        found.slice   = current.slice;
        for (int i = 0; i < 4; i++) begin
            found.candidate[i].valid   = (i >= 2) ? pass[i - 2] : lower_pass[i];
            found.candidate[i].crystal = slot[i][19:11];
            found.candidate[i].doi     = slot[i][22:20];
            found.candidate[i].fine    = slot[i][10:4];
        end
    end

    assign found_hit = upper && slot_valid && (found.candidate[0].valid || found.candidate[1].valid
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
        candidate.dt           = {candidate.position[1], entry.candidate[candidate.position].fine}
                               - entry.center;
    end

    assign candidate_valid = entry_full;

    logic unused_inputs;
    assign unused_inputs = ^{cycle_odd, config_value.policy, current.energy, lower_sum[0]};

endmodule
