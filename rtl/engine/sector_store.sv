// Sector store

module sector_store
    import secded_pkg::*;
    import store_ecc_pkg::*;
#(
    // Not used inside the store
    /* verilator lint_off UNUSEDPARAM */
    parameter int SECTOR = 0,
    /* verilator lint_on UNUSEDPARAM */
    parameter int CLOSE_SLICES = 30
) (
    input  logic        clk,
    input  logic        reset,
    input  logic [3:0]  slice_cycle,
    input  logic        running,
    input  logic        store_idle,
    input  logic        clear_active,
    input  logic [15:0] twenty_r,
    input  logic [15:0] entry_slice,
    input  logic        entry_small,
    input  logic [15:0] close_slice,
    input  logic        sweep_fetch,
    input  logic        sweep_check,
    input  logic [8:0]  common_address,
    input  logic [2:0]  sweep_epoch [2],
    input  logic        scrub_read,
    input  logic        scrub_check,
    input  logic        scrub_write,
    input  logic [8:0]  shared_read_address,
    input  logic [8:0]  shared_write_address,
    input  logic        host_at_scrub,
    // The pass-through fields wait in flip-flops, so the delay slots are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  delay_write,
    input  logic [3:0]  delay_read_entry,
    input  logic [3:0]  delay_read_bin,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        single_valid,
    output logic        single_ready,
    // Energy bits 1:0 are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] single_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        seed_valid,
    output logic        seed_intact,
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
    output logic        search_lower_odd,
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [35:0] host_word,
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
    localparam int STAGES = 6;

    // Accept singles while the queue has room for everything in flight,
    // counting a single whose pop is made again, and at most one every second
    // cycle. The queue writes the copy of an entry in the cycle after the
    // entry, so two singles must never reach stage 5 in consecutive cycles.
    // The register slice in front already passes one single every two cycles.

    logic              accept;
    logic              p1_valid, p4_valid;
    logic              retry;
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
                       && ({1'b0, queue_count} + {3'd0, retry} + in_flight) < 4'(QUEUE_DEPTH) && !p1_valid;
    assign accept = single_valid && single_ready;

    // Look up the correction table

    logic [28:0] table_word;
    logic        table_corrected, table_bad;
    logic        table_ecc_corrected, table_ecc_uncorrectable;

    store_table correction_table (
        .clk, .reset,
        .scrub_read, .scrub_check, .scrub_write, .shared_read_address, .shared_write_address, .host_at_scrub,
        .lookup_crystal(single_data[24:16]),
        .lookup_blocked(table_blocked),
        .lookup_word(table_word),
        .lookup_corrected(table_corrected),
        .lookup_bad(table_bad),
        .host_valid, .host_write, .host_word, .host_done, .host_rdata,
        .ecc_corrected(table_ecc_corrected),
        .ecc_uncorrectable(table_ecc_uncorrectable)
    );

    // Take the single
    logic [15:0] p1_coarse;
    logic [6:0]  p1_fine;
    logic [9:0]  p1_energy;

    always_ff @(posedge clk) begin
        p1_coarse <= single_data[47:32];
        p1_fine   <= single_data[31:25];
        p1_energy <= single_data[15:6];
    end

    // Shift the fields that only pass through to stage 5, with their parity.
    // The parity goes into the queue entry's parity bit, so an upset in the
    // line fails the booking test and the single is dropped and counted.
    // Stage 5 loads only with a single, so it still holds its single in the
    // next cycle, when the queue writes the copy.
    logic [18:0] entry_fields;
    logic        entry_parity;
    logic [18:0] entry_taken;

    assign entry_taken = {single_data[15:10], single_data[3:1], single_data[24:16], single_data[0]};

    /* verilator lint_off PROCASSINIT */
    logic [4:0][19:0] entry_line = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        entry_line[3:0] <= {entry_line[2:0], {^entry_taken, entry_taken}};
        if (p4_valid) entry_line[4] <= entry_line[3];
    end

    assign {entry_parity, entry_fields} = entry_line[4];

    // Subtract 20 R and bias the distance by 2^15, so it is never negative
    logic        p2_valid;
    logic [15:0] p2_distance;
    logic [12:0] p2_coarse;
    logic [6:0]  p2_fine;
    logic [9:0]  p2_energy;

    always_ff @(posedge clk) begin
        p2_distance <= (p1_coarse - twenty_r) ^ 16'h8000;
        p2_coarse   <= p1_coarse[12:0];
        p2_fine     <= p1_fine;
        p2_energy   <= p1_energy;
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

    always_ff @(posedge clk) begin
        p3_table_corrected <= table_corrected;
        p3_carry           <= fine_sum[9:7];
        p3_fine            <= fine_sum[6:0];
        p3_distance        <= p2_distance;
        p3_coarse          <= p2_coarse;
    end

    // Add the bin carry. The sum is T - 20 R + 20 * 2048, which lies between
    // 8190 and 73729, and a quarter of it is below 5 * 4096.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] biased_time;
    /* verilator lint_on UNUSEDSIGNAL */

    assign biased_time = {1'b0, p3_distance}
                       + {3'd0, !p3_carry[2], {11{p3_carry[2]}}, p3_carry[1:0]};

    logic [14:0] p4_division;
    logic [19:0] bin_fields;

    always_ff @(posedge clk) p4_division <= biased_time[16:2];

    // Hold the bin and fine time to stage 5 with their parity
    logic [19:0] bin_taken;
    logic        bin_parity;

    assign bin_taken = {p3_coarse + {{10{p3_carry[2]}}, p3_carry}, p3_fine};

    /* verilator lint_off PROCASSINIT */
    logic [1:0][20:0] bin_line = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        bin_line[0] <= {^bin_taken, bin_taken};
        if (p4_valid) bin_line[1] <= bin_line[0];
    end

    assign {bin_parity, bin_fields} = bin_line[1];

    // Divide the quarter by 5 in a multiplier block. The quarter is below
    // 2^15, for which the product with ceil(2^18 / 5) shifted down by 18 is
    // exactly the quotient.
    localparam logic [15:0] FIFTH = 16'd52429;

    logic        p5_valid, p6_valid;
    logic [11:0] p5_quotient;
    // Only the quotient bits of the product are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [30:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product = p4_division * FIFTH;

    always_ff @(posedge clk) p5_quotient <= product[29:18];

    // Vote the valid bits and the tests of stage 3, because one flipped bit
    // would book a stale or rejected single. Only stage 1 takes the reset, as
    // the plain stages did.
    tmr_reg #(.WIDTH(8)) stage_reg (
        .clk, .reset(1'b0), .enable(1'b1),
        .d({accept && !reset, p1_valid && !flush, p2_valid && !flush,
            p3_valid && !p3_table_bad && p3_energy_ok && !flush, p4_valid && !flush, p5_valid && !flush,
            table_bad, p2_energy >= table_word[18:9] && p2_energy <= table_word[28:19]}),
        .q({p1_valid, p2_valid, p3_valid, p4_valid, p5_valid, p6_valid, p3_table_bad, p3_energy_ok})
    );

    assign stage_valid = {p6_valid, p5_valid, p4_valid, p3_valid, p2_valid, p1_valid};

    // Read the passed fields back
    logic [12:0] p5_bin;
    logic [6:0]  p5_fine;
    logic [8:0]  p5_crystal;
    logic [2:0]  p5_doi;
    logic [5:0]  p5_energy_code;
    logic        p5_lane;

    assign {p5_energy_code, p5_doi, p5_crystal, p5_lane} = entry_fields;
    assign {p5_bin, p5_fine}                             = bin_fields;

    // Form the slice number. The quotient is 2048 above the slice distance,
    // so flipping its top bit gives the signed distance. A slice below zero
    // can only come with R below 2048, where the slice is exact in 16 bits.
    logic [15:0] entry_slice_number;

    assign entry_slice_number = entry_slice + {{5{!p5_quotient[11]}}, p5_quotient[10:0]};

    // Queue the singles for booking. Stage 6 keeps only its valid bit. Its
    // single was written to the queue a cycle earlier, to the slot after the
    // one that the single then in stage 6 filled, so a push only moves the
    // pointer. The pointers count to eight and the queue never holds more
    // than four, so that slot is always free. A parity bit over each entry
    // goes along to the booking registers, and the bin write and the seed
    // test it.
    //
    // Every entry has a copy in the upper half of the LUT RAM, which the
    // 16-word cells hold anyway. The copy is written in the cycle after its
    // entry, while stage 6 holds the single, from the stage 5 fields and a
    // register of the fields computed in stage 5.
    typedef struct packed {
        logic        parity;
        logic [15:0] slice;
        logic [12:0] bin;
        logic        negative;
        logic        lane;
        logic [24:0] fields;
    } queue_entry_t;

    // Declare the queue with plain words, so the upset testbench finds it
    logic [$bits(queue_entry_t)-1:0] queue [16];
    queue_entry_t head, entry_word, copy_word;
    logic [3:0]  queue_address;
    logic [2:0]  write_pointer, read_pointer, entry_pointer;
    logic        push, pop;
    logic        copy_select;

    assign queue_count = write_pointer - read_pointer;

    // A full queue only meets a push after an upset, and the single is dropped
    assign push          = p6_valid && queue_count != 3'(QUEUE_DEPTH) && !flush;
    assign entry_pointer = write_pointer + {2'd0, push};

    tmr_reg #(.WIDTH(6)) queue_reg (
        .clk, .reset, .enable(1'b1),
        .d(flush ? 6'd0 : {write_pointer + {2'd0, push}, read_pointer + {{2{retry}}, pop || retry}}),
        .q({write_pointer, read_pointer})
    );

    assign entry_word = '{parity: entry_parity ^ bin_parity
                                  ^ (^{entry_slice_number, entry_small && entry_slice_number[15]}),
                          slice: entry_slice_number, bin: p5_bin,
                          negative: entry_small && entry_slice_number[15], lane: p5_lane,
                          fields: {p5_energy_code, p5_doi, p5_crystal, p5_fine}};

    // Hold the computed fields for the copy, since the entry slice can step
    logic [15:0] copy_slice;
    logic        copy_parity, copy_negative;

    always_ff @(posedge clk) {copy_parity, copy_slice, copy_negative} <= {entry_word.parity, entry_word.slice,
                                                                            entry_word.negative};

    assign copy_word = '{parity: copy_parity, slice: copy_slice, bin: p5_bin, negative: copy_negative,
                         lane: p5_lane, fields: {p5_energy_code, p5_doi, p5_crystal, p5_fine}};

    // Write the entry, then its copy to the slot the entry took, which the
    // write pointer then names
    assign queue_address = p5_valid ? {1'b0, entry_pointer} : {1'b1, write_pointer};

    always_ff @(posedge clk) begin
        if (p5_valid || p6_valid) queue[queue_address] <= p5_valid ? entry_word : copy_word;
    end

    logic [15:0] head_slice;
    logic [12:0] head_bin;
    logic [15:0] head_margin;
    logic        head_late;
    logic        head_ahead, head_fits;
    logic        booking_slot;

    // Read the head from the copy that the last parity test chose. The test
    // runs in every cycle, so an upset that lands before the cycle of a
    // booking slot never reaches its registers.
    logic head_sound, head_present;

    assign head         = queue[{copy_select, read_pointer}];
    assign head_sound   = !(^head);
    assign head_present = queue_count != '0 || push;

    // Turn to the copy once the entry fails, and back to the entry for the
    // next head. The choice is voted, because a flipped choice could read a
    // copy that is not yet written.
    tmr_reg #(.WIDTH(1)) copy_reg (
        .clk, .reset, .enable(1'b1),
        .d(!flush && !pop && head_present && (copy_select || !head_sound)),
        .q(copy_select)
    );

    // A single is late when R - C - 1 is not below its slice
    assign head_slice  = head.slice;
    assign head_bin    = head.bin;
    assign head_margin = close_slice - head_slice;
    assign head_late   = head.negative || !head_margin[15];

    // Test that the bin lies in the slice and that the slice is at most
    // R + 2, which is R - C - 1 - head_slice not below -(C + 3). A plain
    // field of the pipeline can give a single a wrong slice under a good
    // parity bit, and a seed far ahead would hold its link lane's seed
    // queue. The bin test works on bin / 4 - 5 * slice modulo 2048, which is
    // at most 4 exactly when bin - 20 * slice modulo 8192 lies in 0 to 19.
    // Its product is taken in the cycle before the pop, like the booking
    // address, so the multiplier and the subtraction fall in different
    // cycles.
    logic [10:0] place_bin, place_fifth, place_offset;
    logic        place_ahead;

    // Compare the low six bits only, which is exact for C up to 60
    localparam logic [5:0] AHEAD_LOW = 6'(64 - CLOSE_SLICES - 3);

    assign head_ahead = head_margin[15] && (head_margin[14:6] != '1 || head_margin[5:0] < AHEAD_LOW);

    always_ff @(posedge clk) begin
        if (slice_cycle == 4'd1 || slice_cycle == 4'd5) begin
            place_bin   <= head_bin[12:2];
            place_fifth <= 11'(head_slice[10:0] * 11'd5);
            place_ahead <= head_ahead;
        end
    end

    assign place_offset = place_bin - place_fifth;
    assign head_fits    = place_offset[10:3] == '0 && !(place_offset[2] && place_offset[1:0] != '0) && !place_ahead;

    assign booking_slot = slice_cycle == 4'd2 || slice_cycle == 4'd6;
    assign pop          = booking_slot && queue_count != '0 && running && store_idle;

    // Book the single only when the word read in the cycle before the pop and
    // the word read in the pop both passed their parity test. An upset of the
    // entry in either cycle passes the test ahead and reaches the booking, so
    // the pop is then made again in the next booking slot from the copy. The
    // booking read is still made and its sweep visit paid. A single already
    // read from the copy is booked as it is, so two upsets drop it.
    //
    // The tests are registered and the read pointer is moved back in the
    // cycle after such a pop, which keeps the parity tree out of the pointer
    // and booking registers. The single then counts as queued for the ready.
    // The test flags need no vote, because a flipped flag can only make a
    // pop again, or pass a word that a second upset changed.
    logic place_sound, place_copy, pop_sound;
    logic book_valid;

    always_ff @(posedge clk) begin
        if (slice_cycle == 4'd1 || slice_cycle == 4'd5) {place_sound, place_copy} <= {head_sound, copy_select};
        if (pop) pop_sound <= head_sound;
    end

    // Capture the popped single, its booking read is already in the RAM.
    // The late flag is voted, because it is derived and no parity covers it.
    logic        book_late;
    logic        book_parity;
    logic        book_negative;
    logic        book_lane;
    logic [15:0] book_slice;
    logic [12:0] book_bin;
    logic [24:0] book_fields;
    logic [28:0] book_word;
    logic        book_intact;
    logic        book_fits;
    logic        book_read, book_merge;
    logic        book_accept;
    logic        book_sound;

    always_ff @(posedge clk) begin
        if (pop) begin
            book_parity   <= head.parity;
            book_negative <= head.negative;
            book_lane     <= head.lane;
            book_slice    <= head_slice;
            book_bin      <= head_bin;
            book_fields   <= head.fields;
        end
    end

    tmr_reg #(.WIDTH(1)) late_reg (
        .clk, .reset, .enable(pop), .d(head_late), .q(book_late)
    );

    // Take the placement test with the single. It needs no vote, because a
    // flip can only drop the single, or pass one that a second upset moved.
    always_ff @(posedge clk) begin
        if (pop) book_fits <= head_fits;
    end

    // Test the booking registers wherever they are used, so an upset in the
    // queue or in the registers never reaches a memory as a valid word
    assign book_word   = {book_fields, book_bin[12:10], 1'b1};
    assign book_intact = !(^{book_parity, book_slice, book_bin, book_negative, book_lane, book_fields});
    assign book_valid  = book_read && (place_copy || (place_sound && pop_sound));
    assign retry       = book_read && !book_valid;
    assign book_accept = book_valid && !book_late;

    // The seed fields are read from the booking registers, which hold until
    // the next pop, at least two cycles after seed_valid.
    assign seed_slice   = book_slice;
    assign seed_bin     = book_bin;
    assign seed_fine    = book_word[10:4];
    assign seed_crystal = book_word[19:11];
    assign seed_doi     = book_word[22:20];
    assign seed_energy  = book_word[28:23];
    assign seed_lane    = book_lane;

    logic book_seed;

    assign seed_valid  = book_seed && book_intact && book_fits;
    assign seed_intact = book_intact && book_fits;

    // A flipped seed flag would hand out the last single again
    tmr_reg #(.WIDTH(1)) seed_reg (
        .clk, .reset, .enable(1'b1), .d(book_accept), .q(book_seed)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            count_accepted      <= 1'b0;
            count_late          <= 1'b0;
            count_energy_reject <= 1'b0;
        end else begin
            count_accepted      <= book_accept;
            count_late          <= book_valid && book_late;
            count_energy_reject <= p3_valid && !p3_table_bad && !p3_energy_ok && !flush;
        end
    end

    // Sequence the booking

    logic [1:0] read_cancel;
    logic [1:0] owed_read, owed_write;
    logic [1:0] merge_plan, merge_planned;

    tmr_reg #(.WIDTH(8)) phase_reg (
        .clk, .reset, .enable(1'b1),
        .d({pop, book_accept && store_idle, read_cancel, owed_read, merge_plan}),
        .q({book_read, book_merge, owed_read, owed_write, merge_planned})
    );

    logic [35:0]   a_rdata   [4];
    logic [35:0]   a_wdata   [4];
    logic [3:0]    a_write;
    logic [8:0]    read_address [2];
    logic [8:0]    write_address;
    logic [6:0]    a_syndrome [4];
    weight_lines_t a_lines [4];
    logic [3:0]    a_odd;

    for (genvar e = 0; e < 4; e++) begin : gen_a_syndrome
        store_syndrome port_a_syndrome (
            .codeword(a_rdata[e]), .syndrome(a_syndrome[e]), .lines(a_lines[e]), .odd(a_odd[e])
        );
    end

    // Correct every read before capturing it for the booking, the sweep and
    // the search, with the syndrome parity and the clean test beside it
    logic [35:0] port_fixed [4];
    logic [3:0]  port_odd;
    logic [3:0]  port_clean;

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            port_fixed[e] <= slot_fix(a_rdata[e], a_syndrome[e], a_lines[e]);
            port_odd[e]   <= a_odd[e];
            port_clean[e] <= clean_from(a_lines[e]);
        end
    end

    logic [3:0] port_bad;
    logic [3:0] port_repaired;
    logic [1:0] port_clash;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            port_bad[e]      = uncorrectable_from(port_odd[e], port_clean[e]);
            port_repaired[e] = port_odd[e];
        end
    end

    // Encode the single for the merge cycle. The queue holds its data bits
    // only, because a word waits there for a few cycles, and the booking
    // register holds them through the merge.
    logic [6:0]  book_check;
    logic [35:0] book_single;
    logic [1:0]  book_merge_side;

    always_ff @(posedge clk) book_check <= secded29_check(book_word);

    // Vote the merge sides, because a side lost in the merge cycle would
    // write its bin back empty
    tmr_reg #(.WIDTH(2)) merge_side_reg (
        .clk, .reset(1'b0), .enable(1'b1),
        .d({book_accept && store_idle && book_bin[0], book_accept && store_idle && !book_bin[0]}),
        .q(book_merge_side)
    );

    assign book_single = {book_check, book_word};

    // Compare the single with both slots of the booked side. In synthesis the
    // side select sits in the LUT of each carry cell, which then adds the
    // slot key to the inverted single key, so one chain serves both sides.
    // Its carry out is set when the single is below the slot.
    logic [24:0] single_key;
    logic [24:0] slot_keys [4];
    logic [1:0]  single_before;

    always_comb begin
        single_key = slot_key(book_word[28:4]);
        for (int e = 0; e < 4; e++) slot_keys[e] = slot_key(port_fixed[e][28:4]);
    end

`ifdef SYNTHESIS
    function automatic logic [15:0] compare_init();
        logic [15:0] init;
        for (int i = 0; i < 16; i++) init[i] = !(i[0] ^ (i[1] ? i[3] : i[2]));
        return init;
    endfunction

    localparam logic [15:0] COMPARE_INIT = compare_init();

    for (genvar s = 0; s < 2; s++) begin : gen_compare
        logic [13:0] carry;
        logic [12:0] sum;

        assign carry[0] = 1'b0;

        for (genvar c = 0; c < 13; c++) begin : gen_cell
            localparam int HIGH = c < 12 ? 2 * c + 1 : 2 * c;

            // The upper half of the last cell passes the carry out as its sum
            /* verilator lint_off PINCONNECTEMPTY */
            CCU2C #(
                .INIT0(COMPARE_INIT), .INIT1(c < 12 ? COMPARE_INIT : 16'h0000),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) carry_cell (
                .CIN(carry[c]),
                .A0(single_key[2 * c]), .B0(book_bin[0]), .C0(slot_keys[s][2 * c]), .D0(slot_keys[2 + s][2 * c]),
                .A1(single_key[HIGH]), .B1(book_bin[0]), .C1(slot_keys[s][HIGH]), .D1(slot_keys[2 + s][HIGH]),
                .S0(), .S1(sum[c]), .COUT(carry[c + 1])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end

        assign single_before[s] = sum[12];
    end
`else
    always_comb begin
        for (int s = 0; s < 2; s++)
            single_before[s] = key_less(single_key, book_bin[0] ? slot_keys[2 + s] : slot_keys[s]);
    end
`endif

    // Merge the booking on each side, keeping the two smallest of the live
    // slots and the single. Booking writes both slots of a bin with one epoch
    // in key order, and the sweep keeps or clears them together, so slot 0
    // never holds a larger key than a live slot 1 and the two are not compared.
    // For the same reason slot 1 is live without slot 0 only after an
    // uncorrectable error in slot 0. Booking then takes the bin as empty, so
    // slot 0 is only ever written from itself or the single. The side that
    // is not booked has no live slots, so one comparison serves both sides.
    logic [2:0] first_select [2];
    logic [2:0] second_select [2];
    logic [1:0] book_live [2];

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            logic a_ahead, b_ahead;
            for (int s = 0; s < 2; s++)
                book_live[side][s] = book_merge_side[side] && port_fixed[2 * side + s][0]
                                  && !port_bad[2 * side + s] && !port_clash[side]
                                  && port_fixed[2 * side + s][3:1] == book_word[3:1];
            book_live[side][1] &= book_live[side][0];

            // Select bit 0 is slot 0, 1 slot 1, 2 the single
            a_ahead = book_live[side][0] && !single_before[0];
            b_ahead = book_live[side][1] && !single_before[1];
            first_select[side][0]  = a_ahead;
            // Slot 1 never moves to slot 0
            first_select[side][1]  = 1'b0;
            first_select[side][2]  = !a_ahead;
            second_select[side][0] = book_live[side][0] && single_before[0];
            second_select[side][1] = book_live[side][1] && (single_before[1] ^ book_live[side][0]);
            second_select[side][2] = a_ahead ^ b_ahead;
        end
    end

    // Take the head address in the cycle before each booking read. It serves
    // the read and the write of that booking, because the head single was
    // written to the queue at least one cycle before it can be popped.
    logic [8:0] booking_address;
    logic       booking_side;

    always_ff @(posedge clk) begin
        if (slice_cycle == 4'd1 || slice_cycle == 4'd5) begin
            booking_address <= head_bin[9:1];
            booking_side    <= head_bin[0];
        end
    end

    // Write the booking only while its registers pass their parity test, the
    // single passed its placement test and the address that the read used
    // still agrees with them
    assign book_sound = book_intact && book_fits && booking_address == book_bin[9:1] && booking_side == book_bin[0];

    // Find the sides the sweep must not write back. A booking write in the
    // cycle of the sweep read makes that read undefined and holds the newer
    // word. A booking read in the cycle of the write-back must read the word
    // unchanged, and its own write follows. The booking address still holds
    // the address of the single being merged or read.
    logic [1:0] sweep_cancel;
    logic       booking_at_sweep;

    assign booking_at_sweep = booking_address == common_address;
    assign sweep_cancel     = port_clash;

    always_comb begin
        for (int side = 0; side < 2; side++) read_cancel[side] = pop && booking_at_sweep && booking_side == side[0];
    end

    // Pay a visit that a booking read took over when its booking is not
    // written (late single, failed parity, placement or address check). The booking
    // write cycle then writes the cleaned word of its read instead, because
    // a slot that misses one visit outlives the epoch range. In that cycle
    // the sweep epochs still belong to the visit, and the visit's address
    // is the sweep address with bit 0 set only in cycle 8, so the write does
    // not depend on the booking address after the read.
    //
    // Such a booking is planned one cycle ahead and the plan is voted, so
    // exactly one of the two writes is made and the data selects need no
    // parity test. Its check bits are taken in the cycle of the plan, so a
    // later upset of its registers leaves a correctable word.
    logic [1:0] book_written;
    logic [1:0] owed_now;
    logic [8:0] owed_address;

    assign owed_address = {common_address[8:1], slice_cycle == 4'd8};

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            merge_plan[side]   = book_accept && store_idle && book_sound && book_bin[0] == side[0];
            book_written[side] = owed_write[side] ? merge_planned[side]
                                                  : book_merge && book_sound && book_bin[0] == side[0];
            owed_now[side]     = owed_write[side] && !merge_planned[side] && store_idle;
        end
    end

    // Keep current and previous epochs, only in the sweep write cycle or a
    // paid visit. The
    // clearing holds the sweep, so the two never meet.
    logic [3:0] sweep_keep;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            logic [2:0] epoch;
            epoch = port_fixed[e][3:1];
            sweep_keep[e] = (sweep_check || owed_now[e / 2]) && port_fixed[e][0] && !port_bad[e]
                         && (epoch == sweep_epoch[e / 2] || epoch == sweep_epoch[e / 2] - 3'd1);
        end
    end

    // Fold the booking and sweep selects into one per block and source
    logic [3:0] take_own, take_other, take_single;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            logic [2:0] select;
            select         = e % 2 == 0 ? first_select[e / 2] : second_select[e / 2];
            take_own[e]    = (select[e % 2] && !owed_now[e / 2]) || sweep_keep[e];
            take_other[e]  = select[1 - e % 2] && !owed_now[e / 2];
            take_single[e] = select[2] && book_merge_side[e / 2] && !owed_now[e / 2];
        end
    end

    // Drive the write port. The clearing writes every address through it. A
    // booking that owes a visit read the visit's address, so its own write
    // goes there too.
    assign write_address = clear_active || sweep_check ? common_address
                         : owed_write != '0 ? owed_address : booking_address;

    always_comb begin
        for (int e = 0; e < 4; e++) begin
            a_write[e] = clear_active
                      || book_written[e / 2] || owed_now[e / 2]
                      || (sweep_check && !sweep_cancel[e / 2] && !read_cancel[e / 2]);
        end
    end

    // Build the write data from kept LUTs, one per bit of slot 0 and two per
    // bit of slot 1. Left to itself, synthesis folds the select terms into
    // every bit and needs a third level.
`ifdef SYNTHESIS
    for (genvar e = 0; e < 4; e++) begin : gen_write_data
        for (genvar j = 0; j < 36; j++) begin : gen_bit
            if (e % 2 == 0) begin : g_first
                (* keep *) LUT4 #(.INIT(16'hF888)) merge (
                    .A(port_fixed[e][j]), .B(take_own[e]), .C(book_single[j]), .D(take_single[e]), .Z(a_wdata[e][j])
                );
            end else begin : g_second
                logic slot_term;
                (* keep *) LUT4 #(.INIT(16'hF888)) pick (
                    .A(port_fixed[e][j]), .B(take_own[e]), .C(port_fixed[e ^ 1][j]), .D(take_other[e]), .Z(slot_term)
                );
                (* keep *) LUT4 #(.INIT(16'hEAEA)) merge (
                    .A(slot_term), .B(book_single[j]), .C(take_single[e]), .D(1'b0), .Z(a_wdata[e][j])
                );
            end
        end
    end
