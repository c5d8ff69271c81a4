# Out-of-context run of one matcher

The test block `matcher_ooc` holds matcher 0 (lanes (0, 7), (0, 8) and (8, 15)), the seed buffers of sectors 0 and 8, and three stand-in stores that answer a search read two cycles later from registered data. Every input of the block is registered. The clock is constrained to 120 MHz, which leaves a third of margin on the 90 MHz engine clock.

You run it from the repository root:

```
flow/ooc/matcher.sh            # SEED=2 for another placer seed
```

The script runs Yosys (`synth_ecp5 -nowidelut`, hierarchy kept for the voters) and then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`, and prints the figures with `flow/ooc/ooc_report.py`. It exits non-zero when the clock is missed. The runs below were made on commit 2661f3d with the engine files not yet committed.

## Result

| Figure | Value |
|---|---|
| Achieved frequency, seed 1 | 137.6 MHz (target 120.0) |
| Achieved frequency, seed 2 | 126.5 MHz (target 120.0) |
| TRELLIS_COMB after packing | 2,648 |
| LUT4 after synthesis | 1,600 |
| CCU2C after synthesis | 377 |
| TRELLIS_FF | 2,400 |
| DP16KD | 4 |

The block figures include the stand-in stores and the input registers (about 600 flip-flops and a few LUTs). The four EBRs are the two seed memories, each 512 words of 64 bits.

```
Info: Max frequency for clock 'clk': 137.59 MHz (PASS at 120.00 MHz)
Info: 2.39 ns logic, 4.87 ns routing
```

The remaining critical path runs from the voted fetch pipeline of a seed buffer through the head flags into the issue decision of a lane.

## Closing the clock

| Run | Critical path | Achieved |
|---|---|---|
| 1 | EBR output straight into the SECDED decoder of a seed buffer | 74.9 MHz |
| 2 | store slot, dt adder, window comparator, result enable | 110.6 MHz |
| 3 | seed buffer occupancy subtraction, then the write pointer adder | 111.6 MHz |
| 4 | decoder `uncorrectable` flag, 11 LUT levels | 115.4 MHz |
| 5 | fetch pipeline to lane issue | 137.6 MHz |

The EBR clock-to-output delay is 4.3 ns, so the decoder could not follow it in the same cycle. The memory output is now registered before the decoder.

The window test computed dt per slot and then compared it with the window, two carry chains in series, and the hit test also drove the enable of the 110-bit result register. The lane now derives the fine-time and energy bounds of each bin from the seed one stage ahead, so every slot needs one comparator, and the result register loads whenever it is free.

The full test subtracted the read pointer from the write pointer in the same cycle as the write. It now compares the occupancy one cycle late against one entry less.

The library decoder finds `uncorrectable` by matching all 56 data columns. In the (64, 56) code every weight-3 syndrome is a data column, so the seed buffer classifies the word by the syndrome weight instead.

## Not covered

The stand-in stores register their search outputs. The real store corrects its slots after its last register, so in the full engine the slot correction, the lane's comparators and the hit test share one cycle, and the route between a store and its lanes can span the die. That path is checked only in the full-chip run.
