// Sector store

module sector_store
    import secded_pkg::*;
    import store_ecc_pkg::*;
#(
    // Not used inside the store
    /* verilator lint_off UNUSEDPARAM */
    parameter int SECTOR = 0,
    /* verilator lint_on UNUSEDPARAM */
    parameter int CLOSE_SLICES = 28
) (
    input  logic        clk,
    input  logic        reset,
    input  logic [47:0] slice_now,
    input  logic [3:0]  slice_cycle,
    input  logic        running,
    input  logic        clearing,
    output logic        clear_done,
    input  logic        single_valid,
    output logic        single_ready,
    // Energy bits 1:0 and the spare bit 0 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] single_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        seed_valid,
    output logic [15:0] seed_slice,
    output logic [12:0] seed_bin,
    output logic [6:0]  seed_fine,
    output logic [8:0]  seed_crystal,
    output logic [2:0]  seed_doi,
    output logic [5:0]  seed_energy,
    input  logic        search_read,
    input  logic [12:0] search_bin,
    output logic        search_valid,
    output logic [3:0]  search_live,
    output logic [28:0] search_slot [4],
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [8:0]  host_crystal,
    input  logic [28:0] host_wdata,
    output logic        host_done,
    output logic [28:0] host_rdata,
    output logic        count_accepted,
    output logic        count_energy_reject,
    output logic        count_late,
    output logic        count_overflow,
    output logic        count_ecc_corrected,
    output logic        count_ecc_uncorrectable
);

    localparam int QUEUE_DEPTH = 4;

    // The coarse difference to 20 R is biased by a multiple of 20 to keep it
    // positive through the division.
    localparam int BIAS_SLICES = 1639;
    localparam int BIAS_BINS   = 20 * BIAS_SLICES;

    localparam logic [1:0] CLEAR_IDLE = 2'd0;
    localparam logic [1:0] CLEAR_RUN  = 2'd1;
    localparam logic [1:0] CLEAR_DONE = 2'd2;

    // Run the clearing sweep

    logic [1:0] clear_state, clear_state_next;
    logic [7:0] clear_count, clear_count_next;
    logic       store_idle;
    logic       clear_active;

    always_comb begin
        clear_state_next = clear_state;
        clear_count_next = '0;
        case (clear_state)
            CLEAR_IDLE: if (clearing) clear_state_next = CLEAR_RUN;
            CLEAR_RUN: begin
                clear_count_next = clear_count + 8'd1;
                if (clear_count == 8'd255) clear_state_next = CLEAR_DONE;
            end
            CLEAR_DONE: if (!clearing) clear_state_next = CLEAR_IDLE;
            default: clear_state_next = CLEAR_IDLE;
        endcase
    end

    tmr_reg #(.WIDTH(10)) clear_reg (
        .clk, .reset, .enable(1'b1),
        .d({clear_state_next, clear_count_next}),
        .q({clear_state, clear_count})
    );

    assign store_idle   = clear_state == CLEAR_IDLE && !clearing;
    assign clear_active = clear_state == CLEAR_RUN;
    assign clear_done   = clear_state == CLEAR_DONE;

    // Accept singles while the queue has room for everything in flight

    logic       accept;
    logic       table_blocked;
    logic [2:0] queue_count;
    logic [3:0] in_flight;
    logic [8:0] stage_valid;
    logic       flush;

    assign flush = !store_idle;

    always_comb begin
        in_flight = '0;
        for (int i = 0; i < 9; i++) in_flight += {3'd0, stage_valid[i]};
    end

    assign single_ready = running && !reset && store_idle && !table_blocked
                       && ({1'b0, queue_count} + in_flight) < 4'(QUEUE_DEPTH);
    assign accept = single_valid && single_ready;

    // Look up the correction table

    logic [35:0] table_codeword;
    logic [6:0]  table_syndrome;
    logic        table_ecc_corrected;
    logic        table_ecc_uncorrectable;

    store_table correction_table (
        .clk, .reset,
        .lookup_crystal(single_data[24:16]),
        .lookup_blocked(table_blocked),
        .read_codeword(table_codeword),
        .read_syndrome(table_syndrome),
        .host_valid, .host_write, .host_crystal, .host_wdata, .host_done, .host_rdata,
        .ecc_corrected(table_ecc_corrected),
        .ecc_uncorrectable(table_ecc_uncorrectable)
    );

    // Take R with the single
    logic        p1_valid;
    logic [15:0] p1_coarse;
    logic [6:0]  p1_fine;
    logic [8:0]  p1_crystal;
    logic [2:0]  p1_doi;
    logic [9:0]  p1_energy;
    logic [15:0] p1_twenty_r;
    logic [15:0] p1_twenty_r_low;
    logic [15:0] p1_r_low;
    logic        p1_r_small;

    always_ff @(posedge clk) begin
        p1_valid        <= accept && !reset;
        p1_coarse       <= single_data[47:32];
        p1_fine         <= single_data[31:25];
        p1_crystal      <= single_data[24:16];
        p1_doi          <= single_data[3:1];
        p1_energy       <= single_data[15:6];
        p1_twenty_r     <= {slice_now[11:0], 4'd0} + {slice_now[13:0], 2'd0};
        p1_twenty_r_low <= {1'b0, slice_now[10:0], 4'd0} + {3'd0, slice_now[10:0], 2'd0};
        p1_r_low        <= slice_now[15:0];
        p1_r_small      <= slice_now[47:11] == '0;
    end

    // Subtract 20 R from the coarse time
    logic        p2_valid;
    logic [15:0] p2_diff;
    logic [6:0]  p2_fine;
    logic [8:0]  p2_crystal;
    logic [2:0]  p2_doi;
    logic [9:0]  p2_energy;
    logic [15:0] p2_twenty_r_low;
    logic [15:0] p2_r_low;
    logic        p2_r_small;

    always_ff @(posedge clk) begin
        p2_valid        <= p1_valid && !flush;
        p2_diff         <= p1_coarse - p1_twenty_r;
        p2_fine         <= p1_fine;
        p2_crystal      <= p1_crystal;
        p2_doi          <= p1_doi;
        p2_energy       <= p1_energy;
        p2_twenty_r_low <= p1_twenty_r_low;
        p2_r_low        <= p1_r_low;
        p2_r_small      <= p1_r_small;
    end

    // Correct the table word
    logic        p3_valid;
    logic [28:0] p3_table;
    logic        p3_table_bad;
    logic        p3_table_corrected;
    logic [16:0] p3_biased_base;
    logic [17:0] p3_bin_base;
    logic [6:0]  p3_fine;
    logic [8:0]  p3_crystal;
    logic [2:0]  p3_doi;
    logic [9:0]  p3_energy;
    logic [15:0] p3_r_low;
    logic        p3_r_small;

    always_ff @(posedge clk) begin
        p3_valid           <= p2_valid && !flush;
        p3_table           <= 29'(slot_fix(table_codeword, table_syndrome));
        p3_table_bad       <= slot_uncorrectable(table_syndrome);
        p3_table_corrected <= slot_corrected(table_syndrome);
        p3_biased_base     <= 17'($signed(p2_diff) + BIAS_BINS);
        p3_bin_base        <= 18'($signed(p2_diff) + $signed({2'b00, p2_twenty_r_low}));
        p3_fine            <= p2_fine;
        p3_crystal         <= p2_crystal;
        p3_doi             <= p2_doi;
        p3_energy          <= p2_energy;
        p3_r_low           <= p2_r_low;
        p3_r_small         <= p2_r_small;
    end

    // Add the offset and check the energy window
    logic [9:0]  fine_sum;
    logic [2:0]  fine_carry;
    // The quarter of the biased sum and the sign and bin bits of the bin sum are kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] biased_sum;
    logic [17:0] bin_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign fine_sum   = {3'd0, p3_fine} + {{1{p3_table[8]}}, p3_table[8:0]};
    assign fine_carry = fine_sum[9:7];
    assign biased_sum = p3_biased_base + {{14{fine_carry[2]}}, fine_carry};
    assign bin_sum    = p3_bin_base + {{15{fine_carry[2]}}, fine_carry};

    logic        p4_valid;
    logic        p4_energy_ok;
    logic [14:0] p4_quarter;
    logic [12:0] p4_bin;
    logic        p4_below_zero;
    logic [6:0]  p4_fine;
    logic [8:0]  p4_crystal;
    logic [2:0]  p4_doi;
    logic [5:0]  p4_energy_code;
    logic [15:0] p4_r_low;
    logic        p4_r_small;

    always_ff @(posedge clk) begin
        p4_valid       <= p3_valid && !p3_table_bad && !flush;
        p4_energy_ok   <= p3_energy >= p3_table[18:9] && p3_energy <= p3_table[28:19];
        p4_quarter     <= biased_sum[16:2];
        p4_bin         <= bin_sum[12:0];
        p4_below_zero  <= bin_sum[17];
        p4_fine        <= fine_sum[6:0];
        p4_crystal     <= p3_crystal;
        p4_doi         <= p3_doi;
        p4_energy_code <= p3_energy[9:4];
        p4_r_low       <= p3_r_low;
        p4_r_small     <= p3_r_small;
    end

    // Divide by 20 as ((x >> 2) * 52429) >> 18, which is exact for x below 2^20
    // and needs no multiplier
    logic        p5_valid, p6_valid, p7_valid, p8_valid;
    logic [14:0] p5_quarter, p6_quarter, p7_quarter;
    logic [16:0] p5_times3;
    logic [20:0] p6_times51;
    logic [28:0] p7_times13107;
    logic [12:0] p8_quotient;
    logic [12:0] p5_bin, p6_bin, p7_bin, p8_bin;
    logic        p5_negative, p6_negative, p7_negative, p8_negative;
    logic [6:0]  p5_fine, p6_fine, p7_fine, p8_fine;
    logic [8:0]  p5_crystal, p6_crystal, p7_crystal, p8_crystal;
    logic [2:0]  p5_doi, p6_doi, p7_doi, p8_doi;
    logic [5:0]  p5_energy_code, p6_energy_code, p7_energy_code, p8_energy_code;
    logic [15:0] p5_r_low, p6_r_low, p7_r_low, p8_r_low;

    always_ff @(posedge clk) begin
        p5_valid      <= p4_valid && p4_energy_ok && !flush;
        p5_quarter    <= p4_quarter;
        p5_times3     <= {2'd0, p4_quarter} + {1'd0, p4_quarter, 1'd0};
        p5_bin        <= p4_bin;
        p5_negative   <= p4_r_small && p4_below_zero;

        p6_valid      <= p5_valid && !flush;
        p6_quarter    <= p5_quarter;
        p6_times51    <= {4'd0, p5_times3} + {p5_times3, 4'd0};

        p7_valid      <= p6_valid && !flush;
        p7_quarter    <= p6_quarter;
        p7_times13107 <= {8'd0, p6_times51} + {p6_times51, 8'd0};

        p8_valid      <= p7_valid && !flush;
        p8_quotient   <= 13'(({p7_times13107, 2'd0} + {16'd0, p7_quarter}) >> 18);
    end

    always_ff @(posedge clk) begin
        {p5_fine, p5_crystal, p5_doi, p5_energy_code, p5_r_low} <=
            {p4_fine, p4_crystal, p4_doi, p4_energy_code, p4_r_low};
        {p6_fine, p6_crystal, p6_doi, p6_energy_code, p6_r_low, p6_bin, p6_negative} <=
            {p5_fine, p5_crystal, p5_doi, p5_energy_code, p5_r_low, p5_bin, p5_negative};
        {p7_fine, p7_crystal, p7_doi, p7_energy_code, p7_r_low, p7_bin, p7_negative} <=
            {p6_fine, p6_crystal, p6_doi, p6_energy_code, p6_r_low, p6_bin, p6_negative};
        {p8_fine, p8_crystal, p8_doi, p8_energy_code, p8_r_low, p8_bin, p8_negative} <=
            {p7_fine, p7_crystal, p7_doi, p7_energy_code, p7_r_low, p7_bin, p7_negative};
    end

    // Form the slice number and the slot codeword
    logic        p9_valid;
    logic [15:0] p9_slice;
    logic [12:0] p9_bin;
    logic        p9_negative;
    logic [35:0] p9_word;

    always_ff @(posedge clk) begin
        p9_valid    <= p8_valid && !flush;
        p9_slice    <= p8_r_low + {3'd0, p8_quotient} - 16'(BIAS_SLICES);
        p9_bin      <= p8_bin;
        p9_negative <= p8_negative;
        p9_word     <= secded29_encode({p8_energy_code, p8_doi, p8_crystal, p8_fine, p8_bin[12:10], 1'b1});
    end

    assign stage_valid = {p9_valid, p8_valid, p7_valid, p6_valid, p5_valid,
                          p4_valid, p3_valid, p2_valid, p1_valid};

    // Queue the singles for booking

    logic [15:0] queue_slice    [QUEUE_DEPTH];
    logic [12:0] queue_bin      [QUEUE_DEPTH];
    logic        queue_negative [QUEUE_DEPTH];
    logic [35:0] queue_word     [QUEUE_DEPTH];
    logic [2:0]  write_pointer, read_pointer;
    logic        push, pop;

    assign queue_count = write_pointer - read_pointer;

    // A full queue only meets a push after an upset, and the single is dropped
    assign push = p9_valid && queue_count != 3'(QUEUE_DEPTH) && !flush;

    tmr_reg #(.WIDTH(6)) queue_reg (
        .clk, .reset, .enable(1'b1),
        .d(flush ? 6'd0 : {write_pointer + {2'd0, push}, read_pointer + {2'd0, pop}}),
        .q({write_pointer, read_pointer})
    );

    always_ff @(posedge clk) begin
        if (push) begin
            queue_slice[write_pointer[1:0]]    <= p9_slice;
            queue_bin[write_pointer[1:0]]      <= p9_bin;
            queue_negative[write_pointer[1:0]] <= p9_negative;
            queue_word[write_pointer[1:0]]     <= p9_word;
        end
    end

    logic [15:0] head_slice;
    logic [12:0] head_bin;
    logic [35:0] head_word;
    logic [15:0] close_slice;
    // Only the sign of the margin is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] head_margin;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        head_late;
    logic        booking_slot;

    // Hold R - C - 1 for the next cycle. A single is late when this is not below its slice.
    always_ff @(posedge clk) begin
        close_slice <= slice_now[15:0] + {15'd0, slice_cycle == 4'd8} - 16'(CLOSE_SLICES + 1);
    end

    assign head_slice  = queue_slice[read_pointer[1:0]];
    assign head_bin    = queue_bin[read_pointer[1:0]];
    assign head_word   = queue_word[read_pointer[1:0]];
    assign head_margin = close_slice - head_slice;
    assign head_late   = queue_negative[read_pointer[1:0]] || !head_margin[15];

    assign booking_slot = slice_cycle == 4'd0 || slice_cycle == 4'd4;
    assign pop          = booking_slot && queue_count != '0 && running && store_idle;

    // Capture the popped single, its booking read is already in the RAM
    logic        book_late;
    logic        book_side;
    logic [8:0]  book_address;
    logic [15:0] book_slice;
    logic [12:0] book_bin;
    logic [35:0] book_word;
    logic        book_read, book_merge, sweep_read, sweep_check;
    logic        book_accept;

    always_ff @(posedge clk) begin
        if (pop) begin
            book_late    <= head_late;
            book_side    <= head_bin[0];
            book_address <= head_bin[9:1];
            book_slice   <= head_slice;
            book_bin     <= head_bin;
            book_word    <= head_word;
        end
    end

    assign book_accept = book_read && !book_late;

    always_ff @(posedge clk) begin
        seed_slice   <= book_slice;
        seed_bin     <= book_bin;
        seed_fine    <= book_word[10:4];
        seed_crystal <= book_word[19:11];
        seed_doi     <= book_word[22:20];
        seed_energy  <= book_word[28:23];
        if (reset) begin
            seed_valid          <= 1'b0;
            count_accepted      <= 1'b0;
            count_late          <= 1'b0;
            count_energy_reject <= 1'b0;
        end else begin
            seed_valid          <= book_accept;
            count_accepted      <= book_accept;
            count_late          <= book_read && book_late;
            count_energy_reject <= p4_valid && !p4_energy_ok && !flush;
        end
    end

    // Sequence port A

    logic sweep_slot;

    assign sweep_slot = (slice_cycle == 4'd1 || slice_cycle == 4'd5) && store_idle;

    tmr_reg #(.WIDTH(4)) phase_reg (
        .clk, .reset, .enable(1'b1),
        .d({pop, book_accept && store_idle, sweep_slot, sweep_read && store_idle}),
        .q({book_read, book_merge, sweep_read, sweep_check})
    );

    logic [35:0] a_rdata   [4];
    logic [35:0] a_wdata   [4];
    logic [3:0]  a_write;
    logic [8:0]  a_address [2];
    logic [6:0]  a_syndrome [4];
    logic [23:0] a_lines [4];
    logic [7:0]  a_bad_lines [4];

    for (genvar e = 0; e < 4; e++) begin : gen_a_syndrome
        store_syndrome port_a_syndrome (
            .codeword(a_rdata[e]), .syndrome(a_syndrome[e]), .lines(a_lines[e]), .bad_lines(a_bad_lines[e])
        );
    end

    // Capture port A reads for the booking and the sweep
    logic [35:0] port_raw [4];
    logic [6:0]  port_syndrome [4];
    logic [23:0] port_lines [4];
    logic [7:0]  port_bad_lines [4];

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            port_raw[e]       <= a_rdata[e];
            port_syndrome[e]  <= a_syndrome[e];
            port_lines[e]     <= a_lines[e];
            port_bad_lines[e] <= a_bad_lines[e];
        end
    end

    logic [35:0] port_fixed [4];
    logic [3:0]  port_bad;
    logic [3:0]  port_repaired;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            port_fixed[e]    = slot_fix_lines(port_raw[e], port_lines[e]);
            port_bad[e]      = bad_from_lines(port_lines[e][23:16], port_bad_lines[e]);
            port_repaired[e] = slot_corrected(port_syndrome[e]);
        end
    end

    // Merge-cycle copies of the booking. The single is zero outside the merge
    // cycle, so the write path needs no gate for it.
    logic [35:0] book_single;
    logic [1:0]  book_merge_side;

    always_ff @(posedge clk) begin
        book_single        <= book_accept && store_idle ? book_word : '0;
        book_merge_side[0] <= book_accept && store_idle && !book_side;
        book_merge_side[1] <= book_accept && store_idle && book_side;
    end

    // Merge the booking on each side, keeping the two smallest of the live slots and the single
    logic [2:0] first_select [2];
    logic [2:0] second_select [2];
    logic [1:0] book_live [2];

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            logic [24:0] a, b;
            logic        a_before_b, single_before_a, single_before_b;
            logic        a_ahead, b_ahead;
            a = port_fixed[2 * side][28:4];
            b = port_fixed[2 * side + 1][28:4];
            for (int s = 0; s < 2; s++)
                book_live[side][s] = book_merge_side[side] && port_fixed[2 * side + s][0]
                                  && !port_bad[2 * side + s]
                                  && port_fixed[2 * side + s][3:1] == book_word[3:1];

            a_before_b      = !key_less(slot_key(b), slot_key(a));
            single_before_a = key_less(slot_key(book_word[28:4]), slot_key(a));
            single_before_b = key_less(slot_key(book_word[28:4]), slot_key(b));

            // Rank terms of four signals each. Select bit 0 is slot a, 1 slot b, 2 the single.
            a_ahead = book_live[side][0] && !single_before_a;
            b_ahead = book_live[side][1] && !single_before_b;
            first_select[side][0]  = a_ahead && (!book_live[side][1] || a_before_b);
            first_select[side][1]  = b_ahead && (!book_live[side][0] || !a_before_b);
            first_select[side][2]  = !a_ahead && !b_ahead;
            second_select[side][0] = book_live[side][0] && (single_before_a ^ (book_live[side][1] && !a_before_b));
            second_select[side][1] = book_live[side][1] && (single_before_b ^ (book_live[side][0] && a_before_b));
            second_select[side][2] = a_ahead ^ b_ahead;
        end
    end

    function automatic logic [35:0] book_pick(input logic [2:0] select, input logic [35:0] a,
                                              input logic [35:0] b, input logic [35:0] single);
        return ({36{select[0]}} & a) | ({36{select[1]}} & b) | ({36{select[2]}} & single);
    endfunction

    // Find the epochs the sweep keeps and the sides it must not write back
    logic [12:0] sweep_front;
    logic [8:0]  sweep_address;
    logic [2:0]  sweep_epoch [2];
    logic [1:0]  sweep_cancel;
    logic [35:0] sweep_word [4];

    always_ff @(posedge clk) begin
        sweep_front <= 13'({slice_now[10:0], 4'd0} + {2'd0, slice_now[10:0], 2'd0} + 15'd42);
        if (sweep_slot) sweep_address <= {slice_now[7:0], slice_cycle == 4'd5};
        for (int side = 0; side < 2; side++) begin
            sweep_epoch[side]  <= sweep_front[12:10] - {2'd0, sweep_front[9:0] < {sweep_address, side[0]}};
            sweep_cancel[side] <= book_merge && book_side == side[0] && book_address == sweep_address;
        end
    end

    // Keep current and previous epochs, zero outside the sweep write cycle and while clearing
    always_comb begin
        for (int e = 0; e < 4; e++) begin
            logic [2:0] epoch;
            epoch = port_fixed[e][3:1];
            if (sweep_check && !clear_active && port_fixed[e][0] && !port_bad[e]
                && (epoch == sweep_epoch[e / 2] || epoch == sweep_epoch[e / 2] - 3'd1))
                sweep_word[e] = port_fixed[e];
            else
                sweep_word[e] = '0;
        end
    end

    // Drive port A
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            if (clear_active)                 a_address[side] = {1'b0, clear_count};
            else if (book_merge)              a_address[side] = book_address;
            else if (sweep_check)             a_address[side] = sweep_address;
            else if (sweep_slot)              a_address[side] = {slice_now[7:0], slice_cycle == 4'd5};
            else                              a_address[side] = head_bin[9:1];
        end
        for (int e = 0; e < 4; e++) begin
            a_write[e] = clear_active
                      || (book_merge && book_side == e[1])
                      || (sweep_check && !sweep_cancel[e / 2]);
            // Booking terms are zero outside the merge cycle, the sweep word outside its write cycle
            a_wdata[e] = book_pick(e % 2 == 0 ? first_select[e / 2] : second_select[e / 2],
                                   port_fixed[e & 2], port_fixed[(e & 2) + 1], book_single)
                       | sweep_word[e];
        end
    end

    // Address port B

    logic [8:0]  b_address [2];
    logic [35:0] b_rdata   [4];
    logic [2:0]  upper_epoch;

    assign upper_epoch  = search_bin[12:10] + {2'd0, search_bin[9:0] == 10'h3ff};
    assign b_address[0] = clear_active ? {1'b1, clear_count} : search_bin[9:1] + {8'd0, search_bin[0]};
    assign b_address[1] = clear_active ? {1'b1, clear_count} : search_bin[9:1];

    // Keep port A writes to the searched words for forwarding
    logic        s1_valid, s1_read, s1_lower_odd;
    logic [2:0]  s1_epoch_lower, s1_epoch_upper;
    logic [3:0]  s1_forward;
    logic [35:0] s1_forward_data [4];

    always_ff @(posedge clk) begin
        s1_valid       <= search_read && !reset;
        s1_read        <= search_read && !clear_active && !reset;
        s1_lower_odd   <= search_bin[0];
        s1_epoch_lower <= search_bin[12:10];
        s1_epoch_upper <= upper_epoch;
        for (int e = 0; e < 4; e++) begin
            s1_forward[e]      <= a_write[e] && a_address[e / 2] == b_address[e / 2];
            s1_forward_data[e] <= a_wdata[e];
        end
    end

    // Register the search words. A forwarded word is always a clean codeword and
    // only needs its syndrome zeroed.
    localparam logic [23:0] CLEAN_LINES = {8'd1, 16'd1};

    logic        s2_valid, s2_read, s2_lower_odd;
    logic [2:0]  s2_epoch_side [2];
    logic [35:0] s2_raw [4];
    logic [6:0]  s2_syndrome [4];
    logic [23:0] s2_lines [4];
    logic [7:0]  s2_bad_lines [4];
    logic [6:0]  b_syndrome [4];
    logic [23:0] b_lines [4];
    logic [7:0]  b_bad_lines [4];

    for (genvar e = 0; e < 4; e++) begin : gen_b_syndrome
        store_syndrome port_b_syndrome (
            .codeword(b_rdata[e]), .syndrome(b_syndrome[e]), .lines(b_lines[e]), .bad_lines(b_bad_lines[e])
        );
    end

    always_ff @(posedge clk) begin
        s2_valid         <= s1_valid && !reset;
        s2_read          <= s1_read && !reset;
        s2_lower_odd     <= s1_lower_odd;
        s2_epoch_side[0] <= s1_lower_odd ? s1_epoch_upper : s1_epoch_lower;
        s2_epoch_side[1] <= s1_lower_odd ? s1_epoch_lower : s1_epoch_upper;
        for (int e = 0; e < 4; e++) begin
            s2_raw[e]      <= s1_forward[e] ? s1_forward_data[e] : b_rdata[e];
            s2_syndrome[e] <= s1_forward[e] ? 7'd0 : b_syndrome[e];
            s2_lines[e]     <= s1_forward[e] ? CLEAN_LINES : b_lines[e];
            s2_bad_lines[e] <= s1_forward[e] ? 8'd0 : b_bad_lines[e];
        end
    end

    // Correct the search words and order them as lower and upper bin
    logic [28:0] search_fixed [4];
    logic [3:0]  search_block_live;
    logic [3:0]  search_bad;
    logic [3:0]  search_repaired;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            logic [28:0] fixed;
            fixed                = 29'(slot_fix_lines(s2_raw[e], s2_lines[e]));
            search_fixed[e]      = fixed;
            search_bad[e]        = s2_read && bad_from_lines(s2_lines[e][23:16], s2_bad_lines[e]);
            search_repaired[e]   = s2_read && slot_corrected(s2_syndrome[e]);
            search_block_live[e] = s2_read && fixed[0] && !search_bad[e] && fixed[3:1] == s2_epoch_side[e / 2];
        end
        for (int i = 0; i < 4; i++) begin
            search_slot[i] = search_fixed[i ^ (s2_lower_odd ? 2 : 0)];
            search_live[i] = search_block_live[i ^ (s2_lower_odd ? 2 : 0)];
        end
    end

    assign search_valid = s2_valid;

    // Even bins in blocks 0 and 1, odd bins in 2 and 3

    for (genvar e = 0; e < 4; e++) begin : gen_block
        store_bin_ram block (
            .clk,
            .a_write(a_write[e]), .a_address(a_address[e / 2]), .a_wdata(a_wdata[e]), .a_rdata(a_rdata[e]),
            .b_write(clear_active), .b_address(b_address[e / 2]), .b_wdata(36'd0), .b_rdata(b_rdata[e])
        );
    end

    // Count events

    always_ff @(posedge clk) begin
        if (reset) count_overflow <= 1'b0;
        else       count_overflow <= book_live[0] == 2'b11 || book_live[1] == 2'b11;
    end

    // Several memories can report in one cycle, so events are summed into a
    // pending count and leave as one pulse a cycle.
    logic [11:0] corrected_events, uncorrectable_events;
    logic [3:0]  corrected_sum, uncorrectable_sum;
    logic [5:0]  corrected_pending, uncorrectable_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            corrected_events     <= '0;
            uncorrectable_events <= '0;
        end else begin
            corrected_events <= {search_repaired,
                                 sweep_check ? port_repaired : 4'd0,
                                 book_merge ? (book_side ? port_repaired[3:2] : port_repaired[1:0]) : 2'd0,
                                 table_ecc_corrected,
                                 p3_valid && p3_table_corrected};
            uncorrectable_events <= {search_bad,
                                     sweep_check ? port_bad : 4'd0,
                                     book_merge ? (book_side ? port_bad[3:2] : port_bad[1:0]) : 2'd0,
                                     table_ecc_uncorrectable,
                                     p3_valid && p3_table_bad};
        end
    end

    always_comb begin
        corrected_sum     = '0;
        uncorrectable_sum = '0;
        for (int i = 0; i < 12; i++) begin
            corrected_sum     += {3'd0, corrected_events[i]};
            uncorrectable_sum += {3'd0, uncorrectable_events[i]};
        end
    end

    function automatic logic [5:0] pending_next(input logic [5:0] pending, input logic [3:0] events);
        logic [6:0] total;
        total = {1'b0, pending} + {3'd0, events};
        if (total > 7'd63) total = 7'd63;
        return 6'(total - {6'd0, pending != '0});
    endfunction

    tmr_reg #(.WIDTH(12)) ecc_pending_reg (
        .clk, .reset, .enable(1'b1),
        .d({pending_next(corrected_pending, corrected_sum),
            pending_next(uncorrectable_pending, uncorrectable_sum)}),
        .q({corrected_pending, uncorrectable_pending})
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            count_ecc_corrected     <= 1'b0;
            count_ecc_uncorrectable <= 1'b0;
        end else begin
            count_ecc_corrected     <= corrected_pending != '0;
            count_ecc_uncorrectable <= uncorrectable_pending != '0;
        end
    end

endmodule
