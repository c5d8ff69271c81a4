Coincidence processor specification
===================================

The coincidence processor receives singles from 16 detector sectors over 32
LVDS lanes, corrects each single with its crystal's time offset and energy
window, books it by coarse time into its sector's bin store and pairs it with
singles of the opposite sectors. Pairs leave as UDP list mode over RGMII
gigabit Ethernet. The same port carries the register protocol. The device is
an LFE5U-85F, speed grade 8, in the CABGA554 package.

This document is normative for the RTL, the Python model (``model/``) and the
testbench. Where a rule is given here, the RTL and the model must both follow
it exactly. The port-level view is in ``interface.rst``, the pin and clock plan
in ``pins.rst`` and the design review in ``design_review.rst``.

Time
----

Time is counted in coarse bins of 5 ns. Each single also carries a 7-bit fine
time in steps of 5 ns / 128 (39.0625 ps), so a full time stamp in fine steps is
``coarse * 128 + fine``.

A slice is 20 bins (100 ns), which is exactly 9 cycles of the 90 MHz engine
clock. Slice ``n`` holds bins ``20n`` to ``20n + 19``. The front ends run from
the 100 MHz reference that the board sends, so every clock in the system is
frequency locked and only phases differ. One reference cycle is 2 bins and 4
lane bits.

Constants used below:

=============  =======  ================================================
Name           Value    Meaning
=============  =======  ================================================
``C``          30       slices between the end of a slice and its closing
``W_MAX``      10       slices a seed may wait after its slice is searchable
``FE_AGE``     270      bins (1.35 us) a single may wait at the front end
``FE_DELAY``   40       bins (200 ns) from a single's time to its sector's queue
``MARK_BINS``  16384    bins between start marks (81.92 us)
``D_MIN``      4        smallest delayed offset in bins
``D_MAX``      120      largest delayed offset in bins
``W_LIMIT``    64       largest prompt half-window in fine steps
=============  =======  ================================================

The derivation of ``C``, ``W_MAX`` and ``D_MAX`` is given under
`Sizes and margins`_.

Single word
-----------

A single is 48 bits, sent most significant byte first.

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
47:32     coarse     coarse time, low 16 bits of the front end's bin count
31:25     fine       fine time, 0 to 127
24:16     crystal    crystal number in the sector, 0 to 511
15:4      energy     raw energy, 12 bits
3:1       doi        depth of interaction
0         spare      sent as 0, ignored
========  =========  =====================================================

The module of a crystal is ``crystal >> 6`` (8 modules of 64 crystals).

Lane code
---------

Each sector sends on two lanes at 400 Mb/s with the standard 8b/10b code
(running disparity starts negative). Lanes ``2s`` and ``2s + 1`` belong to
sector ``s``. Sectors 0 to 7 arrive on the left side (lanes 0 to 15) and
sectors 8 to 15 on the right side (lanes 16 to 31). Bits are sent in the usual
8b/10b order, ``a`` first.

Four control characters are used.

=========  ==========================================================
Character  Use
=========  ==========================================================
K28.5      idle, sent whenever no frame or mark is being sent
K27.7      start of frame (SOF)
K29.7      end of frame (EOF)
K28.1      start mark
=========  ==========================================================

A frame is ``SOF``, then ``n`` singles of 6 bytes each (``n`` is 1 to 4), then
the CRC-16 in two bytes (high byte first), then ``EOF``, which is ``6n + 4``
symbols. The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR, computed over the ``6n`` single bytes, most
significant bit first (the CRC of the ASCII string ``123456789`` is 0x29B1).

A start mark is ``K28.1`` followed by four data bytes: the mark number high
byte, the mark number low byte, the delay ``D`` and a CRC-8 over those three
bytes (polynomial 0x07, initial value 0, no reflection). Mark number ``M`` is
the front end's bin count divided by ``MARK_BINS``, modulo 65,536. Mark ``M``
is due at bin ``M * MARK_BINS``, which is lane bit ``2 * M * MARK_BINS`` from
the front end's time zero. The mark's first symbol starts at the first symbol
boundary at or after that bit, and ``D`` is the number of bits from the due
bit to that boundary (0 to 9).

Front end behaviour
-------------------

The front ends are not part of this design, but the link is owned at both ends
and the testbench's sector emulators follow these rules exactly, as does the
model's lane encoder.

1. A single with time stamp ``t`` (in bins) enters its sector's queue at bin
   ``t + FE_DELAY``. Singles enter in time-stamp order, and singles with equal
   time stamps in the order of their 48-bit words. Both lanes of the sector
   take their singles from this one queue.
2. At every symbol boundary where a lane is not sending a frame or a mark, and
   the queue is not empty, the lane starts a frame with the first ``k``
   singles of the queue. ``k`` is the largest number up to
   ``min(4, queue length)`` for which the whole frame ends before the first
   symbol of the lane's next mark. When not even a frame of one single fits,
   the lane sends K28.5. When both lanes reach a boundary at the same bit,
   lane 0 takes its singles first. Every frame takes the oldest singles, so
   each lane carries its singles in time-stamp order.
3. Before a frame is formed, every queued single whose time stamp is more than
   ``FE_AGE`` bins older than the frame's first symbol is discarded. Such
   singles never reach the board and are counted by the model as front-end
   losses.
4. Marks are sent at their due symbol boundary as described above.
5. On a sync command (global or addressed to its sector) the front end loads
   its bin count with the command's value at the execution cycle and
   discards its queue. Its symbol phase is not changed.

Command stream
--------------

The board sends two LVDS pairs to the front ends, both driven by ODDR cells on
``out_clk``. The reference pair carries the 100 MHz reference (1 then 0 in
each cycle). The command pair carries one bit per ``out_clk`` cycle, both halves
of the ODDR equal. The line idles at 0.

A command frame is 49 bits, most significant first: a start bit 1, the opcode
(3 bits), the sector (4 bits), the value (32 bits) and a CRC-8 (polynomial
0x07, initial value 0) over a 0 bit followed by the 39 bits of opcode, sector
and value, taken as five bytes, then a stop bit 0. At least 16 idle cycles
separate frames.

======  ================  ===============================================
Opcode  Command           Value
======  ================  ===============================================
1       global sync       bin count loaded by every front end (0 at run start)
2       addressed sync    bin count loaded by the addressed sector only
======  ================  ===============================================

The execution cycle is 16 ``out_clk`` cycles after the cycle that carries the
last CRC bit. At the execution cycle the front end's bin count takes the
value, and it advances by 2 every reference cycle after that.

The board keeps its own bin count ``T_out`` in the ``out_clk`` domain, built
from triplicated registers. At run start it sends a global sync with value 0
and sets ``T_out`` to 0 at the execution cycle. An addressed sync carries the
value that ``T_out`` will hold at its execution cycle, so a front end brought
back by an addressed sync has exactly the time of the others. Only the
``out_clk`` counter times an addressed sync, never a value that crossed from
another clock domain.

At the execution cycle of a global sync, ``out_clk`` also sends a time-zero
pulse to both word-clock domains and to the engine.

Link receiver
-------------

Each lane goes through these states.

==========  ==============================================================
State       Meaning
==========  ==============================================================
TRAIN       the DELAYF tap is being chosen
ALIGN       the comma position is being found
WAIT_MARK   the lane decodes symbols and waits for a mark that passes
READY       the lane has passed a mark and forwards frames
==========  ==============================================================

Training scans 32 DELAYF settings (tap 0, 4, ..., 124). At each setting it
looks for commas and counts code and disparity errors over 320 word-clock
cycles, so a scan takes 10,240 word cycles (102.4 us). The tap chosen is the
middle of the longest run of settings that saw at least one comma and no error.
If no setting passes, the scan repeats. The lanes of one side scan together on
one shared setting counter, so a lane that enters TRAIN waits for the next scan
to start, at most 102.4 us. The lanes of a side are scored in turn in the
first 16 cycles of each setting. The trainer answers a lane two word cycles
after it reads the lane's flags, so a lane leaves the scan, and takes each
step towards its tap, two cycles after its turn. After the last setting a lane steps from tap
0 to the chosen tap by one setting every 16 word cycles, which takes at most
5.12 us. ALIGN requires four commas (K28.5 or K28.1) at the same bit position,
then the lane enters WAIT_MARK.

A lane leaves READY or WAIT_MARK for TRAIN on a code error, a disparity error
or a comma at a new bit position. It leaves READY for WAIT_MARK on a CRC error,
a malformed frame (a frame of other than 10, 16, 22 or 28 symbols, SOF inside
a frame, K28.1 inside a frame, a data symbol outside a frame) or a mark that
fails its check.

Mark check
~~~~~~~~~~

Each side keeps a bit counter ``A`` in its word-clock domain that is cleared by
the time-zero pulse and advances by 4 every word cycle. A triplicated counter
in the ``out_clk`` domain also starts at time zero and sends a beacon to both
sides every 1,024 cycles, with the beacon number held steady between beacons.
After a reset of its side, which stops the word clock, a side reloads ``A``
from the first beacon (beacon number times 4,096). The beacon and the
time-zero pulse cross on separate synchronizers of 2 or 3 word cycles, and the
phase of the word clock against ``out_clk`` can move between the global sync
and the reset, so the reloaded ``A`` can be one word cycle (4 bits) off the
count it would have reached. The lanes of the side re-anchor their ``L`` once
to absorb that step (below), so latencies written back by the host stay
valid. The beacon counter runs through ``out`` resets but is lost with the
system PLL or the board reset, and a side reset after that cannot restore
``A`` before the next global sync. The arrival bit of a mark is the value of
``A`` for the first bit of its K28.1 symbol. Each lane
has a latency ``L`` in bits and a valid flag. Each side has one check, which
serves its 16 lanes in turn, one lane a word cycle, so a mark waits up to 16
word cycles for it. A mark that completes before the check has answered the
previous mark of its lane fails.

* A mark whose CRC-8 fails, whose ``D`` is above 9, or whose held record fails
  its parity, fails.
* If ``L`` is not valid, a well-formed mark sets ``L = arrival - D - 2 * M *
  MARK_BINS`` and passes, provided calibration is enabled for the lane, the
  mark arrives at least 2 us (800 bits) after the latest sync to its sector was
  executed, and the result lies in -1,024 to 96. Otherwise it fails. The
  upper limit is the largest latency that the closing delay absorbs (see
  `Sizes and margins`_). The range is not centred on zero because the
  time-zero pulse can reach the side later than a short cable returns the
  first bits.
* If ``L`` is valid and the lane's re-anchor flag is clear, the error ``e =
  arrival - D - 2 * M * MARK_BINS - L`` must be -1, 0 or +1 bit, or the mark
  fails.
* If ``L`` is valid and the lane's re-anchor flag is set, the mark passes when
  ``e`` lies within 1 bit of -4, 0 or +4. ``L`` then becomes ``L + e - e0``,
  where ``e0`` is the remaining error of -1 to +1 bit, so ``L`` moves by the
  whole word cycle, and the flag clears. Any other error fails the mark and
  leaves the flag set. A reset of the side sets the flag of each of its lanes
  and a global sync clears it. A re-anchored ``L`` can lie up to 4 bits
  outside the calibration range, because only ``A`` moved, not the link.

``L`` becomes invalid at every global sync and at a reset of the side.
Calibration is enabled for every lane at a global sync and for the lanes of a
sector at an addressed sync to it. It is disabled again, while ``L`` is not
valid, by a code or disparity error or a comma at a new position, and by any
other error after the 2 us guard. A frame or mark error inside the guard, and
a mark that arrives inside the guard or meets a sync during its check, come
from traffic sent on the old time, so they leave calibration enabled and
request no sync. A lane whose ``L`` is not valid and whose calibration such an
error disabled requests an addressed sync to its sector (when ``AUTO_SYNC`` is
set), so that it can calibrate on the next mark. The guard of 2 us keeps a
mark sent before the sync, on the old time, from being taken for calibration.
To learn which syncs were executed, each side receives a pulse per sector from
the ``out_clk`` domain at the execution cycle of every sync.

