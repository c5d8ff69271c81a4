Pins and clocks
===============

The coincidence processor sits in an LFE5U-85F, speed grade 8, CABGA554. The 32 detector
lanes and the two front-end outputs use the left and right banks at 2.5 V. The SDRAM, the
Ethernet PHY and its management interface fill banks 0 and 1 at 3.3 V, and the board reset,
the PHY reset and the LEDs sit in bank 4 at 3.3 V. Bank 8 is left to configuration.
``constraints/coinc.lpf`` holds every location, I/O standard and clock frequency, and
``rtl/top/coinc_top.sv`` instantiates every I/O cell.

Bank plan
---------

The pin count includes the complement pin of every LVDS pair.

====  =====  ==============================  =====  ====  ========
Bank  VCCIO  Standards                       Ports  Pins  Of
====  =====  ==============================  =====  ====  ========
0     3.3 V  LVCMOS33                        32     32    32
1     3.3 V  LVCMOS33                        39     39    40
2     2.5 V  LVDS, LVCMOS25                  9      17    32
3     2.5 V  LVDS                            8      16    48
4     3.3 V  LVCMOS33                        6      6     14
6     2.5 V  LVDS                            10     20    48
7     2.5 V  LVDS, LVCMOS25                  9      17    32
8     none   none                            0      0     13
All                                          113    147   259
====  =====  ==============================  =====  ====  ========

Bank 1 keeps one spare pin (A25). Banks 2, 3, 6 and 7 keep room for more lanes.

Detector lanes
~~~~~~~~~~~~~~

Each lane is one LVDS input pair with on-die 100 ohm termination (``DIFFRESISTOR=100``), so
the board needs no termination resistors. The LPF locates the true pin of the pair and the
complement pin follows. Lane 2s is on the A/B pair and lane 2s+1 on the C/D pair of one I/O
block, so the two lanes of a sector are adjacent and in one bank.

======  ======  ====  ===============  =================
Sector  Lanes   Bank  Lane 2s (P / N)  Lane 2s+1 (P / N)
======  ======  ====  ===============  =================
0       0, 1    7     D4 / D3          B1 / B3
1       2, 3    7     D2 / E1          E3 / D1
2       4, 5    7     F2 / F1          E4 / F3
3       6, 7    7     J6 / K6          H4 / L5
4       8, 9    6     P4 / P5          P6 / N4
5       10, 11  6     R4 / T5          R6 / T4
6       12, 13  6     V4 / U5          U6 / U4
7       14, 15  6     W4 / V6          W5 / W6
8       16, 17  2     D23 / D24        B26 / B24
9       18, 19  2     D25 / E26        E24 / D26
10      20, 21  2     F25 / F26        E23 / F24
11      22, 23  2     J21 / K21        H23 / L22
12      24, 25  3     P23 / P22        P21 / N23
13      26, 27  3     R23 / T22        R21 / T23
14      28, 29  3     V23 / U22        U21 / U23
15      30, 31  3     W23 / V21        W22 / W21
======  ======  ====  ===============  =================

Clock inputs and front-end outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  =========  ==========================================
Port           Pin   Bank   Standard   Note
=============  ====  =====  =========  ==========================================
ref_clk_left   C2    7      LVCMOS25   ULC_GPLL0T_IN, dedicated input of PLL UL
ref_clk_right  C25   2      LVCMOS25   URC_GPLL0T_IN, dedicated input of PLL UR
ref_out        T3    6      LVDS       A/B pair, complement U3
cmd_out        P2    6      LVDS       A/B pair, complement P1
rgmii_rxc      D13   1      LVCMOS33   PCLKT1_0
=============  ====  =====  =========  ==========================================

The board buffers the 100 MHz oscillator to both reference pins. True LVDS output drivers
exist only on the A/B pairs of the left and right banks.

Top banks and bank 4
~~~~~~~~~~~~~~~~~~~~

====  ==========================================================  =====
Bank  Signals                                                     Count
====  ==========================================================  =====
0     sdram_dq[31:0]                                              32
1     RGMII (12), mdc, mdio, sdram_clk, cke, cs_n, ras_n, cas_n,  39
      we_n, ba[1:0], dqm[3:0], addr[12:0]
4     rst_n, phy_reset_n, led[3:0]                                6
====  ==========================================================  =====

Fast outputs (RGMII transmit, SDRAM) use ``DRIVE=8 SLEWRATE=FAST``, slow outputs
``SLEWRATE=SLOW``. ``mdio`` and ``rst_n`` have pull-ups.

Clock plan
----------

All four PLLs are used. Each receive side has its own PLL on the dedicated reference pin of
that side, so a relock of one side never touches the other side or the front-end reference.

=======================  =========  ===============================  ========================
Clock                    Frequency  Source                           Domain
=======================  =========  ===============================  ========================
ref_clk_left/right       100 MHz    board, one pin per side          PLL reference only
eclk_left/right          200 MHz    receive PLL CLKOP and ECLKSYNCB  IDDRX2F edge clock
word_clk_left/right      100 MHz    CLKDIVF of the edge clock        lanes of that side
sequence_clk_left/right  50 MHz     receive PLL CLKOS                restart sequencer
engine_clk               90 MHz     engine PLL CLKOP                 engine and control
sys_clk                  125 MHz    system PLL CLKOP                 SDRAM, RGMII transmit
tx_clk_shifted           125 MHz    system PLL CLKOS, +90 degrees    ``rgmii_txc`` only
sdram_clk_shifted        125 MHz    system PLL CLKOS3, +180 degrees  ``sdram_clk`` only
out_clk                  100 MHz    system PLL CLKOS2                ``ref_out``, ``cmd_out``
rx_clk                   125 MHz    PHY, ``rgmii_rxc``               Ethernet receive
=======================  =========  ===============================  ========================

Clock targets
~~~~~~~~~~~~~

