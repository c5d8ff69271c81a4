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
    // Energy bits 1:0 are not used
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
    output logic        seed_lane,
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
    localparam int STAGES = 8;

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

    logic              accept;
    logic              table_blocked;
    logic [2:0]        queue_count;
    logic [3:0]        in_flight;
    logic [STAGES-1:0] stage_valid;
    logic              flush;

    assign flush = !store_idle;

    always_comb begin
        in_flight = '0;
        for (int i = 0; i < STAGES; i++) in_flight += {3'd0, stage_valid[i]};
    end

    assign single_ready = running && !reset && store_idle && !table_blocked
                       && ({1'b0, queue_count} + in_flight) < 4'(QUEUE_DEPTH);
    assign accept = single_valid && single_ready;

    // Look up the correction table

    logic [28:0] table_word;
    logic        table_corrected, table_bad;
    logic        table_ecc_corrected, table_ecc_uncorrectable;

    store_table correction_table (
        .clk, .reset,
        .lookup_crystal(single_data[24:16]),
        .lookup_blocked(table_blocked),
        .lookup_word(table_word),
        .lookup_corrected(table_corrected),
        .lookup_bad(table_bad),
        .host_valid, .host_write, .host_crystal, .host_wdata, .host_done, .host_rdata,
        .ecc_corrected(table_ecc_corrected),
        .ecc_uncorrectable(table_ecc_uncorrectable)
    );

    // Take 20 R with the single
    logic        p1_valid;
    logic [15:0] p1_coarse;
    logic [6:0]  p1_fine;
    logic [8:0]  p1_crystal;
    logic [2:0]  p1_doi;
    logic [9:0]  p1_energy;
    logic        p1_lane;
    logic [15:0] p1_twenty_r;
    logic [15:0] p1_r_low;
    logic        p1_r_small;

    always_ff @(posedge clk) begin
        p1_valid    <= accept && !reset;
        p1_coarse   <= single_data[47:32];
        p1_fine     <= single_data[31:25];
        p1_crystal  <= single_data[24:16];
        p1_energy   <= single_data[15:6];
        p1_doi      <= single_data[3:1];
        p1_lane     <= single_data[0];
        p1_twenty_r <= {slice_now[11:0], 4'd0} + {slice_now[13:0], 2'd0};
        p1_r_low    <= slice_now[15:0];
        p1_r_small  <= slice_now[47:11] == '0;
    end

    // Subtract 20 R and bias the distance by 2^15, so it is never negative
    logic        p2_valid;
    logic [15:0] p2_distance;
    logic [12:0] p2_coarse;
    logic [6:0]  p2_fine;
    logic [8:0]  p2_crystal;
    logic [2:0]  p2_doi;
    logic [9:0]  p2_energy;
    logic        p2_lane;
    logic [15:0] p2_r_low;
    logic        p2_r_small;

    always_ff @(posedge clk) begin
        p2_valid    <= p1_valid && !flush;
        p2_distance <= (p1_coarse - p1_twenty_r) ^ 16'h8000;
        p2_coarse   <= p1_coarse[12:0];
        {p2_fine, p2_crystal, p2_doi, p2_energy, p2_lane, p2_r_low, p2_r_small} <=
            {p1_fine, p1_crystal, p1_doi, p1_energy, p1_lane, p1_r_low, p1_r_small};
    end

    // Add the offset and check the energy window
    logic [9:0] fine_sum;

    assign fine_sum = {3'd0, p2_fine} + {table_word[8], table_word[8:0]};

    logic        p3_valid;
    logic        p3_table_bad;
    logic        p3_table_corrected;
    logic        p3_energy_ok;
    logic [15:0] p3_distance;
    logic [12:0] p3_coarse;
    logic [2:0]  p3_carry;
    logic [6:0]  p3_fine;
    logic [8:0]  p3_crystal;
    logic [2:0]  p3_doi;
    logic [5:0]  p3_energy_code;
    logic        p3_lane;
    logic [15:0] p3_r_low;
    logic        p3_r_small;

    always_ff @(posedge clk) begin
        p3_valid           <= p2_valid && !flush;
        p3_table_bad       <= table_bad;
        p3_table_corrected <= table_corrected;
        p3_energy_ok       <= p2_energy >= table_word[18:9] && p2_energy <= table_word[28:19];
        p3_carry           <= fine_sum[9:7];
        p3_fine            <= fine_sum[6:0];
        p3_energy_code     <= p2_energy[9:4];
        {p3_distance, p3_coarse, p3_crystal, p3_doi, p3_lane, p3_r_low, p3_r_small} <=
            {p2_distance, p2_coarse, p2_crystal, p2_doi, p2_lane, p2_r_low, p2_r_small};
    end

    // Add the bin carry. The sum is T - 20 R + 20 * 2048, which lies between
    // 8190 and 73729, and a quarter of it is below 5 * 4096.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] biased_time;
    /* verilator lint_on UNUSEDSIGNAL */

    assign biased_time = {1'b0, p3_distance}
                       + {3'd0, !p3_carry[2], {11{p3_carry[2]}}, p3_carry[1:0]};

    logic        p4_valid;
    logic [14:0] p4_division;
    logic [12:0] p4_bin;
    logic [6:0]  p4_fine;
    logic [8:0]  p4_crystal;
    logic [2:0]  p4_doi;
    logic [5:0]  p4_energy_code;
    logic        p4_lane;
    logic [15:0] p4_r_low;
    logic        p4_r_small;

    always_ff @(posedge clk) begin
        p4_valid    <= p3_valid && !p3_table_bad && p3_energy_ok && !flush;
        p4_division <= biased_time[16:2];
        p4_bin      <= p3_coarse + {{10{p3_carry[2]}}, p3_carry};
        {p4_fine, p4_crystal, p4_doi, p4_energy_code, p4_lane, p4_r_low, p4_r_small} <=
            {p3_fine, p3_crystal, p3_doi, p3_energy_code, p3_lane, p3_r_low, p3_r_small};
    end

    // Divide the quarter by 5, four quotient bits a stage. The top three
    // dividend bits are already the first remainder, because the quarter is
    // below 5 * 4096.
    function automatic logic [14:0] divide_four(input logic [14:0] state);
        logic [2:0]  remainder;
        logic [11:0] bits;
        logic [3:0]  partial;
        {remainder, bits} = state;
        for (int i = 0; i < 4; i++) begin
            partial   = {remainder, bits[11]};
            bits      = {bits[10:0], partial >= 4'd5};
            remainder = partial >= 4'd5 ? 3'(partial - 4'd5) : partial[2:0];
        end
        return {remainder, bits};
    endfunction

    logic        p5_valid, p6_valid, p7_valid;
    logic [14:0] p5_division, p6_division;
    logic [11:0] p7_quotient;
    logic [12:0] p5_bin, p6_bin, p7_bin;
    logic [6:0]  p5_fine, p6_fine, p7_fine;
    logic [8:0]  p5_crystal, p6_crystal, p7_crystal;
    logic [2:0]  p5_doi, p6_doi, p7_doi;
    logic [5:0]  p5_energy_code, p6_energy_code, p7_energy_code;
    logic        p5_lane, p6_lane, p7_lane;
    logic [15:0] p5_r_low, p6_r_low, p7_r_low;
    logic        p5_r_small, p6_r_small, p7_r_small;
    // The last remainder is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0] last_division;
    /* verilator lint_on UNUSEDSIGNAL */

    assign last_division = divide_four(p6_division);

    always_ff @(posedge clk) begin
        p5_valid    <= p4_valid && !flush;
        p6_valid    <= p5_valid && !flush;
        p7_valid    <= p6_valid && !flush;
        p5_division <= divide_four(p4_division);
        p6_division <= divide_four(p5_division);
        p7_quotient <= last_division[11:0];
        {p5_bin, p5_fine, p5_crystal, p5_doi, p5_energy_code, p5_lane, p5_r_low, p5_r_small} <=
            {p4_bin, p4_fine, p4_crystal, p4_doi, p4_energy_code, p4_lane, p4_r_low, p4_r_small};
        {p6_bin, p6_fine, p6_crystal, p6_doi, p6_energy_code, p6_lane, p6_r_low, p6_r_small} <=
            {p5_bin, p5_fine, p5_crystal, p5_doi, p5_energy_code, p5_lane, p5_r_low, p5_r_small};
        {p7_bin, p7_fine, p7_crystal, p7_doi, p7_energy_code, p7_lane, p7_r_low, p7_r_small} <=
            {p6_bin, p6_fine, p6_crystal, p6_doi, p6_energy_code, p6_lane, p6_r_low, p6_r_small};
    end

    // Form the slice number and the slot codeword. The quotient is 2048 above
    // the slice distance, so flipping its top bit gives the signed distance.
    logic        p8_valid;
    logic [15:0] p8_slice;
    logic [12:0] p8_bin;
    logic        p8_lane;
    logic        p8_r_small;
    logic [35:0] p8_word;

    always_ff @(posedge clk) begin
        p8_valid   <= p7_valid && !flush;
        p8_slice   <= p7_r_low + {{5{!p7_quotient[11]}}, p7_quotient[10:0]};
        p8_bin     <= p7_bin;
        p8_lane    <= p7_lane;
        p8_r_small <= p7_r_small;
        p8_word    <= secded29_encode({p7_energy_code, p7_doi, p7_crystal, p7_fine, p7_bin[12:10], 1'b1});
    end

    assign stage_valid = {p8_valid, p7_valid, p6_valid, p5_valid, p4_valid, p3_valid, p2_valid, p1_valid};

    // Queue the singles for booking

    logic [15:0] queue_slice    [QUEUE_DEPTH];
    logic [12:0] queue_bin      [QUEUE_DEPTH];
    logic        queue_negative [QUEUE_DEPTH];
    logic        queue_lane     [QUEUE_DEPTH];
    logic [35:0] queue_word     [QUEUE_DEPTH];
    logic [2:0]  write_pointer, read_pointer;
    logic        push, pop;

    assign queue_count = write_pointer - read_pointer;

    // A full queue only meets a push after an upset, and the single is dropped
    assign push = p8_valid && queue_count != 3'(QUEUE_DEPTH) && !flush;

    tmr_reg #(.WIDTH(6)) queue_reg (
        .clk, .reset, .enable(1'b1),
        .d(flush ? 6'd0 : {write_pointer + {2'd0, push}, read_pointer + {2'd0, pop}}),
        .q({write_pointer, read_pointer})
    );

    // A slice below zero can only come with R below 2048, where the slice is exact in 16 bits
    always_ff @(posedge clk) begin
        if (push) begin
            queue_slice[write_pointer[1:0]]    <= p8_slice;
            queue_bin[write_pointer[1:0]]      <= p8_bin;
            queue_negative[write_pointer[1:0]] <= p8_r_small && p8_slice[15];
            queue_lane[write_pointer[1:0]]     <= p8_lane;
            queue_word[write_pointer[1:0]]     <= p8_word;
        end
    end

    logic [15:0] head_slice;
    logic [12:0] head_bin;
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
    assign head_margin = close_slice - head_slice;
    assign head_late   = queue_negative[read_pointer[1:0]] || !head_margin[15];

    assign booking_slot = slice_cycle == 4'd0 || slice_cycle == 4'd4;
    assign pop          = booking_slot && queue_count != '0 && running && store_idle;

    // Capture the popped single, its booking read is already in the RAM
    logic        book_late;
    logic        book_lane;
    logic [15:0] book_slice;
    logic [12:0] book_bin;
    logic [35:0] book_word;
    logic        book_read, book_merge, sweep_read, sweep_check;
    logic        book_accept;

    always_ff @(posedge clk) begin
        if (pop) begin
            book_late  <= head_late;
            book_lane  <= queue_lane[read_pointer[1:0]];
            book_slice <= head_slice;
            book_bin   <= head_bin;
            book_word  <= queue_word[read_pointer[1:0]];
        end
    end

    assign book_accept = book_read && !book_late;

    // The seed fields are read from the booking registers, which hold until
    // the next pop, at least two cycles after seed_valid.
    assign seed_slice   = book_slice;
    assign seed_bin     = book_bin;
    assign seed_fine    = book_word[10:4];
    assign seed_crystal = book_word[19:11];
    assign seed_doi     = book_word[22:20];
    assign seed_energy  = book_word[28:23];
    assign seed_lane    = book_lane;

    always_ff @(posedge clk) begin
        if (reset) begin
            seed_valid          <= 1'b0;
            count_accepted      <= 1'b0;
            count_late          <= 1'b0;
            count_energy_reject <= 1'b0;
        end else begin
            seed_valid          <= book_accept;
            count_accepted      <= book_accept;
            count_late          <= book_read && book_late;
            count_energy_reject <= p3_valid && !p3_table_bad && !p3_energy_ok && !flush;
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
    logic [23:0] a_lines [4];
    logic [7:0]  a_bad_lines [4];

    for (genvar e = 0; e < 4; e++) begin : gen_a_syndrome
        /* verilator lint_off PINCONNECTEMPTY */
        store_syndrome port_a_syndrome (
            .codeword(a_rdata[e]), .syndrome(), .lines(a_lines[e]), .bad_lines(a_bad_lines[e])
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // Capture port A reads for the booking and the sweep
    logic [35:0] port_raw [4];
    logic [23:0] port_lines [4];
    logic [7:0]  port_bad_lines [4];

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            port_raw[e]       <= a_rdata[e];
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
            port_repaired[e] = !(port_lines[e][0] && port_lines[e][16]) && !port_bad[e];
        end
    end

    // Take merge-cycle copies of the booking
    logic [35:0] book_single;
    logic [1:0]  book_merge_side;

    always_ff @(posedge clk) begin
        book_single        <= book_accept && store_idle ? book_word : '0;
        book_merge_side[0] <= book_accept && store_idle && !book_bin[0];
        book_merge_side[1] <= book_accept && store_idle && book_bin[0];
    end

    // Merge the booking on each side, keeping the two smallest of the live
    // slots and the single. Booking writes both slots of a bin with one epoch
    // in key order, and the sweep keeps or clears them together, so slot 0
    // never holds a larger key than a live slot 1 and the two are not compared.
    logic [2:0] first_select [2];
    logic [2:0] second_select [2];
    logic [1:0] book_live [2];

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            logic single_before_a, single_before_b;
            logic a_ahead, b_ahead;
            for (int s = 0; s < 2; s++)
                book_live[side][s] = book_merge_side[side] && port_fixed[2 * side + s][0]
                                  && !port_bad[2 * side + s]
                                  && port_fixed[2 * side + s][3:1] == book_word[3:1];

            single_before_a = key_less(slot_key(book_word[28:4]), slot_key(port_fixed[2 * side][28:4]));
            single_before_b = key_less(slot_key(book_word[28:4]), slot_key(port_fixed[2 * side + 1][28:4]));

            // Select bit 0 is slot 0, 1 slot 1, 2 the single
            a_ahead = book_live[side][0] && !single_before_a;
            b_ahead = book_live[side][1] && !single_before_b;
            first_select[side][0]  = a_ahead;
            first_select[side][1]  = b_ahead && !book_live[side][0];
            first_select[side][2]  = !a_ahead && !b_ahead;
            second_select[side][0] = book_live[side][0] && single_before_a;
            second_select[side][1] = book_live[side][1] && (single_before_b ^ book_live[side][0]);
            second_select[side][2] = a_ahead ^ b_ahead;
        end
    end

    // Find the epochs the sweep keeps and the sides it must not write back
    logic [12:0] sweep_front;
    logic [8:0]  sweep_address;
    logic [2:0]  sweep_epoch [2];
    logic [1:0]  sweep_cancel;

    // Take the address one cycle ahead of the sweep read, in the same slice.
    // The front of side 1 is behind its bin when the front of side 0 is, or
    // when both share the address and the front is even.
    logic front_behind, front_level;

    assign front_behind = sweep_front[9:1] < sweep_address;
    assign front_level  = sweep_front[9:1] == sweep_address;

    always_ff @(posedge clk) begin
        sweep_front <= p1_twenty_r[12:0] + 13'd42;
        if (slice_cycle == 4'd0 || slice_cycle == 4'd4) sweep_address <= {slice_now[7:0], slice_cycle == 4'd4};
        sweep_epoch[0] <= sweep_front[12:10] - {2'd0, front_behind};
        sweep_epoch[1] <= sweep_front[12:10] - {2'd0, front_behind || (front_level && !sweep_front[0])};
        for (int side = 0; side < 2; side++)
            sweep_cancel[side] <= book_merge && book_bin[0] == side[0] && book_bin[9:1] == sweep_address;
    end

    // Keep current and previous epochs, only in the sweep write cycle and not while clearing
    logic [3:0] sweep_keep;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            logic [2:0] epoch;
            epoch = port_fixed[e][3:1];
            sweep_keep[e] = sweep_check && !clear_active && port_fixed[e][0] && !port_bad[e]
                         && (epoch == sweep_epoch[e / 2] || epoch == sweep_epoch[e / 2] - 3'd1);
        end
    end

    // Fold the booking and sweep selects into one per block and source. The
    // single is zero outside the merge cycle, so its select needs no gate.
    logic [3:0] take_own, take_other, take_single;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            logic [2:0] select;
            select         = e % 2 == 0 ? first_select[e / 2] : second_select[e / 2];
            take_own[e]    = select[e % 2] || sweep_keep[e];
            take_other[e]  = select[1 - e % 2];
            take_single[e] = select[2];
        end
    end

    // Drive port A
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            if (clear_active)                   a_address[side] = {1'b0, clear_count};
            else if (book_merge)                a_address[side] = book_bin[9:1];
            else if (sweep_check || sweep_slot) a_address[side] = sweep_address;
            else                                a_address[side] = head_bin[9:1];
        end
        for (int e = 0; e < 4; e++) begin
            a_write[e] = clear_active
                      || (book_merge && book_bin[0] == e[1])
                      || (sweep_check && !sweep_cancel[e / 2]);
        end
    end

    // Build the write data from two kept LUT levels per bit. Left to itself,
    // synthesis folds the select terms into every bit and needs a third level.
`ifdef SYNTHESIS
    for (genvar e = 0; e < 4; e++) begin : gen_write_data
        for (genvar j = 0; j < 36; j++) begin : gen_bit
            logic slot_term;
            (* keep *) LUT4 #(.INIT(16'hF888)) pick (
                .A(port_fixed[e][j]), .B(take_own[e]), .C(port_fixed[e ^ 1][j]), .D(take_other[e]), .Z(slot_term)
            );
            (* keep *) LUT4 #(.INIT(16'hEAEA)) merge (
                .A(slot_term), .B(book_single[j]), .C(take_single[e]), .D(1'b0), .Z(a_wdata[e][j])
            );
        end
    end
`else
    always_comb begin
        for (int e = 0; e < 4; e++)
            a_wdata[e] = ({36{take_own[e]}} & port_fixed[e]) | ({36{take_other[e]}} & port_fixed[e ^ 1])
                       | ({36{take_single[e]}} & book_single);
    end
`endif

    // Address port B

    logic [8:0]  b_address [2];
    logic [35:0] b_rdata   [4];
    logic [2:0]  upper_epoch;

    assign upper_epoch  = search_bin[12:10] + {2'd0, search_bin[9:0] == 10'h3ff};
    assign b_address[0] = clear_active ? {1'b1, clear_count} : search_bin[9:1] + {8'd0, search_bin[0]};
    assign b_address[1] = clear_active ? {1'b1, clear_count} : search_bin[9:1];

    // A port A write to the word that port B reads goes through port B
    // instead, whose write-through output then gives the search the new word.
    logic [1:0] port_b_takes;
    logic [3:0] a_enable, b_write;

    always_comb begin
        for (int side = 0; side < 2; side++) port_b_takes[side] = a_address[side] == b_address[side];
        for (int e = 0; e < 4; e++) begin
            a_enable[e] = a_write[e] && !port_b_takes[e / 2];
            b_write[e]  = clear_active || (a_write[e] && port_b_takes[e / 2]);
        end
    end

    // Even bins in blocks 0 and 1, odd bins in 2 and 3
    for (genvar e = 0; e < 4; e++) begin : gen_block
        store_bin_ram block (
            .clk,
            .a_write(a_enable[e]), .a_address(a_address[e / 2]), .a_wdata(a_wdata[e]), .a_rdata(a_rdata[e]),
            .b_write(b_write[e]), .b_address(b_address[e / 2]), .b_wdata(a_wdata[e]), .b_rdata(b_rdata[e])
        );
    end

    // Register the search words with their decode lines
    logic        s1_valid, s1_read, s1_lower_odd;
    logic [2:0]  s1_epoch_lower, s1_epoch_upper;

    always_ff @(posedge clk) begin
        s1_valid       <= search_read && !reset;
        s1_read        <= search_read && !clear_active && !reset;
        s1_lower_odd   <= search_bin[0];
        s1_epoch_lower <= search_bin[12:10];
        s1_epoch_upper <= upper_epoch;
    end

    logic        s2_valid, s2_read, s2_lower_odd;
    logic [2:0]  s2_epoch_side [2];
    logic [35:0] s2_word [4];
    logic [23:0] s2_lines [4];
    logic [7:0]  s2_bad_lines [4];

    always_ff @(posedge clk) begin
        s2_valid         <= s1_valid && !reset;
        s2_read          <= s1_read && !reset;
        s2_lower_odd     <= s1_lower_odd;
        s2_epoch_side[0] <= s1_lower_odd ? s1_epoch_upper : s1_epoch_lower;
        s2_epoch_side[1] <= s1_lower_odd ? s1_epoch_lower : s1_epoch_upper;
        for (int e = 0; e < 4; e++) s2_word[e] <= b_rdata[e];
    end

    // Decode the registered codeword. With the lines registered beside the
    // word, one upset in either made a clean slot look uncorrectable or
    // left a data bit wrong.
    for (genvar e = 0; e < 4; e++) begin : gen_b_syndrome
        /* verilator lint_off PINCONNECTEMPTY */
        store_syndrome port_b_syndrome (
            .codeword(s2_word[e]), .syndrome(), .lines(s2_lines[e]), .bad_lines(s2_bad_lines[e])
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // Correct the search words and order them as lower and upper bin
    logic [28:0] search_fixed [4];
    logic [3:0]  search_block_live;
    logic [3:0]  search_bad;
    logic [3:0]  search_repaired;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            logic [28:0] fixed;
            fixed                = data_fix_lines(s2_word[e][28:0], s2_lines[e]);
            search_fixed[e]      = fixed;
            search_bad[e]        = s2_read && bad_from_lines(s2_lines[e][23:16], s2_bad_lines[e]);
            search_repaired[e]   = s2_read && !(s2_lines[e][0] && s2_lines[e][16])
                                && !bad_from_lines(s2_lines[e][23:16], s2_bad_lines[e]);
            search_block_live[e] = s2_read && fixed[0] && !search_bad[e] && fixed[3:1] == s2_epoch_side[e / 2];
        end
        for (int i = 0; i < 4; i++) begin
            search_slot[i] = search_fixed[i ^ (s2_lower_odd ? 2 : 0)];
            search_live[i] = search_block_live[i ^ (s2_lower_odd ? 2 : 0)];
        end
    end

    assign search_valid = s2_valid;

    // Count events

    always_ff @(posedge clk) begin
        if (reset) count_overflow <= 1'b0;
        else       count_overflow <= book_live[0] == 2'b11 || book_live[1] == 2'b11;
    end

    // Several memories can report in one cycle, so events are summed into a
    // pending count and leave as one pulse a cycle. The booking and the sweep
    // use port A in different cycles, and a table lookup never reports in the
    // cycle of a scrub or host check, so each pair shares an event bit.
    logic [3:0] port_reports;
    logic [8:0] corrected_events, uncorrectable_events;
    logic [3:0] corrected_sum, uncorrectable_sum;
    logic [5:0] corrected_pending, uncorrectable_pending;

    always_comb begin
        for (int e = 0; e < 4; e++) port_reports[e] = sweep_check || (book_merge && book_bin[0] == e[1]);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            corrected_events     <= '0;
            uncorrectable_events <= '0;
        end else begin
            corrected_events     <= {search_repaired, port_reports & port_repaired,
                                     table_ecc_corrected || (p3_valid && p3_table_corrected)};
            uncorrectable_events <= {search_bad, port_reports & port_bad,
                                     table_ecc_uncorrectable || (p3_valid && p3_table_bad)};
        end
    end

    always_comb begin
        corrected_sum     = '0;
        uncorrectable_sum = '0;
        for (int i = 0; i < 9; i++) begin
            corrected_sum     += {3'd0, corrected_events[i]};
            uncorrectable_sum += {3'd0, uncorrectable_events[i]};
        end
    end

    // Add the events and take one away while any wait, holding at 63
    function automatic logic [5:0] pending_next(input logic [5:0] pending, input logic [3:0] events);
        logic [4:0] change;
        logic [6:0] total;
        change = {1'b0, events} - {4'd0, pending != '0};
        total  = {1'b0, pending} + {{2{change[4]}}, change};
        return total[6] ? 6'd63 : total[5:0];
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