The mark check relies on one property of the front end, which the link
protocol model assumes: a front end that loses its time (by a reset or a
power cycle) restarts its serializer, so its lanes show code errors before
any frame with the wrong time. A front end whose time changed while its lanes
kept running would be caught only at its next mark, up to 81.92 us later.
The re-anchor rests on the same property. A front end keeps its time through
a reset of a board side, and one that loses its time restarts its serializer
and comes back on a count unrelated to the board's, so an error of one word
cycle at the first mark after a side reset can only come from the reload of
``A``.

Subtracting ``D`` removes the symbol phase of the front end, so a front end
that is one bin (2 bits) or more off its time fails every mark except at a
re-anchor, while a correct front end passes every mark whatever its symbol
phase. The host can
read and write ``L`` (``LANE_LATENCY``), so a lane that missed the first mark
after a global sync can be given its latency.

Sector join and masking
~~~~~~~~~~~~~~~~~~~~~~~

A sector is joined after both lanes have passed the same mark number ``M``
with no error on either lane since then. Only the number of the latest pass is
kept, so a pass with another number starts the pair again. At the time-zero
pulse of a global sync every sector leaves the joined state and every lane in
READY returns to WAIT_MARK, so no frame sent before the sync is forwarded.
Frames that start after mark ``M`` on their lane are forwarded from then on.
A frame that completes on a lane that has passed ``M`` before the other
lane's pass of ``M`` reaches the sector waits in its buffer half. It is
forwarded in completion order when the sector joins on ``M``, and discarded
if an error, time zero, a pass with another number or a new pass of its own
lane comes first. If a second frame completes on the waiting lane, or a frame
completes while frames from before the masking are still being forwarded,
the waiting frames are discarded and the sector joins at the next mark that
both lanes pass. The two lanes of one sector must arrive within 100 ns of each
other (see `Sizes and margins`_).

The sector is masked as soon as either lane shows any error listed above. A
frame whose CRC check completed before the error was already forwarded and is
kept. Every frame that has not completed on either lane is discarded, and no
frame is forwarded until the sector joins again. A lost lane therefore masks
its whole sector and never lets half of a sector's singles through.

When a lane of a joined or joining sector fails a mark check on its time (not
on its CRC), the board sends an addressed sync to that sector, at most once
per mark period and only while ``AUTO_SYNC`` is set. A mark period of this
rule starts where the side's bit counter ``A`` modulo 32,768 is 16,384,
half-way between marks, so a mark failed on both lanes asks once. The sector
rejoins at the first mark after that which both lanes pass.

Singles of a joined sector enter the sector's crossing FIFO in the order in
which their frames complete, and within a frame in frame order. The receiver
replaces the spare bit 0 of each single with the number of its lane (0 or
1), so that the engine can keep the singles of each lane in their own time
order. The FIFO holds 514 singles, 512 in two PDPW16KD blocks and two in the
block output registers, each word protected by a (56, 48) SECDED code. A word
is decoded when the engine takes it from the FIFO and counted then, once, in
``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE``. An uncorrectable word goes on as
it was read. Words emptied by a flush or a reset are not counted, and
neither are the singles that arrive while the engine's reset keeps the FIFOs
closed. The eight sector FIFOs of a side enter and leave reset together
through one shared reset handshake.

Engine time base
----------------

The engine keeps the real-time slice number ``R`` (48 bits, triplicated) and
the cycle in the slice ``k`` (0 to 8). Inside the datapath a corrected single
is identified by its slice number modulo 65,536 and its bin modulo 8,192, which
is all that the bin address, the epoch, the closing test and the slice field
need, because ``20 * 2048`` is a multiple of 8,192. The time-zero pulse sets ``R = 0`` and
``k = 0``. The engine may lag the front ends' time by up to one slice, which
the closing delay absorbs.

The 16-bit coarse time of a single is extended to the absolute bin count
``T_abs`` nearest to ``20 R``, that is the value congruent to ``coarse`` modulo
65,536 in the range ``20R - 32768`` to ``20R + 32767``.

Crystal correction
------------------

Each sector has a 512-word correction table indexed by crystal, one 512x36 EBR
with 29 data bits and 7 SECDED check bits per word.

=======  =============  ===============================================
Bits     Field          Meaning
=======  =============  ===============================================
8:0      offset         time offset in fine steps, two's complement
18:9     energy_low     lowest accepted ``energy[11:2]``
28:19    energy_high    highest accepted ``energy[11:2]``
=======  =============  ===============================================

The table content after configuration is offset 0, energy_low 0 and
energy_high 1023 for every crystal. A reset does not change it.

For a single with extended coarse time ``T_abs`` and fine time ``f``, the
corrected time is ``t = T_abs * 128 + f + offset``. Its corrected bin is
``T = t >> 7`` and its corrected fine time is ``t & 127``. A single is
rejected by energy (counted in ``ENERGY_REJECTS``) unless
``energy_low <= energy[11:2] <= energy_high``. Its energy code is
``energy[11:6]``. The corrected single's slice is ``T div 20``.

A single whose slice ``n`` has already closed when it reaches the booking
stage (``R >= n + 1 + C``), or whose corrected time is negative, is dropped
and counted in ``LATE_SINGLES``. With the front-end rules above and lane
latencies that the mark check accepts, this never happens.

Bin store
---------

Each sector has a bin store of 1,024 bins of two slots. A bin belongs to the
absolute bin ``T`` that was last booked into it. Its index is ``x = T mod
1024`` and its epoch is ``(T >> 10) mod 8``. Even bins live in memory 0 (slot
0) and memory 1 (slot 1), odd bins in memory 2 (slot 0) and memory 3 (slot 1),
at address ``x >> 1``, so one read of each memory returns two neighbouring bins
with both slots. Each memory is one 512x36 block RAM in pseudo-dual-port mode
(PDPW16KD), with one 36-bit read port and one 36-bit write port.

A slot is a (36, 29) SECDED codeword with these data bits.

=======  ==========  ======================================
Bits     Field       Meaning
=======  ==========  ======================================
0        valid
3:1      epoch       epoch of the bin when booked
10:4     fine        corrected fine time
19:11    crystal
22:20    doi
28:23    energy      energy code
=======  ==========  ======================================

A slot is live for a read of absolute bin ``T`` when it is valid, decodes
without an uncorrectable error and its epoch equals ``(T >> 10) mod 8``. A
slot with an uncorrectable error is treated as empty and counted in
``ECC_UNCORRECTABLE``.

Booking
~~~~~~~

Booking a single into bin ``T`` reads the bin, takes its live slots, adds the
new single and sorts them by the key (fine, crystal, doi, energy), fine time
most significant. The two smallest are written back to slot 0 and slot 1 in
that order, with the epoch of ``T``. An unused slot is written as all-zero data
(valid clear). Slots of the previous wrap are dropped by the first booking of
the new wrap, which is safe because no search reaches that far back. If three singles competed, the largest is lost and counted in
``OVERFLOW_DROPS`` of the sector. The content of a bin therefore depends only
on the set of singles booked into it, never on their order.

Slot 1 counts as live for booking only while slot 0 is live. The two differ
only after an uncorrectable error in slot 0, and booking then takes the bin as
empty.

Port schedule
~~~~~~~~~~~~~

The four memories of a store share one read address per side (even or odd
memories) and one write address, and follow a fixed pattern of the 9 cycles
of every slice.

=====  ===============  ===============
Cycle  Read port        Write port
=====  ===============  ===============
0      sweep 0 read
1      search read
2      booking 0 read   sweep 0 write
3      search read
4      sweep 1 read     booking 0 write
5      search read
6      booking 1 read   sweep 1 write
7      search read
8      search read      booking 1 write
=====  ===============  ===============

Read data is available in the cycle after the read. Every read goes through
one SECDED corrector per memory and is registered, so a booking or sweep
writes two cycles after its read and a search gets its words two cycles after
its read. A store can book two singles in every slice, which is more than the
1.14 a slice that a sector's two lanes can carry.

A read of a word that the write port writes in the same cycle returns
undefined data. Every read is therefore compared with the write of its cycle
(address and side), and a side whose read met a write to its word is never
used and never counted in ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE``. The
pattern carries these rules.

- Bookings never overlap, so a booking read sees the previous booking write
  and bookings need no forwarding.
- A sweep write-back is cancelled for a side when a booking write was made in
  the cycle of its read to the same side and address. That read is
  undefined, and the booking write already holds the newer content, cleaned
  as the sweep would clean it. A booking that is not written cancels nothing.
- A sweep write-back is cancelled for a side when the booking read in the same
  cycle takes a single from the queue for the same side and address. The
  booking then reads the word unchanged and writes it two cycles later. If
  the booking is not written (its single is late, or fails its parity or
  address check), the store writes the word read by the booking in that
  write cycle instead, cleaned by the rule of the sweep visit, to the visit's
  address. The word therefore never misses a visit.
- A booking read always sees the previous sweep write, and uses only the side
  it books. Its read of the other side may be undefined and is neither used
  nor counted.
- Search reads meet a write only in cycle 8, and there only a booking write,
  which never reaches a bin that a search reads while the front ends follow
  their rules (see `Seed rule and search`_ and the delayed offset under
  `Sizes and margins`_). A search read that meets a write to the same side
  and address takes that side as empty.

Each read that is used counts every slot it decodes with an error, so a read
of four slots can count up to four. A search read does not write back, so a
slot with an error is counted by every read until the sweep or a booking
rewrites it.

A store ``p`` of 8 to 15 is read by two search lanes, which take turns over
the search cycles. The search cycles are numbered from the time-zero pulse,
lane ``(p - 8, p)`` takes the even-numbered and lane ``(p - 7, p)`` the
odd-numbered ones, so each gets five reads in every two slices. A store of 0
to 7 is read by one search lane, ``(p + 9 mod 16, p)``, in any search cycle.
A lane never reads in two cycles in a row, so that lane gets at most four
reads a slice.

Sweep and clearing
~~~~~~~~~~~~~~~~~~

The sweep visits two addresses of every store in every slice, in increasing
order, so a pass over the 512 addresses takes 256 slices (25.6 us, five store
wraps). For the bin ``x`` visited at slice ``R``, let ``T_c`` be the largest
absolute bin not above ``20R + 42`` with ``T_c mod 1024 = x``. The sweep keeps
valid slots whose epoch is that of ``T_c`` or one less (modulo 8), corrects
single-bit errors in them and clears every other slot. It never changes what a
search or a booking can see, because a search never reads a bin more than
1,024 bins behind the booking front.

No visit may be missed. A slot of bin ``B`` that is kept at the visit for
which ``T_c = B + 1024`` must be cleared at the next visit, at ``T_c = B +
6144``. If it survived to the visit after that (``T_c = B + 11264``), bin ``B
+ 8192`` would share its index and epoch and read it as live. This is why the
port schedule lets a booking replace a visit only with a write that cleans the
word the same way.

At run start a clearing sweep writes an empty slot to every address of every
store through the write port (512 cycles) while booking, the sweep and the
searches are held and all seed queues and crossing FIFOs are flushed. While
it runs, each store takes no single, clears the valid bits of its six pipeline
stages and empties its booking queue, so no single of the previous run is
booked after it. Slots left from a previous run carry
valid epochs, and the all-zero word is a valid codeword, so the clearing cannot
be skipped. An addressed sync never holds booking, clears a store or flushes a
queue.

Seed rule and search
--------------------

Every sector seeds its partner at ``+7`` (modulo 16), and sectors 0 to 7 also
seed their partner at ``+8``. This gives 24 sector pairs, each searched from
exactly one side. Stores 8 to 15 are read by two search lanes and stores 0 to
7 by one. A search lane is named ``(s, p)`` for seed sector ``s`` and partner
sector ``p``.

Matcher ``m`` (0 to 7) holds the three lanes ``(m, m + 7)``, ``(m, m + 8)`` and
``(m + 8, m + 15 mod 16)``.

