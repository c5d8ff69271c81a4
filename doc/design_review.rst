Design review
=============

The plan was reviewed before design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. Each row below
is a fault that a case showed, with its severity, the fix now in the
specification, and the test or run that covers it. Rows D1 to D4 come from a
second pass over the plan, and rows M1 to M3 from the protocol models and the
peak-rate model run. Rows A1 to A12 come from a review of the changes that
made the image fit the device (shared decoders, parsers and mark checks in the
link sides, voted LUT RAM words, the shared seed buffer, the counter bank, the
parity-checked register words). That review worked from the requirements and
the changed plan only. Rows P1 to P3 come from the move of the bin stores to
pseudo-dual-port blocks and were found while that change was made: P1 in
laying out the port schedule, P2 by the bank model and P3 in the sizes
arithmetic. Rows S1 to S5 come from a review of that change, listed below
under their own heading, and the same review found rows F3, F4, F6, L1 to L4,
L8 and L9 in the burst buffer, the PAUSE path, the seed service and the sizes,
listed under theirs. Where a covering test or run does not exist yet, or a
fault is still open, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single booked in bin 100 at epoch 0 is kept by a sweep visit, and
       the next visit of an eight-wrap pass comes after its epoch has come
       round again (40.96 us), so later seeds pair with it.
     - High
     - Every bin is visited every five wraps (25.6 us) and slots more than
       one wrap old are cleared. Booking drops stale slots.
     - Model test of a single eight wraps old. Bank model (sweep keeps the
       previous wrap, clears older ones). No RTL test of the sweep yet.
   * - R2
     - Two bookings into one bin two cycles apart: the second reads before
       the first has written and erases it. A sweep write-back or a scrub
       write-back undoes a booking or a host write in the same way.
     - High
     - Fixed port-A schedule in which bookings never overlap, and a sweep or
       scrub write-back is cancelled when a write reached the same word
       after its read.
     - Bank model and its planted fault (cancel rule removed). Testbench case
       ``r2_bins``.
   * - R3
     - Seeds near a queue limit are dropped or kept by arrival order, which
       lane phase and drift change. Equal times had no tie-break.
     - High
     - Pairs depend on contents only: keys with full tie-breaks, bins keep
       the two smallest, no seed can be dropped under the front-end rules.
     - Model shuffle test. Testbench cases ``r3_phase_a`` and ``r3_phase_b``
       against one expected set.
   * - R4
     - Pairs waiting in SDRAM write staging are overtaken by a later pair
       that finds the SDRAM empty.
     - Medium
     - One occupancy count over staging, SDRAM and read FIFO, bypass only at
       zero.
     - Rule in the specification. Unit bench ``tb_sdram_buffer``, which
       catches the planted faults ``bypass_while_held`` and
       ``move_during_read``. No top-level case yet.
   * - R5
     - A delayed window after the seed reads bins that are still open.
     - Medium
     - The delayed window lies before the seed.
     - Model test of the delayed window. Testbench case ``delayed``.
   * - R6
     - A window of 3 ns misses a partner in the third bin, and a late search
       reads rebooked bins, both silently.
     - High
     - Prompt window at most 64 fine steps, delayed offset 4 to 120 bins, the
       register interface refuses other values, and seed drops are counted.
     - Model tests of the largest legal values and of refused values.
       Testbench case ``r6_full_window`` and the refusal sequence.
   * - R7
     - Run 2 restarts time at epoch 0 and pairs with singles of run 1 still
       in the stores.
     - High
     - Clearing sweep of every slot at run start, with booking held and
       queues flushed.
     - Bank model (clearing at run start). Testbench case ``r7_restart``.
   * - R8
     - A reset of one domain alone replays or loses a crossing transfer, or
       empties the replay cache so that a retried write runs twice.
     - High
     - Both sides of every crossing enter and leave reset together, accesses
       to a domain in reset are answered busy, and a boot number refuses
       retries from before a reset.
     - Testbench case ``r8_resets``.
   * - R9
     - The reference stops with one receiver PLL, a restarted front end can
       never pass a mark, and marks 655 us apart leave too little time to
       rejoin within 1 ms.
     - High
     - Outputs on ``out_clk``, marks every 81.92 us with their number,
       addressed syncs, and a rejoin budget of at most 246 us.
     - Rejoin calculation in the model tests. Testbench case ``r9_rejoin``.
   * - R10
     - Banks 0 and 1 were over-full and ref_clk had no dedicated PLL input.
     - Medium
     - ref_clk on a GPLL input on each side, slow signals on bank 4, 71 of
       72 pins in banks 0 and 1.
     - Pin check against the device database and its ten bad pin files.
   * - R11
     - The LUT estimates leave out triplication and SECDED, so the image may
       approach 60,000 LUTs.
     - Medium
     - Unit figures re-derived from the synthesized cost of one TMR cell and
       one corrector. The first whole-image synthesis needed 163 % of the
       device's logic cells. After three area rounds the image packs into
       90 % of them (72,621 LUT positions), still above the 47,200 LUT
       estimate.
     - ``runs/unit-costs.md``, the out-of-context runs,
       ``runs/synth-full-1.md`` to ``runs/synth-full-3.md``. The LUT
       estimate is not met.
   * - D1
     - An addressed sync timed through a two-flop handshake can land one
       ``out_clk`` cycle off, so the resynced sector is two bins off and its
       true pairs fall outside the window.
     - High
     - Addressed syncs are timed by the triplicated bin count ``T_out`` on
       ``out_clk`` and carry the value it holds at their execution cycle.
     - Testbench case ``r9_rejoin`` (front end restarted with the wrong time
       pairs again with its partners after the sync).
   * - D2
     - Marks start on symbol boundaries 0 to 20 ns after their bins, so a
       front end 10 ns late passes three marks in five.
     - High
     - Each mark carries its delay ``D`` in bits, the receiver subtracts it
       and accepts only an error of at most one bit.
     - Testbench case ``r9_rejoin`` (wrong-time front end never joins before
       its sync).
   * - D3
     - An addressed sync started the clearing sweep, so one restarting front
       end stalled booking for all sectors and erased their stores.
     - High
     - Clearing runs only at run start and at a global sync. An addressed
       sync never holds booking, clears a store or flushes a queue.
     - Testbench case ``r9_rejoin`` (other sectors' pairs unchanged during
       the resync).
   * - D4
     - A broken lane left its sector half joined, delivering about half of
       its singles.
     - High
     - An error on either lane masks the whole sector, which joins again
       only when both lanes pass the same mark.
     - Testbench case ``lane_error``.
   * - M1
     - A lane calibrating its latency on the first mark after a global sync
       accepts a front end that restarted with the wrong time before that
       mark.
     - High
     - Calibration only on a mark sent after the latest sync with no lane
       error since, and an addressed sync when that chance was lost.
     - Link model and its planted fault. No testbench case yet.
   * - M2
     - One seed queue per sector in arrival order makes old seeds wait behind
       young ones for up to 16 slices and drops 0.33 % of seeds at the peak
       rate.
     - High
     - One seed queue per link lane, each in time order, served in slice
       order.
     - Peak-rate model run (``runs/model-peak-rate.md``).
   * - M3
     - The first front-end lane choice loaded lanes to about 80 % with
       single-single frames and discarded 0.25 % of singles by age.
     - Medium
     - The front end picks the lane that will drain first.
     - Peak-rate model run.
   * - A1
     - A correction-table write waits up to 16 cycles for its port slot
       while the table reads the request fields from a plain register. One
       upset of the crystal or data field writes a valid codeword of the
       wrong word, which the scrub then keeps. A sys reset in the wait
       writes crystal 0 with zeros.
     - High
     - The bridge copies the request word and its parity at the issue into
       registers that no reset clears. The engine takes a parity bit of its
       copy and checks it in the cycle the write is issued, and a failed
       write is dropped and answered BUSY. The link sides check a held
       latency request the same way.
     - ``tests/rtl/test_engine_units.py`` (every request bit upset in the
       wait, a sys reset swept over 240 instants) and
       ``tests/rtl/test_link_units.py`` (every held latency request bit
       upset).
   * - A2
     - A held mark waits up to 16 cycles for the shared check in plain
       registers. An upset of D (3 to 7) writes L four bits off and valid, so
       every later mark fails on its time and the lane never recalibrates.
     - High
     - The held record carries two parity bits, one in the parser and one
       in the lane, which the mark check tests when it takes the mark. A
       record that fails fails the mark like a CRC-8 error, so it neither
       calibrates ``L`` nor requests a sync.
     - Upset campaign set ``marks`` (cases ``upset_calibration`` and
       ``upset_mark``).
   * - A3
     - Lane latencies, scan records and lane error counts keep their three
       copies in one LUT RAM word, so one clustered upset can flip two copies
       of a bit.
     - High
     - The three copies live in three LUT RAMs of one ``tmr_lutram``, read
       through one voter, so they share no cell and can be placed apart.
     - ``scripts/check_tmr.py`` and its case ``ram_two_copies`` in
       ``tests/cases/tmr/run.sh``, which must fail.
   * - A4
     - A seed front or head holds a seed in plain registers for about 30
       slices. An upset of slice bit 10 blocks the queue for 1,024 slices
       and loses about 600 seeds.
     - High
     - Parity over every front, head and the one-cycle late-write register.
       A seed that fails is popped first and counted in
       ``ECC_UNCORRECTABLE``, so an upset costs one seed.
     - ``tests/rtl/test_seed_buffer.py``, ``tests/tb/test_seed_upsets.py``.
   * - A5
     - The lane skew limit ignores the symbol phase ``D`` of the two lanes.
       With D 0 and 9 and 100 ns of skew the second pass reaches the sector
       26.25 word cycles after the first lane's mark ends, against 25.
     - Medium
     - A frame completed while its sector waits for the other lane's pass
       waits in its buffer half and is forwarded when the sector joins, which
       leaves 13 word cycles of margin at 100 ns and a 9-bit phase
       difference (``Sizes and margins``).
     - Long cases ``skew_*``, with ``skew_limit`` at 122.5 ns for the phase
       difference, and ``tests/rtl/test_link_units.py``.
   * - A6
     - Frame bytes and the store's booking queue sit in LUT RAM without a
       check, so an upset after the CRC passed forwards a wrong single.
     - Medium
     - The frame buffer holds each single as a (56, 48) codeword, the
       booking queue holds each single twice with a parity bit (row B1), the
       booking registers carry that bit to the booking write and the seed
       test, and the store's pass-through fields wait in plain
       delay lines whose parity bits, taken where each line starts, form the
       queue entry's parity (specification, "Control state and upsets").
     - Upset campaign ``smoke ram every word`` and ``peak_short ram every
       word``, ``tests/rtl/test_store_units.py`` (queue, booking register,
       entry and bin line and search delay upsets).
   * - A7
     - The requirements count five RAMs per store, but a 512 x 36 block
       with two ports needs two DP16KD, so a store takes nine.
     - Medium
     - The image count was 199 of 208 blocks, with the seed memories of two
       sectors shared. The stores now use one pseudo-dual-port block each
       (rows P1 to P3), so a store takes five and the image with every unit
       needs 155 (``Sizes and margins``).
     - Pack report of every synthesis run.
   * - A8
     - An engine reset might leave counter words stale while the pending
       counters restart at zero.
     - Medium
     - No fault in the RTL: an engine reset restarts the clearing round.
     - ``tests/rtl/test_engine_units.py`` (a read in the first cycle after
       the reset at every round phase).
   * - A9
     - ``PAIR_FIFO_DROPS`` has an 8-bit pending counter, and a sys reset can
       count 512 words at once.
     - Medium
     - The pending counter is 10 bits. Every total's width is derived from
       its worst case per round (``Sizes and margins``).
     - ``tests/rtl/test_engine_units.py`` (a burst of 1,020 drops).
   * - A10
     - Status words 1 and 2 are sums built over a round and can be 2.84 us
       old, not 1.5 us.
     - Medium
     - No fault in the RTL, which renews the sums of words 1 and 2 every
       64 cycles, so every status word is at most 1.5 us old as the
       interface document states.
     - None.
   * - A11
     - An answer that fails its parity belongs to an executed write, and the
       retry executes it again (``SECTOR_SYNC``, ``RUN_CONTROL``).
     - Medium
     - The bridge has no timeout and answers BUSY only for an access that
       was never executed and can no longer be. The answer status travels in
       three copies, an executed access whose data fails its parity is
       answered DATA_LOST and cached, and the replay cache is triplicated
       (specification, "Register protocol").
     - ``formal/murphi/register.m``, ``tests/rtl/tb_register_bridge.sv``,
       testbench test ``register_outcomes``.
   * - A12
     - Corrections in the sector FIFOs are missing from ``ECC_CORRECTED``.
     - Low
     - Each group corrector flags a correctable or an uncorrectable word, and the side counts a
       word once, when its sector takes it.
     - Sector join unit test (flags against ``secded_decode``, two planted faults). The upset
       run ``smoke ram cdc_fifo`` still fails, because no word waits in a FIFO array at its
       upset instant.
   * - P1
     - A booking read in the cycle in which the sweep writes the same word
       back reads undefined data on a pseudo-dual-port block, and a sweep
       read in the cycle of a booking write to its word does too.
     - High
     - The sweep write-back of that side is cancelled in both cases, and a
       booking uses only the side it books.
     - Bank model with each cancel rule taken out. Store bench
       ``tests/rtl/tb_sector_store.sv`` with two planted faults.
   * - P2
     - A schedule that writes the second sweep back in cycle 0 of the next
       slice lets a run start leave a write-back in flight, which writes a
       slot of the previous run after the clearing.
     - High
     - Every write-back stays inside its slice, and the clearing gates the
       sweep.
     - Bank model trace. Store bench clearing from every slice cycle during
       traffic.
   * - P3
     - With five search reads a slice, a lane of a store 8 to 15 serves 1.25
       seeds a slice. A burst that the front-end rules allow (15 singles of
       one sector within one slice) waits beyond ``W_MAX`` and drops seeds,
       so row R3's "no seed dropped" no longer holds.
     - Medium
     - None: ``W_MAX`` cannot grow with ``D_MAX`` kept. The loss is stated
       from the peak-rate run (specification, Seed wait).
     - Peak-rate model run with the seed service followed cycle by cycle:
       no true pair lost to seed drops, one seed search dropped.