nextpnr times eight of these clocks: the two word clocks, the two sequence clocks,
``engine_clk``, ``sys_clk``, ``out_clk`` and ``rx_clk``. The reference clocks feed only PLLs,
the edge clocks only the IDDRX2F edge inputs and the CLKDIVF, and the two shifted clocks one
ODDRX1F each with constant data, so nextpnr times no register of theirs and their frequencies
are set by the PLL settings below alone.

``constraints/clock_targets.tsv`` holds the required target of every timed clock under the
name that nextpnr prints in its ``Max frequency for clock`` line, and the LPF net or port whose
``FREQUENCY`` line sets it. nextpnr moves the loads of a promoted clock to a net named
``$glbnet$`` followed by the original name, the word clocks carry their alias ``lane_word_clk[0]``
and ``lane_word_clk[1]`` from ``coinc_top``, and ``rx_clk`` is named after its input buffer
(``$glbnet$rgmii_rxc$TRELLIS_IO_IN``). The LPF has one ``FREQUENCY`` line for each row and
no other.

Every check of a timing figure takes its target from this table, never from nextpnr's
``PASS at`` value. nextpnr ignores a ``FREQUENCY`` line whose net does not exist, with the
warning ``ignoring clock constraint``, and then times that clock at 12 MHz and reports it as
passing. A clock without a line is timed at 12 MHz as well.

==========================  ===========================================================
Check                       Fails on
==========================  ===========================================================
``scripts/check_pins.py``   a ``FREQUENCY`` line that sets no row or another frequency,
                            a row without its line
``scripts/check_fit.py``    the ``ignoring clock constraint`` warning in the pack log
``flow/run_pnr.py``         the warning in a seed's log, and any routed clock missing
                            from the table, missing from the log, timed at another
                            target than the table's or below it
``flow/crossings.py``       a crossing over the shorter table period of its two clocks,
                            a clock without a row