Every accepted single (energy passed, not late) of sector ``s`` is a seed in
each lane of ``s``, whether or not it found room in its own bin. The seeds of
a sector are kept in two queues, one per link lane (bit 0 of the single), and
each queue is in time order because each link lane carries its singles in
time order. A seed of slice ``n`` becomes searchable when ``R >= n + 2 + C``,
when slice ``n + 1`` has closed. A search lane takes the head of the two
queues with the smaller corrected slice (link lane 0 on equal slices) once it
is searchable, so seeds are served in slice order and an old seed never waits
behind a young one. The two link lanes can deliver singles up to 16 slices
apart, because a single of a frame of four can be overtaken by a shorter
frame that the other lane starts up to 450 ns later. A single queue in
arrival order would therefore make seeds wait behind younger ones, and with
an earlier front-end rule it dropped 0.33 % of seeds at the peak rate.
A time offset can move a single by up to two bins, so the queue order can
differ from the corrected order by one slice, which the margin in
``W_MAX`` covers.

A seed times out at cycle 0 of slice ``R = n + 3 + C + W_MAX``. A lane may
still issue the seed's prompt read in that cycle, because the head's stale
flag is registered from the age of the cycle before. From cycle 1 of that
slice on, a lane that shows the seed and has not issued its prompt read pops
it at once and counts one drop in ``SEED_DROPS``. This happens in the first
cycle in which the lane shows the seed stale, which is cycle 1 or the cycle
after the head was loaded, whichever is later. A seed whose prompt read has
issued always gets its delayed read, in the lane's next search cycle with
room, so that read can fall in slice ``n + 3 + C + W_MAX``. Bursts that the
front-end rules allow can drop seeds, and the pairs then depend on cycle
timing (see `Sizes and margins`_). At the peak rate this stays far below the
loss budget.

Matcher ``m`` keeps the seeds of sectors ``m`` and ``m + 8`` in one memory of
two EBRs, with one queue of 62 seeds per sector and link lane and one front
register per queue. Each seed is a (64, 56) codeword with its slice kept
modulo 8,192. The two search lanes of a sector 0 to 7 take its seeds from one
shared head, which passes to the next seed once both lanes have searched or
dropped it. A seed that finds its queue full is dropped and counted in
``SEED_DROPS`` once for each lane of its sector. Both stores of a matcher
hand out seeds in the same slice cycles, and the seed of sector ``m + 8`` is
written one cycle after that of sector ``m``. A seed of sector ``m`` that
arrives in the write cycle of sector ``m + 8``, which only an upset in its
store can cause, is dropped and counted the same way.

Windows
~~~~~~~

A seed with corrected bin ``T`` and fine time ``f`` makes one prompt read and,
when ``DELAYED_ENABLE`` is set, one delayed read in its lane. The reference
bin is ``T_r = T`` for the prompt read and ``T_r = T - D`` for the delayed
read, where ``D`` is ``DELAYED_OFFSET`` in bins. The read covers bins
``T_r - 1`` and ``T_r`` when ``f < 64``, and ``T_r`` and ``T_r + 1`` otherwise.

A live partner slot in bin ``T_p`` with fine time ``f_p`` is a candidate
when all of these hold:

* ``|dt| <= W``, where ``dt = (T_p * 128 + f_p) - (T_r * 128 + f)`` and ``W``
  is ``PROMPT_WINDOW`` (0 to 64);
* ``ENERGY_SUM_LOW <= energy_seed + energy_partner <= ENERGY_SUM_HIGH``;
* bit ``(crystal_seed >> 6) * 8 + (crystal_partner >> 6)`` of the 64-bit
  ``MODULE_MASK`` is set.

Because ``W <= 64``, the two bins always hold every partner within the window.
The delayed window lies entirely before the seed, so its bins are closed when
the seed is searched.

Multiples
~~~~~~~~~

The candidates of one read form a cluster (at most four). The
``MULTIPLES_POLICY`` register decides what leaves.

======  ==========  ======================================================
Value   Policy      Output
======  ==========  ======================================================
0       keep all    every candidate, multiple flag set when there are two
                    or more
1       reject      the candidate only when it is alone, otherwise nothing
                    (the cluster is counted in ``CLUSTERS_REJECTED``)
2       best        the candidate with the smallest ``|dt|``, then the
                    smallest ``dt``, partner crystal and partner doi,
                    multiple flag set when there were two or more
======  ==========  ======================================================

Candidates equal in all four keys of the best policy give the same pair word,
so which of them is kept cannot be seen. Under the keep-all policy the
candidates of a cluster leave in the order of the memories that hold them
(memory 0 to 3), which is one case of the free order within a slice.

Cluster collection
~~~~~~~~~~~~~~~~~~

The 24 search lanes hand their clusters to one collector, which passes each
candidate to the prompt or the delayed resolver. The collector serves the lanes
that hold a cluster in round-robin order, starting after the lane it served
last, and stays on a lane until the candidate marked last, so a resolver sees
every cluster whole. It grants at most every other engine cycle, so a lane is
popped before it is looked at again, and it sends each lane its pop from a
register. It follows every lane's entry flag in a copy of its own, set when a
cluster waits and cleared by the pop of a candidate marked last, so the round
robin starts from its own registers. The entry copies, the grant and the pop are
voted control state, like the lanes' own flags, and the collector is cleared
with the lanes whenever the engine is not running. Which lane's cluster leaves
first is one case of the free order within a slice.

Output words
------------

The output stream is a sequence of 64-bit words. Bits 63:56 are the (64, 56)
SECDED check bits over bits 55:0. Bit 55 is 0 for a pair.

=======  ============  ===============================================
Bits     Field         Meaning
=======  ============  ===============================================
55       type          0
54:51    sector_a      seed sector
50:47    sector_b      partner sector
46:38    crystal_a
37:29    crystal_b
28:26    doi_a
25:23    doi_b
22:15    dt            two's complement, -64 to 64
14       delayed       1 for a delayed-window pair
13       multiple      cluster had two or more candidates
12:0     slice         seed's slice ``T div 20``, modulo 8192
=======  ============  ===============================================

A word with bit 55 set is a time mark or a status word, selected by bits
54:52.

=====  ===========  ==============================================================
Kind   Word         Bits 51:0
=====  ===========  ==============================================================
0      time mark    bits 47:0 hold the searchable slice, the multiple of 1,024
                    that it reached, starting with 0 in every run
1      status       bits 51:44 hold the status number, bits 31:0 the value
=====  ===========  ==============================================================

The event merge takes pairs from the prompt and the delayed resolver and emits
a time mark each time the searchable slice (``R - 2 - C``) reaches a multiple of
1,024. Each time mark is followed by the status words.

======  =========================================================
Number  Value
======  =========================================================
0       pairs dropped at the full pair FIFO since run start
1       late singles, all sectors
2       overflow drops, all sectors
3       seed drops
4       joined sectors (bit per sector)
5       clusters rejected
======  =========================================================

The order of pairs is free, and a pair can follow the time marks of later
slices. A pair belongs to the slice congruent to its slice field
modulo 8,192 within 4,096 slices of the last time mark. The testbench and the
model compare the pairs slice by slice as multisets.

The output side never stalls the engine. When the pair FIFO (512 words,
``engine_clk`` to ``sys_clk``) is full or closed by a reset, a pair is dropped
and counted in ``PAIR_FIFO_DROPS``.

List mode
---------

List-mode words leave in UDP datagrams to ``LIST_IP``/``LIST_PORT`` from UDP
port 5001. The payload is an 8-byte header followed by up to 182 words of 8
bytes, each most significant byte first.

=======  ======  ==================================================
Bytes    Field   Meaning
=======  ======  ==================================================
0-1      magic   0x4C4D
2-3      count   number of words, 1 to 182
4-7      frame   frame sequence number, from 0 after a ``sys_clk`` reset
=======  ======  ==================================================

A datagram is sent when it holds 182 words or 20 us after its first word.
Frames are Ethernet II with IPv4 (no options, TTL 64, no fragmentation) and
UDP with a zero checksum. The board answers ARP requests for ``LOCAL_IP``.
Received frames with a bad FCS, another destination or another protocol are
ignored.

The board honours IEEE 802.3 PAUSE frames (MAC control, EtherType 0x8808,
opcode 0x0001) sent to 01-80-C2-00-00-01 or to ``LOCAL_MAC``, so a link
partner can slow the list mode down. A PAUSE with a pause time of ``n``
quanta holds the start of new list-mode datagrams for ``n`` x 512 ns
(``n`` x 64 ``sys_clk`` cycles), counted from the cycle in which the frame
has been checked. PAUSE frames are checked as they arrive, apart from the
frames that wait for the parser, so the hold starts within 0.3 us of the
frame's end, well inside the 1,024 bit times that IEEE 802.3 (Annex 31B)
allows at 1000 Mb/s. A datagram already started is finished. ARP replies and
register answers are not paused, so you can still read the registers. A
new PAUSE replaces the time left, and a PAUSE of zero ends the pause at
once. While the datagrams wait, words collect in the list-mode buffers and
then in the burst buffer. Like every other frame, a PAUSE frame must be at
least 64 bytes long with a correct FCS.

SDRAM burst buffer
------------------

The burst buffer (``sdram_buffer``) sits in the ``sys_clk`` domain between the
pair FIFO and the list-mode framer. It holds every output word (pairs, time
marks and status words) in order, so bursts above the Ethernet rate park in
the SDRAM and drain when the port catches up. Words keep their (64, 56) check
bits on the whole path and are corrected at the framer, so the SDRAM needs no
code of its own.

A word passes through up to three stores in order: the staging FIFO (512
words in two PDPW16KD), the SDRAM ring of ``RING_WORDS`` words and the read
FIFO (512 words in two PDPW16KD). ``RING_WORDS`` is a parameter of
``sdram_buffer``, a power of two from 32 to 8,388,608. The image always uses
8,388,608, the whole memory. A testbench may build a smaller ring (4,096
words, for example) to reach capacity in a short case. The capacity of the
buffer is ``RING_WORDS + 1024`` words.

One occupancy count covers the three stores and the words of reads still on
their way from the SDRAM. A word goes straight to the framer only while this
count is zero and the framer takes it in the same cycle, so no word ever
overtakes another (design review row R4). The zero flag of the count is held
twice, once with the count for the output multiplexer and once beside the
FIFOs for their push and pop decisions, and both copies load the same next
value in every cycle. The read FIFO's reservation of room for words on their
way is held the same way, so a copy never lags its original by a cycle and
row R4 and row F6 hold for the decisions that read it. Every other word is
staged. Staged
words move to the read FIFO, one a cycle, while the ring is empty, no read
from it is in flight and the read FIFO has room. Otherwise they go to the
SDRAM in blocks of 16 words. A block is written once 16 words are staged and
either the ring already holds words or the read FIFO is full (counting the
words on their way). A block is read back once the read FIFO has room for
all 16 of its words. Fewer than 16 words left in staging behind a non-empty
ring wait until the ring has drained and then move straight to the read
FIFO, so the ring never holds a partial block.

The input is held (``pair_ready`` low) while the staging FIFO is full. This
is always the case at capacity. Below capacity the staging FIFO fills only
before the SDRAM is initialised, when the buffer holds at most 1,024 words,
or when words arrive faster than the SDRAM can take them for long enough to
fill it, which the rates of this specification never do (see `Sizes and
margins`_). While the input is held the pair FIFO fills and drops further
pairs at the engine side, where they are counted in ``PAIR_FIFO_DROPS``, so a
full buffer loses pairs but never reorders them.

A word occupies two consecutive 32-bit SDRAM words, bits 63:32 first. The ring
uses the memory in address order (column, then bank, then row), so word ``w``
of the ring lies in row ``w[22:10]``, bank ``w[9:8]`` and columns
``2 w[7:0]`` and ``2 w[7:0] + 1``. A smaller ring uses the lowest addresses.

SDRAM device
~~~~~~~~~~~~

