# Place and route at 95.5 % of the logic cells: 831684e

The store's plain delay lines (8be6db9) and the singles' register slices without skid registers (831684e) took the image from 81,383 to 79,905 packed logic cells (95.5 %) and from 65,588 to 60,564 flip-flops. `make pnr BUILD=/var/cache/coinc-b6-pnr1` ran from a clean worktree at 831684e (`flow/run_pnr.py --seeds 1 2 3 4 --router router1 --copy-regions none`: static placer with timing, router1, the block RAM floorplan, no copy regions), with the four seeds side by side. The machine carried other work at the same time, at a load average of 10 to 60 on 15 cores for most of the run, so the run times below are about twice what the same run takes alone: simulated annealing took 2,074 to 2,406 s a seed, against 938 s on the quieter machine of `runs/pnr-full-7.md`.

The netlist of this run was synthesized with the carry map as it stood before 24fed0d, which lost some carry chains at random (`runs/netlist-smoke.md`, "Rerun with the carry map"): this image held 490 CCU2C in `net_top`, 2,287 in the engine and 291 in each link side, against 532, 2,310 and 298 with the corrected map. The router figures below are therefore those of an image about 230 logic cells smaller than the complete one.

`run_pnr.py` stops a seed 4 hours after it starts it. To let the seeds go on past that limit, its process was stopped at 2 hours 20 minutes and nextpnr was left running, as in `runs/pnr-full-7.md`.

## Utilisation

| Resource | Used | Of |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 79,905 | 83,640 (95.5 %) |
| Flip-flops | 60,564 | 83,640 (72 %) |
| LUT RAM write ports (TRELLIS_RAMW) | 720 | 10,455 |
| EBR (DP16KD and PDPW16KD) | 155 | 208 |
| Multipliers | 32 | 156 |

## Router progress

Router1 had 357,475 arcs to route. Arcs left in its queue by routing time (the time column of nextpnr's router log, wall time on the loaded machine):

| Seed | after 1 h | after 2 h | after 3 h | Last reading |
|---|---|---|---|---|
| 1 | 76,347 | 45,768 | 26,240 | 18,272 at 14,131 s |
| 2 | 84,821 | 51,601 | 33,780 | 19,749 at 14,221 s |
| 3 | 88,604 | 51,123 | 32,015 | 18,822 at 14,587 s |
| 4 | 85,367 | 46,347 | 27,157 | 18,729 at 14,326 s |
| 97.3 %, e1fcdff seed 1 (`runs/pnr-full-7.md`) | 50,237 | 27,968 | | 20,907 at 9,841 s |

At 800,000 router iterations the four seeds had 43,242 to 46,462 arcs left; the log of `runs/pnr-full-7.md` was not kept, so the two runs cannot be compared by iterations. The placement estimates before routing: engine_clk 54.1 to 60.8 MHz, sys_clk 64.6 to 70.2, the word clocks 60.8 to 67.7, out_clk 58.3 to 69.0 and rgmii_rxc 93.8 to 114.5 MHz.

## Not done

No seed had finished routing when the runs were stopped at 08:30 UTC. At the last readings, after 3.9 to 4.1 hours of routing on the loaded machine, 18,272 to 19,749 arcs were still in each router's queue, and the queue had fallen by about 1,000 arcs in the last 15 minutes. So this run gives no routed clock figure, no hold figure, no routed crossing delays, no placement check of a routed image and no placement picture (nextpnr writes the placement only at the end). The last routed figures remain those of 775a74e (`runs/pnr-full-5.md`).

Compared with the 96 % image of 775a74e, which routed in 2.2 hours on a quieter machine, this image is 593 logic cells smaller and has 1,615 more flip-flops. Whether it would route in the 4-hour limit on an idle machine was not measured. The image of the current head, with the corrected carry map, the rate counters' fixed schedule and the booking queue's copies, packs into 79,309 logic cells (94.8 %) and 59,815 flip-flops (CI at a627f4e) and has not been placed.