Register outcome review
-----------------------

The change that made BUSY mean "not executed and never executed later" removed
the bridge's timeout. A review of that change from the requirements and the
changed specification found the two rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - ``ref_clk_left`` fails while an engine read (``SINGLES_ACCEPTED``) is
       in flight. The engine and left PLLs unlock and their clocks stop. The
       bridge waits for the answer without a bound and requests are handled
       one at a time, so ``BOARD_ID``, ``CLOCK_STATUS`` and every other
       access wait until ``rst_n``, and the host cannot see why.
     - Medium
     - The bridge parks an access whose target lock has been seen low for
       1,024 ``sys_clk`` cycles and answers it UNKNOWN, which is cached.
       Accesses to a domain with its lock low, or whose crossing still holds
       a parked access, are answered BUSY at once. The late answer of the
       parked access is absorbed, and the domain's reset guarantees that the
       access is not executed after it (specification, "Outcome of an
       access").
     - ``tests/rtl/tb_register_bridge.sv`` (clock and lock lost at 100 points
       of an access, the other domain served during the stop, planted faults
       ``bridge_never_parks`` and ``bridge_opens_parked_crossing``), the
       register model with a clock that stops, returns or never returns and
       its planted fault, and the last part of testbench test
       ``register_outcomes`` (engine clock stopped for 20 us across a table
       write).
   * - L7
     - The engine answers BUSY when a correction table or a rate counter has
       not answered within 63 cycles. Both take the access within a few
       cycles, so the guard fires only when an upset lost the done flag of a
       table write that was made, and the write is answered BUSY. An upset of
       the held write word in the cycle after the write also answered a made
       write BUSY.
     - Low
     - The guard answers UNKNOWN, and a table write is judged by the parity
       check of the cycle in which it was made.
     - ``tests/rtl/tb_engine_host.sv`` (done flag lost, upset after the write,
       rate answer lost), planted faults ``guard_answers_busy``,
       ``rate_guard_answers_busy`` and ``write_judged_in_done_cycle``.


Review of the pseudo-dual-port stores
-------------------------------------

A review of the changed architecture, which worked from the requirements and the
changed specification only, found the faults of rows S1 to S5 in the bin stores on
pseudo-dual-port blocks and the rate counter pipeline. Rows S2 and S3 found the
RTL already excluding the reads named, and their fixes state the rule and add the
tests.


.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The sweep keeps a slot of bin ``B`` at the visit with ``T_c = B +
       1024``. At the next visit a booking read of the same address and side
       cancels the write-back, and its single is then dropped (late, failed
       parity, or an upset held address), so nothing is written. The slot
       lives to the visit after, eleven wraps after its bin, and bin ``B +
       8192`` reads it as live: a search pairs with a single 40.96 us old. A
       booking that was not written could also cancel the sweep write-back
       of cycle 6 in the same way.
     - High
     - A booking that cancelled a sweep write-back and is not written writes
       the word it read, cleaned by the visit's rule, in its own write cycle
       to the sweep's address. Such a booking is planned a cycle ahead in a
       voted register, so exactly one of the two writes is made. A sweep
       write-back is cancelled by a booking write only when that write is
       made, and the clash marks that cancel it are voted. The specification (Port schedule,
       Sweep and clearing) states that no visit may be missed, and the open
       point is gone.
     - Bank model with dropped bookings and the invariant "no slot outlives
       the sweep", and its two planted faults (visit not paid, sweep
       cancelled by a booking that was not written). Store bench cases with
       late, parity-failed and address-upset bookings over planted stale
       slots, planted fault ``dropped_booking_skips_visit``.
   * - S2
     - A sweep read that meets a booking write (cycle 4), and the unused side
       of a booking read that meets a sweep write (cycles 2 and 6), decode
       undefined data, which could reach the ECC counts on the device.
     - Medium
     - The RTL already left both out of the counts. Every read now carries a
       clash mark from the write-port comparator, and a marked side is
       neither used (sweep write-back cancelled, booking and search take it
       as empty) nor counted. The specification states the rule for every
       read.
     - Store bench, in which a read of a word being written returns it with
       two bits flipped: no ECC event over 141 booking reads that met a sweep
       write of the other side and 101 sweep reads that met a booking write.
       Planted fault ``collided_read_counted`` (202 false events).
   * - S3
     - An increment reads a word with a single-bit error, and the scrub
       reads it in the next cycle and takes the forwarded value. If both
       counted, the word would be counted twice.
     - Medium to low
     - The RTL already counted an error only for an operation that used the
       block's word. The counters have since dropped forwarding for a fixed
       schedule, on which the same pair meets the other way round: a scrub
       or host read in cycle 3 and an increment of its word in cycle 4 both
       decode the word. The increment compares its address with the
       operation one cycle ahead and counts nothing on a match.
     - Rate bench cases increment after a scrub and increment after a host
       read, one correction each. Planted fault ``rate_repeat_counted``.
   * - S4
     - A bin-store read decodes four slots, but a store is one event input
       of the counter bank, so it was not stated whether several errors in
       one read count once or each.
     - Low
     - Each slot with an error counts. A store sums them into 6-bit pending
       counters that pass one event a cycle, and the counts are exact while
       at most 63 wait. The bank's 13-bit ECC totals hold the 6,784 events a
       round of one a cycle per input (specification, Sizes and margins).
     - Store bench case with one error in each of four slots (4 counted),
       planted fault ``one_correction_a_read``.
   * - S5
     - The counter bank paragraph was said to name booking cycles 0 and 4.
     - Low
     - The text already named cycles 2 and 6. It now also gives cycles 4 and
       8 for the booking events and seeds.
     - None (text).