The controller (``sdram_controller``) assumes a 64 MB, 32-bit SDR SDRAM of
four banks of 8,192 rows of 512 columns, run at the 125 MHz of ``sys_clk``
with CAS latency 3. The device figures below are assumed for such a part and
must be checked against the data sheet of the part fitted. The cycle counts
are those the controller uses (8 ns a cycle).

==============  ================  ======  ========================================
Parameter       Assumed figure    Cycles  Meaning
==============  ================  ======  ========================================
CL              3 cycles          3       READ to first data at the pins
tRCD            20 ns             3       ACTIVE to READ or WRITE, same bank
tRP             20 ns             3       PRECHARGE to ACTIVE, same bank
tRAS            42 ns to 100 us   6       ACTIVE to PRECHARGE, same bank
tRC             60 ns             8       ACTIVE to ACTIVE, same bank
tRRD            14 ns             2       ACTIVE to ACTIVE, other bank
tRFC            66 ns             9       AUTO REFRESH to any command
tWR             15 ns             2       last write data to PRECHARGE
tMRD            2 cycles          2       LOAD MODE REGISTER to any command
refresh         8,192 in 64 ms    936     AUTO REFRESH at least every 7.8125 us
power-up        100 us            25,000  stable clock and CKE high before the
                                          first command other than NOP
==============  ================  ======  ========================================

The controller waits 25,000 cycles (200 us), twice the assumed power-up
figure. During a ``sys_clk`` reset the pins deselect the SDRAM (``CS_n`` high)
with CKE high and DQM high. After the reset the controller sends NOP for
25,000 cycles, then PRECHARGE ALL, eight AUTO REFRESH commands 9 cycles
apart starting 3 cycles after it, and LOAD MODE REGISTER with 0x033 (burst
length 8, sequential, CAS latency 3) 75 cycles after it. No command follows
it for at least 2 cycles (tMRD). Until then words bypass the SDRAM through the
staging and read FIFOs only.

Transfers
~~~~~~~~~

The controller runs one transfer at a time in slots. A write or read slot
moves one block of 16 words (32 SDRAM words) as four BL8 bursts in one row.
The last burst carries auto precharge, so every bank is idle between slots
and no bank is interleaved. The block's column ``c`` is
``32 w[7:4]`` for the block's first word ``w``. Cycles are counted from the
ACTIVE command at the core's SDRAM ports (``coinc_core``), one cycle before
it reaches the pins (``doc/pins.rst``, "SDRAM I/O registers").

=========  ==========================================  ==========================================
Cycle      Write slot                                  Read slot
=========  ==========================================  ==========================================
0          ACTIVE (bank, row)                          ACTIVE (bank, row)
2          ``sdram_dq_oe`` rises
3          WRITE at column ``c``                       READ at column ``c``
11         WRITE at ``c + 8``                          READ at ``c + 8``
19         WRITE at ``c + 16``                         READ at ``c + 16``
27         WRITE with auto precharge at ``c + 24``     READ with auto precharge at ``c + 24``
3 to 34    data on ``sdram_dq_out``, one 32-bit word
           a cycle
35         ``sdram_dq_oe`` falls
9 to 40                                                data at ``sdram_dq_in``, one 32-bit word
                                                       a cycle
40         earliest ACTIVE of the next slot            earliest ACTIVE of the next slot
=========  ==========================================  ==========================================

A write's data words leave the core in the cycle of their WRITE and the seven
cycles after it. A read's data word ``j`` of a burst is at ``sdram_dq_in`` 6 +
``j`` cycles after its READ left the core, which is CAS latency 3 plus the
I/O registers (``doc/pins.rst``, "SDRAM I/O registers"). The slot length covers the worst of the
timing rules: after the last write word (cycle 34) tWR and tRP end at cycle
39, and the auto precharge of a read starts 8 cycles after its READ (cycle
35) and ends at cycle 38. DQM stays low outside the initialisation.

A refresh slot is one AUTO REFRESH, and the next command follows 9 cycles
later (tRFC). A refresh falls due every 936 cycles (7.49 us) and is issued at
the end of the slot in progress, ahead of any transfer, so two refreshes are
never more than 975 cycles (7.80 us) apart. When a read and a write are both
possible they take turns, otherwise the one that is possible runs.

Buffer registers
~~~~~~~~~~~~~~~~

``BUFFER_LEVEL`` reads the occupancy count in 64-bit words, from 0 to
``RING_WORDS + 1024``. ``BUFFER_PEAK`` holds the largest count since it was
last written or since the last ``sys_clk`` reset, and a write of any value
sets it to the count of the cycle that executes the write. ``BUFFER_STATUS``
bit 0 is set once the SDRAM is initialised and bit 1 while the input is held
because the staging FIFO is full. ``BUFFER_PARKED`` counts the words written
to the SDRAM since the last ``sys_clk`` reset, modulo 2^32. It advances by 16
when a write slot starts.

Rate counters
-------------

Every accepted single (energy window passed and not late, the singles counted
in ``SINGLES_ACCEPTED``) increments the counter of its sector and crystal, so
the 512 counters of a sector sum to its ``SINGLES_ACCEPTED``. The 8,192
counters live in one 512x36 block per sector, each word a (36, 29) SECDED
codeword of the same code as the bin stores.

=======  ======  ===================================================
Bits     Field   Meaning
=======  ======  ===================================================
27:0     count   singles since run start, saturating at 2^28 - 1
28       lost    the word was found uncorrectable since run start
=======  ======  ===================================================

A counter stops at 2^28 - 1, which a crystal that received every single of its
sector at the link limit of 11.4 million a second would reach after 23.5 s,
and a crystal at the average peak-rate share of 15,600 a second after 4.8
hours. The counters are cleared at run start, in the clearing state, and never
on read, so a read has no side effect and a repeated or retried read is
harmless. You get rates as differences between reads.

The clearing writes one word of every block per engine cycle, so it takes 512
cycles (5.7 us), and the run state stays in clearing until it is done. A single
whose seed leaves its store while the run state is clearing is not counted,
like the singles of ``SINGLES_ACCEPTED``. The start of the clearing drops every
operation in its first two cycles, scrub and host read included, and the one
in its write cycle writes before the first clearing write, one cycle later.
No read slot is given while the clearing runs, so the scrub holds its address
and never meets the clearing on the write port. A reset of the engine leaves the
words as they are, but the increment in flight at the reset (at most one a
sector) is lost.

Each increment, scrub and host read is a read-modify-write of the block. An
operation reads its word in cycle ``k``, corrects it and adds its increment in
cycle ``k + 2`` and writes it back at the end of cycle ``k + 3``, so only an
operation issued at least four cycles later reads the new word. The counter
forwards nothing. Instead every operation has fixed cycles in the slice.

=================  ==============================================
Cycle of slice     Operation
=================  ==============================================
3                  scrub or host read (the read slot)
4 and 8            increment
=================  ==============================================

A seed leaves its store only in cycles 4 and 8, two cycles after the store
pops it in the booking slot of cycle 2 or 6, so the increments of a block are
4 or 5 cycles apart and each reads the word that the one before wrote. The
read slot is the only cycle that serves a read as well. A read in cycle 3
sees the write of the increment of cycle 8 before it, which lands at the end
of cycle 2. An increment of the same word in cycle 4 reads the word before the
read writes it back, but it writes one cycle after the read, and its count is
the read's count plus one. A read in any other cycle would either miss the
write of an earlier increment or write its word back after a later increment
and undo it. The cycle in the slice is the engine's voted time base, and the
seed cycles follow from the stores' voted booking flags, so an upset moves
neither an increment nor a read into another cycle. Note that the time base
restarts at time zero, which comes only in the syncing state, when no single
is booked, and that two read slots are at least four cycles apart even across
the restart.

The scrub passes every word through the read-modify-write with an increment
of zero. It takes the read slot of every slice that no host read takes, one
address at a time, so it visits all 512 words in 512 slices (51.2 us) plus
one slice for each host read in that time. A host read waits for the next
read slot and takes it ahead of the scrub, and the scrub address holds until
the next slot.

Every operation writes its word back, so a word with an error is counted
once, by the first increment, scrub or read that finds it. An increment in
cycle 4 of the word read in cycle 3 decodes the same word as the read, so it
counts nothing. A single-bit error is corrected in the write-back and counted
in ``ECC_CORRECTED``. A word found uncorrectable is counted in
``ECC_UNCORRECTABLE`` and written back with a count of zero and ``lost`` set,
so the loss stays visible until the next run start. The increment of the
operation that found it is dropped with the rest of the count, and so is an
increment in cycle 4 that follows the read of that word.

A host read of ``RATE_COUNT`` returns bits 28:0 of the word with the error
corrected, and writes the word back like the scrub. It includes every single
counted in ``SINGLES_ACCEPTED`` up to the engine cycle that decodes the read.
Whether a single accepted in the 9 cycles after that is included is free. A
read decoded in the clearing state returns 0 without reading the block.

Register protocol
-----------------

Register requests arrive as UDP datagrams on port 5000 and are answered to
the sender's address and port. A request and its answer are 16 bytes.

=======  =========  ===================================================
Bytes    Field      Meaning
=======  =========  ===================================================
0-1      magic      0x5247
2-3      sequence   chosen by the host
4-5      boot       the board's boot number as the host last saw it
6        operation  request: 1 read, 2 write; answer: status
7        reserved   0
8-9      address    register address
10-11    reserved   0
12-15    data       write data, or the read or written value in the answer
=======  =========  ===================================================

========  ==============  ===============================================
Status    Name            Meaning
========  ==============  ===============================================
0         OK              executed
1         BUSY            not executed, and never executed later: the
                          target domain is in reset, has lost its lock or
                          holds a parked access, or the request failed its
                          parity check
2         STALE_BOOT      boot number differs, not executed
3         BAD_ADDRESS     no such register
4         BAD_VALUE       value out of range or write while running
5         BAD_REQUEST     bad magic or operation
6         DATA_LOST       executed, but the answer data failed its parity
                          check, so the data field is zero
7         UNKNOWN         may have been executed, and never executed after
                          the target domain's next reset: the target lost
                          its lock with the access in flight, or a table
                          or counter in the engine did not answer
========  ==============  ===============================================

The answer carries the current boot number. The boot number is 1 once the
reset that follows configuration has ended, and it increments at every reset
of the ``sys_clk`` domain, including the one caused by the board reset pin. No
reset returns it to 1, because a request retried across a reset with the old
number would then be executed twice. The
board keeps the sequence number and answer of the last executed request. A
request with that sequence number and the same content is answered from this
cache and not executed again. The cache is triplicated like the control
state. BUSY and STALE_BOOT answers are not cached, so a retry executes.
UNKNOWN is cached, so a retry with the same sequence number gets UNKNOWN
again and never a BUSY for an access that may have been made.

Outcome of an access
~~~~~~~~~~~~~~~~~~~~

A register access is executed at most once for each request that reaches the
board, and its answer says which happened. BUSY is given only where the
board knows that the access was not executed and can no longer be. Every
other answer of an executed access is cached, so a retry with the same
sequence number returns the recorded outcome and executes nothing.

An access for another domain is handed to that domain's crossing
(``register_bridge``) only while the crossing is active, holds no parked
access, and the domain's reset is not seen in ``sys_clk`` and its lock is.
Otherwise it is answered BUSY at once. A handed access ends in one of three
ways:

* The target answers. The target side of the crossing records an answer for
  every access it took: the port's answer, or BUSY when the port's reset
  dropped the access before it was executed, or when the target side found
  the domain in reset or the request word failing its parity.
* The crossing goes through a reset round. The target side enters the round
  only after it has answered every access it saw, so an access still without
  an answer at the end of the round was never taken, and it is answered BUSY.
* The target's PLL lock, synchronized to ``sys_clk`` (``CLOCK_STATUS``), stays
  low for 1,024 ``sys_clk`` cycles (8.2 us) with the access unanswered. The
  bridge then parks the access and answers UNKNOWN.

