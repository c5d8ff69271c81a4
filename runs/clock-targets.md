# Clock names and targets of the routed report

`make pnr` signed off when any one seed met every clock, and each clock was judged against the target that nextpnr printed with it. nextpnr-ecp5 0.11.1 ignores a `FREQUENCY` line whose net does not exist, warns once and times that clock at its default of 12 MHz, so a dropped or misnamed line passed. The flow's own target table was never read and used names that nextpnr does not print.

## Clock names

A `--pre-place` script on the packed netlist of 6486d97 (`make pack` output of main) listed every net on a clock pin of a flip-flop, block RAM, LUT RAM or I/O register:

| Net after packing | Loads |
|---|---|
| `$glbnet$engine_clk` | 39,889 FF, 262 DP16KD ports, 1,600 LUT RAM |
| `$glbnet$lane_word_clk[0]`, `[1]` | 6,517 FF, 16 DP16KD, 640 LUT RAM, 16 IOLOGIC each |
| `$glbnet$sys_clk` | 4,982 FF, 15 DP16KD ports, 61 SIOLOGIC |
| `$glbnet$out_clk` | 1,121 FF, 2 IOLOGIC |
| `$glbnet$rgmii_rxc$TRELLIS_IO_IN` | 699 FF, 1 DP16KD, 5 SIOLOGIC |
| `$glbnet$clocks.sequence_clk_left`, `_right` | 45 FF each |
| `$glbnet$tx_clk_shifted`, `$glbnet$sdram_clk_shifted` | one SIOLOGIC each (ODDRX1F, constant data) |
| `eclk_*$eclk*_0` | 8 IOLOGIC edge inputs each, one CLKDIVF |

The pnr test block confirms that the timing report prints the promoted name: `Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 448.03 MHz (PASS at 100.00 MHz)`. The eight clocks with register paths are the rows of `constraints/clock_targets.tsv`. The pack log of main constrained all 16 `FREQUENCY` lines, so none named a missing net. The eight lines on the reference, edge and shifted clocks set targets that no timing path used, and they were removed. A pack of the same netlist with the new LPF constrains the eight timed clocks, prints no warning and fits.

## Checks before and after

Runs on the test blocks, nextpnr-ecp5 0.11.1:

| Input | main | this change |
|---|---|---|
| pnr block, `FREQUENCY` line dropped, seed 1 | exit 0, `460.41 MHz target 12.00 PASS` | fails: `timed at 12.00 MHz, the table requires 100.00 MHz` |
| pnr block, seed 1 failing, seed 2 meeting | exit 0, `seeds meeting every clock: [2]` | fails: committed seed 1 does not meet |
| pnr block, seed 2 failing, seed 1 meeting | exit 0 | fails: no seed but the committed seed meets |
| pnr block, `FREQUENCY NET "clock"` | exit 0 at 12 MHz | fails on the warning and the 12 MHz target |
| crossing block, both targets 12 MHz, crossing 9.00 ns | `bound 83.333 ns within` | `9.00 ns over its bound of 8.00 ns` |
| LPF with engine_clk's line dropped, misnamed or sys_clk at 100 MHz | pin check passes | pin check fails |
| pack log with the warning | fit check passes | fit check fails |
| pnr block out of context, clock script on a missing net | `met` at 12 MHz | fails |

## Not run

No full-size place and route was run with these checks, so no routed log of the image has been compared with the table. The unit flows out of context were not rerun.
