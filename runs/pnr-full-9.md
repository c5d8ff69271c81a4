# Place and route after the link, reset and sign-off mends: 811bcfc

`make pnr BUILD=/var/cache/coinc-b10-pnr` ran from a clean worktree at 811bcfc, whose RTL holds the mends of the register access crossing, the link latency bound (`C` = 30), the receive FIFO refusals, the pair FIFO and sector FIFOs closing on the reading side's reset source and the re-anchor after a side reset, with the corrected carry map. The flow is `flow/run_pnr.py --seeds 1 2 3 4 --router router1 --copy-regions none`: static placer with timing, router1, the block RAM floorplan, no copy regions, and since f1d0f35 the sign-off on the committed seed 1 and one other against `constraints/clock_targets.tsv`. The four seeds ran side by side, each nextpnr at nice -10, while CI, the upset campaign, the netlist smoke test and the long testbench set ran on the same 15 cores (load average 8 to 30).

Synthesis took 478 s, and `scripts/check_tmr.py` on its netlist found 1,498 groups and 8,816 bits, none failing. `scripts/check_crossings.py` on the same netlist found 2,384 crossing endpoints in 28 clock pairs, none failing.

## Utilisation

| Resource | Used | Of |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 79,835 | 83,640 (95.5 %) |
| Flip-flops | 60,213 | 83,640 (71 %) |
| LUT RAM write ports (TRELLIS_RAMW) | 720 | 10,455 |
| EBR (DP16KD and PDPW16KD) | 155 | 208 |
| Multipliers | 32 | 156 |

The mends took the image from 79,309 packed logic cells (CI at a627f4e) to 79,835, about 280 of them for the two sides' re-anchor flags.

## Clock table

nextpnr applied every `FREQUENCY` line and warned of no ignored constraint. The placement timing analysis of every seed names exactly the eight clocks of the table, each at the table's target:

| Clock (as nextpnr prints it, without `$glbnet$`) | Target MHz | Placement estimate, seeds 1 to 4 |
|---|---|---|
| engine_clk | 90 | 54.58, 59.39, 51.22, 53.48 |
| lane_word_clk[0] | 100 | 60.57, 53.71, 58.16, 65.48 |
| lane_word_clk[1] | 100 | 61.02, 60.57, 63.18, 61.72 |
| out_clk | 100 | 79.18, 74.68, 85.03, 62.83 |
| sys_clk | 125 | 70.50, 68.72, 72.10, 70.53 |
| rgmii_rxc | 125 | 92.76, 92.70, 100.25, 109.06 |
| clocks.sequence_clk_left | 50 | 171.79, 202.14, 196.73, 194.59 |
| clocks.sequence_clk_right | 50 | 136.71, 115.46, 138.22, 132.43 |

These are placement estimates, which `runs/pnr-full-3.md` and `runs/pnr-full-5.md` show to lie 15 to 30 MHz below the routed figures for the engine and word clocks.

## Placement and routing

Simulated annealing took 2,351 s on seed 1. Router1 had 356,256 arcs to route. Arcs left in its queue by routing time (the time column of nextpnr's router log):

| Seed | after 0.5 h | after 1 h | after 2 h | Last reading |
|---|---|---|---|---|
| 1 | 161,989 | 78,524 | 45,956 | 45,502 at 7,259 s |
| 2 | 172,683 | 89,062 | 50,957 | 48,547 at 7,345 s |
| 3 | 153,084 | 81,709 | not reached | 47,618 at 7,179 s |
| 4 | 153,614 | 73,131 | not reached | 38,287 at 7,112 s |
| 95.5 %, 831684e, loaded machine (`runs/pnr-full-8.md`) | | 76,347 to 88,604 | 45,768 to 51,601 | 18,272 to 19,749 after about 4 h |

The runs were stopped at the last readings, after about 2 hours of routing, with 38,287 to 48,547 arcs left on the four seeds, falling by about 6,000 arcs in 15 minutes. The course matches that of 831684e, whose image is the same size, so this image too needs more than the 4 hours after which `flow/run_pnr.py` stops a seed.

## Placement picture

nextpnr writes the placement only after routing, so seed 1 was placed again alone with the same netlist, constraints, seed and settings and `--no-route`. Its simulated annealing ran the same course (the same timing cost and wire length at every iteration, 585,600 at the last) and the same placement estimates, so `runs/pnr-full-9-placement.png` shows the placement of seed 1. `flow/check_placement.py` on it fails, as it must without copy regions:

```
placement: central control: 2622 copy flip-flops, 2037 outside their region
placement: local control: 23730 copy flip-flops, 18490 outside their region
placement: block RAMs: 155, 0 off their floorplan sites
placement: all control: 1494 registers, 4247 of 4482 copy pairs closer than 2 tiles
placement: voted LUT RAMs: 8 memories, 19 of 24 copy pairs closer than 2 tiles
```

## Not done

No seed finished routing, so this run gives no routed clock figure, no hold figure, no routed crossing delays, no bitstream and no sign-off verdict, and the new sign-off checks (committed seed and one other, the clock table after routing) were exercised on the test block only. The last routed figures remain those of 775a74e (`runs/pnr-full-5.md`). Without copy regions the placement check fails in any case (README, known issues).