A target clock stops only together with the lock of its PLL. The lock loss
sets the domain's reset synchronizer at once, but the reset register behind
it takes the reset only at a clock edge, so the access can still be executed
in the first edge after the clock returns. From the second
edge the domain is in reset for at least three cycles, and the request toggle
reaches the target side within two edges, so the target side answers the
parked access in that reset. The parked access is therefore never executed
after the domain's reset.

The late answer of a parked access is absorbed in ``sys_clk``. Until that
answer or the end of a reset round arrives, the crossing refuses new accesses
BUSY at once, because the late answer would otherwise be taken as theirs.
While the lock is low, accesses to the domain are refused BUSY at once.
Accesses to the other domains are served throughout. A clock that stops
while its lock stays high is outside this rule, and an access to it waits
for the clock.

The bound of 1,024 cycles counts only cycles in which the lock is low. While
the clock runs, the domain's reset answers an access within a few target
cycles of the lock loss, so a running clock is parked only below about
250 kHz.

A port executes an access only in a cycle in which its reset is low, and it
raises its done flag in that cycle or the next, even when the reset comes in
between. The target side takes a reset cycle without the done flag as the
start of a drop, and the next cycle decides: done means executed, no done
means dropped. A table write of the engine is made one cycle before its done
flag, and a latency write of a link side one cycle before its answer flag,
so both keep their flag through the reset.

The answer word carries the status in three copies and the data with a
parity bit. The status is voted, so a single upset never changes it. An
executed access whose data fails its check is answered DATA_LOST with zero
data. Other answers carry no data, so their data check does not matter.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - Retry of a request answered OK, BAD_ADDRESS, BAD_VALUE, DATA_LOST or
       UNKNOWN
     - cached answer, not executed again
   * - Retry of a request answered BUSY or STALE_BOOT
     - executed as a new request
   * - Request while the owning domain is in reset or its crossing is in a reset round
     - BUSY at once, not executed
   * - Owning domain reset while the access is in the port
     - the port's answer if the port executed it before the reset, else BUSY, never both
   * - Target lock low for 8.2 us while the access is in flight
     - UNKNOWN, cached. The crossing refuses BUSY until the target side has
       answered the parked access. Other domains are served.
   * - Request while the owning domain's lock is low or its crossing holds a
       parked access
     - BUSY at once, not executed
   * - Correction table or rate counter without an answer after 63 engine
       cycles
     - UNKNOWN, cached. The access was made, and is never made later.
   * - Answer data fails its parity check
     - DATA_LOST, cached
   * - One status copy of the answer upset
     - outvoted, answered normally
   * - Request word fails its parity check at the target
     - BUSY, not executed
   * - ``sys`` reset while the access is in the port
     - no answer, the port may still execute it once, and the retry with the old boot number is answered STALE_BOOT

After a ``sys`` reset the outcome of the access that was in flight is unknown
to the host, which learns of the reset from STALE_BOOT. A retry with the new
boot number can then execute the access a second time.

After UNKNOWN you send the access again with a new sequence number once the
domain's lock bit in ``CLOCK_STATUS`` is set and the domain no longer answers
BUSY. This is safe for every register. A clock that stopped with its lock
left the domain reset, which returns every register that a write can change
to its reset value, except the correction tables. The engine's guard answers
UNKNOWN only for table accesses and rate counter reads. Writing a correction
word twice leaves the same word, and a read changes nothing. A write that was
made before the stop can therefore be made twice, with the domain's reset
between the two.

The engine gives up on a correction table or a rate counter that has not
answered within 63 engine cycles. Both take an access within a few cycles,
because the scrub blocks a table for one cycle at a time and a rate counter
reads in the fixed read slot, at most 12 cycles after the decode across a
restart of the slice counter, so the guard fires only after an upset of the
done flag of an access that was made. A table write is judged by the
parity check of the cycle in which it is made, one cycle before its done
flag, so an upset in the done cycle does not answer a made write BUSY.

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses, data is 32 bits. The domain column names
the clock domain that executes the access.

=============  ===================  ======  =======  ============================
Address        Name                 Access  Domain   Content
=============  ===================  ======  =======  ============================
0x0000         BOARD_ID             R       sys      0x43505231
0x0001         BOOT_NUMBER          R       sys      boot number
0x0002         CLOCK_STATUS         R       sys      lock bits: 0 engine, 1 left,
                                                     2 right, 3 sys
0x0003         SOFT_RESET           W       sys      bit 0 engine, 1 left, 2 right,
                                                     3 out, 4 rx (one pulse each)
0x0010         RUN_CONTROL          W       engine   1 start run, 2 stop run
0x0011         RUN_STATE            R       engine   0 idle, 1 clearing,
                                                     2 syncing, 3 running
0x0012         SECTOR_SYNC          W       out      sector 0 to 15, addressed sync
0x0013         AUTO_SYNC            RW      engine   bit 0, default 1
0x0014         SECTOR_JOINED        R       engine   bit per sector
0x0015         SLICE_NOW            R       engine   ``R``
0x0020         PROMPT_WINDOW        RW      engine   0 to 64, default 64
0x0021         DELAYED_OFFSET       RW      engine   4 to 120, default 40
0x0022         DELAYED_ENABLE       RW      engine   bit 0, default 1
0x0023         ENERGY_SUM           RW      engine   bits 6:0 low, 14:8 high,
                                                     low <= high, default 0 and 127
0x0024         MODULE_MASK_LOW      RW      engine   mask bits 31:0, default all ones
0x0025         MODULE_MASK_HIGH     RW      engine   mask bits 63:32, default all ones
0x0026         MULTIPLES_POLICY     RW      engine   0 to 2, default 0
0x0030         CORRECTION_ADDRESS   RW      engine   bits 12:9 sector, 8:0 crystal
0x0031         CORRECTION_DATA      RW      engine   correction word at that address
0x0040-0x005F  LANE_LATENCY         RW      left or  lane ``L``: bits 15:0 latency
                                            right    (two's complement, -1,024 to
                                                     96 when valid), bit 31 valid
0x0060-0x006F  SINGLES_ACCEPTED     R       engine   per sector
0x0070-0x007F  LATE_SINGLES         R       engine   per sector
0x0080-0x008F  OVERFLOW_DROPS       R       engine   per sector
0x0090-0x009F  ENERGY_REJECTS       R       engine   per sector
0x00A0         PAIRS_PROMPT         R       engine   pairs emitted
0x00A1         PAIRS_DELAYED        R       engine
0x00A2         PAIR_FIFO_DROPS      R       engine
0x00A3         SEED_DROPS           R       engine
0x00A4         CLUSTERS_REJECTED    R       engine
0x00A5         ECC_CORRECTED        R       engine   engine memories and sector
                                                     FIFOs
0x00A6         ECC_UNCORRECTABLE    R       engine
0x00B0-0x00CF  LANE_ERRORS          R       left or  errors per lane
                                            right
0x0100         LOCAL_MAC_HIGH       RW      sys      default 0x0200
0x0101         LOCAL_MAC_LOW        RW      sys      default 0x00000001
0x0102         LOCAL_IP             RW      sys      default 0xC0A8010A
0x0103         LIST_MAC_HIGH        RW      sys
0x0104         LIST_MAC_LOW         RW      sys
0x0105         LIST_IP              RW      sys
0x0106         LIST_PORT            RW      sys      default 5002
0x0107         LIST_ENABLE          RW      sys      bit 0, default 0
0x0108         LIST_ECC             R       sys      list-mode words sent: bits
                                                     15:0 corrected, 31:16
                                                     uncorrectable
0x0110         BUFFER_LEVEL         R       sys      words in the burst buffer
0x0111         BUFFER_PEAK          RW      sys      largest level since written
0x0112         BUFFER_STATUS        R       sys      bit 0 SDRAM ready, bit 1 full
0x0113         BUFFER_PARKED        R       sys      words written to the SDRAM
0x2000-0x3FFF  RATE_COUNT           R       engine   bits 12:9 sector, 8:0 crystal
=============  ===================  ======  =======  ============================

Configuration registers of the engine (0x0020 to 0x0026) can be written only
while the run state is idle. A write during a run, or of a value outside its
range, is answered BAD_VALUE and changes nothing. Counters are cleared at run
start and never on read. A correction word write is allowed at any time and
takes effect for singles corrected after it.

Control state and upsets
------------------------

Control state is every register whose upset can change more than one data
word: state machines, counters, pointers, the time bases (``R``, ``T_out``, the
side bit counters), configuration registers and reset synchronizers. Every
such register is a ``tmr_reg`` cell, three copies with one voter each, every
copy reloading its own voter's output, so a single upset is corrected on the
next clock. The copies of the central control sit in three separate blocks of
the die, and the copies of every other ``tmr_reg`` in three sets of column
stripes, so two copies are never closer than two tiles (``doc/pins.rst``,
"Floorplan").

The edge clock restart sequencer of each side is triplicated as well. Its
output registers (edge clock stop, gearbox reset and the side's lock) keep an
asynchronous reset, so a lock loss or the board reset stops the edge clock and
drops the lock at once, without a sequencer clock edge. Each is three copies
read by one voter, like a ``tmr_reg`` whose enable is tied high. The step,
count and request registers and the synchronizers are library cells
(``doc/pins.rst``, "Edge clocks and the restart sequence").

Lane latencies, the training scan record of each lane, the number of the
latest mark pass of each sector and the ``LANE_ERRORS`` counts are kept in
``tmr_lutram`` memories, three LUT RAMs
with one copy each, so the copies share no cell and can be placed apart like
those of a ``tmr_reg``. Every read votes the copies, and every word is written
back voted at least every 16 word cycles, so a single upset is outvoted on
every read and repaired within 16 word cycles. The lane latencies and the
pass numbers are written through a registered stage, with one stage for each
copy, and a read of the word in the stage returns the staged word, so these
memories read as if written at once. An upset in a stage reaches one copy
only. The parser state of the two
lanes of a sector is held in two ``tmr_reg`` cells that swap every cycle.
Errors gathered for a lane between two visits of its counter are held in plain
registers for at most 16 cycles, because an upset there changes one count. A
host read of a count waits for its lane's visit with the lane in a ``tmr_reg``,
so an upset cannot answer with another lane's count. The LED counters and the
receive MAC's report of a discarded frame steer no data and are plain
registers.

The mark record of a lane (``M``, the four bits of ``D``, the late flag and the
symbol end in the parser, the wait stamp and the guard in the lane) waits up
to 16 word cycles for the shared mark check. The wait stamp is the number of
cycles beyond the first that the mark will wait for the check, which the lane
knows because the check serves lane ``l`` when bits 5:2 of ``A`` equal ``l``.
The record is kept with two parity bits, which
the check tests when it takes the mark. A record that fails its parity fails
the mark like a CRC-8 error, so it neither calibrates ``L`` nor requests a
sync on its time. The discard of the cycle before is a ``tmr_reg``. The three
stages of the check, its result stage and the sync requests it sends are
``tmr_reg`` cells as well, because an upset there could calibrate a wrong
``L``, pass a mark on another lane or leave a lane waiting for an answer.

A register access is a data word in flight. The bridge copies the request
word and its parity, when the access starts, into registers that no reset
clears. A target takes an access only if this copy matches its parity, and the
crossing answers BUSY for a copy that fails. A
target that holds the request while it waits copies it, takes a parity bit of
the copy and checks it again in the cycle the write is made. A write that
fails this check is not made, and the access is answered BUSY. The answer word is held
in the target domain with the status in three copies and the data with a
parity bit, and checked in the ``sys_clk`` domain. The status is voted, and
an OK answer whose data fails its check is answered DATA_LOST. The replay
cache of the register protocol is a ``tmr_reg``, and so are the bridge's
count of cycles with the target's lock low and its parked flags. The link sides take a parity bit over a held latency request
(write flag, lane and value) when they capture it and check it at the lane's
turn, and a request that fails is not written and is answered BUSY.
The engine takes a parity bit over the address of the request it captures. An
access whose address fails this check in the decode cycle, or in any cycle
while a counter read waits for its counter, is answered BUSY, so an upset
cannot return another counter's value.

Data state is protected by SECDED: bin-store slots, correction words, crossing
FIFO words, seed words, pair words and the event counter words. The counter
words live in a SECDED memory that is rewritten every 128 engine cycles
(1.42 us), and events not yet added are held in triplicated counters. The
events reach the bank through two triplicated register stages, one where they
arrive and one for their sums, so each is counted two cycles after it occurs. The
status word copies and the sums of the late and overflow counters that feed
them are plain registers renewed every round of the counter bank, because an
upset there changes one status word. The correction tables are scrubbed by
one read per 16 engine cycles, so every word is checked every 8,192 cycles
(91 us), far inside the 10 ms bound. A scrub write-back is cancelled when a host write
reached the same word between the scrub's read and its write. Bin stores are
scrubbed by the sweep every 25.6 us. FIFO and seed words are corrected on
every read. List-mode words are corrected as they are sent, and the
corrections are counted in ``LIST_ECC``.

The frame buffer of a sector (LUT RAM) holds each single as a (56, 48)
codeword. The check bits are summed over the bytes of the single as they
arrive and written with its last byte, and bit 0, the spare bit of the
single, carries the lane. The codeword goes unchanged into the sector FIFO and
is corrected when the engine takes it, so an upset of the buffer or of the
running sum is corrected there and counted in ``ECC_CORRECTED``.

The fields of a single that only pass through the correction pipeline of a
store (energy code, depth, crystal and lane for five cycles, then the bin and
fine time for two) wait in plain delay lines, each with a parity bit computed
from the same input that the first stage of the line takes and registered on
the same edge. The parity bit of a queue entry is formed from those two
bits and the parity of the fields computed in stage 5 (slice and negative
flag), so an upset in a line fails the parity test of the booking registers.
The single is then neither booked nor handed out as a seed, and it is counted
in ``ECC_UNCORRECTABLE``. An upset of stage 5 in the cycle after the entry is
written reaches only the copy in the queue, which then fails its test and is
not read. The epochs and the lower-bin parity of a search read
wait for its two cycles in a ``tmr_delay`` cell, three delay chains without
feedback voted at the last stage, so an upset there is outvoted. The valid bits of the six pipeline stages, the
table and energy tests of stage 3, the read flags of a search, the seed flag
and the merge sides of a booking are ``tmr_reg`` cells, because a flipped one
books a stale or rejected single, hands out a seed twice, hides a live slot or
writes a bin back empty.

Some data is still held without a code for one to four cycles between two
protected stores: the computed fields of a store's correction pipeline (coarse
time, energy, distance, fine sum and carry, quotient), the corrected words of
the four store blocks in their read register, the seeds held in the search
lanes and the singles and pairs in the register slices between units. An upset
there changes one single, the pairs of one seed or one search answer, with
the exception of the time stamp of a single described below. The
valid flags of the register slices are triplicated, because a flipped flag
would insert a stale word.

