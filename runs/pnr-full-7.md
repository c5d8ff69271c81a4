# Place and route at 97 % of the logic cells: e1fcdff

The carry map of 4727f4c (`runs/carry-chains.md`) took the image from 83,508 to 81,383 packed logic cells (97.3 %). Its netlist, synthesized by `flow/run_pnr.py` at e1fcdff, was placed and routed with the settings of `make pnr` (static placer with timing, router1, the block RAM floorplan, no copy regions) on seeds 1 to 4, and with `--no-timing-driven` on two more seeds to see whether a route for wire length alone finishes sooner. All six ran side by side with other work on the machine.

| Run | Command | Seeds |
|---|---|---|
| A | `python3 flow/run_pnr.py --seeds 1 2 --router router1 --copy-regions none` | 1, 2 |
| B | the same with `--seeds 3 4 --netlist <netlist of A>` | 3, 4 |
| C | the same with `--seeds 1 2 --no-timing-driven --netlist <netlist of A>` | 1, 2 (wire length) |

`run_pnr.py` stops a seed 4 hours after it starts it. To let runs A and B go on past that limit, their `run_pnr.py` processes were stopped and nextpnr was left running; a finished seed is reported with `flow/run_pnr.py --report-only` (5c0ddbf), which runs the same bitstream, placement, crossing and path steps on the seed folder.

## Utilisation

| Resource | Used | Of |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 81,383 | 83,640 (97 %) |
| Flip-flops | 65,588 | 83,640 (78 %) |
| LUT RAM write ports (TRELLIS_RAMW) | 720 | 10,455 |
| EBR (DP16KD and PDPW16KD) | 155 | 208 |
| Multipliers | 32 | 156 |
| I/O | 113 | 365 |

## Router progress

Placement took about 25 minutes a seed (938 s of simulated annealing on seed 1). Router1 then had 366,641 arcs to route. Arcs left in its queue by routing time:

| Seed | after 1 h | after 2 h | Last reading |
|---|---|---|---|
| A 1 | 50,237 | 27,968 | 20,907 at 9,841 s |
| A 2 | 50,502 | 27,795 | 21,076 at 9,982 s |
| B 3 | 49,397 | 27,091 | 21,806 at 8,514 s |
| B 4 | 48,086 | 24,612 | 21,047 at 8,464 s |
| C 1 (wire length) | 44,580 | | 28,794 at 6,448 s |
| C 2 (wire length) | 46,461 | | 30,480 at 6,322 s |
| 98 %, 780c4f4 seed 1 (`runs/pnr-full-6.md`) | 48,759 | 28,837 | 15,047 at 13,147 s |

The queue falls about as it did at 98 %: the 2,100 cells that the carry map freed did not bring the router back to the pace of 96 % (775a74e, routed in 7,998 s, `runs/pnr-full-5.md`). Routing for wire length alone starts faster but slows the same way.

## Estimates after placement

The clock estimates after placement are far below the routed figures of earlier runs and are given only to compare seeds: engine_clk 56.5 to 58.3 MHz, sys_clk 67.6 to 71.5, the word clocks 57.5 to 67.1, out_clk 60.9 to 68.1 and rgmii_rxc 92.2 to 112.0 MHz on the timing-driven seeds. The crossing delays over their 8 ns bound in those estimates are `sys_clk` to `out_clk` (8.29 to 8.90 ns on all four seeds) and `rgmii_rxc` to `sys_clk` (8.04 and 9.10 ns on seeds 4 and 2). The first includes the command unit's register status, which took the `sys_clk` request word in every `out_clk` cycle; it is loaded only at `reg_valid` since e52ab3e, after this netlist. On the wire-length seeds `sys_clk` to `out_clk` reaches 12.5 ns and `engine_clk` to `sys_clk` 11.0 ns.

## Not done

No seed finished routing. All six runs were ended by a shutdown of the machine at the last readings above, between 1.8 and 2.8 hours of routing, with 20,907 to 30,480 arcs still in the router's queue. At those readings the timing-driven seeds were about 2,000 to 6,000 arcs ahead of the 98 % run at the same routing time, which at that pace is not enough to finish inside the 4-hour limit of `make pnr`. So this run gives no routed clock figure, no hold figure, no routed crossing delays, no placement check of a routed image and no picture; the last routed figures remain those of 775a74e (`runs/pnr-full-5.md`).
