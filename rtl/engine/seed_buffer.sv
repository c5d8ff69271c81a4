// Seed buffer of one sector

module seed_buffer
    import engine_pkg::*;
#(
    parameter int COUNT = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             hold,
    input  logic [15:0]      slice_search,
    input  logic             cycle_odd,

    input  logic             seed_valid,
    input  logic             seed_lane,
    input  seed_t            seed,

    output logic [COUNT-1:0] head_valid,
    output seed_t            head [COUNT],
    output logic [COUNT-1:0] head_searchable,
    output logic [COUNT-1:0] head_stale,
    output logic [COUNT-1:0] head_error,
    input  logic [COUNT-1:0] head_pop,

    output logic             full_drop,
    output logic             ecc_corrected,
    output logic             ecc_uncorrectable
);

    // Each link lane owns half of the memory
    localparam int POINTER_BITS = 8;
    localparam int QUEUES = 2 * COUNT;

    logic clear;
    assign clear = reset || hold;

    // Classify a seed against the searchable slice
    function automatic logic [1:0] classify(input logic [15:0] slice, input logic [15:0] search);
        logic [15:0] age;
        age = search - slice;
        return {!age[15] && age > 16'(WAIT_SLICES), !age[15]};
    endfunction

    // Encode incoming seeds
    logic        write_valid;
    logic        write_link;
    logic [63:0] write_word;

    always_ff @(posedge clk) begin
        write_word <= secded_pkg::secded56_encode({2'b00, seed});
        write_link <= seed_lane;
        if (clear) write_valid <= 1'b0;
        else       write_valid <= seed_valid;
    end

    // Write pointers, one per link lane
    logic [POINTER_BITS-1:0] write_pointer [2];
    logic [POINTER_BITS-1:0] read_pointer [QUEUES];
    logic [QUEUES-1:0]       nearly_full, queue_full;
    logic [1:0]              link_full;
    logic                    write_enable;

    // Compare the occupancy one cycle late against a limit one below the
    // last free slot, which keeps the subtraction out of the write path
    for (genvar c = 0; c < QUEUES; c++) begin : gen_full
        assign nearly_full[c] = (write_pointer[c % 2] - read_pointer[c])
                             >= POINTER_BITS'((1 << POINTER_BITS) - 2);
    end

    tmr_reg #(.WIDTH(QUEUES)) full_reg (
        .clk, .reset(clear), .enable(1'b1), .d(nearly_full), .q(queue_full)
    );

    always_comb begin
        link_full = '0;
        for (int c = 0; c < QUEUES; c++) link_full[c % 2] |= queue_full[c];
    end

    assign write_enable = write_valid && !link_full[write_link];
    assign full_drop    = write_valid && link_full[write_link];

    for (genvar q = 0; q < 2; q++) begin : gen_write_pointer
        tmr_reg #(.WIDTH(POINTER_BITS)) write_pointer_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d(write_pointer[q] + POINTER_BITS'(write_enable && write_link == 1'(q))),
            .q(write_pointer[q])
        );
    end

    // Fetch pipeline state
    logic             fetch1_valid, fetch2_valid, fetch3_valid;
    logic [1:0]       fetch1_queue, fetch2_queue, fetch3_queue;
    logic [QUEUES-1:0] fetch, waiting, pending;
    logic [1:0]       queue_count [QUEUES];

    // Pick the search lane that owns this read slot
    logic slot_lane;
    assign slot_lane = (COUNT == 2) ? cycle_odd : 1'b0;

    for (genvar c = 0; c < QUEUES; c++) begin : gen_fetch
        logic [1:0] in_flight;
        logic       slot;

        assign slot = (COUNT == 1) || (slot_lane == 1'(c / 2));
        assign in_flight = 2'(fetch1_valid && fetch1_queue == 2'(c))
                         + 2'(fetch2_valid && fetch2_queue == 2'(c))
                         + 2'(fetch3_valid && fetch3_queue == 2'(c));
        assign waiting[c] = read_pointer[c] != write_pointer[c % 2];
        assign pending[c] = waiting[c] || in_flight != 2'd0;

        // Link lane 0 goes first within a slot; it stops asking once its
        // two head entries are full or in flight
        if (c % 2 == 0) begin : gen_first
            assign fetch[c] = slot && waiting[c] && (3'(queue_count[c]) + 3'(in_flight)) < 3'd2;
        end else begin : gen_second
            assign fetch[c] = slot && waiting[c] && (3'(queue_count[c]) + 3'(in_flight)) < 3'd2
                           && !fetch[c - 1];
        end

        // Add before the fetch decision, so the carry chain runs in parallel
        tmr_reg #(.WIDTH(POINTER_BITS)) read_pointer_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d(fetch[c] ? read_pointer[c] + 1'b1 : read_pointer[c]), .q(read_pointer[c])
        );
    end

    logic       read_enable;
    logic [1:0] read_queue;
    logic [8:0] read_address;

    always_comb begin
        read_queue   = '0;
        read_address = '0;
        for (int c = 0; c < QUEUES; c++) begin
            if (fetch[c]) begin
                read_queue   = 2'(c);
                read_address = {1'(c % 2), read_pointer[c]};
            end
        end
    end

    assign read_enable = fetch != '0;

    tmr_reg #(.WIDTH(9)) fetch_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({read_enable, read_queue, fetch1_valid, fetch1_queue, fetch2_valid, fetch2_queue}),
        .q({fetch1_valid, fetch1_queue, fetch2_valid, fetch2_queue, fetch3_valid, fetch3_queue})
    );

    // Seed memory
    logic [63:0] read_word;

    sdp_ram #(.WIDTH(64), .ADDR_BITS(9)) seed_memory (
        .wr_clk(clk), .wr_enable(write_enable),
        .wr_address({write_link, write_pointer[write_link]}), .wr_data(write_word),
        .rd_clk(clk), .rd_enable(read_enable), .rd_address(read_address), .rd_data(read_word)
    );

    // Register the memory output, because its clock-to-output delay leaves
    // no time for the decoder in the same cycle
    logic [63:0] read_word_q;

    always_ff @(posedge clk) begin
        read_word_q <= read_word;
    end

    // Correct and register the fetched word. Every weight-3 syndrome is a
    // data column of the (64, 56) code, so the syndrome weight alone tells a
    // correctable word from an uncorrectable one, which is much shallower
    // than matching all 56 columns.
    logic [7:0]  syndrome;
    logic [55:0] decoded;
    logic [3:0]  weight;
    logic        corrected, uncorrectable;
    seed_t       fetched;
    logic        fetched_error;

    always_comb begin
        syndrome = secded_pkg::secded56_syndrome(read_word_q);
        decoded  = read_word_q[55:0] ^ secded_pkg::secded56_flips(syndrome);
        weight   = '0;
        for (int i = 0; i < 8; i++) weight += 4'(syndrome[i]);
        corrected     = weight == 4'd1 || weight == 4'd3;
        uncorrectable = syndrome != '0 && !corrected;
    end

    logic unused_spare;
    assign unused_spare = ^decoded[55:54];

    always_ff @(posedge clk) begin
        fetched       <= decoded[53:0];
        fetched_error <= uncorrectable;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            ecc_corrected     <= fetch2_valid && corrected;
            ecc_uncorrectable <= fetch2_valid && uncorrectable;
        end
    end

    // Two-entry head queue per search lane and link lane
    logic [1:0]  push_class;
    seed_t       queue_head [QUEUES];
    logic [1:0]  queue_class [QUEUES];
    logic [QUEUES-1:0] queue_error, queue_push, queue_pop;

    assign push_class = classify(fetched.slice, slice_search);

    for (genvar c = 0; c < QUEUES; c++) begin : gen_queue
        seed_t      entry [2];
        logic [1:0] entry_error;
        logic [1:0] entry_class [2];
        logic [1:0] live_class [2];
        logic       push, pop;
        logic [1:0] count_next;

        assign push = fetch3_valid && fetch3_queue == 2'(c);
        assign pop  = queue_pop[c] && queue_count[c] != 2'd0;
        assign count_next = queue_count[c] + 2'(push) - 2'(pop);

        assign live_class[0] = classify(entry[0].slice, slice_search);
        assign live_class[1] = classify(entry[1].slice, slice_search);

        tmr_reg #(.WIDTH(2)) count_reg (
            .clk, .reset(clear), .enable(1'b1), .d(count_next), .q(queue_count[c])
        );

        // Shift on pop, append on push
        always_ff @(posedge clk) begin
            if (pop) begin
                entry[0]       <= (queue_count[c] == 2'd2) ? entry[1] : fetched;
                entry_error[0] <= (queue_count[c] == 2'd2) ? entry_error[1] : fetched_error;
                entry_class[0] <= (queue_count[c] == 2'd2) ? live_class[1] : push_class;
            end else if (push && queue_count[c] == 2'd0) begin
                entry[0]       <= fetched;
                entry_error[0] <= fetched_error;
                entry_class[0] <= push_class;
            end else begin
                entry_class[0] <= live_class[0];
            end

            if (push && count_next == 2'd2) begin
                entry[1]       <= fetched;
                entry_error[1] <= fetched_error;
                entry_class[1] <= push_class;
            end else begin
                entry_class[1] <= live_class[1];
            end
        end

        assign queue_push[c]  = push;
        assign queue_head[c]  = entry[0];
        assign queue_error[c] = entry_error[0];
        assign queue_class[c] = entry_class[0];
    end

    // Serve the older of the two link-lane heads. The choice is registered
    // and is not used in the cycle after either head moved, so a head never
    // changes under a choice made from the old one. A link lane whose next
    // seed is still being fetched holds the choice back.
    for (genvar l = 0; l < COUNT; l++) begin : gen_choice
        localparam int FIRST = 2 * l;
        localparam int SECOND = 2 * l + 1;

        logic present0, present1, settled, second_older;
        logic choice_valid, choice_link, moved;

        assign present0     = queue_count[FIRST] != 2'd0;
        assign present1     = queue_count[SECOND] != 2'd0;
        assign settled      = (present0 || !pending[FIRST]) && (present1 || !pending[SECOND]);
        assign second_older = present1 && (!present0
                           || 1'((queue_head[SECOND].slice - queue_head[FIRST].slice) >> 15));

        tmr_reg #(.WIDTH(3)) choice_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d({settled && (present0 || present1), second_older,
                queue_push[FIRST] || queue_push[SECOND] || head_pop[l]}),
            .q({choice_valid, choice_link, moved})
        );

        assign head_valid[l]      = choice_valid && !moved;
        assign head[l]            = choice_link ? queue_head[SECOND] : queue_head[FIRST];
        assign head_error[l]      = choice_link ? queue_error[SECOND] : queue_error[FIRST];
        assign head_searchable[l] = choice_link ? queue_class[SECOND][0] : queue_class[FIRST][0];
        assign head_stale[l]      = choice_link ? queue_class[SECOND][1] : queue_class[FIRST][1];
        assign queue_pop[FIRST]   = head_pop[l] && !choice_link;
        assign queue_pop[SECOND]  = head_pop[l] && choice_link;
    end

endmodule