A single in the booking queue (LUT RAM) and in the booking registers carries
one parity bit over its slice, bin, late sign, link lane and fields, taken
when it enters the queue. The queue holds every single twice, as its entry
and as a copy in the upper half of the same 16-word LUT RAM cells. The copy
is written in the cycle after the entry, to the same slot, from the stage 5
fields and from a register of the slice, late sign and parity that stage 5
computed. Stage 5 loads only with a single, so it still holds the single in
that cycle. This needs a free write cycle after every entry, so a store takes
at most one single every two cycles, which the register slice in front of it
already ensures.

The head of the queue is read from the copy that a flag chooses, and the
parity of the word read is tested in every cycle. The flag turns to the
copy when the entry fails and returns to the entry for the next head. A
booking takes the booking address and the placement fields from the head in
slice cycle 1 or 5 and the rest of the single in the pop, cycle 2 or 6. It
goes ahead only when the word read passed its test in both cycles, or when
the copy was already read in cycle 1 or 5. Otherwise an upset landed in one of
the two cycles, after the test that chose the word, and the pop is made again
in the next booking slot from the copy. This holds for every upset of an
entry that is written in the cycle before cycle 1 or 5 and popped two cycles
later. The booking read of the first pop is still made and its sweep visit is
paid, but the single is neither written nor handed out, and nothing is
counted. The two test results are registered, and the read pointer steps back
in the cycle after the pop, in which the single still counts as queued for
the ready of the store.

One upset of a queue word, in the entry or in its copy, therefore never loses
or changes a single. An upset ahead of cycle 1 or 5 leaves its timing
unchanged, and an upset in those two cycles delays the single and those
behind it by one booking slot (four or five cycles). A pop made again from
cycle 6 falls in the next slice, so a single whose slice closes at that step
is counted in ``LATE_SINGLES`` instead of being booked. Two upsets in one
entry, one in each word, can drop the single, which is then counted once in
``ECC_UNCORRECTABLE``.

The store tests the parity bit in the booking registers in the booking write,
in the seed it hands out and in the cycle that the seed buffer writes a seed
of sector ``m + 8``. A single that fails the test is neither written to its
bin nor handed out as a seed (or not written to the seed memory), and it is
counted once in ``ECC_UNCORRECTABLE``. The booking write also requires that
the address and side held for the booking read still agree with the booking
registers, and a booking that fails this is not written and is counted the
same way. Its late flag, which is derived at the pop, is a ``tmr_reg``. One
upset in the booking registers therefore costs at most one single and never
enters a memory as a valid word. The choice of the copy is a ``tmr_reg``,
because a flipped choice could read a copy that is not yet written. The flags
that record the two tests and the copy read in cycle 1 or 5 are plain
registers, because a flipped flag can only make the pop be made again, which
delays the single by one booking slot, or pass a word that a second upset
changed.

The slice of a single is formed apart from its bin, from the distance to
``20 R`` and its quotient by 20, and those fields are plain. An upset there
can give a single a slice far ahead under a good parity bit, and its seed
would then hold the seed queue of its link lane until that slice is
searchable. The store therefore also tests each single when it takes it from
the booking queue, together with the late test:

* its bin must lie in its slice, that is ``bin - 20 * slice`` modulo 8,192
  must lie in 0 to 19 (a bin is kept modulo 8,192 and a slice modulo
  65,536, and ``20 * 2048`` is a multiple of 8,192), and
* its slice must be at most ``R + 2``, that is ``R - C - 1 - slice`` modulo
  65,536, taken as signed, must not be below ``-(C + 3)``.

A single that fails is neither written to its bin nor handed out as a seed,
and it is counted once in ``ECC_UNCORRECTABLE``, like a single that fails
its parity test. A single that fails and is also late by its slice is
counted in ``LATE_SINGLES`` instead, as a late single with a failed parity
test is. No legal single fails. Its bin and slice come from one corrected
time ``T``, so ``bin - 20 * slice`` is ``T mod 20``. It reaches its store at
least ``FE_DELAY`` (two slices) after its time stamp, and the engine lags the
front ends by at most one slice, so its time stamp is below ``20 R`` when it
enters the store. The offset adds at most two bins, so its slice is at most
``R``, two slices inside the limit, which is also the booking front assumed
under `Sizes and margins`_.

Every single upset in the distance, the division or the quotient, or in the
coarse time after it has split into bin and distance, either fails the test
or makes the single late, unless it leaves the slice unchanged or moves the
bin by less than 20 inside its slice. The test cannot see an upset that moves
the whole time stamp, in the register slice before the store or in the first
stage of its pipeline, because bin and slice then still agree. Such a single
passes when it lands at most two slices ahead of ``R``. It is booked and
seeded at the wrong time, and a seed moved later waits at the head of its
queue for up to ``C + 2`` slices beyond its own slice, during which the seeds
behind it can pass ``W_MAX`` and be dropped. A bin moved inside its slice, a
flipped carry of the fine sum and a flipped raw fine time (stages 1 to 3,
before the offset is added) leave one single a few steps off. A flipped
corrected fine time waits in the bin line, so the single is dropped and
counted.

In the rate counters the clearing state and address, the scrub address, the
pending host read flags (one for the scrub and one in each counter) and the
valid bits of the read-modify-write pipeline are ``tmr_reg`` cells. The word
address of each pipeline stage carries a parity bit taken when the block is
read. An address that fails it is not written, so an upset there costs at
most the increment of one crystal. The counts in the pipeline are plain
registers, because an upset there changes one count. The flag that marks an
increment after a read of its word is plain as well, and an upset of it
counts one error twice or not at all. The engine takes a
parity bit over the request address when a request arrives. A rate counter
read is answered OK only when that address still passes its check and the
counter's own pipeline address equals the crystal asked, so an upset never
returns another counter's value as valid. It is answered BUSY otherwise. The
count of the answer waits one cycle in the counter and one in the engine
without a check, like every engine answer, so an upset there can return a
wrong count for the crystal asked.

The seed fronts and heads, which hold a seed until it is searched, carry a
parity bit over the seed. A front carries a second one over its slice and
error flag, which is checked in every cycle because the front order and the
searchable test read them. A seed that fails its check is handled like a seed
word that fails its SECDED check: it goes to the head first, its search lanes
drop it at once, and it is counted once in ``ECC_UNCORRECTABLE``. One upset
in these registers therefore costs at most one seed.

Resets
------

Each clock domain can be reset alone, by its PLL losing lock or by
``SOFT_RESET``. Every crossing puts both of its sides into reset together and
releases them together, and no port accepts a transfer while the logic behind
it is in reset.

A crossing closes the side that is not reset only in a reset round, which
needs both clocks. A lost lock can stop the reading clock of a FIFO while its
writer runs on, so the writing side also takes the reset source of the
reading domain (the board pin, the PLL lock and a held soft reset) through a
synchronizer in its own clock and closes within two of its cycles, without
the reading clock. It stays closed until both resets have been released and
the round has ended.

================  ===========  ==============================================
FIFO              Writer       Closed by
================  ===========  ==============================================
pair FIFO         engine       the ``sys`` reset source in ``engine_clk``
sector FIFOs      word side    the engine reset source in the side's word
                               clock
receive FIFO and  ``rx``       the ``rx`` reset, which the ``sys`` reset
PAUSE crossing                 source also asserts
================  ===========  ==============================================

The other crossings are safe with a stopped reading clock. A ``cdc_pulse``
(time zero, beacon, sync execution and sync request) carries events that the
reset of the destination makes void, and no source waits for its ready. The
levels of ``cdc_sync_bits`` carry no transfer. The register bridge hands a
request only to a domain whose reset and lock it sees in ``sys_clk`` (see
`Register protocol`_), and an answer that is left in a ``sys`` reset is lost
with the request, which the host retries under the new boot number. The
SDRAM and the burst buffer run on ``sys_clk`` alone.

A domain reset leaves its synchronizer through one triplicated register for
each group of loads (each engine unit, each link side, the pair FIFO, the
network block), so no reset route spans the die within a cycle. Every load of
a domain passes exactly one such register, so the whole domain still leaves
reset in one cycle.

The singles pass a valid-ready register slice between each link side and its
store, and the pairs one between the pair FIFO and the network block, because
a store can lie across the die from its link side. The slice of a single is
cleared with the crossing FIFOs at run start. Each slice adds one engine or
``sys_clk`` cycle to the path. The slice of a single takes a word only while it
is empty, so it passes at most one single every two engine cycles (4.5 in a
slice of 9 cycles). A sector's link delivers at most about 1.14 singles a slice,
energy rejects included, and a store books two, so the slice never limits the
rate, and a burst of eight singles still leaves it before their booking
slots. The latency of the receiver, crossing FIFO and correction against the
200 ns allowed under `Sizes and margins`_ is not measured, but every testbench
case still sees ``LATE_SINGLES`` stay zero.

=============  ===============================================================
Domain         Effect of a reset of this domain alone
=============  ===============================================================
engine         run state to idle, seeds, booking queues, the pair FIFO and the
               sector FIFOs (both sides of each) are emptied, counters cleared.
               Bin stores, correction tables and rate counters keep their
               content. Register accesses to the engine are answered BUSY
               until it is out of reset.
