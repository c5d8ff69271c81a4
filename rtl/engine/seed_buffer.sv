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

    // Pointers step through the 255 states of an LFSR instead of counting,
    // so a step needs no carry chain. One address of each half is unused.
    function automatic logic [7:0] step(input logic [7:0] pointer);
        return {pointer[6:0], !(pointer[7] ^ pointer[5] ^ pointer[4] ^ pointer[3])};
    endfunction

    logic clear;
    assign clear = reset || hold;

    // Classify a seed against the searchable slice
    function automatic logic [1:0] classify(input logic [15:0] slice, input logic [15:0] search);
        logic [15:0] age;
        age = search - slice;
        return {!age[15] && (age[14:4] != '0 || age[3:0] > 4'(WAIT_SLICES)), !age[15]};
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

    // Flag a queue one step before it is full, because the flag is
    // registered and one more seed can be written meanwhile
    for (genvar c = 0; c < QUEUES; c++) begin : gen_full
        assign nearly_full[c] = read_pointer[c] == step(write_pointer[c % 2])
                             || read_pointer[c] == step(step(write_pointer[c % 2]));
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
            .d(write_enable && write_link == 1'(q) ? step(write_pointer[q]) : write_pointer[q]),
            .q(write_pointer[q])
        );
    end

    // Fetch pipeline state
    logic             fetch1_valid, fetch2_valid, fetch3_valid;
    logic [1:0]       fetch1_queue, fetch2_queue, fetch3_queue;
    logic [QUEUES-1:0] fetch, waiting, pending, behind, room, room_next;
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
        assign pending[c] = waiting[c] || in_flight != 2'd0 || behind[c];

        // Link lane 0 goes first within a slot. A queue stops asking once
        // its three head entries are full or in flight. The room is counted
        // one cycle ahead without the pop, which comes late in the cycle, so
        // it is freed one cycle after the pop and the count stays off the
        // path to the memory address.
        assign room_next[c] = 3'(queue_count[c]) + 3'(in_flight) + 3'(fetch[c]) < 3'd3;

        if (c % 2 == 0) begin : gen_first
            assign fetch[c] = slot && waiting[c] && room[c];
        end else begin : gen_second
            assign fetch[c] = slot && waiting[c] && room[c] && !fetch[c - 1];
        end

        tmr_reg #(.WIDTH(POINTER_BITS)) read_pointer_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d(fetch[c] ? step(read_pointer[c]) : read_pointer[c]), .q(read_pointer[c])
        );
    end

    tmr_reg #(.WIDTH(QUEUES), .RESET_VALUE('1)) room_reg (
        .clk, .reset(clear), .enable(1'b1), .d(room_next), .q(room)
    );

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

    // Three-entry head queue per search lane and link lane. Seeds enter at
    // the back and move forward one entry a cycle, so every entry has one
    // source and needs no multiplexer. Three entries keep a seed behind the
    // head while the next one is fetched. The middle entry refills only when
    // it or the head is already empty, so a pop does not reach its enable.
    seed_t       queue_head [QUEUES];
    logic [QUEUES-1:0] queue_present, queue_error, queue_take, queue_pop;

    for (genvar c = 0; c < QUEUES; c++) begin : gen_queue
        seed_t      entry [3];
        logic [2:0] entry_error;
        logic [2:0] full, take;
        logic       push, pop;

        assign push    = fetch3_valid && fetch3_queue == 2'(c);
        assign pop     = queue_pop[c] && full[0];
        assign take[0] = full[1] && (!full[0] || pop);
        assign take[1] = full[2] && (!full[1] || !full[0]);
        assign take[2] = push;

        tmr_reg #(.WIDTH(3)) entry_full_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d({take[2] || (full[2] && !take[1]),
                take[1] || (full[1] && !take[0]),
                take[0] || (full[0] && !pop)}),
            .q(full)
        );

        always_ff @(posedge clk) begin
            if (take[0]) begin
                entry[0]       <= entry[1];
                entry_error[0] <= entry_error[1];
            end
            if (take[1]) begin
                entry[1]       <= entry[2];
                entry_error[1] <= entry_error[2];
            end
            if (take[2]) begin
                entry[2]       <= fetched;
                entry_error[2] <= fetched_error;
            end
        end

`ifndef SYNTHESIS
        // Report a seed pushed onto a back entry that cannot move
        always_ff @(posedge clk) begin
            if (!clear && push && full[2] && !take[1]) $error("seed head queue %0d overrun", c);
        end
`endif

        assign queue_count[c]   = 2'(full[0]) + 2'(full[1]) + 2'(full[2]);
        assign queue_present[c] = full[0];
        assign behind[c]        = full[1] || full[2];
        assign queue_take[c]    = take[0];
        assign queue_head[c]    = entry[0];
        assign queue_error[c]   = entry_error[0];
    end

    // Serve the older of the two link-lane heads. The choice and the classes
    // of the heads are registered and are not used in the cycle after either
    // head moved, so a head never changes under a choice made from the old
    // one. A link lane whose next seed is still being fetched or moving up
    // holds the choice back.
    for (genvar l = 0; l < COUNT; l++) begin : gen_choice
        localparam int FIRST = 2 * l;
        localparam int SECOND = 2 * l + 1;

        logic present0, present1, settled, second_older;
        logic choice_valid, choice_link, moved;
        logic [1:0] class0, class1;

        assign present0     = queue_present[FIRST];
        assign present1     = queue_present[SECOND];
        assign settled      = (present0 || !pending[FIRST]) && (present1 || !pending[SECOND]);
        assign second_older = present1 && (!present0
                           || 1'((queue_head[SECOND].slice - queue_head[FIRST].slice) >> 15));

        tmr_reg #(.WIDTH(3)) choice_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d({settled && (present0 || present1), second_older,
                queue_take[FIRST] || queue_take[SECOND] || head_pop[l]}),
            .q({choice_valid, choice_link, moved})
        );

        // Classify both heads in parallel, so the age test does not wait
        // for the choice. The classes are triplicated, because an upset in
        // one drops a seed as stale.
        tmr_reg #(.WIDTH(4)) class_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d({classify(queue_head[SECOND].slice, slice_search), classify(queue_head[FIRST].slice, slice_search)}),
            .q({class1, class0})
        );

        assign head_valid[l]      = choice_valid && !moved;
        assign head[l]            = choice_link ? queue_head[SECOND] : queue_head[FIRST];
        assign head_error[l]      = choice_link ? queue_error[SECOND] : queue_error[FIRST];
        assign head_searchable[l] = choice_link ? class1[0] : class0[0];
        assign head_stale[l]      = choice_link ? class1[1] : class0[1];
        assign queue_pop[FIRST]   = head_pop[l] && !choice_link;
        assign queue_pop[SECOND]  = head_pop[l] && choice_link;
    end

endmodule