``flow/critical_paths.py``  a required clock missing from the report or the table (its
                            slacks use the table's period)
``flow/pll_settings.py``    a row that its PLL or divider makes at another frequency, or
                            that neither they nor the pin of its LPF row drive
                            (`PLL check`_)
==========================  ===========================================================

PLL settings
~~~~~~~~~~~~

Every PLL feeds back from CLKOP. With f(in) the reference at its CLKI, the phase detector
runs at f(PFD) = f(in) / CLKI_DIV, CLKOP at f(PFD) x CLKFB_DIV and the VCO at f(CLKOP) x
CLKOP_DIV, and each other output runs at f(VCO) / DIV. A phase offset of n VCO periods is set
with CPHASE = DIV - 1 + n. The frequencies must stay within these ranges:

=========  ================  ===============================================================
Quantity   Range             Source
=========  ================  ===============================================================
f(in)      8 to 400 MHz      ECP5 and ECP5-5G Family Data Sheet, "sysCLOCK PLL Timing"
f(PFD)     3.125 to 400 MHz  Project Trellis PLL calculator (``ecppll``), not checked
                             against the data sheet
f(VCO)     400 to 800 MHz    ECP5 and ECP5-5G Family Data Sheet, "sysCLOCK PLL Timing"
output     3.125 to 400 MHz  ECP5 and ECP5-5G Family Data Sheet, "sysCLOCK PLL Timing"
=========  ================  ===============================================================

The data sheet ranges were taken from public documentation that quotes that table. The data
sheet itself was not read.

===========  ========  =========  =======  =======  ============================================
PLL          CLKI_DIV  CLKFB_DIV  PFD      VCO      Outputs (DIV, CPHASE)
===========  ========  =========  =======  =======  ============================================
left (UL)    1         2          100 MHz  600 MHz  CLKOP 200 MHz (3, 2), CLKOS 50 MHz (12, 11)
right (UR)   1         2          100 MHz  600 MHz  CLKOP 200 MHz (3, 2), CLKOS 50 MHz (12, 11)
engine (LL)  10        9          10 MHz   630 MHz  CLKOP 90 MHz (7, 6)
system (LR)  4         5          25 MHz   500 MHz  CLKOP 125 MHz (4, 3), CLKOS 125 MHz (4, 4)
                                                    CLKOS2 100 MHz (5, 4), CLKOS3 125 MHz (4, 5)
===========  ========  =========  =======  =======  ============================================

Every ``EHXPLLL`` instance carries ``ICP_CURRENT=12``, ``LPF_RESISTOR=8``,
``MFG_ENABLE_FILTEROPAMP=1`` and ``MFG_GMCREF_SEL=2``. nextpnr writes zero for a missing one,
and a PLL with zero charge pump current does not lock. If you add a PLL, copy these
attributes and check the ``PLL0_*`` words in the text configuration.

nextpnr places the receive PLLs at UL and UR next to their input pins and the engine and
system PLLs at LL and LR. The engine PLL takes ``ref_clk_left`` and the system PLL takes
``ref_clk_right`` through general routing down the side of the die, because each reference
pin has a dedicated path into one PLL only.

PLL check
~~~~~~~~~

``flow/pll_settings.py`` checks the settings above in the synthesized netlist against the
clock target table. The frequency of each reference pin is given in
``constraints/reference_clocks.tsv`` (100 MHz on ``ref_clk_left`` and ``ref_clk_right``). The
script reads every EHXPLLL and CLKDIVF of ``coinc_top`` and traces each PLL's CLKI to its
reference pin. It derives the phase detector, the VCO and every output in use, and the word
clocks from CLKOP through the ECLKSYNCB and the CLKDIVF's DIV. A row of the clock target table
passes in two cases. Either its net is made at the table's frequency to within 0.005 MHz and
its LPF row names that net, or it comes straight from the pin that its LPF row names
(``rgmii_rxc``). Run it on your netlist with::

    python3 flow/pll_settings.py build/synth/coinc_top.json

It prints every PLL with its reference, phase detector and VCO, every output with its net,
and every row with the cells that make it. It exits with 1 on any of these faults, and with 2
when the netlist or a table cannot be read:

- a row made at another frequency than the table's, for example ``out_clk`` at 125 MHz with
  CLKOS2_DIV of 4
- an input, phase detector, VCO or output frequency outside its range, or a divider outside
  1 to 128
- an output in use that is disabled or has no DIV, a FEEDBK_PATH other than CLKOP, or a
  CLKFB that is not the PLL's own CLKOP
- a CLKI that no reference pin drives, a reference pin that is missing or feeds no PLL, and a
  clock cell below the top level
- a row that names no net of the netlist, that logic drives, or whose LPF row names another
  net or port

``make fit-test`` runs it on the netlist of ``make synth`` and on a copy with CLKOS2_DIV of 4
(``tests/flow/test_pll_settings.py``). The same tests plant every fault above in a small
netlist of the clocking alone (``tests/cases/flow/pll_clocking.json``). Note that
``tx_clk_shifted`` and ``sdram_clk_shifted`` have no row, so their frequency is printed but
not compared, and that CPHASE and FPHASE are not read. Their periods and lags are checked only
by the smoke test (`Smoke test`_), which CI does not run.

Edge clocks and the restart sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ECLKSYNCB per side drives the edge clock trees of both banks of that side. nextpnr
promotes ``eclk_left`` to ECLK0 of banks 7 and 6 and reaches bank 6 through the dedicated
neighbour connection (``JNEIGHBORECLK0``), not through fabric. One CLKDIVF per side divides
that edge clock by two, and its output is the single word clock of all 16 lanes of the side.
Two ECLKSYNCBs per side on one common stop signal would also place, but each synchronizes
its stop on its own, so a restart could start the two banks one edge clock apart while they
use one CLKDIVF.

The sequencer runs on the 50 MHz CLKOS of the same PLL, which keeps running while the edge
clock is stopped. It starts after lock or board reset and again on each rising edge of the
core's restart request.

=========  ===========  ====  =====  =================  ==============================
Step       Cycles       STOP  RST    ``locked_left``    Purpose
=========  ===========  ====  =====  =================  ==============================
STOPPING   4            1     0      0                  stop the edge clock
HOLD       16           1     1      0                  reset CLKDIVF and the IDDRX2F
RELEASE    4            1     0      0                  leave reset with no clock
START      8            0     0      0                  let the word clock settle
RUN        until asked  0     0      1                  normal operation
=========  ===========  ====  =====  =================  ==============================

The core sees ``locked_left`` and ``locked_right`` asserted only in RUN, and the word clock
of that side is stopped or unstable while they are low. A restart request must stay high for
at least three sequencer cycles (60 ns) and is taken only in RUN. Holding it high does not
repeat the restart.

A lock loss of the side's PLL or a low ``rst_n`` takes the sequencer to HOLD at once, without
a sequencer clock edge, so STOP and RST rise and ``locked_left`` falls even while the
sequencer clock is stopped. The reset is released on the second sequencer clock edge after
the lock and ``rst_n`` are both high again, and HOLD counts from the next edge.

Every register of the sequencer is triplicated, so a single upset in any copy changes none of
its outputs.

=====================  =======================================  ====  ===================================
Register               Cell                                     Bits  Reset
=====================  =======================================  ====  ===================================
``reset_sync``         ``tmr_reset_sync`` with ``STAGES`` of 2  2     set by a lock loss or low ``rst_n``
``request_sync``       ``cdc_sync_bits``                        2     synchronous
``request_last_reg``   ``tmr_reg``                              1     synchronous
``step_reg``           ``tmr_reg``                              3     synchronous, to HOLD
``count_reg``          ``tmr_reg``                              4     synchronous
``stop_reg``           ``eclk_restart_output``                  1     asynchronous, to 1
``divider_reset_reg``  ``eclk_restart_output``                  1     asynchronous, to 1
``ready_reg``          ``eclk_restart_output``                  1     asynchronous, to 0
=====================  =======================================  ====  ===================================

The three output registers keep the asynchronous reset of the edge clock controls.
``eclk_restart_output`` (in ``rtl/top/clocking.sv``) is a triplicated register with the copy
and voter names of a ``tmr_reg`` whose enable is tied high, but with an asynchronous reset. The
other registers are reset synchronously. They are held in reset on the two edges before the
release, so they leave reset on the same edge as the outputs, and the sequence is the same
as with asynchronous resets throughout. The triplication adds 30 flip-flops and 16 to 18 LUTs
to each side.

The unit bench ``tests/rtl/tb_eclk_restart.sv`` (``tests/rtl/test_clocking.py``) runs the
sequencer beside a copy of the plain sequencer, under random requests, lock losses, some of
them with the sequencer clock stopped, and board resets. It flips every copy bit at random
times, one at a time, and fails on any difference between the outputs of the two.

Hold
~~~~

Every clock above reaches its registers on a global network, which has no delay in
nextpnr's model, so the hold check of one clock compares the earliest data arrival with the
hold time of the input. nextpnr prints a hold count only when a path fails, and
``flow/run_pnr.py`` reads a routed log without one as no violation. No two PLL outputs share
a driver through cells, so nextpnr checks no hold between them, and those crossings rely on
the synchronizers below. Keep every clock off fabric routing: for a clock delayed through
logic, nextpnr 0.11.1 takes the clock-to-clock delay with the wrong sign and misses a real
hold race (``runs/hold-check.md``).

Clock crossings
---------------

Every signal that changes clock domain goes through one of the library's crossing cells
(``rtl/lib``) or through ``register_bridge`` (``rtl/net``), which is built from them, and each
crossing has the reset handshake of its two sides. The exception is the gearbox reset out of
a sequencer clock, described below. No path between two
domains is timed by nextpnr against a clock, so the routed delay of each crossing is read from
the analysis after routing and bounded there. ``flow/crossings.py`` takes the worst delay that
nextpnr prints for every pair of clocks (``Max delay``), which bounds every path of that pair,
and requires it to stay below the shorter period of the two clocks. That keeps a Gray-coded
pointer's bits within one write cycle of each other and a handshake's data settled before the
destination samples its synchronized flag.

The check requires exactly the clock pairs of the table below. It fails on a pair in the log
that the table lacks, on a pair of the table that is missing from the log, on a log without
that analysis, on a line it cannot read and on a clock without a target. For every pair it
prints the start and end cell of the worst path from nextpnr's cross-domain report, so you can
trace a pair over its bound to its crossing. A routed log that has such reports must have one
for every pair, and a log without any is checked without the cells. ``make pnr`` runs the check
on every seed. Paths from and to the pins are listed but not bounded by it.

The clocks are named as in the clock target table without the ``$glbnet$`` prefix and the
``$TRELLIS_IO_IN`` suffix, and each bound is the shorter of the two periods of that table
(`Clock targets`_). Instance paths start below ``coinc_top``, and
``g_domain[0]`` to ``g_domain[3]`` of the register bridge serve the engine, the left side, the
right side and ``out_clk``. The count is the number of crossing instances that make the pair.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Crossings
     - Count
   * - sequence_clk_left
     - lane_word_clk[0]
     - ``tmr_reset_sync`` set by ``locked_left`` (``core.resets.left_sync``), and the gearbox
       reset (``clocks.restart_sequence_left.divider_reset_reg`` to
       ``g_lane[0..15].receiver.gearbox``), which is not synchronized
     - 2
   * - sequence_clk_right
     - lane_word_clk[1]
     - ``tmr_reset_sync`` set by ``locked_right`` (``core.resets.right_sync``), and the gearbox
       reset (``clocks.restart_sequence_right.divider_reset_reg`` to
       ``g_lane[16..31].receiver.gearbox``), which is not synchronized
     - 2
   * - sequence_clk_left
     - sys_clk
     - ``cdc_sync_bits`` (``core.resets.side_lock_sync``, ``core.status_to_sys``)
     - 2
   * - sequence_clk_right
     - sys_clk
     - ``cdc_sync_bits`` (``core.resets.side_lock_sync``, ``core.status_to_sys``)
     - 2
   * - sys_clk
     - sequence_clk_left
     - Restart request from ``core.resets.g_hold[1].hold_reg`` into ``cdc_sync_bits``
       (``clocks.restart_sequence_left.request_sync``)
     - 1
   * - sys_clk
     - sequence_clk_right
     - Restart request from ``core.resets.g_hold[2].hold_reg`` into ``cdc_sync_bits``
       (``clocks.restart_sequence_right.request_sync``)
     - 1
   * - lane_word_clk[0]
     - engine_clk
     - ``cdc_fifo`` write pointers (``core.left_side.g_sector[0..7].sector.fifo``), their shared
       ``cdc_reset_bridge`` (``core.left_side.fifo_bridge``), ``cdc_sync_bits``
       (``core.joined_left_to_engine``)
     - 10
   * - lane_word_clk[1]
     - engine_clk
     - ``cdc_fifo`` write pointers (``core.right_side.g_sector[0..7].sector.fifo``),
       ``core.right_side.fifo_bridge``, ``cdc_sync_bits`` (``core.joined_right_to_engine``)
     - 10
   * - engine_clk
     - lane_word_clk[0]
     - ``cdc_fifo`` read pointers of the same eight FIFOs, ``core.left_side.fifo_bridge``,
       ``cdc_sync_bits`` (``core.auto_sync_to_left``)
     - 10
   * - engine_clk
     - lane_word_clk[1]
     - ``cdc_fifo`` read pointers of the same eight FIFOs, ``core.right_side.fifo_bridge``,
       ``cdc_sync_bits`` (``core.auto_sync_to_right``)
     - 10
   * - engine_clk
     - sys_clk
     - ``cdc_fifo`` (``core.pair_fifo``), ``cdc_sync_bits`` (``core.status_to_sys``), register
       bridge answer, reset handshake and reset (``core.network.bridge.g_domain[0]``)
     - 3
   * - sys_clk
     - engine_clk
     - ``cdc_fifo`` read pointer and held discard count (``core.pair_fifo``), register bridge
       request and reset handshake (``core.network.bridge.g_domain[0]``), ``tmr_reset_sync``
       (``core.resets.engine_sync``)
     - 3
   * - engine_clk
     - out_clk
     - ``cdc_sync_bits`` (``core.global_sync_to_out``), ``cdc_pulse`` acknowledge and reset
       handshake (``core.time_zero_to_engine``)
     - 2
   * - out_clk
     - engine_clk
     - ``cdc_pulse`` (``core.time_zero_to_engine``)
     - 1
   * - lane_word_clk[0]
     - out_clk
     - ``cdc_pulse`` (``core.left_request``, 8 channels), and the acknowledges and reset
       handshakes of ``core.time_zero_to_left``, ``core.beacon_to_left`` and
       ``core.left_executed``
     - 4
   * - lane_word_clk[1]
     - out_clk
     - ``cdc_pulse`` (``core.right_request``, 8 channels), and the acknowledges and reset
       handshakes of ``core.time_zero_to_right``, ``core.beacon_to_right`` and
       ``core.right_executed``
     - 4
   * - out_clk
     - lane_word_clk[0]
     - ``cdc_pulse`` (``core.time_zero_to_left``, ``core.beacon_to_left``,
       ``core.left_executed`` with 8 channels, acknowledges of ``core.left_request``), and the
       held beacon number (``core.beacon_reg`` to ``core.left_side.bit_count_reg``)
     - 5
   * - out_clk
     - lane_word_clk[1]
     - ``cdc_pulse`` (``core.time_zero_to_right``, ``core.beacon_to_right``,
       ``core.right_executed`` with 8 channels, acknowledges of ``core.right_request``), and
       the held beacon number (``core.beacon_reg`` to ``core.right_side.bit_count_reg``)
     - 5
   * - lane_word_clk[0]
     - sys_clk
     - Register bridge answer, reset handshake and reset (``core.network.bridge.g_domain[1]``)
     - 1
   * - lane_word_clk[1]
     - sys_clk
     - Register bridge answer, reset handshake and reset (``core.network.bridge.g_domain[2]``)
     - 1
   * - out_clk
     - sys_clk
     - Register bridge answer, reset handshake and reset (``core.network.bridge.g_domain[3]``)
     - 1
   * - sys_clk
     - lane_word_clk[0]
     - Register bridge request and reset handshake (``core.network.bridge.g_domain[1]``),
       ``tmr_reset_sync`` (``core.resets.left_sync``, ``core.resets.engine_to_left_sync``)
     - 3
   * - sys_clk
     - lane_word_clk[1]
     - Register bridge request and reset handshake (``core.network.bridge.g_domain[2]``),
       ``tmr_reset_sync`` (``core.resets.right_sync``, ``core.resets.engine_to_right_sync``)
     - 3
   * - sys_clk
     - out_clk
     - Register bridge request and reset handshake (``core.network.bridge.g_domain[3]``),
       ``tmr_reset_sync`` (``core.resets.out_sync``)
     - 2
   * - rgmii_rxc
     - sys_clk
     - ``cdc_fifo`` (``core.network.rx_fifo``), ``cdc_handshake`` for a received PAUSE
       (``core.network.pause.crossing``), ``cdc_pulse`` for a frame that the receive MAC
       discarded unseen by the parser (``core.network.discard_to_sys``)
     - 3
   * - sys_clk
     - rgmii_rxc
     - ``cdc_fifo`` read pointer (``core.network.rx_fifo``), ``cdc_handshake`` answer and reset
       handshake (``core.network.pause.crossing``), ``cdc_pulse`` acknowledge and reset
       handshake (``core.network.discard_to_sys``), ``tmr_reset_sync`` (``core.resets.rx_sync``)
     - 4

The eight sector FIFOs of a side share one reset handshake (``core.left_side.fifo_bridge``,
``core.right_side.fifo_bridge``), because they have the same two resets. Each of its outputs
drives all eight FIFOs of the side. The eight channels of a ``cdc_pulse`` share its reset
handshake, and each channel keeps its own toggle, synchronizers and count of waiting pulses.
The ``tmr_reset_sync`` of each domain is set at once by the board pin, a lost lock or a held
soft reset and releases in its own clock, so its crossing is the asynchronous set. Three more
take the reset source of a FIFO's reading domain into its writing clock, so the writing side
closes while the reading clock is stopped: ``core.resets.sys_to_engine_sync`` (pin and system
PLL lock only, so it makes no clock pair) and ``core.resets.engine_to_left_sync`` and
``engine_to_right_sync`` (with the engine's soft reset, a ``sys_clk`` register). The
``rx_clk`` synchronizer also takes the system PLL lock.

The restart request (``SOFT_RESET`` bits 1 and 2) is a voted ``sys_clk`` register that stays
high for at least 512 cycles. It enters the sequencer through a ``cdc_sync_bits``
(``request_sync``), and the sequencer takes its rising edge.

The gearbox reset is not synchronized. In a restart the sequencer asserts ``divider_reset``
four sequencer cycles after it stops the edge clock, and it releases the reset four cycles
before it starts the clock again (steps HOLD and RELEASE above). The word clock of that side
therefore has no edge while the reset of its IDDRX2F cells and CLKDIVF is released. nextpnr
still reports this path in the pair, and it is bounded like the rest.

``core.global_sync_to_out`` samples the sync request from its own triplicated register, loaded
with the decode of the next run state. A decode of the voted state bits would pulse briefly on
the step from RUNNING to IDLE, which changes both bits, and ``out_clk`` could take the pulse as a
global sync request. A majority of three copies that change together cannot pulse.
``core.status_to_sys`` samples the OR of the 16 synchronized joined flags (``run_active``),
which drives only an LED.

The register words and the PAUSE word are not synchronized. They are held steady while a
toggle crosses, and each path below is bounded in the routed delays like the synchronized ones.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
   * - Request word
     - ``core.network.bridge.request_write``, ``request_address``, ``request_wdata``
       (sys_clk, copied when the access starts, no reset)
     - target logic at ``target_valid``, and through a 50-input parity tree into
       ``core.network.bridge.g_domain[n].request_intact``
   * - Request parity
     - ``core.network.bridge.request_parity`` (sys_clk, copied with the word, no reset)
     - ``core.network.bridge.g_domain[n].request_intact``
   * - Answer word
     - ``core.network.bridge.g_domain[n].held_answer`` (target clock)
     - ``core.network.bridge.response_word``, then a status vote and a data parity
       check into ``resp_status``
   * - PAUSE word
     - ``core.network.pause.crossing.g_request_group[n].request_word_reg`` (rx_clk, held
       until the answer returns)
     - address compare into ``core.network.transmitter.pause_reg`` at ``dst_valid``
   * - Discard count
     - ``core.pair_fifo.gen_discards.discard_word_reg`` (sys_clk, loaded when the read side
       clears in a reset round, held until the next round)
     - ``core.pair_fifo.gen_discards.discard_seen_reg``, loaded when the write side clears

The beacon number (19 bits) is not synchronized. It is held for 1,024 ``out_clk`` cycles around
each beacon pulse and sampled only after the pulse has crossed, so its bound is that the routed
delay of each bit stays well below 1,024 cycles. Its paths belong to the ``out_clk`` to word
clock pairs, so the check bounds them by 10 ns on every routed seed.

Netlist check
~~~~~~~~~~~~~

You run ``make crossing-check`` to check the synthesized netlist against the rules above.
``scripts/check_crossings.py`` traces the clock of every flip-flop, block RAM port and I/O
register to a PLL output, a CLKDIVF, an ECLKSYNCB or a pin, and finds every input whose
fan-in, through logic and LUT RAM reads, holds a register of another clock. Each of these
crossing endpoints must be one of:

- the first stage of a ``cdc_sync_bits`` chain whose input comes from one clock only, or a
  ``tmr_reset_sync`` chain at its asynchronous set,
- the read port of a ``cdc_fifo`` array,
- a register that takes a held word of ``cdc_handshake``, ``register_bridge`` or the discard
  count of ``cdc_fifo`` and has a synchronized flag of the same crossing in its own fan-in, or
  ``request_intact``,
- the gearbox reset or the beacon number described above,
- the STOP input of an ECLKSYNCB, which the primitive synchronizes to the edge clock itself,
  so that pair needs no row in the table.

Any other endpoint fails, and so do a clock pair that the table lacks, a pair of the table
without a crossing, a number of crossing instances that differs from the count column, an
unknown cell type and a clock that does not come from one of those sources. Paths from pins
and PLL lock outputs are counted but not checked.

``make crossing-check`` runs the check on the netlist of ``make synth``, and ``make test`` runs it
after synthesis.
At dd407b0 it finds every pair of the table with its crossing count, and 2,363 endpoints, none
of them failing:

=========================================  =========
Kind                                       Endpoints
=========================================  =========
``cdc_sync_bits`` first stages             1,692
``tmr_reset_sync`` sets                    81
``cdc_fifo`` arrays                        35
Held words and ``request_intact``          405
Gearbox reset and beacon number            148
ECLKSYNCB stop                             2
=========================================  =========

The command unit used to load its register status from the bridge's request word in every
``out_clk`` cycle, and the check failed on it. It now loads the status only while
``reg_valid`` is high, so the status register is a held-word endpoint like the others.

Interface timing
----------------

Forwarded clocks
~~~~~~~~~~~~~~~~

``rgmii_txc`` and ``sdram_clk`` leave through ODDRX1F cells (D0 = 1, D1 = 0) on their shifted
clocks, and their data leave through ODDRX1F cells on ``sys_clk``. Clock and data therefore
share the same output path, and the PLL phase sets the skew at the pins.

The RGMII transmit clock lags its data by 2.0 ns, which gives 2.0 ns setup and 2.0 ns hold at
the PHY against the 1.0 ns that RGMII asks for. The PHY must have its internal transmit delay
off and its receive delay on, so ``rgmii_rxc`` arrives centred on its data.

The SDRAM clock lags commands and write data by 4.0 ns. With an assumed SDRAM setup of
1.5 ns, hold of 0.8 ns and 0.2 ns board skew, the write margins are 2.3 ns setup and 3.0 ns
hold. Read data return tAC after the SDRAM clock edge, which itself follows ``sys_clk`` by
4.0 ns plus the output delay t(out) of the ODDRX1F path. Take a READ registered in the core on
edge n, with CL = 3, an assumed tAC of 5.4 ns and tOH of 2.7 ns. The first word is then valid
at the pins from 33.4 ns + t(out) to 38.7 ns + t(out) after edge n, so the input register
samples it on edge n + 5 (40 ns) for any t(out) between 1.3 and 6.6 ns, before input setup and
hold are taken off.

SDRAM I/O registers
~~~~~~~~~~~~~~~~~~~

Commands and write data pass through an ODDRX1F used as a single-rate register (D0 = D1), and
read data through the rising half of an IDDRX1F. Flip-flops with ``syn_useioff`` are not used
because Yosys merges equal flip-flops (four ``dqm`` bits driven alike, for example), and a
merged flip-flop cannot be packed into the I/O cells of several pins. The latencies seen by the
core are:

=====================  ===============================================================
Path                   Latency
=====================  ===============================================================
command, write data    one ``sys_clk`` cycle from the core to the pins
read data              sampled at the pin on one edge, at ``sdram_dq_in`` one edge later
                       (as modelled in ``sim/ecp5/IDDRX1F.v``)
``sdram_dq_oe``        one fabric register, arriving at the pins after the data
=====================  ===============================================================

Because the output enable is a fabric register, the core must raise ``sdram_dq_oe`` one cycle
before the first write word. With the read timing above, word ``j`` of a READ registered in
the core on edge ``n`` is sampled at the pin on edge ``n + 5 + j`` and reaches ``sdram_dq_in``
in cycle ``n + 6 + j``, which is the ``READ_LATENCY`` of 6 in ``sdram_controller``.

Front-end outputs
~~~~~~~~~~~~~~~~~

``ref_out`` is driven with the fixed pattern D0 = 1, D1 = 0 on ``out_clk``, so the reference
keeps running through any core or receiver reset. The core's ``ref_out_bits`` are not used.
``cmd_out`` sends ``cmd_out_bits[0]`` in the high half and ``cmd_out_bits[1]`` in the low half
of ``out_clk``.

Checks
------

Build
~~~~~

``read_slang`` needs the Yosys ECP5 cell declarations as a library to see the primitives and
their parameters. The clocking module is ``coinc_clocking`` in ``rtl/top/clocking.sv``,
because ``clocking`` is a SystemVerilog keyword. ``make synth`` runs ``flow/synth_units.py``,
which synthesizes the two link sides, the engine, the 16 stores, the network unit and the top
level in separate Yosys processes and joins their netlists. Each process runs::

    read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v <sources> --top coinc_top
    synth_ecp5 -top <unit> -nowidelut -run :map_gates
    techmap -map flow/carry_map.v
    synth_ecp5 -top <unit> -nowidelut -run map_gates: -json <unit>.json

``read_slang`` does not expand the ``+/`` prefix, so the library path is given in full.

nextpnr-ecp5 puts a whole CCU2C in front of a carry chain whose first carry in has any net, a
constant included, and another behind a chain whose last carry out has a net, even an unread
one. With Yosys's own adder map that cost 1,770 CCU2C, 3,540 logic cells, at 876c38b.
``flow/carry_map.v`` therefore makes each chain's carry in with the lower half of its first
cell, which takes the carry in on both A0 and B0, so that its sum LUT is 0 and it ignores the
carry arriving from the west, and taps the carry out from the half above the top bit. Every
half keeps Yosys's own INIT and gets constant inputs where it holds no bit, because abc9
sees through the CCU2C model and folded a tap whose INIT copied the carry in to a constant
on about half of its runs (``runs/netlist-smoke.md``). When the netlists are joined,
``flow/carry_ends.py`` disconnects every constant carry in that the first half ignores and
every last carry out that nothing reads. ``tests/flow/test_carry_map.py`` proves adder and comparator shapes equal
to Yosys's gate mapping with the head's carry in left free. The hand-placed chains of the
search lanes, the seed buffers and the stores fill their last cell, so a first half of their
own would cost the same cell as the feed-in that nextpnr still puts in front of them. Only
their unread carry outs are disconnected. The place and route step is::

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/coinc.lpf \
        --json coinc_top.json --textcfg coinc_top.config --report report.json
    ecppack --compress coinc_top.config --bit coinc_top.bit

A clean run prints no nextpnr warning, and every clock in the report has its row in the clock
target table.

``make pnr`` runs seeds 1 to 4 side by side and passes only when the committed seed
(``COMMITTED_SEED`` in ``flow/run_pnr.py``, seed 1) and at least one other seed each meet every
clock of the table, hold included, and pass the crossing, placement and path checks. The log and
``summary.json`` in the build folder name the committed seed and give every seed's verdict
with its reasons. A test block names its own seed and table with ``--committed-seed`` and
``--clock-table``.

``make pnr`` places and routes each seed in two nextpnr runs (``--split-run``). The first
places with timing (``--no-route``) and writes ``placed.json``. The second reads it with
``--no-pack --no-place`` and routes with router1 and timing. At 95 % fill router1 runs the
same course with or without timing weights, and on a placement without timing
(``--placement-timing off``) it rips up far fewer arcs but needs as long per routing hour,
while every clock estimate falls by 10 to 35 % (``runs/pnr-full-11.md``). A
seed whose ``placed.json`` carries a stamp of the same placement options, netlist, pin file,
floorplan scripts and tool versions (``placed.stamp``) is routed again without placing.

A run without packing loses the clock constraints that the packer carries to the global nets
and derives for the PLL outputs, so the routing run reads ``route.lpf``. It holds the pin file
without its ``FREQUENCY`` lines and a ``FREQUENCY NET`` line for every clock that the placement
was timed against, and the clock check then compares the routed targets with the table as
before. ``nextpnr.log`` holds the two logs, placement first.

Pin check
~~~~~~~~~

Run the pin check from the repository root::

    python3 scripts/check_pins.py
    python3 -m pytest tests/pins

The script reads the LPF, the port list of ``coinc_top`` and the Trellis ``iodb.json``, prints
its progress and a per-bank table, and exits non-zero on any fault. The test feeds it every
LPF in ``tests/cases/pins``, each with one planted fault.

nextpnr refuses some of these faults and accepts others, so the script checks all of them:

===============================  ==================================================
Fault                            nextpnr 0.11
===============================  ==================================================
LVDS output on a B pin           refused (``cannot place differential IO``)
LVDS output on a C pin           accepted
LVDS input on a D pin            fails in routing (``No wire found for port SLIP``)
LVCMOS33 in a 2.5 V bank         refused (``incompatible IO voltages``)
IDDRX2F in a top bank            refused (``only supported for left and right IO``)
one IOBUF for a whole bus        accepted silently, the bits stay LVCMOS33
reference on a non-PLL pin       accepted, routed through fabric
``rgmii_rxc`` on a non-PCLK pin  accepted, routed through fabric
FREQUENCY NET on a missing net   warning only, clock timed at 12 MHz
===============================  ==================================================

Smoke test
~~~~~~~~~~

The Icarus smoke test instantiates ``coinc_top`` with a stand-in core and the models in
``sim/ecp5``::

    tb/top_smoke/run.sh

It checks the period of every generated and forwarded clock to within 1 ps, the 2.0 ns and
4.0 ns lags of ``rgmii_txc`` and ``sdram_clk``, the bit order of all 32 lanes (bit 0 is the
earliest), a left-side restart with no word clock edge while the divider is in reset, and the
bit order again after the restart. To see it fail, run it with the reversed gearbox model in
``tests/cases/top_smoke``::

    REPLACE_MODEL=tests/cases/top_smoke/IDDRX2F.v tb/top_smoke/run.sh

The models are for simulation only. Synthesis uses the Yosys ECP5 cells. The DELAYF model
steps 25 ps per tap and adds delay with DIRECTION low, and the IDDRX2F model does not model
ALIGNWD.

Floorplan
---------

Block RAMs
~~~~~~~~~~

Every block RAM is locked to its site before placement (``flow/floorplan.py``, applied by
``flow/regions.py``), and the placer then gathers each unit's logic around its memories.
Without the lock the placer spread the nine block RAMs of one store (on true dual-port blocks,
as the stores were then) over up to 60 columns and three EBR rows. The device has four EBR rows (rows 22, 46, 70 and 82) of 52 sites, counted
from the left.

=======  =========  ==========  =============  ===================  ========  ========
Segment  Row 22     Rows 46-82  Row 22         Row 46               Row 70    Row 82
=======  =========  ==========  =============  ===================  ========  ========
A        4-13       4-13        store 0        store 8              store 7   store 15
B        14-23      14-23       store 1        store 9              store 6   store 14
C        24-33      28-37       store 2        store 10             store 5   store 13
D        34-43      38-47       store 3        store 11             store 4   store 12
Shared   44-47      24-27       network        pair FIFO, counters  buffer    free
Left     0-3        0-3         FIFOs 0-3      FIFOs 4-7            8-11      12-15
Right    48-51      48-51       FIFOs 0-3      FIFOs 4-7            8-11      12-15
=======  =========  ==========  =============  ===================  ========  ========

The burst buffer takes sites 24 and 25 of row 70 for its staging FIFO and 26 and 27 for its
read FIFO, below the pair FIFO that feeds it. The FIFOs are numbered two a sector within each link side (sector ``k`` of the side holds
FIFOs ``2k`` and ``2k + 1``). A pair is a low sector ``p`` and its partner ``p + 8``, which share the seed buffer of matcher
``p``. Each store's segment of ten sites holds, in order, its correction table, its four bin
blocks, the site kept for its sector's rate-counter block, one of the two memories of its
pair's seed buffer (the low sector takes the first, the high sector the second) and three free
sites. The rate-counter site takes any block RAM cell named ``core.engine.gen_sector[s].rate.``
followed by anything, one block a sector. Matcher ``m`` takes the seeds of
pair ``m`` and reads stores ``m - 1``, ``m + 7`` and ``m + 8``, so the pairs form a ring in
which each matcher joins two neighboring pairs. Pairs 0 to 3 run from left to right across
the upper two rows and pairs 4 to 7 from right to left across the lower two, so every matcher
lies between neighboring segments.

Copies
~~~~~~

The three copies of every triplicated register are kept apart on the die, so an upset that
reaches several neighboring slices can change only one copy of a register. The central
control (``core.engine.control`` and ``core.commands``) keeps its copies in three blocks in the
middle of the die, with four free columns between them.

===========  =======  =====  ====
Region       Columns  Rows   Copy
===========  =======  =====  ====
tmr_region0  34-49    30-65  0
tmr_region1  54-69    30-65  1
tmr_region2  74-89    30-65  2
===========  =======  =====  ====

Every other triplicated register (lane receivers, sector joins, stores, seed buffers, search
lanes, network, crossings and resets) keeps its copies in three sets of column stripes, so
each unit has all three regions within a few columns of its own logic. The stripes repeat
every nine columns from column 2: two columns for copy 0, one free column, two columns for
copy 1, one free column, two columns for copy 2 and one free column. Two copies therefore
never sit closer than two tiles.

The regions apply to the flip-flops of the copies. The voters and next-state LUTs sit
beside the logic that reads them. ``flow/regions.py`` gives the central blocks to the placer.
The placer does not hold regions exactly, and its refinement stalled when the stripes were
given to it as well, so ``flow/hold_regions.py`` runs before routing and moves every copy
flip-flop found outside its region to the nearest site inside it that the slice accepts. A
flip-flop fed through DI moves with its LUT, and a site already taken by a plain flip-flop is
traded. ``flow/check_placement.py`` then checks every copy flip-flop against its region, the
distance between the copies of every register, the distance between the three LUT RAM copies
of every voted memory (``tmr_lutram``) and every block RAM against its site, and fails on any
miss. No region holds the LUT RAM copies yet, so only the check keeps them apart.

Unit regions
~~~~~~~~~~~~

With ``--copy-regions units`` every unit keeps its copies in three small regions of its own,
beside the unit. The copies are seated in their regions before placement, so the placer
places each unit's logic around them. Each seed is first placed without copy regions. The copy flip-flops are
grouped by the units of ``flow/units.py`` (a store, a matcher, a seed buffer, a link side, a
crossing, a reset stage and so on), and a unit with more than 160 flip-flops per copy is split
along the wider spread of its registers in that placement until every part holds 160 or
fewer. Each part gets three bands of equal size, side by side or stacked, one free column or
row apart, so two copies never sit closer than two tiles. A band is sized for its copy at six
of the eight flip-flop sites of a tile. Parts are placed largest first, each at the free spot
nearest the centroid of its copies, and a band never overlaps a band of another part. The
central control is split and placed in the same way, so it has no central blocks in this
scheme.

``flow/unit_regions.py`` derives the regions inside nextpnr before placement and writes them
to ``copy_regions.json`` in the seed's folder. It then binds every copy flip-flop, with the LUT
that feeds it through DI, to a free site of its band nearest its tile in the placement without
regions, so the placer spreads the rest of the logic around the seated copies.

The eight flip-flops of a tile share one clock and one set/reset, and the two of a slice share
one clock enable. The copies of a band are therefore seated grouped by clock, reset and
enable, and each goes to a tile that already holds its clock and reset before an empty one.
A band is also given at least one tile for every four slices of each clock and reset of its
copy. Seated in the order of their tiles alone, a band's first copies took tiles that the
rest of their clock or reset then could not share, and 39 copies on seed 1 and 57 on seed 2
found no site in their band. The environment variable ``COPY_SEAT`` selects what the placer
is given:

=========  ==================================================================================
Value      Placer input
=========  ==================================================================================
locked     Copies seated and locked, no regions (the default)
weak       Copies seated weakly and constrained to their regions
0          Every copy constrained to its region, nothing seated
=========  ==================================================================================

Note that the static placer's strict legalisation does not finish in practice once any copy
is constrained to a region. It ran for more than 35 minutes with every copy constrained, for
more than two hours with the copies seated weakly, and still for more than 8 minutes with
only the 36 copies that could not be seated constrained, against about one minute without
regions (``runs/pnr-regions-3.md``). With ``locked`` it finishes, and every copy is seated
(``runs/pnr-regions-4.md``). A copy that still finds no site is placed freely, and
``unit_regions`` prints it with the reason, so the check fails on it.

A placement without regions (``free.json``) that is newer than the netlist is reused, so you
must delete it after you change the floorplan, the constraints or the placer settings.

``flow/check_placement.py --regions`` checks every copy flip-flop against the band of its
register's part, every part's bands for the two-tile distance, and the distance between the
copies of every register. ``flow/report_placement.py`` runs the same check before routing and
prints it into the nextpnr log.

You select the scheme with ``flow/run_pnr.py --copy-regions``: ``all`` (the central blocks and the
stripes), ``central`` (the central blocks alone), ``stripes``, ``units`` or ``none``. ``make pnr``
uses ``none``, because the image has so far routed only with the copies placed freely, and its
placement check therefore fails.

Open points
-----------

- nextpnr has no input or output delay constraints, so the RGMII and SDRAM pin timing above
  is arithmetic on assumed figures and has not been run through a timer.
- The engine and system PLL references travel through general routing, which adds jitter.
  Two more reference pins (W2 in bank 6 and W25 in bank 3, both free) would give every PLL a
  dedicated input.
- The skew of the neighbour edge clock connection into the second bank of a side is not
  reported by nextpnr.