Review of the buffer, rate and timing changes
---------------------------------------------

The review that found rows S1 to S5, F5 and L7 also covered the SDRAM burst
buffer, the PAUSE path, the seed service, the register stages added for
timing and the sizes. It found the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F3
     - A burst that the front-end rules allow (15 singles of one sector
       stamped within one slice) needs a seed wait of at least 14.1 slices,
       and ``W_MAX`` is 10, so seeds can be dropped, against design review
       row R3.
     - Medium
     - None in the RTL, because ``W_MAX`` cannot grow without lowering
       ``D_MAX`` (row P3). The specification (Seed wait) admits the drops
       and takes the loss from the peak-rate model run, which now follows
       the seed service cycle by cycle.
     - Peak-rate model run with the RTL's seed timeout: 23 seed searches
       dropped among 64.0 million singles, no true pair lost to a seed drop
       (``runs/model-peak-rate.md``). The case writer serves the seeds with
       the same service and expects the drops, so the long cases ``r2_bins``
       (one drop) and ``peak_long`` (16 drops) match the RTL word for word
       (``runs/tb-peak-long.md``).
   * - F4
     - A PAUSE that arrives while the parser holds a register request waits
       in the receive FIFO until the answer has been sent, up to one
       list-mode datagram later (12.3 us), so datagrams start inside the
       pause, beyond the 1,024 bit times that IEEE 802.3 (Annex 31B) allows.
     - Medium
     - PAUSE frames are found in the ``rx_clk`` domain as they arrive
       (``pause_detect``) and cross to ``sys_clk`` in one handshake. The
       parser no longer acts on them.
     - Testbench case ``pause_race`` (three PAUSE frames right behind a
       register read while datagrams fill the line) and ``tb_pause`` with
       planted faults ``pause_local_ignored`` and ``pause_opcode_ignored``.
   * - F6
     - A staged word moved straight to the read FIFO while a block of older
       words is still in the SDRAM ring or being written would overtake
       them.
     - Medium
     - The RTL already excluded it: a write slot is chosen with an empty
       ring only when the read FIFO is reserved full, which stops the moves,
       and the ring's empty flag falls in the cycle after the choice.
     - ``tb_sdram_buffer`` asserts in every cycle that no staged word moves
       while the ring holds or writes a block (1,455 moves checked), planted
       fault ``move_past_ring``.
   * - L1
     - The specification gave 121 bins as the delayed offset that
       ``W_MAX = 13`` would allow.
     - Low
     - Corrected to 120 bins (specification, Seed wait).
     - None (text).
   * - L2
     - The closing delay counted ``FE_DELAY`` on top of ``FE_AGE``, which
       already includes it.
     - Low
     - The derivation counts it once (specification, Closing delay).
     - None (text).
   * - L3
     - The block RAM count in the sizes left out units of the requirements.
     - Low
     - The specification counts 155 of 208 EBRs with every unit in the
       image, the SDRAM buffer and rate counters included.
     - ``make fit-test`` (``tests/flow``), which counts the memories of the
       packed image.
   * - L4
     - A counter read was said to hold every event up to the cycle before
       the visit, but events reach the counter bank through two register
       stages.
     - Low
     - The interface states that a read holds every event up to the third
       cycle before its visit.
     - None (text).
   * - L8
     - A ``sys`` reset discards the words of the burst buffer, up to
       ``RING_WORDS + 1024``, without counting them.
     - Low
     - Stated in the interface (reset table and open points), with the
       advice to read ``BUFFER_LEVEL`` before a commanded reset. The words
       are still not counted.
     - Testbench case ``buffer_reset`` (reset while words are parked, list
       mode enabled again).
   * - L9
     - The interface did not say that clearing ``LIST_ENABLE`` discards the
       words parked in the burst buffer, promised that words in a framer
       buffer leave within 20 us even under a PAUSE, and described the PAUSE
       path before the fix of row F4.
     - Low
     - The interface (List mode, Frames sent) now states each.
     - None (text).