word side      lanes of that side return to TRAIN, their ``L`` become invalid
               and the side's sector FIFOs (both sides) are emptied. A single
               already in the register slice behind a FIFO is kept and booked.
               The side's sectors stay masked until a global sync or until the
               host writes ``L``.
out            command frames in progress are abandoned and ``T_out`` becomes
               invalid until the next global sync, so addressed syncs are
               refused (BAD_VALUE). The reference output does not stop.
sys            boot number increments, list-mode frame sequence restarts at 0,
               the replay cache is emptied, the pair FIFO (both sides) and the
               register slice behind it are emptied and their words counted
               as dropped, and so are the words that the closed pair FIFO
               refuses. The burst buffer is emptied without counting and the
               SDRAM is initialised again. The ``rx`` domain is held in reset
               with ``sys``.
rx             the receive path and its FIFO to ``sys_clk`` (both sides) are
               emptied. A request in flight is lost, and the host retries.
=============  ===============================================================

A reset whose clock has stopped reaches the writing side of each of its
FIFOs at once, but their reading sides only once the clock runs again, so the
reading side of a FIFO still delivers the words written before the stop.

SECDED code
-----------

All codes are Hsiao codes with ``k`` data bits and ``r`` check bits. Data
column ``j`` of the parity-check matrix is the ``j``-th ``r``-bit vector of
weight exactly three in increasing numerical order. Check bit ``i`` is the
XOR of the data bits whose column has bit ``i`` set. The codeword is the check
bits above the data bits. A zero syndrome is clean, a syndrome equal to a data
column corrects that data bit, a syndrome of weight one is a check-bit error
and any other syndrome is uncorrectable. The sizes used are (36, 29), (56, 48)
and (64, 56).

The bin stores and the correction tables decode the (36, 29) code by the
weight of the syndrome, because every column has odd weight. A syndrome of
odd weight counts as a corrected error. A check bit is flipped when the
syndrome equals its column, and a data bit when the syndrome has all three
bits of its column set. A syndrome of even weight other than zero is
uncorrectable. This agrees with the rule above for every single and double
error. An uncorrectable syndrome, or one of weight five or seven, which takes
three or more errors, can flip further data bits, and such a word is wrong
under either rule.

Sizes and margins
-----------------

Lane load. A frame of four singles is 28 symbols (700 ns) for 24 bytes of
singles, so a lane carries at most 5.71 million singles a second and a sector
11.4 million, which is 1.14 singles a slice. A frame of one single takes 10
symbols, so at 4 million singles a second a lane would be fully busy with
single-single frames. Under load the sector's queue grows and frames fill.
Both lanes take their frames from the one queue, so a backlog leaves in
frames of four on both lanes. At 8 million singles a second per sector the
lanes settle at about 84 % busy (``runs/model-front-end-loss.md``). Marks take
5 symbols of every 32,768 bits. Both lanes of a front end share one symbol
phase, so they stop for each mark together, and before the mark each sends
the largest frame that still fits, which leaves it idle for at most 9
symbols. In that run the front-end age limit discards 0.006 % of the
singles and 0.013 % of the true pairs, which the peak-rate run reports
separately from the processor's losses.

Closing delay. A single's frame starts within ``FE_AGE`` (1.35 us) of its
time, which includes the ``FE_DELAY`` (200 ns) before it enters the queue.
Its frame takes at most 700 ns, the receiver, crossing FIFO and correction up
to 200 ns, and a burst of eight singles that complete together on both lanes
waits up to four slices (400 ns) for booking. The engine lags the front ends
by at most one slice, and a negative time offset moves a single up to two
bins (10 ns) towards its slice's closing. This is 2.76 us on a link without
latency.

The link adds its latency to this. The front ends' time lags ``T_out`` by
the command path, and their frames reach the pins one serializer and lane
path later. The mark check measures the sum of the two as ``L``, less the
time that the time-zero pulse takes to reach the side, because ``A`` starts
there. ``R`` starts where the same pulse reaches the engine. Both crossings
take one ``out_clk`` cycle and two to three cycles of their own clock (30 to
45 ns), so ``R`` and ``A`` start within 15 ns of each other, which the
slice of engine lag above covers. A negative ``L`` adds nothing beyond that
slice. A single therefore reaches booking at most 2.76 us plus the positive
part of ``L`` (2.5 ns a bit) after its slice ends. ``C = 30`` slices (3 us)
absorbs an ``L`` of up to 96 bits (240 ns), so the mark check calibrates no
latency above 96 bits and a host write refuses a valid one. Each slice of
``C`` costs 20 bins of ``D_MAX`` (see the delayed offset below), which is
120 bins with ``C = 30`` and has no margin left, so a longer link cannot be
absorbed without lowering ``D_MAX``.

Seed wait. A seed needs two reads with the delayed window enabled and one
without. A lane of a store 8 to 15 gets five reads in every two slices, so it
serves 1.25 seeds a slice with the delayed window and 2.5 without. The lane of
a store 0 to 7 gets four reads a slice, two seeds. The seed buffer may hand a
head a new seed every four engine cycles, 2.25 seeds a slice, so the reads
set the pace. The head of a sector 0 to 7 passes on when both its lanes are
done with the seed. Lane ``(m, m + 8)`` reads on the first turn of its store
and lane ``(m, m + 7)`` on the second, so their reads interleave and the pair
also serves about 1.25 seeds a slice.

The singles of one sector whose time stamps fall in ``j`` consecutive slices
must all be sent within ``j + 15.5`` slices, which bounds them to ``1.14 (j +
15.5)``. A lane takes them within ``j + W`` slices when ``1.25 (j + W) >= 1.14
(j + 15.5)``, that is for every ``j >= 1`` when ``W >= 14.1``. ``W_MAX = 10`` does
not meet this, so the front-end rules allow bursts that drop seeds, for
example 15 singles of one sector stamped within one slice. ``W_MAX`` cannot
grow without lowering ``D_MAX`` (with ``W_MAX = 13`` the delayed offset below
would allow at most 60 bins), and the read port leaves five search reads a
slice. ``W_MAX`` therefore stays 10, and the loss is taken from the peak-rate
model run, which follows the seed service cycle by cycle. At 8 million
singles a second per sector over 0.5 s, with the front-end rules and the
seed timeout of this specification, 23 searches of seeds were dropped among
64.0 million singles and no true pair was lost to a seed drop (95 % upper
bound 0.0006 %). The longest wait was 11 slices, which is a prompt read
issued in cycle 0 of the timeout slice (``runs/model-peak-rate.md``). No
margin for the read pipeline is left at that rate.

Seed queues. A link lane carries at most 0.57 singles a slice. A seed of slice
``n`` is queued no earlier than slice ``n`` and leaves by slice ``n + 2 + C +
W_MAX = n + 42``, so a queue holds seeds of at most 42 consecutive slices.
Their singles are sent within ``42 + 15.5 = 57.5`` slices, so a queue holds at
most ``0.57 * 57.5``, about 33 seeds, against its 62. The coarse time is
extended to within 32,768 bins of ``20 R`` and the offset moves a single by at
most two bins, so a seed lies at most 1,639 slices ahead of ``R``. The age of
a queued seed against the searchable slice therefore stays inside -2,048 to
2,047, and its slice is kept modulo 8,192.

Delayed offset. A seed of slice ``n`` issues its prompt read at the latest in
cycle 0 of slice ``n + 3 + C + W_MAX`` (see `Seed rule and search`_), and its
delayed read follows in the lane's next search cycle. A lane of a store 8 to
15 reads again within that slice, and so does the lane of a store 0 to 7, so
the delayed read is made at the latest at slice ``R = n + 3 + C + W_MAX = n +
43``, provided that the lane has room for it there. The booking front is then
at most bin ``20 (R + 2) + 2 = 20n + 902``. The oldest bin the read needs is
``20n - D - 1``, which is still in the store while ``20n - D - 1 + 1024`` lies
above the booking front, that is while ``1023 - D > 902``, so ``D <= 120``.
``D_MAX = 120`` meets this exactly and leaves no margin. The 20 bins of
margin that a last read at slice ``n + 2 + C + W_MAX`` would leave (``D <=
140``) are taken by the delayed read of a seed whose prompt read issues late
in slice ``n + 2 + C + W_MAX`` or in cycle 0 of the next one. If the lane had
no room for the delayed read until the next slice, which the rules above do
not bound, the read would need ``D <= 100``. The testbench case
``dmax_limit`` places a delayed read at ``D_MAX`` in the last slice of a
seed's wait, in a lane that has room for it.

Epoch aliasing. A slot's epoch repeats after eight wraps (40.96 us). The sweep
visits every bin every five wraps (25.6 us) and clears every slot more than one
wrap old, so no slot lives to see its epoch again.

Store load. The read port of a store is busy in every cycle and its write
port in 4 of 9. At 8 million singles a second per sector the busiest stores
(8 to 15) see 3.2 search reads a slice out of their 5.

EBR count. Every unit of the requirements is counted below, built or not.
The sector FIFOs take two blocks a sector, because a 56-bit word needs two
36-bit blocks, and the seed memories, which the requirements do not list,
take two a matcher. The pair FIFO stands in the multiples resolver and event
merge row.

====================================  ==============  ======
Unit                                  Requirements    Image
====================================  ==============  ======
Link receiver (sector FIFOs)          16              32
Crystal correction tables             16              16
Bin stores (4 blocks a store)         64              64
Seed memories (matchers)              0               16
Multiples resolver, event merge       8               2
Counter bank                          0               2
Per-crystal rate counters             16              16
SDRAM burst buffer                    4               4
Ethernet (receive FIFO, list mode)    4               3
Total                                 128             155
====================================  ==============  ======

The image therefore needs 155 of the device's 208 blocks, which leaves 53
free.

Multipliers. Each sector store divides its slice count by 5 as a multiply by
52,429 and a shift by 18 in one MULT18X18D, exact for every value below 2^15.
The booking head test multiplies the head's slice by 5 to compare it with
its bin, and synthesis maps that product to a second MULT18X18D, which
spares the logic cells of an adder. The image therefore uses 32 of the 156
multipliers.

Counter bank. The bank visits one counter every engine cycle in a fixed
round of 128 cycles. The accepted, late and overflow counters of each sector
are visited twice a round, 64 cycles apart, and the energy-reject counters and
the totals once. A sector books at most two singles a slice (booking reads
in cycles 2 and 6, booking events and seeds in cycles 4 and 8),
so it raises at most 15 booking events in 64 engine cycles, which its 4-bit
pending counters hold. It receives at most eight singles per 63 cycles plus a
short backlog, which is well under the 63 energy rejects in 128 cycles that a
6-bit pending counter holds. The counts are exact only while a sector rejects
at most 63 singles in a round. Every total is visited once in 128 engine
cycles, and its pending counter must hold the events of one round.

======================  ====================  ===============  ============
Total                   Events a cycle        Events a round   Pending bits
======================  ====================  ===============  ============
``PAIRS_PROMPT``        1                     128              8
``PAIRS_DELAYED``       1                     128              8
``PAIR_FIFO_DROPS``     1, and 32 after a     643              10
                        ``sys`` reset
``SEED_DROPS``          48                    6,144            13
``CLUSTERS_REJECTED``   2                     256              9
``ECC_CORRECTED``       53                    6,784            13
``ECC_UNCORRECTABLE``   53                    6,784            13
======================  ====================  ===============  ============

A ``sys`` reset discards up to 515 pair words (512 in the FIFO, one in its
output register and two in the register slice behind it). Their count reaches
the engine when the FIFO's write side clears and passes to the bank at most 32
a cycle, on top of the refused words. A round that an engine reset joins
counts none, because the engine reset clears the counters.

A seed drop is counted once per search lane (24 lanes) and once per lane of
its sector for a full queue (16 sectors, of which 0 to 7 count twice). The
ECC totals are bounded by the 53 event inputs of the bank, which are the 16
stores, the 8 seed buffers, 8 inputs tied to zero, the 4 correctors of the
sector FIFOs (one for every four sectors), the 16 rate counter blocks and the
counter memory. Each input carries at most one event a cycle.

