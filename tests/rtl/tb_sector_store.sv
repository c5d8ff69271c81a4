// Sector store testbench

module tb_sector_store;
    import secded_pkg::*;

    localparam int CLOSE_SLICES = engine_pkg::CLOSE_SLICES;
    localparam longint START_SLICE = 3000;
    localparam int BLOCK_WORDS = 512;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        running = 1'b0;
    logic        clearing = 1'b0;
    logic [47:0] slice_now;
    logic [3:0]  slice_cycle;

    int errors = 0;
    int checks = 0;

    always #5 clk = !clk;

    // Step the slice as the engine does
    always_ff @(posedge clk) begin
        if (reset) begin
            slice_now   <= 48'(START_SLICE);
            slice_cycle <= 4'd0;
        end else if (slice_cycle == 4'd8) begin
            slice_now   <= slice_now + 48'd1;
            slice_cycle <= 4'd0;
        end else begin
            slice_cycle <= slice_cycle + 4'd1;
        end
    end

    // Shared store control
    logic        store_idle, clear_active, clear_done, sweep_fetch, sweep_check, entry_small;
    logic [8:0]  common_address, shared_read_address, shared_write_address, host_crystal;
    logic [15:0] twenty_r, entry_slice, close_slice;
    logic [2:0]  sweep_epoch [2];
    logic        scrub_read, scrub_check, scrub_write, host_at_scrub;
    logic [3:0]  delay_write, delay_read_entry, delay_read_bin;
    logic [28:0] host_wdata;
    logic [35:0] host_word;

    assign host_crystal = '0;
    assign host_wdata   = '0;

    store_common #(.CLOSE_SLICES(CLOSE_SLICES)) common (
        .clk, .reset, .slice_now, .slice_cycle, .clearing,
        .store_idle, .clear_active, .clear_done, .sweep_fetch, .common_address,
        .twenty_r, .entry_slice, .entry_small, .close_slice, .sweep_check, .sweep_epoch,
        .scrub_read, .scrub_check, .scrub_write, .shared_read_address, .shared_write_address, .host_at_scrub,
        .delay_write, .delay_read_entry, .delay_read_bin, .host_crystal, .host_wdata, .host_word
    );

    // Store under test
    logic        single_valid = 1'b0;
    logic        single_ready;
    logic [47:0] single_data = '0;
    logic        seed_valid, seed_lane;
    logic [15:0] seed_slice;
    logic [12:0] seed_bin;
    logic [6:0]  seed_fine;
    logic [8:0]  seed_crystal;
    logic [2:0]  seed_doi;
    logic [5:0]  seed_energy;
    logic        search_read = 1'b0;
    logic [12:0] search_bin = '0;
    logic        search_valid, search_lower_odd;
    logic [3:0]  search_live;
    logic [28:0] search_slot [4];
    logic        host_done;
    logic [28:0] host_rdata;
    logic        count_accepted, count_energy_reject, count_late, count_overflow;
    logic        count_ecc_corrected, count_ecc_uncorrectable;

    sector_store #(.SECTOR(3), .CLOSE_SLICES(CLOSE_SLICES)) store (
        .clk, .reset, .slice_cycle, .running, .store_idle, .clear_active,
        .twenty_r, .entry_slice, .entry_small, .close_slice, .sweep_fetch, .sweep_check, .common_address,
        .sweep_epoch, .scrub_read, .scrub_check, .scrub_write, .shared_read_address, .shared_write_address,
        .host_at_scrub, .delay_write, .delay_read_entry, .delay_read_bin,
        .single_valid, .single_ready, .single_data,
        .seed_valid, .seed_slice, .seed_bin, .seed_fine, .seed_crystal, .seed_doi, .seed_energy, .seed_lane,
        .search_read, .search_bin, .search_valid, .search_live, .search_slot, .search_lower_odd,
        .host_valid(1'b0), .host_write(1'b0), .host_word('0), .host_done, .host_rdata,
        .count_accepted, .count_energy_reject, .count_late, .count_overflow,
        .count_ecc_corrected, .count_ecc_uncorrectable
    );

    task automatic fail(input string message);
        errors++;
        $display("FAIL %s", message);
    endtask

    // Count ECC events, which no case here may raise, and the collisions
    // that the cases must reach
    int ecc_events = 0;
    int uncorrectable_events = 0;
    int corrected_events = 0;
    int seed_events = 0;
    int late_events = 0;
    int read_cancels = 0;
    int write_cancels = 0;
    int booking_clashes = 0;
    int bookings = 0;
    int retries = 0;

    always_ff @(posedge clk) begin
        if (!reset && (count_ecc_corrected || count_ecc_uncorrectable)) ecc_events++;
        if (!reset && count_ecc_uncorrectable) uncorrectable_events++;
        if (!reset && count_ecc_corrected) corrected_events++;
        if (!reset && seed_valid) seed_events++;
        if (!reset && count_late) late_events++;
        if (!reset && count_accepted) bookings++;
        if (!reset && store.retry) retries++;
        if (!reset && sweep_check && store.read_cancel != '0) read_cancels++;
        if (!reset && sweep_check && store.sweep_cancel != '0) write_cancels++;
        if (!reset && store.book_merge && store.port_clash != '0) booking_clashes++;
    end

    // Read one word of a block from the simulation array
    function automatic logic [35:0] block_word(input int block, input int address);
        case (block)
            0:       return store.gen_block[0].block.memory[address];
            1:       return store.gen_block[1].block.memory[address];
            2:       return store.gen_block[2].block.memory[address];
            default: return store.gen_block[3].block.memory[address];
        endcase
    endfunction

    // Stop and run the clearing sweep, starting in the given slice cycle
    task automatic clear_stores(input int start_cycle);
        int waited = 0;
        @(negedge clk);
        while (slice_cycle != 4'(start_cycle)) @(negedge clk);
        running  = 1'b0;
        clearing = 1'b1;
        while (!clear_done && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        if (!clear_done) fail($sformatf("clearing from cycle %0d did not finish", start_cycle));
        clearing = 1'b0;
        @(negedge clk);

        for (int block = 0; block < 4; block++) begin
            for (int address = 0; address < BLOCK_WORDS; address++) begin
                checks++;
                if (block_word(block, address) != '0) begin
                    fail($sformatf("clearing from cycle %0d left block %0d word %0d at %h", start_cycle, block,
                                   address, block_word(block, address)));
                    return;
                end
            end
        end
        $display("clearing from cycle %0d: %0d cycles, every word empty", start_cycle, waited);
    endtask

    // Offer one single and wait until the store takes it
    task automatic offer(input longint bin, input int fine, input int crystal, input int doi, input int energy);
        single_data  = {16'(bin), 7'(fine), 9'(crystal), 6'(energy), 6'd0, 3'(doi), 1'b0};
        single_valid = 1'b1;
        while (!single_ready) @(negedge clk);
        @(negedge clk);
        single_valid = 1'b0;
    endtask

    // Expected content of the bins, as sorted keys
    typedef logic [24:0] key_t;
    key_t   booked [longint][$];
    longint order [$];

    function automatic key_t key_of(input int fine, input int crystal, input int doi, input int energy);
        return {7'(fine), 9'(crystal), 3'(doi), 6'(energy)};
    endfunction

    // Book singles aimed at the sweep: bin x of the store is visited at
    // slice R when x >> 1 is 2 (R mod 256) or one more, and a single offered
    // early in slice R - 1 is booked in slice R
    task automatic aim_at_sweep(input int slices);
        int aimed = 0;
        for (int step = 0; step < slices; step++) begin
            longint now, target, bin;
            int     side, fine, crystal, energy, doi;
            @(negedge clk);
            while (slice_cycle != 4'd0) @(negedge clk);
            now    = longint'(slice_now);
            target = now + 1;
            side   = $urandom_range(0, 1);

            // Find the newest bin of this index that is still open
            bin = 20 * now;
            while (((bin % 1024) >> 1) != 2 * (target % 256) + side) bin--;
            if (bin < 20 * (now - CLOSE_SLICES + 2)) continue;

            fine    = $urandom_range(0, 127);
            crystal = $urandom_range(0, 511);
            doi     = $urandom_range(0, 7);
            energy  = $urandom_range(0, 63);
            if (!booked.exists(bin)) order.push_back(bin);
            booked[bin].push_back(key_of(fine, crystal, doi, energy));
            offer(bin, fine, crystal, doi, energy);
            aimed++;

            // Book a second single into some bins, in the same slice
            if ($urandom_range(0, 2) == 0) begin
                fine = $urandom_range(0, 127);
                booked[bin].push_back(key_of(fine, crystal, doi, energy));
                offer(bin, fine, crystal, doi, energy);
            end
        end
        $display("aimed %0d bookings at the sweep", aimed);
    endtask

    // Offer singles of the current slice without end
    task automatic traffic();
        forever begin
            longint bin;
            @(negedge clk);
            bin = 20 * longint'(slice_now) + $urandom_range(0, 19);
            offer(bin, $urandom_range(0, 127), $urandom_range(0, 511), $urandom_range(0, 7), $urandom_range(0, 63));
        end
    endtask

    // Read two bins through the search port in a search cycle
    task automatic search(input longint lower, output logic [3:0] live, output logic [28:0] slots [4]);
        @(negedge clk);
        while (!(slice_cycle inside {4'd1, 4'd3, 4'd5, 4'd7, 4'd8})) @(negedge clk);
        search_read = 1'b1;
        search_bin  = 13'(lower);
        @(negedge clk);
        search_read = 1'b0;
        @(negedge clk);
        if (!search_valid) fail("search answer missing");
        live  = search_live;
        slots = search_slot;
    endtask

    // Compare every booked bin with the two smallest keys booked into it
    task automatic check_bins();
        foreach (order[i]) begin
            longint     bin;
            key_t       keys [$];
            logic [3:0] live;
            logic [28:0] slots [4];
            int         first;

            bin  = order[i];
            keys = booked[bin];
            keys.sort();
            search(bin, live, slots);
            first = (bin % 2 == 0) ? 0 : 2;
            checks++;
            if (!live[first] || store_key(slots[first]) != keys[0])
                fail($sformatf("bin %0d slot 0: live %b key %h, expected %h", bin, live[first],
                               store_key(slots[first]), keys[0]));
            else if (keys.size() >= 2 && (!live[first + 1] || store_key(slots[first + 1]) != keys[1]))
                fail($sformatf("bin %0d slot 1: live %b key %h, expected %h", bin, live[first + 1],
                               store_key(slots[first + 1]), keys[1]));
            else if (keys.size() == 1 && live[first + 1])
                fail($sformatf("bin %0d slot 1 live with one single booked", bin));
        end
    endtask

    // Key of a search slot: fine, crystal, doi, energy
    function automatic key_t store_key(input logic [28:0] slot);
        return {slot[10:4], slot[19:11], slot[22:20], slot[28:23]};
    endfunction

    // Flip one bit of the entry (copy 0) or the copy (copy 1) of a queue slot
    task automatic flip_queue(input int copy, input int slot, input int bit_number);
        int word;
        word = 8 * copy + slot;
        store.queue[word] = store.queue[word] ^ 57'(longint'(1) << bit_number);
    endtask

    // Queue fields of a single offered with offset 0
    function automatic logic [24:0] queue_fields(input int fine, input int crystal, input int doi, input int energy);
        return {6'(energy), 3'(doi), 9'(crystal), 7'(fine)};
    endfunction

    // Offer three singles and upset the queue words of one of them, which is
    // the target. In the fresh scenario the target is the first single,
    // offered into the empty queue in slice cycle 4, so that it is written in
    // cycle 0 and popped in cycle 2, two cycles later. The step scenario
    // offers it in cycle 8, so that it is written in cycle 4 and popped in
    // cycle 6. Its copy is written after the entry slice stepped, and the
    // single behind it lies in the slice before, so the stage 5 fields that
    // follow the target differ from its own. In the behind scenario it is the
    // second single and waits behind the first. The flip lands at
    // the negative edge `delay` cycles after the write of the target's entry
    // (`delay` 1 is the first cycle in which the entry can be read), in one
    // copy and one bit, or with double set in the entry at `delay` and in
    // the copy at `copy_delay`. Copy 2, 3 and 4 flip the plain test flags
    // place_sound, place_copy and pop_sound instead. Unless double is set, every single must leave
    // as a seed and be booked unchanged and nothing may be counted. With
    // double set, the target must be dropped and counted once. landed is
    // cleared when the target left the queue before a flip.
    task automatic upset_queue(input string scenario, input int copy, input int bit_number, input int delay,
                               input bit double, input int copy_bit, input int copy_delay, output bit landed,
                               output string moment);
        longint      stamps [3];
        key_t        keys [3];
        int          fines [3], crystals [3], dois [3], energies [3];
        int          target, slot, waited, seen, first;
        int          uncorrectable_before, corrected_before, late_before, errors_before;
        string       place;
        logic [3:0]  live;
        logic [28:0] slots [4];

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        while (slice_cycle != 4'd0) @(negedge clk);
        errors_before        = errors;
        uncorrectable_before = uncorrectable_events;
        corrected_before     = corrected_events;
        late_before          = late_events;
        target               = scenario == "behind" ? 1 : 0;
        for (int i = 0; i < 3; i++) begin
            stamps[i]   = 20 * longint'(slice_now) + 2 + 6 * i;
            fines[i]    = $urandom_range(0, 127);
            crystals[i] = $urandom_range(0, 511);
            dois[i]     = $urandom_range(0, 7);
            energies[i] = $urandom_range(0, 63);
            keys[i]     = key_of(fines[i], crystals[i], dois[i], energies[i]);
        end
        if (scenario == "step") stamps[1] -= 20;
        if (double)
            place = $sformatf("%s single, bit %0d of the entry at %0d and bit %0d of the copy at %0d", scenario,
                              bit_number, delay, copy_bit, copy_delay);
        else if (copy == 0)
            place = $sformatf("%s single, bit %0d of the entry at %0d", scenario, bit_number, delay);
        else if (copy == 1)
            place = $sformatf("%s single, bit %0d of the copy at %0d", scenario, bit_number, delay);
        else
            place = $sformatf("%s single, test flag %0d at %0d", scenario, copy - 2, delay);
        if (scenario == "fresh") while (!(slice_cycle == 4'd4 && single_ready)) @(negedge clk);
        if (scenario == "step") while (!(slice_cycle == 4'd8 && single_ready)) @(negedge clk);

        landed = 1'b1;
        moment = "waiting";
        seen   = 0;
        fork
            for (int i = 0; i < 3; i++) offer(stamps[i], fines[i], crystals[i], dois[i], energies[i]);

            // Follow the seeds in order
            for (int wait_cycles = 0; wait_cycles < 120; wait_cycles++) begin
                @(negedge clk);
                if (seed_valid) begin
                    int expected;
                    expected = double && seen >= target ? seen + 1 : seen;
                    checks++;
                    if (expected > 2 || seed_bin != 13'(stamps[expected]) || seed_slice != 16'(stamps[expected] / 20)
                        || seed_lane || {seed_fine, seed_crystal, seed_doi, seed_energy} != keys[expected])
                        fail($sformatf("%s (%s): seed of slice %0d bin %0d lane %b key %h handed out", place, moment,
                                       seed_slice, seed_bin, seed_lane,
                                       {seed_fine, seed_crystal, seed_doi, seed_energy}));
                    seen++;
                end
            end

            begin
                int last;

                // Find the write of the target's entry, into the empty queue
                // in cycle 0 or 4 for a fresh or a step single
                waited = 0;
                while (!(store.p5_valid && store.entry_word.fields
                         == queue_fields(fines[target], crystals[target], dois[target], energies[target]))
                       && waited < 40) begin
                    @(negedge clk);
                    waited++;
                end
                checks++;
                if (waited >= 40 || (scenario != "behind" && (slice_cycle != (scenario == "fresh" ? 4'd0 : 4'd4)
                                                              || store.queue_count != '0)))
                    fail($sformatf("%s: entry written in cycle %0d with %0d queued", place, slice_cycle,
                                   store.queue_count));
                slot = int'(store.entry_pointer);
                last = double ? (delay > copy_delay ? delay : copy_delay) : delay;

                // Flip at the planned edges while the target waits. It waits
                // while its slot lies within the queue or is pushed, and in
                // the cycle after a pop that is made again.
                for (int step = 1; step <= last; step++) begin
                    @(negedge clk);
                    if (((slot - int'(store.read_pointer)) & 7) >= int'(store.queue_count) + int'(store.push)
                        && !(store.retry && ((int'(store.read_pointer) - slot) & 7) == 1)
                        && !(copy >= 2 && step == delay)) begin
                        landed = 1'b0;
                        break;
                    end
                    if (step == delay) begin
                        if (int'(store.read_pointer) == slot && slice_cycle inside {4'd1, 4'd5}) moment = "ahead";
                        else if (int'(store.read_pointer) == slot && store.pop) moment = "pop";
                    end
                    if (double) begin
                        if (step == delay) flip_queue(0, slot, bit_number);
                        if (step == copy_delay) flip_queue(1, slot, copy_bit);
                    end else if (step == delay) begin
                        case (copy)
                            0, 1:    flip_queue(copy, slot, bit_number);
                            2:       store.place_sound = !store.place_sound;
                            3:       store.place_copy = !store.place_copy;
                            default: store.pop_sound = !store.pop_sound;
                        endcase
                    end
                end
            end
        join
        if (!landed) return;
        checks++;
        if (seen != (double ? 2 : 3)) fail($sformatf("%s (%s): %0d seeds for 3 singles", place, moment, seen));
        checks++;
        if (uncorrectable_events - uncorrectable_before != (double ? 1 : 0)
            || corrected_events != corrected_before || late_events != late_before)
            fail($sformatf("%s (%s): counted %0d uncorrectable, %0d corrected, %0d late", place, moment,
                           uncorrectable_events - uncorrectable_before, corrected_events - corrected_before,
                           late_events - late_before));

        // Search the bin of every single
        for (int i = 0; i < 3; i++) begin
            search(stamps[i], live, slots);
            first = stamps[i] % 2 == 0 ? 0 : 2;
            checks++;
            if (double && i == target) begin
                if (live[first] || live[first + 1])
                    fail($sformatf("%s (%s): dropped single booked into bin %0d", place, moment, stamps[i] % 8192));
            end else if (!live[first] || live[first + 1] || store_key(slots[first]) != keys[i]) begin
                fail($sformatf("%s (%s): bin %0d reads live %b key %h, expected key %h", place, moment,
                               stamps[i] % 8192, live, store_key(slots[first]), keys[i]));
            end
        end
        if (errors == errors_before && double)
            $display("%s (%s): dropped, counted once, the 2 singles around it served", place, moment);
        else if (errors == errors_before)
            $display("%s (%s): 3 singles seeded and booked unchanged, nothing counted", place, moment);
    endtask

    // Flip one bit of a single on its way to booking, in both queue words of
    // its entry or in the booking registers, and check that it is neither
    // written to its bin nor handed out as a seed, and that it is counted as
    // uncorrectable. A flip of the booking address only stops the write.
    task automatic upset_booking(input string place, input int bit_number);
        longint     bin;
        int         seeds_before, uncorrectable_before;
        logic [3:0] live;
        logic [28:0] slots [4];

        @(negedge clk);
        while (slice_cycle != 4'd0) @(negedge clk);
        bin = 20 * longint'(slice_now) + 7;
        seeds_before         = seed_events;
        uncorrectable_before = uncorrectable_events;
        offer(bin, 50, 100, 2, 20);

        if (place == "queue") begin
            while (store.queue_count == '0) @(negedge clk);
            flip_queue(0, int'(store.read_pointer), bit_number);
            flip_queue(1, int'(store.read_pointer), bit_number);
        end else if (place == "register") begin
            while (!store.book_read) @(negedge clk);
            store.book_fields = store.book_fields ^ 25'(1 << bit_number);
        end else begin
            while (!store.book_read) @(negedge clk);
            store.booking_address = store.booking_address ^ 9'(1 << bit_number);
        end
        repeat (30) @(negedge clk);

        search(bin, live, slots);
        checks++;
        if (live[bin % 2 == 0 ? 0 : 2]) fail($sformatf("%s upset of bit %0d: the single was booked", place, bit_number));
        checks++;
        if (seed_events != seeds_before + (place == "address" ? 1 : 0))
            fail($sformatf("%s upset of bit %0d: %0d seeds", place, bit_number, seed_events - seeds_before));
        checks++;
        if (uncorrectable_events == uncorrectable_before)
            fail($sformatf("%s upset of bit %0d: not counted", place, bit_number));
        $display("%s upset of bit %0d: not booked, counted", place, bit_number);
    endtask

    // Offer a single that lies outside its slice or too far ahead of R,
    // then two sound singles of the same link lane, all in slice R. The
    // first is made one of four ways: a time stamp 819 slices ahead, bit 10
    // or bit 0 of its quotient flipped in stage 5 (slice 1024 or one ahead,
    // bin in slice R), or bit 6 of its coarse time flipped in stage 3 (bin
    // 64 away, slice R). It must
    // be neither booked nor handed out, be counted once as uncorrectable,
    // and the two singles behind it must leave as seeds and be booked.
    task automatic misplaced_single(input string kind);
        longint      stamps [3];
        longint      moved;
        key_t        keys [3];
        int          uncorrectable_before, seen;
        logic [3:0]  live;
        logic [28:0] slots [4];

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        while (slice_cycle != 4'd0) @(negedge clk);
        uncorrectable_before = uncorrectable_events;
        for (int i = 0; i < 3; i++) begin
            stamps[i] = 20 * longint'(slice_now) + 1 + 6 * i;
            keys[i] = key_of(10 + i, 40 + i, i, 5 + i);
        end
        moved = kind == "stamp" ? stamps[0] + 16384 : kind == "bin" ? stamps[0] ^ 64 : stamps[0];

        // Make the first single
        offer(kind == "stamp" ? moved : stamps[0], 10, 40, 0, 5);
        if (kind == "quotient_high" || kind == "quotient_low") begin
            while (!store.p5_valid) @(negedge clk);
            store.p5_quotient = store.p5_quotient ^ (kind == "quotient_high" ? 12'h400 : 12'h001);
        end else if (kind == "bin") begin
            while (!store.p3_valid) @(negedge clk);
            store.p3_coarse = store.p3_coarse ^ 13'h040;
        end
        for (int i = 1; i < 3; i++) offer(stamps[i], 10 + i, 40 + i, i, 5 + i);

        // Follow the seeds
        seen = 0;
        for (int wait_cycles = 0; wait_cycles < 80; wait_cycles++) begin
            @(negedge clk);
            if (seed_valid) begin
                checks++;
                if (seen >= 2 || seed_bin != 13'(stamps[seen + 1])
                    || {seed_fine, seed_crystal, seed_doi, seed_energy} != keys[seen + 1])
                    fail($sformatf("%s single: seed of bin %0d key %h handed out", kind, seed_bin,
                                   {seed_fine, seed_crystal, seed_doi, seed_energy}));
                seen++;
            end
        end
        checks++;
        if (seen != 2) fail($sformatf("%s single: %0d of the 2 seeds behind it left", kind, seen));
        checks++;
        if (uncorrectable_events - uncorrectable_before != 1)
            fail($sformatf("%s single: counted %0d times as uncorrectable", kind,
                           uncorrectable_events - uncorrectable_before));

        // Search the bin of every single, and the bin it was moved to
        for (int i = 0; i < 4; i++) begin
            longint bin;
            int     first;
            bin   = i < 3 ? stamps[i] : moved;
            first = bin % 2 == 0 ? 0 : 2;
            search(bin, live, slots);
            checks++;
            if (i == 0 || i == 3) begin
                if (live[first]) fail($sformatf("%s single: booked into bin %0d", kind, bin % 8192));
            end else if (!live[first] || live[first + 1] || store_key(slots[first]) != keys[i]) begin
                fail($sformatf("%s single: bin %0d behind it reads live %b key %h", kind, bin % 8192, live,
                               store_key(slots[first])));
            end
        end
        $display("%s single: not booked, no seed, counted once, 2 seeds behind it served", kind);
    endtask

    // Invert every stage of one chain of the search delay
    task automatic flip_chain(input int chain);
        case (chain)
            0:       store.search_delay.chain0 = ~store.search_delay.chain0;
            1:       store.search_delay.chain1 = ~store.search_delay.chain1;
            default: store.search_delay.chain2 = ~store.search_delay.chain2;
        endcase
    endtask

    // Book three singles back to back, then search each bin with one chain
    // of the search delay inverted between the read and its answer. Every
    // slot must read as booked, and nothing may be counted.
    task automatic upset_search_delay(input int chain);
        longint     offered_bins [3];
        key_t       keys [3];
        int         crystals [3];
        int         errors_before, uncorrectable_before, seen;

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        while (slice_cycle != 4'd0) @(negedge clk);
        errors_before        = errors;
        uncorrectable_before = uncorrectable_events;
        for (int i = 0; i < 3; i++) begin
            int fine, doi, energy;
            offered_bins[i] = 20 * longint'(slice_now) + 3 + 5 * i;
            fine        = $urandom_range(0, 127);
            crystals[i] = $urandom_range(0, 511);
            doi         = $urandom_range(0, 7);
            energy      = $urandom_range(0, 63);
            keys[i]     = key_of(fine, crystals[i], doi, energy);
            offer(offered_bins[i], fine, crystals[i], doi, energy);
        end

        // Compare the seeds in order as they leave
        seen = 0;
        for (int wait_cycles = 0; wait_cycles < 60 && seen < 3; wait_cycles++) begin
            @(negedge clk);
            if (seed_valid) begin
                checks++;
                if (seed_bin != 13'(offered_bins[seen]) || seed_lane
                    || {seed_fine, seed_crystal, seed_doi, seed_energy} != keys[seen])
                    fail($sformatf("search chain %0d: seed %0d is bin %0d key %h, expected bin %0d key %h", chain,
                                   seen, seed_bin, {seed_fine, seed_crystal, seed_doi, seed_energy},
                                   offered_bins[seen] % 8192, keys[seen]));
                seen++;
            end
        end
        checks++;
        if (seen != 3) fail($sformatf("search chain %0d: %0d seeds for 3 singles", chain, seen));

        // Search each bin with the chain upset between read and answer
        repeat (10) @(negedge clk);
        for (int i = 0; i < 3; i++) begin
            int first;
            @(negedge clk);
            while (!(slice_cycle inside {4'd1, 4'd3, 4'd5, 4'd7, 4'd8})) @(negedge clk);
            search_read = 1'b1;
            search_bin  = 13'(offered_bins[i]);
            @(negedge clk);
            search_read = 1'b0;
            flip_chain(chain);
            @(negedge clk);
            first = offered_bins[i] % 2 == 0 ? 0 : 2;
            checks++;
            if (!search_valid || !search_live[first] || search_live[first + 1]
                || store_key(search_slot[first]) != keys[i])
                fail($sformatf("search chain %0d upset: bin %0d reads valid %b live %b key %h, expected key %h",
                               chain, offered_bins[i] % 8192, search_valid, search_live,
                               store_key(search_slot[first]), keys[i]));
        end
        repeat (20) @(negedge clk);
        checks++;
        if (uncorrectable_events != uncorrectable_before)
            fail($sformatf("search chain %0d upset: counted as uncorrectable", chain));
        if (errors == errors_before)
            $display("chain %0d of the search delay upset: 3 slots read unchanged, nothing counted", chain);
    endtask

    // Offer three singles back to back and flip one bit of the entry or the
    // bin line while the middle one sits in the given stage of it. Entry line
    // stage k is pipeline stage k + 1 and bin line stage k is stage k + 4.
    // Bit 19 of the entry line and bit 20 of the bin line are the parity
    // bits, and bits 19:7 of the bin line hold the bin.
    task automatic upset_line(input string line, input int stage, input int bit_number);
        longint      stamps [3];
        longint      moved;
        key_t        keys [3];
        int          fines [3], crystals [3], dois [3], energies [3];
        int          uncorrectable_before, errors_before, seen, lag;
        string       place;
        logic [3:0]  live;
        logic [28:0] slots [4];

        place = $sformatf("%s line stage %0d bit %0d", line, stage, bit_number);
        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        while (slice_cycle != 4'd0) @(negedge clk);
        errors_before        = errors;
        uncorrectable_before = uncorrectable_events;
        for (int i = 0; i < 3; i++) begin
            stamps[i]   = 20 * longint'(slice_now) + 2 + 6 * i;
            fines[i]    = $urandom_range(0, 127);
            crystals[i] = $urandom_range(0, 511);
            dois[i]     = $urandom_range(0, 7);
            energies[i] = $urandom_range(0, 63);
            keys[i]     = key_of(fines[i], crystals[i], dois[i], energies[i]);
        end
        moved = line == "bin" && bit_number >= 7 && bit_number < 20 ? stamps[1] ^ (longint'(1) << (bit_number - 7))
                                                                      : stamps[1];

        // Offer the singles and flip the bit behind the middle one
        offer(stamps[0], fines[0], crystals[0], dois[0], energies[0]);
        offer(stamps[1], fines[1], crystals[1], dois[1], energies[1]);
        lag = line == "entry" ? stage : 3 + stage;
        fork
            begin
                repeat (lag) @(negedge clk);
                checks++;
                if (!store.stage_valid[lag]) fail($sformatf("%s: no single in the stage at the flip", place));
                if (line == "entry")
                    store.entry_line = store.entry_line ^ (100'(1) << (20 * stage + bit_number));
                else
                    store.bin_line = store.bin_line ^ (42'(1) << (21 * stage + bit_number));
            end
            offer(stamps[2], fines[2], crystals[2], dois[2], energies[2]);
        join

        // Follow the seeds, which must be the first and the last single
        seen = 0;
        for (int wait_cycles = 0; wait_cycles < 80; wait_cycles++) begin
            @(negedge clk);
            if (seed_valid) begin
                int expected;
                expected = seen == 0 ? 0 : 2;
                checks++;
                if (seen >= 2 || seed_bin != 13'(stamps[expected]) || seed_lane
                    || {seed_fine, seed_crystal, seed_doi, seed_energy} != keys[expected])
                    fail($sformatf("%s: seed of bin %0d lane %b key %h handed out", place, seed_bin, seed_lane,
                                   {seed_fine, seed_crystal, seed_doi, seed_energy}));
                seen++;
            end
        end
        checks++;
        if (seen != 2) fail($sformatf("%s: %0d of the 2 seeds around it left", place, seen));
        checks++;
        if (uncorrectable_events - uncorrectable_before != 1)
            fail($sformatf("%s: counted %0d times as uncorrectable", place, uncorrectable_events - uncorrectable_before));

        // Search the bins of the three singles, and the bin the flip moved to
        for (int i = 0; i < 4; i++) begin
            longint bin;
            int     first;
            if (i == 3 && moved == stamps[1]) break;
            bin   = i < 3 ? stamps[i] : moved;
            first = bin % 2 == 0 ? 0 : 2;
            search(bin, live, slots);
            checks++;
            if (i == 1) begin
                if (live[first] || live[first + 1])
                    fail($sformatf("%s: bin %0d reads live %b key %h", place, bin % 8192, live,
                                   store_key(slots[first])));
            end else if (i == 3) begin
                if ((live[first] && store_key(slots[first]) == keys[1])
                    || (live[first + 1] && store_key(slots[first + 1]) == keys[1]))
                    fail($sformatf("%s: booked into bin %0d", place, bin % 8192));
            end else if (!live[first] || live[first + 1] || store_key(slots[first]) != keys[i]) begin
                fail($sformatf("%s: bin %0d around it reads live %b key %h, expected key %h", place, bin % 8192,
                               live, store_key(slots[first]), keys[i]));
            end
        end
        if (errors == errors_before)
            $display("%s: not booked, no seed, counted once, the 2 singles around it served", place);
    endtask

    // Invert copy 1 of every voted flag of the idle store in one cycle, with
    // a search read in flight. The read must be answered once, and no single,
    // seed or booking may appear.
    task automatic upset_flags();
        int seeds_before, bookings_before, answers;

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        while (!(slice_cycle inside {4'd1, 4'd3, 4'd5, 4'd7})) @(negedge clk);
        seeds_before    = seed_events;
        bookings_before = bookings;
        search_read     = 1'b1;
        search_bin      = 13'(20 * longint'(slice_now));
        @(negedge clk);
        search_read = 1'b0;
        store.stage_reg.copy1      = ~store.stage_reg.copy1;
        store.copy_reg.copy1       = ~store.copy_reg.copy1;
        store.seed_reg.copy1       = ~store.seed_reg.copy1;
        store.merge_side_reg.copy1 = ~store.merge_side_reg.copy1;
        store.search_reg.copy1     = ~store.search_reg.copy1;
        answers = 0;
        repeat (30) begin
            @(negedge clk);
            if (search_valid) answers++;
        end
        checks++;
        if (answers != 1) fail($sformatf("flag upset: %0d search answers for one read", answers));
        checks++;
        if (seed_events != seeds_before || bookings != bookings_before || store.queue_count != '0)
            fail($sformatf("flag upset: %0d seeds, %0d bookings, %0d queued", seed_events - seeds_before,
                           bookings - bookings_before, store.queue_count));
        else
            $display("copy 1 of the stage, queue copy, seed, merge side and search flags upset: nothing booked or handed out");
    endtask

    // Search the word that the booking write of cycle 8 writes, which the
    // front-end rules never allow, and check that the side is read as empty
    // and that nothing is counted
    task automatic search_meets_booking();
        int          uncorrectable_before;
        logic [12:0] written;
        int          side;

        uncorrectable_before = uncorrectable_events;
        fork
            traffic();
        join_none
        forever begin
            @(negedge clk);
            if (slice_cycle == 4'd8 && store.book_merge && store.book_sound) break;
        end
        written     = store.book_bin;
        side        = written[0];
        search_read = 1'b1;
        search_bin  = written;
        @(negedge clk);
        search_read = 1'b0;
        disable fork;
        single_valid = 1'b0;
        @(negedge clk);
        checks++;
        if (!search_valid || search_live[2 * side] || search_live[2 * side + 1])
            fail($sformatf("search of bin %0d in its booking write: valid %b live %b", written, search_valid,
                           search_live));
        repeat (20) @(negedge clk);
        checks++;
        if (uncorrectable_events != uncorrectable_before)
            fail("search in a booking write counted an uncorrectable word");
        $display("search of bin %0d in its booking write: side %0d read as empty, nothing counted", written, side);
    endtask

    // Plant a slot two wraps old in slot 1 of a word that the sweep visits in
    // the next slice, and in slot 0 either another or one of the visit's own
    // epoch. Offer a single for that word and side that the store will drop:
    // late, with a bit flipped in both queue words, or with the held booking address
    // flipped after its read. Its booking read cancels the sweep write-back
    // of the side, and the old slots must still be cleared and the current
    // one kept.
    task automatic dropped_booking(input string reason, input bit keep_first);
        longint now, target, newest, bin;
        int     address, side, stale_epoch;
        int     cancels_before, late_before, uncorrectable_before;
        logic [35:0] first_word, second_word, kept_word;

        single_valid = 1'b0;
        repeat (30) @(negedge clk);

        // Wait for a slice whose visited bin is open for booking
        forever begin
            @(negedge clk);
            while (slice_cycle != 4'd0) @(negedge clk);
            now     = longint'(slice_now);
            target  = now + 1;
            address = 2 * int'(target % 256);
            side    = $urandom_range(0, 1);
            newest  = 20 * target + 42;
            while (newest % 1024 != 2 * address + side) newest--;
            if (reason == "late" || newest >= 20 * (target - CLOSE_SLICES + 2)) break;
        end
        bin = newest;
        if (reason == "late") while (bin >= 20 * (target - CLOSE_SLICES - 1)) bin -= 1024;
        stale_epoch = int'(((newest >> 10) + 6) % 8);

        for (int slot = 0; slot < 2; slot++) begin
            logic [28:0] data;
            data = {25'($urandom), 3'(slot == 0 && keep_first ? (newest >> 10) % 8 : stale_epoch), 1'b1};
            if (slot == 0) kept_word = secded29_encode(data);
            case (2 * side + slot)
                0:       store.gen_block[0].block.memory[address] = secded29_encode(data);
                1:       store.gen_block[1].block.memory[address] = secded29_encode(data);
                2:       store.gen_block[2].block.memory[address] = secded29_encode(data);
                default: store.gen_block[3].block.memory[address] = secded29_encode(data);
            endcase
        end

        cancels_before       = read_cancels;
        late_before          = late_events;
        uncorrectable_before = uncorrectable_events;
        offer(bin, 60, 200, 3, 30);
        if (reason == "queue") begin
            while (store.queue_count == '0) @(negedge clk);
            flip_queue(0, int'(store.read_pointer), 40);
            flip_queue(1, int'(store.read_pointer), 40);
        end else if (reason == "address") begin
            while (!store.book_read) @(negedge clk);
            store.booking_address = store.booking_address ^ 9'h010;
        end
        while (longint'(slice_now) != target + 1) @(negedge clk);

        checks++;
        if (read_cancels == cancels_before)
            fail($sformatf("%s booking at address %0d side %0d did not meet the sweep write-back", reason, address, side));
        checks++;
        if (reason == "late" ? late_events == late_before : uncorrectable_events == uncorrectable_before)
            fail($sformatf("%s booking at address %0d side %0d was not dropped", reason, address, side));
        first_word  = block_word(2 * side, address);
        second_word = block_word(2 * side + 1, address);
        checks++;
        if ((keep_first ? first_word != kept_word : first_word[0]) || second_word[0])
            fail($sformatf("%s booking: address %0d side %0d holds %h %h after the visit (old epoch %0d, slot 0 %s)",
                           reason, address, side, first_word, second_word, stale_epoch,
                           keep_first ? "current" : "old"));
        else
            $display("%s booking at address %0d side %0d: old slots cleared in its write cycle, %s", reason,
                     address, side, keep_first ? "current slot kept" : "no current slot");
    endtask

    // Write one word of a block in the simulation array
    task automatic set_block_word(input int block, input int address, input logic [35:0] word);
        case (block)
            0:       store.gen_block[0].block.memory[address] = word;
            1:       store.gen_block[1].block.memory[address] = word;
            2:       store.gen_block[2].block.memory[address] = word;
            default: store.gen_block[3].block.memory[address] = word;
        endcase
    endtask

    // Wait for the next sweep visit of an address and check that it finds
    // exactly one corrected slot there and leaves the word as expected
    task automatic next_visit(input string place, input int address, input int block, input logic [35:0] expected);
        int corrected_before, uncorrectable_before, waited;

        waited = 0;
        while (!(sweep_fetch && common_address == 9'(address)) && waited < 9 * 260) begin
            @(negedge clk);
            waited++;
        end
        corrected_before     = corrected_events;
        uncorrectable_before = uncorrectable_events;
        repeat (20) @(negedge clk);
        checks++;
        if (waited >= 9 * 260)
            fail($sformatf("%s: no later visit of address %0d", place, address));
        else if (corrected_events - corrected_before != 1 || uncorrectable_events != uncorrectable_before
                 || block_word(block, address) != expected)
            fail($sformatf("%s: next visit counted %0d corrected, %0d uncorrectable and left %h, expected %h", place,
                           corrected_events - corrected_before, uncorrectable_events - uncorrectable_before,
                           block_word(block, address), expected));
    endtask

    // Flip the valid bit of an empty slot in the read register, in the
    // write-back cycle of a sweep visit that keeps epochs 0 and 1, so the
    // visit keeps the slot. The register holds the codeword with its check
    // bits, so the slot must reach its block as a single-bit error, and the
    // next search and the next visit must read it as empty and count one
    // corrected error each.
    task automatic upset_empty_slot(input int block);
        int          address, side, waited, corrected_before, uncorrectable_before;
        bit          emptied;
        logic [3:0]  live;
        logic [28:0] slots [4];
        string       place;

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        side  = block / 2;
        place = $sformatf("valid bit of empty slot %0d at its sweep write-back", block % 2);

        // Empty every word that a visit keeping epoch 0 reads
        emptied = 1'b0;
        waited  = 0;
        forever begin
            @(negedge clk);
            waited++;
            if (waited > 9 * 1000) begin
                fail($sformatf("%s: no visit keeping epoch 0 on side %0d", place, side));
                return;
            end
            if (sweep_fetch) begin
                emptied = sweep_epoch[side] <= 3'd1;
                address = int'(common_address);
                if (emptied) for (int b = 0; b < 4; b++) set_block_word(b, address, '0);
            end
            if (sweep_check && emptied && sweep_epoch[side] <= 3'd1 && common_address == 9'(address)) break;
        end

        // Flip the bit while the register holds the slot for the write-back
        checks++;
        if (store.port_fixed[block] != '0 || store.port_clash[side] || store.read_cancel[side]) begin
            fail($sformatf("%s: register holds %h, clash %b, cancel %b", place, store.port_fixed[block],
                           store.port_clash, store.read_cancel));
            return;
        end
        corrected_before          = corrected_events;
        uncorrectable_before      = uncorrectable_events;
        store.port_fixed[block] = store.port_fixed[block] ^ 36'h1;
        #1;
        checks++;
        if (!store.sweep_keep[block] || !store.a_write[block])
            fail($sformatf("%s: the visit does not keep the slot (keep %b, write %b)", place, store.sweep_keep,
                           store.a_write));
        @(negedge clk);
        checks++;
        if (block_word(block, address) != 36'h1)
            fail($sformatf("%s: address %0d block %0d holds %h, expected 1 (valid bit in error)", place, address,
                           block, block_word(block, address)));

        // Search both bins of the word in epoch 0
        search(2 * address, live, slots);
        repeat (20) @(negedge clk);
        checks++;
        if (live != '0)
            fail($sformatf("%s: bin %0d of epoch 0 reads live %b", place, 2 * address + side, live));
        checks++;
        if (corrected_events - corrected_before != 1 || uncorrectable_events != uncorrectable_before)
            fail($sformatf("%s: search counted %0d corrected, %0d uncorrectable", place,
                           corrected_events - corrected_before, uncorrectable_events - uncorrectable_before));

        // The next visit clears the slot
        next_visit(place, address, block, '0);
        $display("%s at address %0d side %0d: stored with one bit in error, searched as empty, corrected twice",
                 place, address, side);
    endtask

    // Book one single into a bin that the sweep visits in the slice after
    // its booking, and flip one data bit of its slot in the read register in
    // the visit's write-back cycle. The slot must reach its block with that
    // bit in error, and the next search must read it live with the key it
    // was booked with and count one corrected error.
    task automatic upset_kept_slot(input int bit_number);
        longint      now, target, bin;
        int          address, block, waited, corrected_before, uncorrectable_before, errors_before;
        int          fine, crystal, doi, energy;
        logic [28:0] data;
        logic [3:0]  live;
        logic [28:0] slots [4];
        string       place;

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        errors_before = errors;
        place = $sformatf("bit %0d of a kept slot at its sweep write-back", bit_number);

        // Find an open bin of the address that the sweep visits two slices on
        forever begin
            @(negedge clk);
            while (slice_cycle != 4'd0) @(negedge clk);
            now    = longint'(slice_now);
            target = now + 2;
            bin    = 20 * now;
            while (((bin % 1024) >> 1) != 2 * (target % 256) + bit_number % 2) bin--;
            if (bin >= 20 * (now - CLOSE_SLICES + 3)) break;
        end
        address = int'((bin % 1024) >> 1);
        block   = 2 * int'(bin % 2);
        fine    = $urandom_range(0, 127);
        crystal = $urandom_range(0, 511);
        doi     = $urandom_range(0, 7);
        energy  = $urandom_range(0, 63);
        data    = {6'(energy), 3'(doi), 9'(crystal), 7'(fine), 3'(bin >> 10), 1'b1};
        set_block_word(block, address, '0);
        set_block_word(block + 1, address, '0);
        offer(bin, fine, crystal, doi, energy);

        // Wait for the visit of its word
        waited = 0;
        while (!(sweep_check && common_address == 9'(address)) && waited < 40) begin
            @(negedge clk);
            waited++;
        end
        checks++;
        if (waited >= 40 || store.port_fixed[block] != secded29_encode(data) || store.port_clash[block / 2]
            || store.read_cancel[block / 2]) begin
            fail($sformatf("%s: visit of bin %0d not reached with its slot (register %h, expected %h)", place,
                           bin % 8192, store.port_fixed[block], secded29_encode(data)));
            return;
        end

        // Flip the bit while the register holds the slot for the write-back
        corrected_before        = corrected_events;
        uncorrectable_before    = uncorrectable_events;
        store.port_fixed[block] = store.port_fixed[block] ^ (36'(1) << bit_number);
        #1;
        checks++;
        if (!store.sweep_keep[block] || !store.a_write[block])
            fail($sformatf("%s: the visit does not keep bin %0d", place, bin % 8192));
        @(negedge clk);
        checks++;
        if (block_word(block, address) != (secded29_encode(data) ^ (36'(1) << bit_number)))
            fail($sformatf("%s: bin %0d stored as %h, expected %h", place, bin % 8192, block_word(block, address),
                           secded29_encode(data) ^ (36'(1) << bit_number)));

        // Search the bin
        search(bin, live, slots);
        repeat (20) @(negedge clk);
        checks++;
        if (!live[block] || live[block + 1] || store_key(slots[block]) != key_of(fine, crystal, doi, energy))
            fail($sformatf("%s: bin %0d reads live %b key %h, expected key %h", place, bin % 8192, live,
                           store_key(slots[block]), key_of(fine, crystal, doi, energy)));
        checks++;
        if (corrected_events - corrected_before != 1 || uncorrectable_events != uncorrectable_before)
            fail($sformatf("%s: search counted %0d corrected, %0d uncorrectable", place,
                           corrected_events - corrected_before, uncorrectable_events - uncorrectable_before));

        // The next visit finds the bin closed and clears it
        next_visit(place, address, block, '0);
        if (errors == errors_before)
            $display("%s in bin %0d: stored with the bit in error, read back with its key, corrected", place,
                     bin % 8192);
    endtask

    // Book two singles into one bin and flip one data bit of the first in the
    // read register in the merge cycle of the second. The booking writes the
    // first slot back from the register, in place or moved to slot 1, so it
    // must reach its block with that bit in error and read back with its key.
    task automatic upset_merged_slot(input int bit_number, input bit second_first);
        longint      bin;
        int          address, block, moved_to, waited, corrected_before, uncorrectable_before, errors_before;
        int          fines [2], crystals [2];
        logic [28:0] data [2];
        logic [3:0]  live;
        logic [28:0] slots [4];
        string       place;

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        errors_before = errors;
        if (second_first) place = $sformatf("bit %0d of a slot moved by a booking", bit_number);
        else              place = $sformatf("bit %0d of a slot kept by a booking", bit_number);

        // Bin 5 of a slice never shares its word with the sweep of that slice
        @(negedge clk);
        while (slice_cycle != 4'd0) @(negedge clk);
        bin      = 20 * longint'(slice_now) + 5;
        address  = int'((bin % 1024) >> 1);
        block    = 2 * int'(bin % 2);
        fines    = second_first ? '{90, 30} : '{30, 90};
        moved_to = second_first ? block + 1 : block;
        for (int i = 0; i < 2; i++) begin
            crystals[i] = $urandom_range(0, 511);
            data[i]     = {6'd20, 3'd2, 9'(crystals[i]), 7'(fines[i]), 3'(bin >> 10), 1'b1};
        end
        set_block_word(block, address, '0);
        set_block_word(block + 1, address, '0);

        // Book the first, then flip the bit in the merge of the second
        offer(bin, fines[0], crystals[0], 2, 20);
        offer(bin, fines[1], crystals[1], 2, 20);
        waited = 0;
        while (!(store.book_merge && store.book_word[10:4] == 7'(fines[1])) && waited < 40) begin
            @(negedge clk);
            waited++;
        end
        checks++;
        if (waited >= 40 || store.port_fixed[block] != secded29_encode(data[0])
            || (sweep_check && common_address == 9'(address))) begin
            fail($sformatf("%s: merge into bin %0d not reached with the first slot (register %h, expected %h)",
                           place, bin % 8192, store.port_fixed[block], secded29_encode(data[0])));
            return;
        end
        corrected_before        = corrected_events;
        uncorrectable_before    = uncorrectable_events;
        store.port_fixed[block] = store.port_fixed[block] ^ (36'(1) << bit_number);
        @(negedge clk);
        checks++;
        if (block_word(moved_to, address) != (secded29_encode(data[0]) ^ (36'(1) << bit_number))
            || block_word(second_first ? block : block + 1, address) != secded29_encode(data[1]))
            fail($sformatf("%s: bin %0d stored as %h %h", place, bin % 8192, block_word(block, address),
                           block_word(block + 1, address)));

        // Search the bin
        search(bin, live, slots);
        repeat (20) @(negedge clk);
        checks++;
        if (!live[block] || !live[block + 1]
            || store_key(slots[moved_to]) != key_of(fines[0], crystals[0], 2, 20)
            || store_key(slots[second_first ? block : block + 1]) != key_of(fines[1], crystals[1], 2, 20))
            fail($sformatf("%s: bin %0d reads live %b keys %h %h", place, bin % 8192, live,
                           store_key(slots[block]), store_key(slots[block + 1])));
        checks++;
        if (corrected_events - corrected_before != 1 || uncorrectable_events != uncorrectable_before)
            fail($sformatf("%s: counted %0d corrected, %0d uncorrectable", place,
                           corrected_events - corrected_before, uncorrectable_events - uncorrectable_before));
        if (errors == errors_before)
            $display("%s in bin %0d: stored with the bit in error, read back with its key, corrected", place,
                     bin % 8192);
    endtask

    // Flip one bit in each of the four slots of a word away from the sweep
    // and search it: each slot is counted once
    task automatic four_corrections();
        int address, corrected_before, uncorrectable_before;
        logic [3:0] live;
        logic [28:0] slots [4];

        single_valid = 1'b0;
        repeat (30) @(negedge clk);
        address = (2 * int'(slice_now % 256) + 256) % 512;
        for (int block = 0; block < 4; block++) begin
            logic [35:0] word;
            word = secded29_encode({25'($urandom), 3'd1, 1'b1}) ^ (36'(1) << (3 + 8 * block));
            case (block)
                0:       store.gen_block[0].block.memory[address] = word;
                1:       store.gen_block[1].block.memory[address] = word;
                2:       store.gen_block[2].block.memory[address] = word;
                default: store.gen_block[3].block.memory[address] = word;
            endcase
        end
        corrected_before     = corrected_events;
        uncorrectable_before = uncorrectable_events;
        search(2 * address, live, slots);
        repeat (20) @(negedge clk);
        checks++;
        if (corrected_events - corrected_before != 4 || uncorrectable_events != uncorrectable_before)
            fail($sformatf("search of four slots with one error each: %0d corrected, %0d uncorrectable",
                           corrected_events - corrected_before, uncorrectable_events - uncorrectable_before));
        else
            $display("search of four slots with one error each at address %0d: 4 corrections counted", address);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Clear at power-up, then run
        clear_stores(0);
        running = 1'b1;

        // Book into the words that the sweep reads and writes back, and
        // check the bins of every 40 slices, which never share an index
        for (int round = 0; round < 10; round++) begin
            aim_at_sweep(40);
            repeat (40) @(negedge clk);
            check_bins();
            booked.delete();
            order.delete();
        end
        $display("%0d bookings, %0d sweep write-backs cancelled by a booking read, %0d by a booking write",
                 bookings, read_cancels, write_cancels);
        if (read_cancels == 0) fail("no booking read met a sweep write-back");
        if (write_cancels == 0) fail("no booking write met a sweep read");
        $display("%0d booking reads met a sweep write-back of the other side", booking_clashes);
        if (booking_clashes == 0) fail("no booking read met a sweep write-back of the other side");
        if (late_events != 0) fail($sformatf("%0d singles late", late_events));

        // Clear during traffic, from every cycle of the slice
        for (int start_cycle = 0; start_cycle < 9; start_cycle++) begin
            int booked_before;
            booked_before = bookings;
            running = 1'b1;
            fork
                traffic();
            join_none
            repeat (60 + 7 * start_cycle) @(negedge clk);
            clear_stores(start_cycle);
            disable fork;
            single_valid = 1'b0;
            if (bookings == booked_before) fail($sformatf("no booking before the clearing from cycle %0d", start_cycle));
        end

        if (ecc_events != 0) fail($sformatf("%0d ECC events without an upset", ecc_events));

        // Upset the search delay and the pass-through lines
        running = 1'b1;
        repeat (20) @(negedge clk);
        for (int chain = 0; chain < 3; chain++) upset_search_delay(chain);
        upset_line("entry", 0, 19);
        upset_line("entry", 4, 19);
        upset_line("entry", 1, 18);
        upset_line("entry", 2, 0);
        upset_line("entry", 3, 5);
        upset_line("entry", 4, 10);
        upset_line("bin", 0, 20);
        upset_line("bin", 1, 20);
        upset_line("bin", 0, 3);
        upset_line("bin", 1, 12);
        upset_line("bin", 0, 7);

        // Upset the voted flags, the queue and the booking registers
        upset_flags();
        search_meets_booking();

        // Upset every bit of the entry and of the copy of a queued single, one
        // bit a run, at every edge from the write to the pop
        begin
            string scenarios [3] = '{"fresh", "step", "behind"};
            string required_moments [6] = '{"fresh 0 ahead", "fresh 0 pop", "fresh 1 pop", "step 0 ahead",
                                            "step 0 pop", "step 1 pop"};
            string behind_moments [6] = '{"behind 0 waiting", "behind 0 ahead", "behind 0 pop", "behind 1 waiting",
                                          "behind 1 ahead", "behind 1 pop"};
            int    landed_runs [string];
            foreach (scenarios[s]) begin
                for (int copy = 0; copy < 2; copy++) begin
                    for (int bit_number = 0; bit_number < 57; bit_number++) begin
                        for (int delay = copy + 1; delay < 12; delay++) begin
                            bit    landed;
                            string moment;
                            upset_queue(scenarios[s], copy, bit_number, delay, 1'b0, 0, 0, landed, moment);
                            if (!landed) break;
                            landed_runs[$sformatf("%s %0d %s", scenarios[s], copy, moment)]++;
                        end
                    end
                end
            end
            foreach (landed_runs[key]) $display("queue upsets, scenario copy moment %s: %0d runs", key,
                                                landed_runs[key]);

            // Require every bit of a fresh and a step single in the cycle
            // before the pop and in the pop, and a waiting single in each
            // moment
            foreach (required_moments[m]) begin
                checks++;
                if (!landed_runs.exists(required_moments[m]) || landed_runs[required_moments[m]] != 57)
                    fail($sformatf("queue upsets: not 57 runs at %s", required_moments[m]));
            end
            foreach (behind_moments[m]) begin
                checks++;
                if (!landed_runs.exists(behind_moments[m]))
                    fail($sformatf("queue upsets: no run at %s", behind_moments[m]));
            end
        end

        // Flip each test flag in the cycle after the pop of a fresh and a step
        // single, which may only make the pop again
        for (int s = 0; s < 2; s++) begin
            for (int flag = 2; flag < 5; flag++) begin
                bit    landed;
                string moment;
                int    retries_before;
                retries_before = retries;
                upset_queue(s == 0 ? "fresh" : "step", flag, 0, 3, 1'b0, 0, 0, landed, moment);
                checks++;
                if (!landed) fail($sformatf("test flag %0d: the single left before the flip", flag - 2));
                checks++;
                if (retries - retries_before != (flag == 3 ? 0 : 1))
                    fail($sformatf("test flag %0d: %0d pops made again", flag - 2, retries - retries_before));
            end
        end

        // Upset both queue words of one single, also one of them in its retry
        begin
            int pairs [5][2] = '{'{0, 0}, '{56, 3}, '{12, 25}, '{30, 39}, '{24, 56}};
            foreach (pairs[i]) begin
                bit    landed;
                string moment;
                upset_queue("behind", 0, pairs[i][0], 2, 1'b1, pairs[i][1], 2, landed, moment);
                upset_queue("fresh", 0, pairs[i][0], 1, 1'b1, pairs[i][1], 3 + 2 * (i % 2), landed, moment);
                checks++;
                if (!landed) fail($sformatf("double queue upset %0d: the single left before the flips", i));
            end
        end
        upset_booking("queue", 0);
        upset_booking("queue", 30);
        upset_booking("queue", 56);
        upset_booking("register", 0);
        upset_booking("register", 24);
        upset_booking("address", 0);
        upset_booking("address", 8);

        // Test the placement of singles
        misplaced_single("stamp");
        misplaced_single("quotient_high");
        misplaced_single("quotient_low");
        misplaced_single("bin");

        // Drop bookings that took over a sweep visit
        for (int round = 0; round < 4; round++) begin
            dropped_booking("late", round % 2 == 1);
            dropped_booking("queue", round % 2 == 1);
            dropped_booking("address", round % 2 == 1);
        end
        // Upset the read register in its write-back cycles
        for (int block = 0; block < 4; block++) upset_empty_slot(block);
        upset_kept_slot(4);
        upset_kept_slot(15);
        upset_kept_slot(28);
        upset_merged_slot(13, 1'b0);
        upset_merged_slot(26, 1'b1);
        four_corrections();
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors == 0) $display("PASS tb_sector_store");
        $finish;
    end

    initial begin
        #20ms;
        fail("time-out");
        $finish;
    end

endmodule