Review of the timing and upset changes
--------------------------------------

The changes made for timing closure and upset masking were reviewed from the
requirements and the changed specification, interface, pin plan and library
guide only. They cover the collector's pop register and its voted copies of
the lanes' entry flags, the seed buffer's registered late flag, the delay lines
and voted flags of the sector store, the write stage of ``tmr_lutram``, the
local copies in the burst buffer and the PAUSE path, the registered feeds of
the mark check and the trainer, the crossing bound of ``flow/crossings.py`` and
the copy regions of the floorplan. No fault was found in the seed buffer's late
write, the write stage of ``tmr_lutram``, the copies of ``LOCAL_MAC`` and
``LIST_ENABLE``, or the feeds of the mark check and the trainer. The
specification does not describe the cluster collector, so that part was
checked only against the free pair order and the rule for control state (row
T7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Bit 10 of the quotient in a store's correction pipeline, a plain
       field, flips while a single of slice ``n`` passes. The single is
       booked in its right bin, because the bin comes through a
       ``tmr_delay``, but its seed enters the queue of its link lane with
       slice ``n + 1024`` and a good parity bit. The seed stays at the head,
       not searchable for 1,024 slices (102.4 us), and every later seed of
       that link lane waits behind it. At 0.57 seeds a slice the queue fills
       after about 110 slices, and about 580 seeds are dropped, where the
       specification allows one single for an upset there. Bit 14 of the
       coarse time in the register slice between link side and store does the
       same for 819 slices, and the booking again lands in the right bin,
       because index and epoch repeat every 8,192 bins.
     - High
     - The store tests every single when it takes it from the booking
       queue, beside the late test. Its bin must lie in its slice (bin minus
       20 times slice, modulo 8,192, in 0 to 19), and its slice must be at
       most ``R + 2``. A legal single has a slice of at most ``R``, because
       it reaches its store at least ``FE_DELAY`` (two slices) after its time,
       the engine lags the front ends by at most one slice and the offset
       adds at most two bins. A single that fails is neither booked nor
       seeded and is counted once in ``ECC_UNCORRECTABLE``. The
       specification ("Control state and upsets") states the rule and the
       exposure that is left: a bin moved inside its slice or a fine time
       off in one single, and an upset that moves the whole time stamp
       before the store's second stage, which the test cannot see and
       which can still delay a seed queue by up to ``C + 2`` slices.
     - ``tests/rtl/test_store_units.py``: ``test_store_bench`` (cases
       ``stamp``, ``quotient_high``, ``quotient_low`` and ``bin`` of
       ``misplaced_single`` in ``tb_sector_store``) and
       ``test_store_fault_is_caught`` for the planted faults
       ``placement_unchecked``, ``bin_outside_slice_passes`` and
       ``slice_far_ahead_passes``.
   * - T2
     - The corrected words of a booking or sweep read wait in the read
       register without a code and are encoded again for the write-back, so
       an upset there is stored in the bin store as a valid codeword, not
       only given as one search answer. A sweep visit with ``T_c`` in epoch 0
       or 1 reads an empty slot (all-zero data), and its valid bit flips in
       the register. The visit keeps the slot, and the bin then holds a live
       single of crystal 0, energy code 0 and fine time 0. The default
       ``ENERGY_SUM`` and ``MODULE_MASK`` accept it, so it pairs with every
       seed of the partner sectors within the window until the sweep clears
       it, and no scrub corrects it.
     - Low
     - None needed, because the store already works this way. The read
       register ``port_fixed`` holds the whole (36, 29) codeword as
       ``slot_fix`` corrects it, check bits included. The write data takes
       all 36 bits of ``port_fixed`` for a slot that the sweep keeps or that
       a booking keeps in place or moves to slot 1, and only the booked
       single (``book_single``) is encoded anew. An upset in the register
       therefore reaches the block as a single-bit error, which the next
       read or visit corrects. It still changes the decision taken from the
       word in its cycle, so a flipped valid or epoch bit of a live slot can
       clear the slot at a visit or let a booking overwrite it. That loses
       one single, as the specification states for the read register.
     - Closed by ``tests/rtl/test_store_units.py``: ``test_store_bench``
       (``upset_empty_slot``, ``upset_kept_slot`` and ``upset_merged_slot``
       in ``tb_sector_store``) and ``test_store_fault_is_caught`` for the
       planted faults ``write_back_reencodes_held_word`` and
       ``moved_slot_reencoded``. Bit 0 of an empty slot is flipped in the
       write-back cycle of a visit that keeps epochs 0 and 1, once in each
       of the four blocks. The visit keeps the slot and the block holds
       ``0x000000001``, a search of the bin in epoch 0 finds no live slot
       and counts one corrected error, and the next visit counts one more
       and leaves the word empty. A data bit flipped in a slot that a visit
       keeps, or that a booking keeps in place or moves, reads back with its
       booked key and is counted once as corrected. The bench runs the
       behavioural write data. The kept LUTs that build it in synthesis read
       the same 36 bits of ``port_fixed`` but are not simulated.
   * - T3
     - The copy regions hold only flip-flops, and ``flow/check_placement.py``
       checks only flip-flops, so the three LUT RAMs of a ``tmr_lutram`` can
       be placed in neighbouring tiles, closer than the two tiles kept
       between the copies of a register. A clustered upset across two such
       tiles flips bit 2 of the latency of lane ``l`` in copies 0 and 1. The
       voted read returns ``L + 4``, the next write-back stores it in all
       three copies, and every later mark of the lane fails on its time. Its
       sector stays masked, with an addressed sync every mark period while
       ``AUTO_SYNC`` is set, until the next global sync or a host write of
       the latency.
     - High
     - Place the ``copy0_ram`` to ``copy2_ram`` cells of every
       ``tmr_lutram`` in the column stripes of their copy, like the copy
       flip-flops, and let ``flow/check_placement.py`` check their tiles and
       the distance between them. A planted case with two copies in
       neighbouring tiles must fail.
     - Partly. ``flow/check_placement.py`` checks the distance between the
       LUT RAM copies of every voted memory and fails on a pair closer than
       2 tiles or on an image without them
       (``tests/flow/test_placement.py``,
       ``test_check_rejects_lut_ram_copies_side_by_side``). No region holds
       the LUT RAM copies, so the image still fails the check.
   * - T4
     - ``make pnr`` builds the image with ``--copy-regions none``, and its
       placement check fails (pin plan, "Copies"). In that image the packer
       may put copies 0 and 1 of one bit of a store's seed flag in the two
       flip-flops of one slice. One clustered upset flips both, the voters
       pass the wrong value, copy 2 reloads it and a seed is handed out
       twice. The clock figures of the image were also taken with the copies
       placed freely, so the voted control has not been shown to meet 90 MHz
       with its copies kept apart.
     - High
     - Route the release image with ``--copy-regions all`` and make
       ``make pnr`` fail when ``flow/check_placement.py`` fails. Until then
       the unmet requirement must stand in the known issues.
     - open
   * - T5
     - ``flow/crossings.py`` bounds one worst delay for each pair of clocks,
       so it cannot tell a path that ends in a synchronizer from one that
       does not. As described, it fails on a crossing of the table that is
       missing from the log, but not on a clock pair in the log that the
       table lacks. A ``sys_clk`` register that reads the engine's run state
       directly is an engine to ``sys_clk`` path below 8 ns and passes. The
       restart request that ``SOFT_RESET`` bits 1 and 2 send to the 50 MHz
       sequencer of a side crosses from ``sys_clk`` to a sequencer clock,
       and no row of the table has a sequencer clock as its destination.
       That every crossing is listed and synchronized is therefore not
       checked.
     - Medium
     - Let ``flow/crossings.py`` fail on every clock pair of the log that
       the table does not list, and add the sequencer crossings to the
       table. Add a netlist check that finds every flip-flop whose data comes
       from a flip-flop of another clock and fails unless it is the first
       stage of a ``chain<i>`` or an endpoint named in the register-word and
       beacon paths. A planted unsynchronized path must fail both.
     - Partly. The crossing table of the pin plan now lists all 26 clock
       pairs of the image, the sequencer crossings among them, and
       ``flow/crossings.py`` fails on a pair that the table lacks
       (``tests/flow/test_crossings.py``). ``scripts/check_crossings.py``
       (``make crossing-check``) checks every crossing endpoint of the
       netlist and fails on a planted raw path, a held word taken without
       its flag and a synchronizer fed from two clocks
       (``tests/flow/test_check_crossings.py``). ``make test`` runs it. It
       found the register status of ``core.commands`` loading from the
       request word in every cycle, which now loads only at ``reg_valid``.
       No planted fault of ``make faults-test`` covers it.
   * - T6
     - The library guide (``rtl/lib/README.md``, "Clock crossings") still
       bounds a crossing path by one period of the destination clock, which
       is 11.1 ns into the engine. The Gray write pointer of a sector FIFO
       steps from 2 to 3 (bit 0) and 10 ns later from 3 to 4 (bit 2). With
       10.5 ns on bit 0 and 0.2 ns on bit 2, an engine edge 10.3 ns after the
       first step samples 111, which is 5, and the engine reads a word that
       has not been written. The pin plan's bound, the shorter period of the
       two clocks, excludes this.
     - Low
     - State the shorter period of the two clocks in the library guide too.
     - Fixed in the library guide's text; ``flow/crossings.py`` applies the
       shorter period.
   * - T7
     - The specification says that a local copy loads the same next value
       as its original only for the zero flag of the burst buffer. It gives
       no such rule for the read FIFO reservation that the moves read, and it
       does not describe the cluster collector, its grant order, the pop
       register it holds for the lanes or its copies of their entry flags. A
       copy one cycle behind its original, as the PAUSE copy of
       ``LOCAL_MAC`` is, would let a staged word move into a read FIFO
       already reserved full in the cycle in which a write slot is chosen
       with an empty ring (row F6), one word more than the FIFO holds. It
       would also let the collector grant a lane again in the cycle after its
       pop and take its entry twice. Neither case can be ruled out or tested
       from the plan.
     - Low
     - Describe the collector in the specification, with its grant order,
       its pop, its flush at run start and the upset rule of its registers.
       State for every local copy that it loads the same next value as its
       original, or give its lag and what the lag allows.
     - Specification, "Cluster collection" and "SDRAM burst buffer" (fix
       made in the text). The collector's simulation check compares its
       entry copies with the lanes' flags in every testbench case; no case
       aims at the reservation copy.

Review of the store delay lines and the single slice
----------------------------------------------------

Two later changes were reviewed from the requirements and the specification
only: the plain delay lines with parity bits that replaced the voted lines of
the store's pass-through fields, and the register slice of the singles, which
now passes one single every two engine cycles. For the lines the review found
that every single upset of a data or parity bit fails the booking test, that
the three parity parts cover exactly the 56 bits of a queue entry, and that a
moved bin only meets the sweep's cancel compare, which keeps every visit. For
the slice it found that a sector's peak rate (0.8 singles a slice, about 1.14
at the link's limit) and a burst of eight leave every booking slot and the
late margin unchanged, so the model needs no change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A single waits in the store's booking queue, a LUT RAM with one
       parity bit an entry, for up to about four slices in a burst. A flipped
       crystal bit there fails the parity test at the pop, and the single is
       dropped and counted in ``ECC_UNCORRECTABLE``, so its pairs are missing
       against the model. The requirements ask that every RAM word be
       corrected, and the other LUT RAMs are corrected or voted.
     - High
     - Keep a copy of every entry in the unused upper half of the queue's
       LUT RAM cells, written in the cycle after the entry, and read the head
       from the copy that a voted flag chooses after a parity test in every
       cycle. A pop whose word failed the test in the cycle before the pop or
       in the pop is made again from the copy in the next booking slot
       (specification, "Control state and upsets"). A (64, 56) corrector in
       each of the 16 stores would take about 3,500 LUTs, which the image at
       95.5 % of its logic cells cannot hold.
     - ``tests/rtl/test_store_units.py`` flips every bit of the entry and of
       the copy, one a run, at every edge from the write to the pop, of a
       single pushed into the empty queue two cycles before its pop in either
       booking slot and of one that waits behind another. Every single is
       booked and seeded unchanged and nothing is counted. One bit in each
       word of an entry, also across a repeated pop, drops the single and
       counts it once, and a flipped test flag only makes the pop again.
       Seven planted faults of the copy, its write and the repeated pop are
       caught. The upset campaign's memory runs did not reach the queue
       before, because its array of a packed structure was not opened to
       VPI. It is now a plain array, and ``smoke`` and ``peak_short ram every
       word`` flip one word of each slot and pass.
   * - B2
     - The specification emptied the register slice and the crossing FIFOs at
       run start, but said nothing of the store's six pipeline stages and its
       booking queue behind the slice, so a single of the previous run could
       wait out the clearing and be booked late or with an old time.
     - Medium
     - The store takes no single while the clearing runs, clears the valid
       bits of its pipeline stages and empties its queue (this was already
       the RTL's behaviour).
     - Specification, "Sweep and clearing" (fix made in the text). The CI
       cases start runs with traffic flowing and keep ``LATE_SINGLES`` at
       zero; no case places a single in every stage at run start.
   * - B3
     - If a line's parity bit were taken from the output of its first stage,
       an upset of that stage would be covered by a matching parity and the
       single booked in a wrong bin.
     - Low
     - State that each parity bit is computed from the input that the first
       stage takes, on the same edge.
     - Specification, "Control state and upsets" (text).
       ``tests/rtl/test_store_units.py`` flips the parity and a field bit
       at stage 0 of each line.
   * - B4
     - The specification said that a flipped fine time, which only passes
       through, leaves a single a few steps off. The corrected fine time now
       waits in the bin line, where an upset drops the single.
     - Low
     - Name the raw fine time of stages 1 to 3 as the plain field, and the
       corrected fine time as covered by the line parity.
     - Specification, "Control state and upsets" (text).
   * - B5
     - A store can report up to six uncorrectable events in one cycle (four
       slots, the table word and a failed booking), where the specification
       said up to four and one.
     - Low
     - Correct the text. The 6-bit pending counter still holds the events
       of one slice.
     - Specification, "Sizes and margins" (text). No case makes all six in
       one cycle.
   * - B6
     - A word-side reset empties the sector FIFOs but not the engine-side
       register slice, so a single in the slice is still booked. The reset
       table did not say so, and a reset test's expected count depends on it.
     - Low
     - State it in the reset table.
     - Specification, "Resets" (text). The reset cases of the CI set compare
       every pair and counter with the model.

Review of the rate counter schedule
-----------------------------------

The rate counters' fixed schedule (increments in cycles 4 and 8, one read
slot in cycle 3, no forwarding) was reviewed from the requirements, the
specification and the interface only. The review found no fault in the
spacing of reads, increments and writes, in a read and an increment of one
word counting its error once, in saturation and uncorrectable words, in the
voted state that fixes the cycles, in host reads during a burst or in the
scrub period (51.2 us, at most about 60 us with host reads at line rate).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The specification said that the run start drops the increments in
       flight, but not what the scrub and a host read do, so a scrub read
       just before the start could write an old count back after the
       clearing had written zero, and the scrub and the clearing could
       share the write port.
     - High
     - The start of the clearing drops every operation in its first two
       cycles, the operation in its write cycle writes one cycle before the
       first clearing write, and no read slot is given while the clearing
       runs (this was already the RTL's behaviour).
     - Specification, "Rate counters" (text). The testbench compares all
       8,192 counters with the model after every case, and the cases start
       runs while singles flow; no case aims a start at each slice cycle.
   * - C2
     - The count register between the adder and the write is plain. Bit 27
       flipped there writes 134,218,729 for a count of 1,000 as a valid
       codeword, which no check counts and every later read returns.
     - Medium
     - Carry a second copy of the sum to the write and skip the write with
       an uncorrectable count on a mismatch, or register the encoded
       codeword at the adder.
     - Open, listed in the README's known issues. The upset campaign does
       not reach the register.
   * - C3
     - An increment whose pipeline address fails its parity check is not
       written, and nothing counts the lost increment, so the counters of
       the sector sum to one less than ``SINGLES_ACCEPTED``.
     - Low
     - Count the skipped write in ``ECC_UNCORRECTABLE``.
     - Open, listed in the README's known issues.
   * - C4
     - A host read decoded just after the read slot while the slice counter
       restarts at time zero is answered 17 cycles after the decode, where
       the interface said 14.
     - Low
     - State 17 cycles for that case, and bound the guard's reasoning by the
       read slot.
     - Interface, ``RATE_COUNT``, and specification, "Outcome of an access"
       (text). No case sweeps the decode cycle against time zero.
   * - C5
     - The interface said that an engine reset loses up to three increments
       a sector, the specification at most one. One is right, because an
       increment holds the block for four cycles.
     - Low
     - Correct the interface.
     - Interface, reset table (text).

Review of the link latency, pair FIFO and reload changes
--------------------------------------------------------

Three faults of the plan led to changes: singles late behind a long link,
pairs taken by the pair FIFO while ``sys_clk`` was stopped, and a reload of
``A`` one word cycle off after a side reset. The changed plan was then
reviewed from the requirements, the specification and the interface only.
The review found the 96-bit latency bound sound and conservative (the exact
closing condition gives ``L`` below 130 bits), and found the recomputed seed
queues, seed age, epoch aliasing and the ``PAIR_FIFO_DROPS`` pending counter
sound with ``C = 30``. Rows E4 to E10 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A sector at 1.4 singles a slice behind cables of 0.4 us round trip
       calibrates and joins, and singles whose frames start near ``FE_AGE``
       reach booking after their slice has closed, because the closing delay
       had no term for the link latency and the mark check took any ``L`` up
       to 3,071 bits.
     - High
     - ``C = 30``, the mark check calibrates and the host may write only
       ``L`` up to 96 bits, and ``D_MAX`` falls to 120 (specification, Mark
       check and Sizes and margins).
     - Testbench cases ``late_cable`` (``L`` of 92 and 93 bits, no late
       single) and ``cable_refused`` (0.4 and 0.6 us refused).
   * - E2
     - With ``sys_clk`` stopped by a lock loss of the system PLL, the engine
       kept writing the pair FIFO, whose writing side closed only in a reset
       round that needs ``sys_clk``, and the round then discarded the words
       uncounted. The sector FIFOs had the same fault against a stopped
       engine clock, and the receive FIFO against a stopped ``sys_clk``.
     - High
     - Each writing side closes on the reading side's reset source crossed
       into its own clock, and the words a ``sys`` reset discards from the
       pair FIFO are counted in ``PAIR_FIFO_DROPS`` (specification, Resets).
     - Testbench cases ``pair_fifo_stop`` and ``pair_fifo_reset``. No case
       stops the engine clock while the word clocks run.
   * - E3
     - Time zero and the beacon cross on separate synchronizers, so after a
       side reset ``A`` can be reloaded one word cycle off, and every
       written-back latency then fails its marks.
     - High
     - Each lane re-anchors its written-back ``L`` once by exactly one word
       cycle at its first mark after a side reset (specification, Mark
       check).
     - Testbench cases ``phase_left`` and ``phase_right``. Rows E5 and E6
       remain open against this fix.
   * - E4
     - The lower bound of -1,024 bits accepts a front end whose time runs
       ahead of the board. A correctly synced front end gives ``L`` of at
       least about -18 bits. At ``L`` of -218 bits bins above the booking
       front are booked, at -252 bits singles of slice ``R + 3`` fail the
       store's slice test and count as uncorrectable, and at -1,024 bits
       singles arrive up to 22 slices ahead of ``R``.
     - Medium
     - A lower bound near -24 bits (18 for the time-zero pulse, 4 for the
       reload step and 1 of tolerance), derived under Sizes and margins.
     - Open, listed in the README's known issues.
   * - E5
     - After a side reset a front end that came back exactly 2 bins ahead
       of its time gives ``e = -4`` with its written-back ``L``, passes the
       re-anchor and joins, so its singles are paired 256 fine steps off the
       other sectors. The rule relies on a front end that lost its time
       coming back on an unrelated count, which no front-end rule states.
     - Medium
     - One step per side, since ``A`` is one counter a side, set only when
       lanes of at least two sectors agree on it; every other lane must
       then pass within 1 bit of that step.
     - Open, listed in the README's known issues.
   * - E6
     - The re-anchored ``L`` that the host reads back is in the frame of the
       reloaded ``A`` and can lie 4 bits above the range a write accepts. A
       latency of 94 bits re-anchored by +4 reads 98, and writing it back
       after the next side reset is refused as BAD_VALUE. (Steps of opposite
       sign after two side resets cannot both occur, because each is measured
       against the one time-zero crossing.)
     - Medium
     - Keep ``L`` in the frame of time zero and hold the side's step in a
       register of its own, used in the check.
     - Open, listed in the README's known issues.
   * - E7
     - The delayed offset derivation takes the booking front at
       ``20 (R + 2) + 2``, while the store's slice test admits singles up to
       slice ``R + 2``, bins up to ``20 R + 59``. A time stamp moved by an
       upset that lands there overwrites the oldest bin of a pending
       delayed read at ``D = 120``.
     - Low
     - Tighten the slice test to ``R + 1``, which gives ``D <= 123``, or
       lower ``D_MAX`` to 103.
     - Open, listed in the README's known issues.
   * - E8
     - A lane whose collector turn waits behind 23 lanes of four-candidate
       clusters (about 20 slices) issues its prompt read in cycle 0 of
       slice ``n + 43`` and its delayed read about 20 slices later, after
       bin ``20 n - 121`` may have been rebooked. Its delayed pairs are lost
       uncounted.
     - Low
     - Give the delayed read a deadline and count a missed one in
       ``SEED_DROPS``.
     - Open, listed in the README's known issues (seed service margin).
   * - E9
     - The interface's stop write still gave the last 30 slices or so as
       the searches in flight, from ``C = 28``.
     - Low
     - 32 slices (3.2 us).
     - Interface, Run control (text).
   * - E10
     - When the writing clock stops, the reading side of its FIFO is not
       reset, because its reset round needs the stopped clock. The words
       written before the stop still leave, where the reset tables said the
       FIFOs are emptied on both sides.
     - Low
     - State that the reading side drains the words written before the
       stop.
     - Specification, Resets, and the interface's reset table (text).