A store counts every slot with an error that a used read decodes, up to
four from one bin-store read and one from its correction table in a cycle,
and a booking that fails its parity, placement or address test as one more
uncorrectable event, so up to six uncorrectable events can arrive in one cycle.
It adds them into a 6-bit pending counter for each of the two totals (a
``tmr_reg``), which passes one event a cycle to the bank and stops at 63.
The store counts are exact while no more than 63 events of one kind wait,
that is while, over every interval, a store decodes at most 63 more slots
with an error than the interval has engine cycles. A store can decode up to
32 slots and 9 table words with errors and fail 2 bookings in one slice (9
cycles), so a burst
of errors in most of its words can exceed this, and the excess is not
counted.

Ethernet. 12 million pairs a second fill 65,934 datagrams of 182 words. With
74 bytes of preamble, headers, FCS and gap per datagram, the line carries
806 Mb/s, 81 % of 1 Gb/s.

SDRAM. The bus carries 4.0 Gb/s at 125 MHz on 32 bits. A transfer slot
(see Transfers) moves 16 words in 40 cycles, and a refresh takes 9 cycles of
every 936, so the controller moves 16 / 40 x (936 - 9) / 936 x 125 million =
49.5 million 64-bit words a second, 3.17 Gb/s or 79 % of the bus. The
difference is activation and precharge (8 cycles a slot, 20 %) and refresh
(1 %). No cycle is lost to bus turnaround, because a write slot that follows
a read slot drives the bus from its cycle 2, when the last read word has
long left the pins. Writing 20 million and reading 12
million pairs a second is 32 million words, 2.05 Gb/s, which is 65 % of
these 3.17 Gb/s and also below the requirements' figure of 2.8 Gb/s usable.
When reads and writes both wait they take turns, so writes get at least
24.7 million words a second, above the 20 million of a burst, and the
staging FIFO does not fill. The list mode needs reads of only 12 million a
second, so writes get 37.5 million in practice. A burst of one second at 20
million pairs a second, with 12 million a second leaving, leaves 8 million
pairs in the buffer, and time marks and status words (7 every 102.4 us) add
68,000 words. This is 8.07 million words against a capacity of 8,389,632
(8,388,608 in the ring and 1,024 in the FIFOs), which leaves 4 % or 40 ms
more of the burst.

Rejoin. After a link returns, the lane waits at most 102.4 us for the next
shared scan, training takes 102.4 us, stepping to the chosen tap at most
5.12 us and alignment a few microseconds. The lane then waits at most one mark
period (81.92 us) for a mark, so a returning link joins again within
102.4 + 102.4 + 5.12 + 81.92 = 291.84 us plus the alignment, about 295 us. A
front end that lost its time fails its first mark, gets an addressed sync and
passes the next mark, one mark period later, within about 375 us. Both are far
inside 1 ms.

Lane skew. A lane's pass reaches its sector at most 16 word cycles after the
last byte of its mark, and the shortest frame after a mark ends 25 cycles (10
symbols) after that byte. A second lane that arrives 100 ns (10 cycles) later,
with a symbol phase ``D`` 9 bits (2.25 cycles) later, passes at most 28.25
cycles after the first lane's mark, so the sector joins by cycle 30.25. A frame
that completed on the first lane waits in its buffer half, and its singles are
read by cycle 36. The next frame on that lane ends no earlier than cycle 50 and
only then moves the read half, which leaves 13 cycles (130 ns) of margin. A
larger skew makes the sector wait for the next mark instead of losing a frame.

Protocol models
---------------

Four Murphi models are checked with rumur by ``make model``: the link, the
bin-store bank pipeline, the rate counter pipeline and the register protocol.
Each runs in a few minutes on 15 threads, and each is also run with planted
faults (four in the bank model, three in the rate model, two in the register
model and one in the link model), which it must report.

The link model (``formal/murphi/link.m``) holds one sector with its two lanes,
lane queues of two messages, mark numbers modulo 3 and at most two injected
faults (symbol errors or a front-end restart with the wrong time), with
global and addressed syncs at any time. A message that a receiver state does
not expect is an error. It checks that no frame with the wrong time or from
an earlier run is forwarded, that a joined sector has both lanes ready, that
no mark is skipped unnoticed, and that the sector can always join again. It
found that a lane calibrating on the first mark after a global sync accepts a
front end that restarted with the wrong time before that mark, which led to
the calibration rule above. It leaves out cycle timing, lane skew, the
training algorithm and CRC detail (a corrupted symbol is always detected).
The link sides share their decoders, parsers and mark checks between lanes,
which the model does not show. This changes nothing at its level, because a
lane's mark pass reaches its sector before the next frame on that lane ends
(`Sizes and margins`_, lane skew), so the check still acts on the mark before
the frames that follow it, and a mark record that fails its parity fails like
a corrupted mark. The model leaves out the wait of up to 16 word cycles for
the shared check and the order in which the two lanes are served.

The register model (``formal/murphi/register.m``) holds a host with two
sequence numbers that retries at any time, a request and an answer queue of
one message each that can lose one message (with the request and the answer
in the protocol, two copies can be in flight each way), the register
protocol with its
cache, and one crossing of ``register_bridge`` with the reset round of
``cdc_reset_bridge``, its toggles and the target's register port. Each
synchronizer is a view of its source that catches up after its own delay, so
the views can pass each other. The target domain can lose its lock once, with
its clock running, stopped until the lock returns, or stopped for good. A
running clock takes the reset at once, and a stopped one at the first edge
after it returns, so the port can act in that edge. The bridge can park an
access at any time while the lock is low, which leaves out the bound of the
wait, and the sys domain can be reset once. One upset is
allowed, either in the request word at the target or in the answer data. It
checks that no request executes twice, that no BUSY answer is given for an
executed request or followed by its execution, that a parked request
executes only before the domain's reset ends, that no access takes the
answer of another, that a retry gets the recorded outcome, that no answer
arrives without a request, and that the host can always finish a request, or
get an answer when the clock never returns. Its writer had to decide three points, which the model
then showed to be needed: the target side holds its reset back from the round
until it has answered every request it saw, the sys side settles the answer
toggle one cycle after it sees the target enter the hold, and a ``sys`` reset
lasts past the first cycle in which the sys side can step into a round. A
first version also cleared the answer toggle in the round and acknowledged
answers with a toggle of its own, and rumur found that an acknowledge seen late
aliases with the next answer, so the answer toggle is now never cleared. The
park added three more. UNKNOWN is cached, because a retry that met the
parked crossing was answered BUSY for an access that had been made. The late
answer of a parked access releases the crossing, because the domain's reset
can end before the target side asks for a round, and the crossing then stayed
parked for good. The model needs the reset that follows a park to last until
the target side has answered the parked request, which the three-cycle
release of the reset and the two-stage request synchronizer provide. The
model leaves out cycle timing, the delay of the lock's synchronizer, a clock
that stops with its lock high, the values of the register words, and ports
that refuse an access (BAD_VALUE behaves like OK here), and it assumes that a
port executes only without reset, keeps its done flag through a reset that
follows and drops a held access in its first reset cycle, which the RTL of
each port provides.

The bank model (``formal/murphi/bank.m``) runs the port schedule cycle by
cycle on one side of a store with two addresses, three keys and epochs
modulo 4. It has one read port and one write port, and a read of the word
that the write port writes in the same cycle returns no defined data, which
is an error if a booking merges it or a sweep writes it back. It holds
booking, bookings that are dropped at their write (a late single or a failed
check, chosen freely), the sweep with both cancel rules, store wraps, the
clearing at run start, and a correction-table word with two values, its
scrub and host writes. A sweep visit that a booking cancelled still passes,
because a pass has a fixed length. It checks that every bin holds the two
smallest singles booked in its wrap, that the sweep keeps the previous wrap
readable until the bin is booked again, that no valid slot is more than two
wraps old, and that a host write is never undone. It showed that booking
drops the previous wrap of a bin, which the specification states.

On the read and write ports the model first found that a sweep write-back
still in flight at run start wrote a slot of the previous run after the
clearing. That schedule wrote the second sweep back in cycle 0 of the next
slice. The schedule above keeps every write-back inside its slice, and a run
start drops a write-back in flight, which the store does by gating the sweep
with the clearing. The store bench (``tests/rtl/tb_sector_store.sv``)
starts the clearing in every cycle of the slice during traffic and checks
that every word is empty afterwards. Each cancel rule is taken out once in
the model and once in the store bench, and both report it: without the first
a sweep writes back an undefined read, and without the second a booking
merges one. The model leaves out
SECDED (upsets), the search reads, which meet only a booking write and never
its word while the front ends follow their rules, the other side of the
store, and the length of a sweep pass against the epoch width, which is
derived under `Sizes and margins`_. The clearing is one step that
empties every address. Run with the earlier cancel rules, the model with
dropped bookings finds a slot that outlives the sweep in two ways: a dropped
booking whose read cancelled a sweep write-back leaves the word unvisited,
and so does a sweep write-back cancelled by a booking write that was not
made. Both are kept as planted faults.

The rate model (``formal/murphi/rate.m``) runs the read-modify-write pipeline
of one rate counter block cycle by cycle, with the cycle in the slice, two
addresses, counts saturating at 3, an increment possible in cycles 4 and 8, a
host read request in any cycle, the scrub in every free read slot with its
address chosen freely, and the clearing at run start. A read of a word in the
cycle of its write returns no defined value, and using it is an error. It
checks that every write and every read answer carries exactly the increments
issued before it, and that an idle block holds the expected counts. It relies
on two rules of the design: seeds leave the stores only in cycles 4 and 8,
which the top-level testbench checks in every engine cycle, and a read never
meets a start, because the register port takes one request at a time and the
engine answers reads during the clearing itself. The write-enable gate of the
clearing alone keeps a flushed operation from writing, so flushing stage 3 at
run start is redundant. The model is also run with the read slot in cycle 6,
where a read writes back its word after the increment of cycle 4 and the
model reports a count without that increment, with the read slot in cycle 7
and with increments in cycles 4 and 7, where a read meets the write of its
word. It leaves out SECDED (and with it the error count of an increment after
a read of its word), upsets, the address parity, the engine reset, the
restart of the time base at time zero and the order of the scrub addresses.

Model boundaries
----------------

The Python model computes the accepted singles and the pairs from the
singles' contents alone, following the rules above, with one exception. Seed
drops depend on when the seeds reach the board, so the model serves each
sector's seeds cycle by cycle on the port schedule before it searches. It
takes the seeds of each link lane in the order in which their frames
complete, merges the two queues by slice (link lane 0 on equal slices), shows
a seed at the head in cycle 1 of slice ``n + 2 + C`` at the earliest, and
follows the lanes' search cycles and turns, no two reads of a lane in a row,
one or two reads a seed, one new head every four cycles, the shared head of
sectors 0 to 7 and the timeout of `Seed rule and search`_. A search that this
service drops makes neither of its reads, so the pairs of that seed in that
lane are missing from the expected results, and ``SEED_DROPS`` is the number
of dropped searches.

The service leaves out three things that the RTL does: the limit of three
reads in flight in a lane, the time that a lane's candidates take to leave,
and the up to three cycles by which a fetch into an empty queue's front can
hold a head. Each of them delays a read, so where one of them matters the
RTL can drop a search that the model serves, and the run then fails with
the differing drops listed. The model does not expect
full-queue drops. It refuses a case in which a queue could hold 62 waiting
seeds, counting a seed as queued from the start of its own slice.

The testbench checks that ``SEED_DROPS`` equals the model's figure and, when
it watches the seed drops, that the RTL drops exactly the searches that the
model lists. ``LATE_SINGLES`` and ``PAIR_FIFO_DROPS`` must stay zero in
every comparison that does not plan pair FIFO drops, because a non-zero count
would mean that timing had entered the result.
