# Out-of-context run of one link side

The test block is `link_side` with `SIDE = 0` as it stands: 16 lane receivers, 8 sector joins and their crossing FIFOs, with the ports left unplaced. Both clocks are constrained to 133 MHz, a third above the 100 MHz word clock. The engine clock runs at 90 MHz in the image, so the same constraint on it is stricter than needed.

You run it from the repository root:

```
flow/ooc/link_side.sh          # SEED=2 for another placer seed
```

The script runs Yosys with `flow/ooc/link_side.tcl` (the library's flat read with `-D SYNTHESIS`, voters as kept LUT4 cells, `synth_ecp5 -nowidelut`) and then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` with the clocks set by `flow/ooc/link_side_clocks.py`. It prints the figures with `flow/ooc/ooc_report.py` and exits non-zero when either clock is missed.

Runs 1 to 3 below were made with an earlier form of the script, which read the library hierarchically (`read_slang --best-effort-hierarchy`, plain `synth_ecp5`) and set both clocks with `--freq 133`. The library then changed its voters to kept LUT4 cells, and that read no longer elaborates. Run 3 used the `rtl/link` and `rtl/lib` files of commit 8372d44.

## Result

Run 4 is the current flow on commit 0676173, plus the uncommitted Icarus fixes in `decode_8b10b`, `sector_join` and `link_side` (no change of behaviour).

| Figure | Value |
|---|---|
| word_clk, seed 1 | 106.4 MHz (target 133, missed) |
| engine_clk, seed 1 | 123.2 MHz (target 133, missed) |
| TRELLIS_COMB after packing | 29,655 |
| LUT4 after synthesis | 24,767 |
| CCU2C after synthesis | 1,425 |
| TRELLIS_FF | 16,945 |
| TRELLIS_RAMW (frame buffers) | 192 |
| DP16KD | 16 |

```
ERROR: Max frequency for clock 'engine_clk': 123.20 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock   'word_clk': 106.43 MHz (FAIL at 133.01 MHz)
```

Both clocks meet their image frequencies (100 and 90 MHz) but not the 133 MHz target. The word-clock path runs from the voted merge state of sector 5 to lane 11 and back into the merge state, with 6.2 ns of its 9.4 ns in two routes between the sector and the lane. The engine-clock path lies inside the reset bridge of a `cdc_fifo`.

The two sides of the image need 59,300 of the 83,640 TRELLIS_COMB cells, against 8,000 LUTs in the estimate for 16 receivers. About 9,000 LUTs of each side are voters of the triplicated control (lane state, taps and training state, alignment, CRC registers, L, error counters, join and merge state, sync hold-off and FIFO pointers). A lane receiver synthesized alone takes about 780 LUT4 and 80 carry cells, of which the mark check takes about 180 LUT4 and 48 carry cells for its 31-bit arithmetic. A sector alone takes about 660 LUT4 with its SECDED encoder, corrector and FIFO. The image cannot fit with the other units at their estimates, so the architecture has to be revisited. The options are listed under Not covered.

## Closing the clock

| Run | Critical path | word_clk | engine_clk |
|---|---|---|---|
| 1 | shared window counter compared in every lane, into a trainer state | 86.8 MHz | 98.5 MHz |
| 2 | shared window flag through the relock into the decoder disparity reset | 105.3 MHz | 123.3 MHz |
| 3 | `cdc_fifo` reset bridge into the EBR write and read enables | 111.9 MHz | 113.2 MHz |
| 4 | flat read, sector merge state to a lane and back | 106.4 MHz | 123.2 MHz |

In run 1 every lane compared the shared 9-bit training window counter with its own carry chains, and the engine side decoded the EBR output in the cycle of its 4.3 ns clock-to-output delay. For run 2 the gearbox tracks its symbol position with a local fill count instead of the shared word phase, the window flags are decoded once a cycle ahead, every lane registers its events to the sector, and the sector registers the codeword before the corrector and drives the engine port from a skid register.

In run 2 the shared flags still crossed the die in one cycle and the relock pulse went straight into the decoder reset. For run 3 each lane keeps a triplicated copy of the window flags and a copy of the mark base, the relock is registered, and the register answer takes two cycles so the 16 lane values meet one mux in a cycle of their own. Run 3 left no path of the link logic at the top of either clock. Between runs 3 and 4 only the read changed (and the Icarus fixes of `sector_join`), and the flat netlist placed the sector merge state far from its lanes.

## Not covered

Only seed 1 was run to the end, and a seed-2 run of the earlier script failed in synthesis after the library change. Paths below the top path of each clock were not listed. The next step for the word clock is to register the read index and the frame length between the sector and its lanes.

The LUT count could be reduced without changing the behaviour in these ways, none of which was tried: one time-shared mark check per side instead of 16 (about 3,000 LUTs a side), 8-bit error counters, and a smaller trainer record. Treating the frame and mark CRC registers as data, not control, would save about 1,100 LUTs a side but departs from the review's list of control bits.