`else
    always_comb begin
        for (int e = 0; e < 4; e++)
            a_wdata[e] = ({36{take_own[e]}} & port_fixed[e]) | ({36{take_other[e]}} & port_fixed[e ^ 1])
                       | ({36{take_single[e]}} & book_single);
    end
`endif

    // Drive the read port. A search read reads the upper bin from the even
    // blocks when the lower one is odd.
    logic [2:0] upper_epoch;
    logic [1:0] read_clash;

    assign upper_epoch     = search_bin[12:10] + {2'd0, search_bin[9:0] == 10'h3ff};
    assign read_address[0] = search_read ? search_bin[9:1] + {8'd0, search_bin[0]}
                                         : sweep_fetch ? common_address : booking_address;
    assign read_address[1] = search_read ? search_bin[9:1] : sweep_fetch ? common_address : booking_address;

    // Even bins in blocks 0 and 1, odd bins in 2 and 3
    for (genvar e = 0; e < 4; e++) begin : gen_block
        store_bin_ram block (
            .clk,
            .write_enable(a_write[e]), .write_address, .write_data(a_wdata[e]),
            .read_address(read_address[e / 2]), .read_data(a_rdata[e])
        );
    end

    // Mark a side whose read meets a write to the same word, which leaves the
    // read undefined. The mark follows the read to its corrected words, and
    // a marked side is neither used nor counted: the sweep skips its
    // write-back, the booking takes it as empty and the search reads it as
    // empty. The mark is voted, because a flipped mark would skip a sweep
    // visit.
    logic [1:0] read_clash_held;

    always_comb begin
        for (int side = 0; side < 2; side++)
            read_clash[side] = (a_write[2 * side] || a_write[2 * side + 1]) && read_address[side] == write_address;
    end

    tmr_reg #(.WIDTH(4)) clash_reg (
        .clk, .reset, .enable(1'b1),
        .d({read_clash, read_clash_held}),
        .q({read_clash_held, port_clash})
    );

    // Follow each search read to its corrected words. The read flags and the
    // epochs are triplicated, because a flipped one hides a live slot from
    // the search or shows it a stale one.
    logic       s1_valid, s1_read;
    logic       s2_valid;
    logic [1:0] s2_read;

    tmr_reg #(.WIDTH(5)) search_reg (
        .clk, .reset, .enable(1'b1),
        .d({search_read, search_read && !clear_active, s1_valid, {2{s1_read}} & ~read_clash_held}),
        .q({s1_valid, s1_read, s2_valid, s2_read})
    );

    // The even blocks hold the upper bin when the lower one is odd, and the
    // odd blocks the lower bin. Otherwise both bins share an epoch, so each
    // side takes one epoch without a select.
    logic       s2_lower_odd;
    logic [2:0] s2_epoch_side [2];

    tmr_delay #(.WIDTH(7), .STAGES(2)) search_delay (
        .clk,
        .d({search_bin[0], upper_epoch, search_bin[12:10]}),
        .q({s2_lower_odd, s2_epoch_side[0], s2_epoch_side[1]})
    );

    // Give the search the corrected words of its read. Valid and epoch leave
    // only as the live bits. The words leave in block order, and the lane
    // finds the lower bin from its parity.
    always_comb begin
        for (int e = 0; e < 4; e++) begin
            search_slot[e] = {port_fixed[e][28:4], 4'd0};
            search_live[e] = s2_read[e / 2] && port_fixed[e][0] && !port_bad[e]
                          && port_fixed[e][3:1] == s2_epoch_side[e / 2];
        end
    end

    assign search_lower_odd = s2_lower_odd;

    assign search_valid = s2_valid;

    // Count events

    always_ff @(posedge clk) begin
        if (reset) count_overflow <= 1'b0;
        else       count_overflow <= book_live[0] == 2'b11 || book_live[1] == 2'b11;
    end

    // Several memories can report in one cycle, so events are summed into a
    // pending count and leave as one pulse a cycle. The booking, the sweep
    // and the search read in different cycles, and a table lookup never
    // reports in the cycle of a scrub or host check, so each shares an event
    // bit. A read that met a write to its word is not reported.
    logic [3:0] port_reports;
    logic [4:0] corrected_events;
    logic [5:0] uncorrectable_events;
    logic [3:0] corrected_sum, uncorrectable_sum;
    logic [5:0] corrected_pending, uncorrectable_pending;

    always_comb begin
        for (int e = 0; e < 4; e++)
            port_reports[e] = ((sweep_check || (book_merge && book_bin[0] == e[1])) && !port_clash[e / 2])
                           || s2_read[e / 2];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            corrected_events     <= '0;
            uncorrectable_events <= '0;
        end else begin
            corrected_events     <= {port_reports & port_repaired,
                                     table_ecc_corrected || (p3_valid && p3_table_corrected)};
            uncorrectable_events <= {book_seed && !book_sound, port_reports & port_bad,
                                     table_ecc_uncorrectable || (p3_valid && p3_table_bad)};
        end
    end

    always_comb begin
        corrected_sum     = '0;
        uncorrectable_sum = '0;
        for (int i = 0; i < 5; i++) corrected_sum += {3'd0, corrected_events[i]};
        for (int i = 0; i < 6; i++) uncorrectable_sum += {3'd0, uncorrectable_events[i]};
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
