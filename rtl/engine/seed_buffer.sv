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

    localparam int ADDR_BITS = 9;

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
    logic [63:0] write_word;

    always_ff @(posedge clk) begin
        write_word <= secded_pkg::secded56_encode({2'b00, seed});
        if (clear) write_valid <= 1'b0;
        else       write_valid <= seed_valid;
    end

    // Pointers
    logic [ADDR_BITS-1:0] write_pointer;
    logic [ADDR_BITS-1:0] read_pointer [COUNT];
    logic [COUNT-1:0]     lane_full;
    logic                 write_enable;

    // Compare the occupancy one cycle late against a limit one below the
    // last free slot, which keeps the subtraction out of the write path
    logic [COUNT-1:0] nearly_full;

    for (genvar l = 0; l < COUNT; l++) begin : gen_full
        assign nearly_full[l] = (write_pointer - read_pointer[l]) >= ADDR_BITS'((1 << ADDR_BITS) - 2);
    end

    tmr_reg #(.WIDTH(COUNT)) full_reg (
        .clk, .reset(clear), .enable(1'b1), .d(nearly_full), .q(lane_full)
    );

    assign write_enable = write_valid && lane_full == '0;
    assign full_drop    = write_valid && lane_full != '0;

    tmr_reg #(.WIDTH(ADDR_BITS)) write_pointer_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d(write_pointer + ADDR_BITS'(write_enable)), .q(write_pointer)
    );

    // Pick the lane that owns this read slot
    logic slot_lane;
    assign slot_lane = (COUNT == 2) ? cycle_odd : 1'b0;

    // Fetch pipeline state
    logic             fetch1_valid, fetch1_lane;
    logic             fetch2_valid, fetch2_lane;
    logic             fetch3_valid, fetch3_lane;
    logic [COUNT-1:0] fetch;
    logic [1:0]       queue_count [COUNT];

    for (genvar l = 0; l < COUNT; l++) begin : gen_fetch
        logic [1:0] in_flight;
        logic       slot;

        assign slot = (COUNT == 1) || (slot_lane == 1'(l));
        assign in_flight = 2'(fetch1_valid && fetch1_lane == 1'(l))
                         + 2'(fetch2_valid && fetch2_lane == 1'(l))
                         + 2'(fetch3_valid && fetch3_lane == 1'(l));
        assign fetch[l] = slot && read_pointer[l] != write_pointer
                       && (3'(queue_count[l]) + 3'(in_flight)) < 3'd2;

        tmr_reg #(.WIDTH(ADDR_BITS)) read_pointer_reg (
            .clk, .reset(clear), .enable(1'b1),
            .d(read_pointer[l] + ADDR_BITS'(fetch[l])), .q(read_pointer[l])
        );
    end

    logic                 read_enable;
    logic [ADDR_BITS-1:0] read_address;
    logic                 read_lane;

    assign read_enable  = fetch != '0;
    assign read_lane    = (COUNT == 2) ? fetch[COUNT-1] : 1'b0;
    assign read_address = read_pointer[read_lane];

    tmr_reg #(.WIDTH(6)) fetch_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({read_enable, read_lane, fetch1_valid, fetch1_lane, fetch2_valid, fetch2_lane}),
        .q({fetch1_valid, fetch1_lane, fetch2_valid, fetch2_lane, fetch3_valid, fetch3_lane})
    );

    // Seed memory
    logic [63:0] read_word;

    sdp_ram #(.WIDTH(64), .ADDR_BITS(ADDR_BITS)) seed_memory (
        .wr_clk(clk), .wr_enable(write_enable), .wr_address(write_pointer), .wr_data(write_word),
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

    // Two-entry head queue per lane
    logic [1:0] push_class;
    assign push_class = classify(fetched.slice, slice_search);

    for (genvar l = 0; l < COUNT; l++) begin : gen_queue
        seed_t      entry [2];
        logic [1:0] entry_error;
        logic [1:0] entry_class [2];
        logic [1:0] live_class [2];
        logic       push, pop;
        logic [1:0] count_next;

        assign push = fetch3_valid && fetch3_lane == 1'(l);
        assign pop  = head_pop[l] && queue_count[l] != 2'd0;
        assign count_next = queue_count[l] + 2'(push) - 2'(pop);

        assign live_class[0] = classify(entry[0].slice, slice_search);
        assign live_class[1] = classify(entry[1].slice, slice_search);

        tmr_reg #(.WIDTH(2)) count_reg (
            .clk, .reset(clear), .enable(1'b1), .d(count_next), .q(queue_count[l])
        );

        // Shift on pop, append on push
        always_ff @(posedge clk) begin
            if (pop) begin
                entry[0]       <= (queue_count[l] == 2'd2) ? entry[1] : fetched;
                entry_error[0] <= (queue_count[l] == 2'd2) ? entry_error[1] : fetched_error;
                entry_class[0] <= (queue_count[l] == 2'd2) ? live_class[1] : push_class;
            end else if (push && queue_count[l] == 2'd0) begin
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

        assign head_valid[l]      = queue_count[l] != 2'd0;
        assign head[l]            = entry[0];
        assign head_error[l]      = entry_error[0];
        assign head_searchable[l] = entry_class[0][0];
        assign head_stale[l]      = entry_class[0][1];
    end

endmodule
