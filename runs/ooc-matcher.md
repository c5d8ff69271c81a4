# Out-of-context run of one matcher

The test block `matcher_ooc` holds matcher 0 (lanes (0, 7), (0, 8) and (8, 15)), the seed buffers of sectors 0 and 8, and three stand-in stores. A stand-in store answers a search read two cycles later and corrects its registered slots with the (36, 29) decoder after the register, as the real store does, so the path from a store to its lanes is timed as in the full engine. Every other input of the block is registered. The clock is constrained to 120 MHz, a third above the 90 MHz engine clock.

You run it from the repository root:

```
flow/ooc/matcher.sh            # SEED=2 for another placer seed
```

The script reads the design flat with the voters as kept LUT4 cells (`-D SYNTHESIS`), runs `synth_ecp5 -nowidelut` and then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`. It exits non-zero when the clock is missed. The runs below were made on commit 8372d44 with the engine changes not yet committed.

## Result

| Figure | Before (2661f3d) | After |
|---|---|---|
| Achieved frequency, seed 1 | 137.6 MHz | 120.7 MHz |
| Achieved frequency, seed 2 | 126.5 MHz | 117.4 MHz (missed) |
| LUT4 after synthesis | 1,600 | 3,407 |
| CCU2C after synthesis | 377 | 658 |
| TRELLIS_FF | 2,400 | 3,939 |
| DP16KD | 4 | 4 |

The before column was synthesized with the voters kept as hierarchy, before the library moved to kept LUT4 cells, and with stand-in stores that registered corrected slots. It was not rerun with the present flow, so the two columns differ in flow as well as in design. `ooc_report.py` prints zero for the synthesis counts of a flat netlist, because the stat output has no hierarchy section. The counts above were read from `matcher.stat` by hand.

```
Info: Max frequency for clock 'clk': 120.67 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clk': 117.41 MHz (FAIL at 120.00 MHz)
```

## Changes and their paths

Each search lane now registers the store's answer before its slot tests, so the store-to-lane route ends in a flip-flop. The lane sees a search latency of three cycles, and the grant schedule is unchanged. A third cluster register keeps the rate at one read every other cycle with the longer latency.

The seed buffer keeps one queue per link lane and serves the older head. The first run missed at 119.3 MHz on the read pointer update, where the increment ran as a carry chain after the fetch decision. The increment is now formed in parallel and selected by the fetch decision.

The path that remains on seed 2 runs from the cluster-register flags of a lane through the room test, the issue decision and the pop of a head queue to the enable of the head entry (8.5 ns).

## Engine size

Whole engine with stand-in stores, the same flat flow for both (`synth_ecp5 -nowidelut`):

| Figure | Before (f1ac1dc engine files) | After |
|---|---|---|
| LUT4 | 21,697 | 28,719 |
| CCU2C | 4,696 | 5,869 |
| TRELLIS_FF | 24,002 | 33,328 |
| DP16KD | 34 | 34 |

Units synthesized alone give the split (LUT4 before and after): collector 2,393 and 1,205, resolver 255 and 197, control with counters 4,919 and 4,622, one search lane 217 and 303, one seed buffer of two lanes 578 and 1,053. The narrower cluster transfer and the plain request and searchable-slice registers save about 1,700 LUT4. The four head queues of a two-lane seed buffer and the extra lane registers cost about 8,700. The engine is therefore larger than before.

## Not covered

Seed 2 misses 120 MHz. The engine grew, mainly in the head queues of the seed buffers. Neither was fixed in this run.
