Interfaces
==========

``coinc_top`` has 113 ports in six groups: the 32 detector lanes, the reference
and command outputs to the front ends, the RGMII port to the Ethernet PHY, the
PHY management and reset pins, the SDRAM and the board signals. The lanes and
the front-end outputs are LVDS in the 2.5 V side banks, the reference clock
inputs are LVCMOS25 beside them, and everything else is LVCMOS33. Pin
locations, banks and the interface timing budgets are in ``pins.rst``. Formats
that the specification defines (single word, lane code, command frame, register
request, output words, list-mode datagram) are not repeated here.

Where the specification leaves a choice open and the RTL has made it, the
module that makes it is named. Where the two disagree, the point is listed
under `Open points`_.

Ports
-----

Detector lanes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 22 38

   * - Port
     - Dir
     - Standard
     - Clock
     - What is seen
   * - ``lane[31:0]``
     - in
     - LVDS, 100 ohm on die
     - ``word_clk_left`` (lanes 0 to 15), ``word_clk_right`` (16 to 31),
       sampled on the 200 MHz edge clock of the side
     - 8b/10b at 400 Mb/s from the front ends. Lanes ``2s`` and ``2s + 1``
       belong to sector ``s``.

Front-end outputs
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 22 38

   * - Port
     - Dir
     - Standard
     - Clock
     - What is seen
   * - ``ref_out``
     - out
     - LVDS
     - ``out_clk``
     - 100 MHz, high in the first half of every ``out_clk`` cycle. It is a
       constant pattern in the ODDR cell. It runs through all resets and
       stops only while the system PLL is unlocked.
   * - ``cmd_out``
     - out
     - LVDS
     - ``out_clk``
     - One command bit per 10 ns, changing with the rising edge of
       ``ref_out``. Idles low.

Ethernet PHY
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 22 38

   * - Port
     - Dir
     - Standard
     - Clock
     - What is seen
   * - ``rgmii_rxc``
     - in
     - LVCMOS33, PCLK pin
     - becomes ``rx_clk``
     - 125 MHz from the PHY, centred on the data (PHY receive delay on).
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - LVCMOS33
     - ``rgmii_rxc``, both edges
     - 1000 Mb/s only. Low nibble on the rising edge. ``rx_ctl`` carries
       RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge.
   * - ``rgmii_txc``
     - out
     - LVCMOS33, fast
     - ``tx_clk_shifted``
     - 125 MHz, lagging the data by 2.0 ns (PHY transmit delay off).
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - LVCMOS33, fast
     - ``sys_clk``, both edges
     - Frames as described under `Ethernet`_. TX_ER stays low.
   * - ``mdc``
     - out
     - LVCMOS33, slow
     - none
     - Held low. The PHY is not managed (``net_top``), so it must come up
       at 1000 Mb/s full duplex from its straps.
   * - ``mdio``
     - inout
     - LVCMOS33, pull-up
     - none
     - Never driven and not read.
   * - ``phy_reset_n``
     - out
     - LVCMOS33, slow
     - ``sys_clk``
     - Low from ``rst_n`` until 125,000 ``sys_clk`` cycles (1 ms) after
       the board reset is released, then high. No other reset pulses it.

SDRAM
~~~~~

The burst buffer (``sdram_buffer`` and ``sdram_controller``) drives the SDRAM
as the specification describes (SDRAM burst buffer, SDRAM device,
Transfers). Every pin passes one I/O register (``pins.rst``, "SDRAM I/O
registers"), so the pins show the core's commands and write data one
``sys_clk`` cycle after the core's ports do.

.. list-table::
   :header-rows: 1
   :widths: 30 6 18 16 30

   * - Port
     - Dir
     - Standard
     - Clock
     - What is seen
   * - ``sdram_clk``
     - out
     - LVCMOS33, fast
     - ``sdram_clk_shifted``
     - 125 MHz, always running, 4.0 ns behind commands and write data
   * - ``sdram_cke``
     - out
     - LVCMOS33, fast
     - ``sys_clk``
     - high, also during resets
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - LVCMOS33, fast
     - ``sys_clk``
     - ``CS_n`` high during a ``sys_clk`` reset. Afterwards NOP except for
       the commands of the initialisation, the transfer slots and the
       refreshes.
   * - ``sdram_ba[1:0]``, ``sdram_addr[12:0]``
     - out
     - LVCMOS33, fast
     - ``sys_clk``
     - Bank and row with ACTIVE, bank and column with READ and WRITE (A10
       set for auto precharge), A10 set with PRECHARGE ALL, 0x033 with LOAD
       MODE REGISTER, zero otherwise
   * - ``sdram_dqm[3:0]``
     - out
     - LVCMOS33, fast
     - ``sys_clk``
     - all ones during a reset and the initialisation, zero afterwards
   * - ``sdram_dq[31:0]``
     - inout
     - LVCMOS33, no pull
     - ``sys_clk``
     - Driven from one cycle before the first word of a write slot to its
       last word, high impedance otherwise

A testbench that drives ``coinc_core`` without the I/O cells sees the
following at the core's ports. Commands, addresses, DQM and write data of one
cycle belong together, as they do at the pins one cycle later. Word ``j``
(0 to 7) of the burst of a READ must be at ``sdram_dq_in`` exactly in the
cycle ``6 + j`` cycles after the READ is at the core's outputs, and is
sampled there once. ``sdram_dq_oe`` is high from the cycle before the first
word of a write slot to its last word, and never while read data are due.
The controller leaves every bank idle between slots, never interrupts a
burst and keeps the timing rules of the specification's device table.

Board signals
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 18 22 38

   * - Port
     - Dir
     - Standard
     - Clock
     - What is seen
   * - ``ref_clk_left``, ``ref_clk_right``
     - in
     - LVCMOS25
     - none
     - 100 MHz from the board oscillator, one copy per side. Every clock of
       the design and of the front ends derives from it.
   * - ``rst_n``
     - in
     - LVCMOS33, pull-up
     - asynchronous
     - Low resets every domain (see `Resets`_).
   * - ``led[3:0]``
     - out
     - LVCMOS33, slow
     - ``sys_clk``
     - High while the condition in the next table holds.

The LEDs are driven by ``net_top``. Bits 0 and 2 stay lit for 17 to 34 ms after
their event.

===  ==================================================================
LED  Lit while
===  ==================================================================
0    a frame was received or sent
1    at least one sector is joined (not the run state)
2    a received frame was discarded as bad (FCS, length, RX_ER, or an
     entry refused by the receive FIFO when full or in its reset round)
3    all four bits of ``CLOCK_STATUS`` are set and ``phy_reset_n`` is high
===  ==================================================================

Front-end link
--------------

Command stream
~~~~~~~~~~~~~~

``ref_out`` and ``cmd_out`` leave through identical ODDR cells on ``out_clk``
in one bank, so each command bit starts at a rising edge of the reference and
lasts one period. The front end should sample it at the falling edge of the
reference, which lies in the middle of the bit, and the board must route the
two pairs with matched lengths. The frame format and the opcodes are in the
specification (Command stream). The following is what ``command_tx`` sends.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - At the pins
   * - Bit period
     - 10 ns, one ``out_clk`` cycle
   * - Frame
     - 49 bits. Counting the start bit as bit 0, the last CRC bit is bit 47
       and the stop bit is bit 48.
   * - Gap
     - 16 idle cycles after the stop bit when frames follow each other, more
       otherwise
   * - Execution cycle
     - bit position 63, which is 16 cycles after the last CRC bit
   * - Board time
     - ``T_out`` is 0 at the execution cycle of a global sync. An addressed
       sync carries ``T_out`` of its execution cycle, which is ``T_out`` of
       its start bit plus 126.
   * - Order
     - A pending global sync goes first, then pending addressed syncs by
       increasing sector. A frame in progress is always finished.

A global sync is sent once at every run start (`Run control`_). An addressed
sync is sent for a ``SECTOR_SYNC`` write and for a request from a link side.
A side requests one while ``AUTO_SYNC`` is set when a lane of the sector fails
a mark on its time, or sees any error while its latency ``L`` is not valid
(specification, "Mark check"), at most once per 8,192 word-clock cycles
(81.92 us) per sector (``sector_join``). Each sector has one pending flag, so requests for a
sector that arrive before its frame starts produce one frame. While ``T_out``
is invalid, addressed syncs are neither queued nor sent.

Lane frames
~~~~~~~~~~~

Symbols, frames and start marks follow the specification (Lane code, Front end
behaviour). Each lane must meet these conditions at the pins.

* The lane must be clocked from ``ref_out``. The receiver has no clock
  correction, and a lane at another frequency soon shows code errors.
* Any constant phase is accepted. The DELAYF tap is chosen once, during
  training, and slow drift is not followed. A drift that moves the eye off
  the tap shows up as code errors, which mask the sector and start a new
  training (102.4 us) before it can join again.
* The latency ``L`` that a lane calibrates must lie in -1,024 to 96 bits. It
  is the path of the command pair from the execution cycle to the front end,
  plus the front end's serializer and the lane back to the pins, less the 30
  to 40 ns that the time-zero pulse takes to reach the side, so a round trip
  of up to about 270 ns is accepted. In the testbench, command and lane
  cables of 121 ns each calibrate 92 and 93 bits. A lane beyond the range
  fails every mark, and its sector stays masked.
* The latency of a lane (cable, front end and receiver) must stay within
  one bit (2.5 ns) of the value found at calibration, because a mark is
  checked against ``L`` with a tolerance of one bit.
* The two lanes of a sector must arrive within 100 ns of each other.

Singles of a sector are forwarded only while the sector is joined
(``SECTOR_JOINED``). A sector joins when both lanes have passed the same mark
number with no error on either lane since then, and leaves on any error on
either lane.

Ethernet
--------

Frames received
~~~~~~~~~~~~~~~

The board takes the first 64 bytes of each frame (``rgmii_rx``), answers
two kinds of frame and acts on a third. Everything else is dropped without an
answer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Frame
     - Accepted when
   * - ARP request
     - Destination ``LOCAL_MAC`` or broadcast, Ethernet and IPv4 address
       types, operation 1, target address ``LOCAL_IP``.
   * - Register request
     - Destination ``LOCAL_MAC`` (not broadcast), EtherType 0x0800, IPv4
       with a 20-byte header, a correct header checksum, protocol 17, no
       fragmentation, destination ``LOCAL_IP`` and total length of at least
       44. UDP destination port 5000 and UDP length of at least 24. The UDP
       checksum is not checked.
   * - PAUSE
     - Destination 01-80-C2-00-00-01 or ``LOCAL_MAC``, EtherType 0x8808 and
       opcode 0x0001 in bytes 14 and 15. Bytes 16 and 17 hold the pause time
       in quanta of 512 ns. The frame is not answered.

Every accepted frame must also be at least 64 bytes long with a correct FCS
and no RX_ER. Bytes beyond the 16-byte request are ignored.

Frames sent
~~~~~~~~~~~

``ethernet_tx`` sends one frame at a time and cuts one short only on a
``sys_clk`` reset. When it is free it takes an ARP reply first, then a
register answer, then a list-mode datagram. An answer therefore waits for at
most one list-mode datagram (12.3 us at 182 words).

A PAUSE holds only list-mode datagrams (specification, List mode). The hold
starts within 0.3 us of the last byte of the PAUSE frame at ``rgmii_rxd``
and lasts the pause time, so no datagram starts inside it. PAUSE frames are
found in the ``rx_clk`` domain as they arrive (``pause_detect``), apart from
the receive FIFO and the parser, so a PAUSE takes effect at once even while
the parser holds a register request or the FIFO is full. The destination and
pause time cross to ``sys_clk`` in one handshake. The destination is compared
with a copy of ``LOCAL_MAC`` that follows the register one ``sys_clk`` cycle
later, so a PAUSE to a new ``LOCAL_MAC`` is honoured from the second cycle
after the write. The pause time is a
triplicated count in ``ethernet_tx`` and a ``sys_clk`` reset clears it. A
PAUSE that ends while ``sys_clk`` is in reset is lost. Every frame has a 7-byte
preamble, a start delimiter, at least 60 bytes before the FCS and a 12-byte
gap. IPv4 headers have identification 0, the don't-fragment flag, TTL 64 and
no options, and UDP checksums are zero.

The ARP reply goes to the sender's hardware address. A register answer goes
to the source MAC, IP address and UDP port of its request, from UDP port 5000,
and carries the request's own destination MAC and IP address as its source.
List-mode datagrams go from ``LOCAL_MAC``, ``LOCAL_IP`` and port 5001 to
``LIST_MAC``, ``LIST_IP`` and ``LIST_PORT``. The board sends no ARP requests, so you must write
``LIST_MAC`` yourself.

Register protocol
~~~~~~~~~~~~~~~~~

The request and answer layout and the status codes are in the specification
(Register protocol). The answer echoes the sequence number and the address,
carries the current boot number in bytes 4 to 5, the status in byte 6 and
zero in bytes 7, 10 and 11. Its data field holds the value read, or for a
write the value given in the `Register map`_ below. For any status other
than OK the data field is zero.

``register_protocol`` handles one request at a time. It checks a request in
this order, and the first rule that applies gives the answer.

=====  ====================================================  ============
Step   Condition                                             Answer
=====  ====================================================  ============
1      magic is not 0x5247, or operation is not 1 or 2       BAD_REQUEST
2      boot number differs from the board's                  STALE_BOOT
3      same sequence, operation, address and data as the     cached answer
       last cached request
4      address outside the ranges of all domains             BAD_ADDRESS
5      owning domain's reset seen or its lock low, or its    BUSY
       crossing in a reset round or holding a parked access
6      otherwise                                             executed
=====  ====================================================  ============

A request that reaches step 6 in the ``sys_clk`` domain is answered within a
few cycles. A request for another domain crosses to it through
``register_bridge``, and the answer returns within about 0.3 us. When the
owning domain is reset during the access, the answer comes within a few
cycles of both clocks after the reset. When its PLL loses lock, the answer
comes after the clock returns or, at the latest, 8.2 us after the lock loss
is seen, as UNKNOWN (`Accesses to a domain in reset`_). The answer frame
starts as soon as the transmitter is free.

List mode
~~~~~~~~~

Pairs, time marks and status words leave in the order in which they left the
pair FIFO, after the burst buffer. ``list_framer`` fills one 182-word buffer
while the other is sent.
While ``LIST_ENABLE`` is 0 it reads the burst buffer and discards the
words, so they are not counted anywhere and neither the buffer nor the pair
FIFO fills. Clearing ``LIST_ENABLE`` therefore also discards the words parked
in the burst buffer. Words already in a framer buffer still leave, within 20 us
of the clear unless a PAUSE holds the line, and otherwise after the pause. A change to ``LIST_MAC``, ``LIST_IP`` or ``LIST_PORT`` applies
from the next datagram. When both buffers wait for the line, words collect
in the burst buffer. Only when its staging FIFO is full (at capacity, or
before the SDRAM is initialised at 1,024 words) does the pair FIFO fill, and
the engine then drops words, which ``PAIR_FIFO_DROPS`` counts.

Registers
---------

Register map
~~~~~~~~~~~~

The addresses, names and bit fields are in the specification (Register map).
The table below adds what you see. The reset column gives the value after a
reset and, in parentheses, the domain whose reset restores it.

A write to a read-only register, a read of ``RUN_CONTROL`` and any address that
falls in a domain's range but is not in the map are answered BAD_ADDRESS.
Such an address is refused by its domain, so it is answered BUSY while that
domain is in reset. The engine range is 0x0010 to 0x0039, 0x0060 to 0x00A6
and 0x2000 to 0x3FFF, the left side 0x0040 to 0x004F and 0x00B0 to 0x00BF,
the right side 0x0050 to 0x005F and 0x00C0 to 0x00CF, and ``out`` 0x0012
alone.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Register
     - Access
     - Reset
     - Observable behaviour
   * - ``BOARD_ID``
     - R
     - constant
     - Always 0x43505231.
   * - ``BOOT_NUMBER``
     - R
     - 1 once the reset that follows configuration has ended
     - Increases by one whenever a ``sys_clk`` reset ends, including the one
       caused by ``rst_n``. No reset sets it back (``net_top``). Wraps at 16
       bits.
   * - ``CLOCK_STATUS``
     - R
     - none
     - Lock bits through a two-flop synchronizer. Bits 1 and 2 are high
       only while the side's restart sequence is in RUN, so they also drop
       during a ``SOFT_RESET`` of the side.
   * - ``SOFT_RESET``
     - W
     - none
     - The OK answer is sent even when bit 4 resets the receive path.
       Each set bit holds its domain in reset for 512 ``sys_clk`` cycles
       (4.1 us), and bits 1 and 2 also restart the side's edge clock.
       Bits 31 to 5 must be zero, or BAD_VALUE. A read returns 0 with OK.
   * - ``RUN_CONTROL``
     - W
     - none
     - See `Run control`_. Values other than 1 and 2 are BAD_VALUE. The
       answer data is the value written.
   * - ``RUN_STATE``
     - R
     - 0 (engine)
     - The state at the engine cycle that decoded the read.
   * - ``SECTOR_SYNC``
     - W
     - none
     - OK means the sync is queued, not sent. The answer data is the sector.
       BAD_VALUE for a sector above 15 or while ``T_out`` is invalid, which
       holds from configuration and from an ``out`` reset until the next
       global sync. A read returns 0 with OK.
   * - ``AUTO_SYNC``
     - RW
     - 1 (engine)
     - Writable during a run. Reaches the link sides within three word-clock
       cycles. Values above 1 are BAD_VALUE.
   * - ``SECTOR_JOINED``
     - R
     - follows the sides
     - The joined flags through a two-flop synchronizer, two engine cycles
       behind the sides.
   * - ``SLICE_NOW``
     - R
     - 0 (engine)
     - Bits 31:0 of ``R`` at the decoding cycle. ``R`` advances every 9
       engine cycles in all run states, is set to 0 by each time-zero
       pulse and restarts from 0 after an engine reset.
   * - ``PROMPT_WINDOW`` to ``MULTIPLES_POLICY``
     - RW
     - defaults (engine)
     - Writable only while ``RUN_STATE`` is 0 (idle). A write during a run,
       clearing or syncing is BAD_VALUE and changes nothing. An accepted
       write applies from the next engine cycle, and so to the next run.
       Reads return the value in force. ``ENERGY_SUM`` also refuses bit 7
       or bits 31 to 15 set.
   * - ``CORRECTION_ADDRESS``
     - RW
     - 0 (engine)
     - Writable at any time. Values above 0x1FFF are BAD_VALUE. It does not
       advance after a data access.
   * - ``CORRECTION_DATA``
     - RW
     - not reset
     - Accesses the word at ``CORRECTION_ADDRESS``, at any time. A write
       with bits 31 to 29 set is BAD_VALUE. A write applies to each single
       that enters correction after the write cycle, and the answer data is
       the value written. A read returns the word after SECDED correction
       and does not write it back.
   * - ``LANE_LATENCY``
     - RW
     - bit 31 clear (side), bits 15:0 keep the last latency
     - Bits 30 to 16 of a write are ignored. The answer to a write carries
       the value held before it (``link_side``). A request whose held fields
       fail their parity at the lane's turn is not written and is answered
       BUSY. A write with bit 31 set and a latency outside -1,024 to 96 is
       BAD_VALUE and changes neither ``L`` nor its valid flag, so the lane
       reads as before. After a write with bit 31
       clear, a lane that has not calibrated since the last global sync
       calibrates on its next mark (``mark_check``). Any other lane fails
       its marks, which masks its sector until a global sync or a write
       with bit 31 set. After a side reset, the first mark that a lane
       passes with a written ``L`` re-anchors it (specification, "Mark
       check"), and a read then returns ``L`` moved by -4, 0 or +4 with bit
       31 set, which can lie up to 4 bits outside -1,024 to 96. A write
       that lands while a mark of its lane is in the check keeps the
       written value, and the lane re-anchors at its next mark instead
       (``mark_check``). An access waits for its lane's turn in the shared
       mark check, which comes every 16 word cycles and is passed over when
       a calibration or a re-anchor writes in that cycle.
   * - ``SINGLES_ACCEPTED`` to ``ENERGY_REJECTS``
     - R
     - 0 (engine)
     - 32 bits, wrap. Cleared at run start. See `Counters and host reads`_.
   * - ``PAIRS_PROMPT`` to ``ECC_UNCORRECTABLE``
     - R
     - 0 (engine)
     - 32 bits, wrap. Cleared at run start. ``PAIRS_PROMPT`` and
       ``PAIRS_DELAYED`` count pairs leaving the resolvers, including those
       later dropped at the pair FIFO. ``PAIR_FIFO_DROPS`` counts each word
       refused by the pair FIFO and each word that a ``sys`` reset discards
       from it or from the register slice behind it, time marks and status
       words included. The
       ECC counters cover the bin stores, correction tables, seed memories,
       counter memory, sector FIFOs, rate counters and the frame buffers of
       the link sides. A frame buffer word is corrected and counted as the
       sector FIFO word it becomes. A bin-store read counts each of its up
       to four slots that has an error, and every read of a slot counts it
       again until the sweep or a booking rewrites it. A read that met a
       write to its word is not counted. Each store passes at most one event
       a cycle on and holds up to 63 waiting (specification, Sizes and
       margins). A sector FIFO word is counted once,
       in the cycle the engine takes it, and words emptied by a flush are
       not counted. The ECC counters keep counting while idle, because the
       sweep and the scrubs run in all states.
   * - ``LANE_ERRORS``
     - R
     - 0 (side)
     - One count for each word cycle in which the lane, in WAIT_MARK or
       READY, shows an error of the Link receiver list, a failed mark check
       included. A lane in TRAIN or ALIGN counts none.
       16 bits, saturating at 0xFFFF. Cleared only by a reset of the side
       (``error_counts``). A read waits for the lane's next count update,
       which comes every 16 word cycles. A side answers every access within
       19 word cycles, or 35 when a calibration or a re-anchor takes the
       latency write port at the lane's turn (``link_side``).
   * - ``RATE_COUNT``
     - R
     - not reset
     - Bit 28 is the lost flag and bits 27:0 the count, saturating at
       2^28 - 1. Cleared only at run start, and 0 after configuration. An
       engine reset keeps the words (``rate_counter``). The read writes the
       word back corrected and answers within 14 engine cycles of the
       decode, or 17 when the slice counter restarts at time zero in
       between. A read is answered BUSY when the held
       address or the counter's pipeline address fails its check, and
       UNKNOWN after 63 engine cycles without an answer, which only an upset
       of the answer flag causes. A write is BAD_ADDRESS.
   * - ``LOCAL_MAC_HIGH`` to ``LIST_ENABLE``
     - RW
     - defaults (sys)
     - Apply from the cycle that executes the write. The answer to a change
       of ``LOCAL_MAC`` or ``LOCAL_IP`` still comes from the old address,
       and later requests must use the new one. ``LOCAL_MAC_HIGH``,
       ``LIST_MAC_HIGH`` and ``LIST_PORT`` refuse values above 16 bits and
       ``LIST_ENABLE`` values above 1.
   * - ``LIST_ECC``
     - R
     - 0 (sys)
     - Counts the list-mode words sent with a corrected error (bits 15:0)
       and with an uncorrectable one (bits 31:16), each word once, in the
       cycle the transmitter loads it (``list_framer``). Padding words are
       not counted. Both fields saturate at 0xFFFF and are cleared only by
       a ``sys`` reset, not at run start. An uncorrectable word is sent as
       it was stored.
   * - ``BUFFER_LEVEL``
     - R
     - 0 (sys)
     - The occupancy count of the burst buffer at the cycle that executes
       the read, 0 to 8,389,632 in the image.
   * - ``BUFFER_PEAK``
     - RW
     - 0 (sys)
     - A write of any value is accepted, sets the peak to the level of the
       cycle that executes it and is answered with the value written. Reads
       return the largest level since then.
   * - ``BUFFER_STATUS``
     - R
     - 0 (sys)
     - Bit 0 is set from the end of the SDRAM initialisation, about 200 us
       after the reset. Bit 1 is set while the input is held.
   * - ``BUFFER_PARKED``
     - R
     - 0 (sys)
     - Words written to the SDRAM, in steps of 16 as each write slot
       starts, 32 bits, wrap.

At 12 million pairs a second ``PAIRS_PROMPT`` can wrap after 6 minutes, and at
8 million singles a second ``SINGLES_ACCEPTED`` wraps after about 9 minutes. To
follow longer runs, read them more often than that and count the wraps
yourself.

Run control
~~~~~~~~~~~

A start write is acted on in the engine cycle that decodes it
(``engine_control``), whatever the run state.

1. ``RUN_STATE`` becomes 1 (clearing). The counters are cleared, booking is
   held and the seed queues, search lanes, resolvers and sector FIFOs are
   flushed. Singles that arrive meanwhile are discarded uncounted.
2. The clearing sweep writes all slots of all stores through their write
   ports in 512 engine cycles, while the rate counters clear their 512 words
   (``rate_common``). ``RUN_STATE`` becomes 2 (syncing) about 5.7 us after
   the write.
3. ``command_tx`` sends a global sync. ``RUN_STATE`` becomes 3 (running)
   two to three engine cycles after its execution cycle, within 1.4 us of
   entering the syncing state.

``RUN_STATE`` therefore reads 3 within 7.5 us of the start. The sectors then
join at the first or second start mark, which takes up to 164 us.

A stop write sets ``RUN_STATE`` to 0 at once from any state. Booking, searching
and the output stop, and seeds not yet searched (the last 32 slices) give
no pairs. Counters keep their values, and words already in the list-mode
buffers still leave. If you stop while syncing and the global sync frame has
already started, it still executes, and its time-zero pulse resets ``R`` and
``T_out`` and clears the ``L`` of all lanes.

Requests that meet
------------------

Bin stores
~~~~~~~~~~

The four blocks of each store follow the fixed pattern of the specification
(Port schedule), with one read port and one write port each. In
``sector_store`` the cycle numbers are the engine's slice cycle ``k``, which a
time-zero pulse sets to 0. A read in cycle ``k`` returns its data in cycle
``k + 1``, is corrected and registered, and the write of the same booking or
sweep is in cycle ``k + 2``. The read port serves the sweep in cycles 0 and 4,
the booking in 2 and 6 and the searches in 1, 3, 5, 7 and 8. The two search
lanes of a store 8 to 15 take turns over the search cycles, counted from the
last time-zero pulse (``engine_control`` gives the turn, ``engine_pkg`` the
lane of each turn). A store 0 to 7 has one search lane, which may read in any
search cycle but never in two cycles in a row.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two bookings into one bin
     - They do not overlap (read 2, write 4, then read 6, write 8), so the
       second read sees the first write. The bin holds the two smallest
       keys of its live slots and both singles, whatever their order.
   * - Booking write and a sweep read of the same address and side (cycle 4)
     - The sweep read of that side is undefined, and its write-back in
       cycle 6 is cancelled, so the booking content stays. The undefined read
       is not counted. The other side is written back as usual. A booking
       that is not written (late single, failed parity or address check)
       makes no write, and the sweep writes back both sides.
   * - Booking read and a sweep write-back of the same address and side
       (cycles 2 and 6)
     - When the booking takes a single from the queue for that side, the
       write-back of that side is cancelled and the booking reads the word
       unchanged. If the booking is not written (late single, failed parity
       or address check), the store writes the word it read back in the
       booking write cycle (4 or 8), cleaned as the sweep would, to the
       sweep's address, so the word does not miss the visit. The booking's
       read of the other side may be undefined and is neither used nor
       counted.
   * - Sweep write and a later booking read
     - A booking read in cycle 6 sees the sweep write of cycle 2, and a
       booking read in cycle 2 sees the sweep write of cycle 6 of the slice
       before.
   * - Search read and a write of the same word in one cycle
     - Only the booking write of cycle 8 shares a cycle with a search read,
       and it cannot reach a bin that a search reads, as shown below. If
       it did, the search would take that side as empty and count nothing.
   * - Two search lanes of one store
     - Cannot meet, because they read on alternate turns.
   * - Clearing sweep and any other access
     - Booking, the sweep and the searches are held while it runs. The
       write port clears addresses 0 to 511, one a cycle.

A search cannot meet a booking because the bins it reads are closed. A single
of slice ``m`` is booked only while ``R <= m + C`` (``sector_store`` drops it as
late otherwise), and its write lands in the slice that popped it. A seed of
slice ``n`` is searched only once ``R >= n + 2 + C`` (``seed_buffer``). Its
prompt read covers bins of slices ``n - 1`` to ``n + 1`` and its delayed read
earlier bins, so the youngest bin it reads belongs to slice ``n + 1``, whose
last booking was at ``R <= n + 1 + C``. The oldest bin it reads is not
overwritten by a booking of a later wrap, because ``D_MAX`` keeps it inside
the store (specification, Sizes and margins).

Correction tables
~~~~~~~~~~~~~~~~~

The table scrub, stepped by ``store_common`` for all sixteen tables, takes one
word every 16 engine cycles. It reads the word in phase 0 and writes back the
corrected word in phase 3, only when it found a single-bit error. A host
access is not made in phases 0 and 3, so it waits at most one cycle for its
turn. The engine holds ``host_write``, ``host_crystal`` and ``host_wdata`` from
the cycle of ``host_valid`` until ``host_done``, because the tables read them
without a copy of their own. The crystal comes from the triplicated
``CORRECTION_ADDRESS``. The engine takes a parity bit over the write flag and
the 29 data bits in the decode cycle and checks it in every cycle after it.
``host_write`` is held low while the check fails, so an upset in the wait
turns the write into a read, and the access is answered BUSY. It is also low
in every engine reset cycle, so a table write is made only where its answer
follows. A write is answered BUSY only when the check failed in the cycle in
which the write was made, one cycle before ``host_done``. The engine gives up
on a table that has not answered within 63 cycles and answers UNKNOWN.
Because the scrub delays a host access by at most one cycle, this guard fires
only when an upset removed ``host_done`` of an access that the table made,
and the table never makes it later. The table write word is encoded once for
all sixteen tables.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host write and the scrub write-back of the same word
     - A host write in phase 1 or 2 to the word being scrubbed cancels the
       write-back, so the host value stays.
   * - Host write and a lookup of the same crystal
     - Lookups are held in the host's cycle, so the two cannot share a
       cycle. A single accepted into correction before the write cycle uses
       the old word, and one accepted after it uses the new word.
   * - Host read and the scrub
     - The read returns the corrected word and leaves the memory as it was.

Counters and host reads
~~~~~~~~~~~~~~~~~~~~~~~

Counters are not cleared by a read. Every counter from 0x0060 to 0x00A6 is
held in one SECDED-protected memory in ``counter_bank``. Events are counted in
small triplicated counters and added to the memory word when the bank visits
the counter. The bank visits one counter every engine cycle in a fixed round
of 128 cycles. The accepted, late and overflow counters of each sector are
visited every 64 cycles, and the energy-reject counters and the engine totals
once a round. A read waits for the next visit of its counter, at most 128
engine cycles (1.42 us), and returns the value written at that visit, which
holds every event up to the third cycle before it, because the events reach
the bank through two register stages. The value read does not decrease
within a run until it wraps. A read whose held address fails its parity
check while it waits is answered BUSY at once, and you retry it.

A start holds the small counters at zero through the clearing state and
rewrites every word, so a read after a start never returns a value of the
previous run, and a read during the clearing state returns 0. Events of the
clearing and syncing states are only ECC events, since no single is accepted.

Status words 0, 1, 2, 3 and 5 carry the totals as written back in the last
round of the counter bank. Words 1 and 2 are the sums of the late and the
overflow counters of all sectors, taken as the 16 counters of each group are
written back one after the other. Every status value is renewed at least once
a round, so it is at most 1.5 us older than the time mark it follows.

Rate counters
~~~~~~~~~~~~~

Each sector's counter block has one read and one write port
(``rate_counter``). An operation reads its word in cycle ``k``, adds its
increment in cycle ``k + 2`` and writes the word back in cycle ``k + 3``.
Nothing is forwarded, so the operations keep to fixed cycles of the slice
(``slice_cycle`` of ``engine_control``). An increment takes the port in the
cycle in which its seed leaves the store, which is cycle 4 or 8. The scrub
and the host reads take cycle 3, a waiting host read ahead of the scrub, and
the scrub address (``rate_common``) steps only in a slot that the scrub
takes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Increments of one crystal in every seed cycle, 4 and 5 cycles apart
     - Every one is counted.
   * - Host read against increments of the same sector
     - The read returns a count that includes every single counted in
       ``SINGLES_ACCEPTED`` up to the engine cycle that decoded the read, and
       possibly singles of the next 9 cycles until the read takes the port.
       Within a run, a later read of a counter never returns a smaller
       count, unless the word was found uncorrectable in between.
   * - Scrub or host read of a word in cycle 3, and an increment of it in
       cycle 4
     - The read returns and writes back the count before the increment, and
       the increment writes after it. No increment is lost.
   * - Read while ``RUN_STATE`` is 1 (clearing)
     - Answered OK with 0 at once, without reading the block. From the
       syncing state on, reads return the cleared words.
   * - Start while singles are counted
     - Increments in flight are dropped. Seeds that leave a store while
       ``RUN_STATE`` is 1 are not counted, which matches
       ``SINGLES_ACCEPTED``.
   * - Word with an error met by an increment, the scrub or a read
     - The first of them corrects it or, for an uncorrectable word, writes
       count 0 with the lost flag and drops its own increment. The word is
       counted once in ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE``.
   * - Scrub or host read of a word with an error in cycle 3, then an
       increment of it in cycle 4
     - The read counts the error. The increment decodes the same word and
       counts nothing. For an uncorrectable word both write count 0 with the
       lost flag, so the increment is dropped.

Burst buffer
~~~~~~~~~~~~

The burst buffer (``sdram_buffer``) keeps the order of the pair FIFO in every
case below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A word arrives while the buffer holds words
     - It is staged behind them, even when the framer could take it at once.
   * - A word arrives at level 0 while the framer cannot take it
     - It is staged, and the level becomes 1 in the next cycle.
   * - Staged words while a read of the ring is in flight
     - They move to the read FIFO only after the last word of that read, or
       go to the ring if a write slot starts first.
   * - A read slot and a write slot are both possible
     - They take turns. A due refresh goes ahead of both.
   * - A ``BUFFER_PEAK`` write and a change of the level in the same cycle
     - The peak takes the level before the change and follows the level
       from the next cycle on.

Register requests
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Repeat with the same sequence number, operation, address and data
       as the last cached request
     - The cached status and data are returned and nothing is executed
       again. A repeated read therefore returns the old value, so use a new
       sequence number for each new read.
   * - Same sequence number, different operation, address or data
     - Treated as a new request. It is executed and replaces the cached
       answer (``register_protocol``).
   * - Repeat of an older request
     - Executed again, because only the last answer is cached.
   * - Repeat of the last cached request after an upset in the cache
     - Answered from the cache. The cache is triplicated, so a single upset
       is outvoted (``register_protocol``).
   * - BUSY, STALE_BOOT and BAD_REQUEST answers
     - Not cached, so a retry is checked and executed afresh. OK,
       BAD_ADDRESS, BAD_VALUE, DATA_LOST and UNKNOWN answers are cached.
   * - Retry of a request answered BUSY
     - Executed, because BUSY means that the first request was not executed
       and never will be (``register_bridge``).
   * - Retry of a request answered DATA_LOST
     - DATA_LOST again from the cache, not executed again. The access was
       executed and only its answer data was lost. Read the register again
       with a new sequence number if you need the value.
   * - Retry of a request answered UNKNOWN
     - UNKNOWN again from the cache, not executed. The access may have been
       made. Once the domain's lock bit in ``CLOCK_STATUS`` is set and the
       domain no longer answers BUSY, send it again with a new sequence
       number (specification, "Outcome of an access").
   * - Request with another boot number
     - STALE_BOOT, not executed. The answer carries the current boot
       number, so you can retry with it.
   * - Request arriving while the previous one executes
     - Queued in the receive FIFO, which holds seven 64-byte frames, and
       handled in arrival order after the previous answer has been sent.
       A frame that finds the FIFO full is discarded without an answer.

Run control and syncs
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Configuration write while ``RUN_STATE`` is not 0
     - BAD_VALUE, no change (cached like any refused write)
   * - ``SECTOR_SYNC`` while ``T_out`` is invalid
     - BAD_VALUE, nothing queued
   * - ``SECTOR_SYNC`` for a sector that already has a sync pending
     - OK, and one frame is sent
   * - Start while clearing, syncing or running
     - Restart from step 1 of `Run control`_, with the counters cleared
       again. If the interrupted start had already sent its global sync, a
       second one follows the new clearing, and a time-zero pulse that
       arrives while clearing only resets the time bases.
   * - Stop while idle
     - OK, no effect
   * - Stop while syncing
     - Idle at once. A global sync frame already started still executes.

Resets
------

Each domain can be reset alone. ``SOFT_RESET`` reaches ``engine``, the two word
sides, ``out`` and ``rx``. A ``sys`` reset comes only from ``rst_n`` or a lock
loss of the system PLL, which also resets ``out`` and stops ``out_clk``. Every
crossing enters and leaves reset on both sides together, so no transfer is
replayed, lost halfway or duplicated.

Domain resets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - At the pins
     - At the registers
   * - engine
     - ``ref_out`` and ``cmd_out`` carry on. Pairs, time marks and status
       words stop, and datagrams already buffered still leave, as do pairs
       already in the pair FIFO when the engine clock stopped. Singles
       queued in the sector FIFOs are lost.
     - Engine addresses answer BUSY. Afterwards ``RUN_STATE`` is 0, the
       engine counters are 0, and ``AUTO_SYNC``, the configuration
       registers and ``CORRECTION_ADDRESS`` hold their defaults
       (``engine_control``). Bin stores, correction tables and rate counters
       keep their content, except for the increment in flight at the reset
       (at most one a sector).
   * - left or right
     - The side's lanes retrain. When the reset came from ``SOFT_RESET`` or
       a lock loss, the edge clock of the side restarts. The other side and
       the outputs carry on.
     - The side's addresses answer BUSY. Afterwards its ``LANE_LATENCY``
       words read invalid, with their latency kept, its ``LANE_ERRORS`` read 0 and its
       ``SECTOR_JOINED`` bits are 0. Its sectors stay masked until a global
       sync or a ``LANE_LATENCY`` write with bit 31 set, and they request
       no addressed sync meanwhile.
   * - out
     - ``cmd_out`` drops to 0 at once and a frame in progress is abandoned.
       ``ref_out`` carries on. Link-side sync requests are dropped. If the
       engine is syncing, the global sync is sent again when ``out`` leaves
       reset (``command_tx``).
     - ``SECTOR_SYNC`` answers BUSY, then BAD_VALUE until the next global
       sync, which comes with the next run start.
   * - sys
     - ``rgmii_tx_ctl`` drops at once, cutting a frame in progress. No frame
       is received or sent. ``ref_out`` stops while the system PLL is
       unlocked. The SDRAM is deselected, and a burst in progress is cut.
       After the reset it is initialised again, which takes 200 us, and
       words pass only through the two on-chip FIFOs of the burst buffer
       until then.
     - No answer during the reset. Afterwards the boot number has increased,
       the replay cache is empty, the list-mode frame number starts at 0,
       ``LIST_ECC`` is 0, ``LOCAL_MAC_HIGH`` to ``LIST_ENABLE`` hold their defaults
       (``register_protocol``), so list mode is off. The pair FIFO refuses
       words from the lock loss until its reset round has ended, also while
       ``sys_clk`` is stopped, and ``PAIR_FIFO_DROPS`` counts the refused
       words and those that the reset discarded. The burst buffer is
       emptied without counting,
       ``BUFFER_LEVEL``, ``BUFFER_PEAK``, ``BUFFER_STATUS`` and
       ``BUFFER_PARKED`` read 0, and a PAUSE in force ends.
   * - rx
     - Frames being received and those in the receive FIFO are lost.
     - A request already taken by the parser is still answered, including
       the ``SOFT_RESET`` write that caused the reset. Lost requests get no
       answer, and you retry them.

``rst_n`` resets all domains at once, increments the boot number and holds
``phy_reset_n`` low for 1 ms.

Accesses to a domain in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``register_bridge`` hands a request to the crossing only when the crossing is
active, the domain's reset, synchronized into ``sys_clk``, is low, its PLL
lock is high and the crossing holds no parked access. Otherwise it answers
BUSY at once. A handed request is answered when the bridge knows whether it
was executed, or UNKNOWN when the domain's lock has been seen low for 1,024
``sys_clk`` cycles (8.2 us) without an answer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event during the access
     - Answer
   * - The domain's reset asserts before the port has the request, or the
       request word fails its parity check at the target
     - BUSY from the target side, and the request is not executed.
   * - The domain's reset asserts while the port holds the request
     - The port's own answer if it executed the request before the reset,
       otherwise BUSY. The reset then returns whatever the write changed to
       its reset value, except the correction tables, which keep the word.
   * - The domain's PLL loses lock and its clock returns within 8.2 us
     - Answered as in the row above, within a few cycles of the clock's
       return.
   * - The domain's PLL loses lock and its clock stays stopped longer
     - UNKNOWN 8.2 us after the lock loss is seen, cached. The access may
       have been made before the stop or in the first cycle after the clock
       returns, and never after the domain's reset. Until the target side
       has answered it, which it does in that reset, the crossing answers
       BUSY at once. Other domains answer normally throughout.
   * - The crossing goes through a reset round
     - The target side enters the round only after it has answered every
       request it saw. A request still unanswered at the end of the round was
       never taken and is answered BUSY.
   * - The answer data fails its parity check in ``sys_clk``
     - DATA_LOST, cached. The status travels in three copies, so an upset
       status copy is outvoted and the access is answered normally.
   * - A ``sys`` reset
     - No answer. A request already in the port can still execute once. The
       retry with the old boot number gets STALE_BOOT.

A BUSY answer therefore always means that the request was not executed and
will not be. Repeating a BUSY write is safe for every register, including
``RUN_CONTROL``, ``SOFT_RESET`` and ``SECTOR_SYNC``. After an UNKNOWN answer
for a lock loss the domain has been reset, so repeating the write with a new
sequence number once the domain answers again leaves the registers as one
execution would. The correction tables keep their words through the reset,
and writing a word twice leaves the same word, which also covers the
engine's UNKNOWN for a table write. A clock that stops while its lock stays high
is not detected, and every register access then waits until the clock
returns or a board reset, because requests are handled one at a time.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

When a domain leaves reset, its register crossing becomes active a few cycles
of each clock later, once the reset round of ``cdc_reset_bridge`` has ended. A
request that arrives before that is answered BUSY at once and not executed. From the
first active cycle on, a request is executed once and answered normally. An
access after a reset is not executed twice or answered late, which the reset
tests must check.

After a ``sys`` or ``rx`` reset, frames whose bytes reached the receive FIFO
before its crossing was active are discarded as bad, and the first frame that
starts after it is received normally. Because the boot number has changed
after a ``sys`` reset, the first retry with the old number is answered
STALE_BOOT, and the retry with the new number executes. After a side reset the
first frames of its lanes are forwarded only after training, alignment and a
mark.

Open points
-----------

The RTL differs from the specification in these points.

* ``LANE_ERRORS`` and ``LIST_ECC`` are not cleared at run start, although
  the specification clears all counters then.
* On a ``sys`` reset the words lost from the burst buffer (up to
  ``RING_WORDS + 1024``) and from the list-mode buffers are not counted in
  ``PAIR_FIFO_DROPS``. Read ``BUFFER_LEVEL`` before you command a
  ``sys`` reset to learn how many words it will discard.
