# Place and route of 1657448: router weights, placement without timing and the split flow

The receive MAC's discard report (1657448) changes the netlist, so the image was laid out again. The netlist packs into 79,843 of 83,640 logic cells (95 %), 60,213 flip-flops, 155 of 208 EBRs, 32 multipliers and 720 LUT RAM write ports, 8 logic cells more than that of 811bcfc. Synthesis by `flow/run_pnr.py` took 390 s. Every run below used the static placer, router1, the block RAM floorplan and no copy regions, one nextpnr process a seed at nice -10, beside two CI runs, `make netlist-smoke`, `make upset-test`, `make four-state`, `make coverage` and a stopped `make long-test`, at a load average of 6 to 25 on the 15 cores.

| Run | Commit | Command | Seeds |
|---|---|---|---|
| A | flow of bcea9e8, netlist of 811bcfc | seed 1 of `runs/pnr-full-10.md` placed again with `--no-route`, then routed from `placed.json` with `--no-pack --no-place --no-tmdriv` | 1, stopped at iteration 475,000 |
| B | 8a3ca23, routing from 5c94e85 | `make pnr`: split run, placement with timing, routing without timing weights | 1 to 4, stopped after 25 minutes of routing |
| C | 5c94e85 | `flow/run_pnr.py --seeds 1 2 3 4 --router router1 --copy-regions none --no-timing-driven --netlist <netlist of B>` | 1 to 4, seeds 2 and 4 stopped after 55 minutes of routing |
| D | b9f52f9 | `make pnr`: `--split-run --placement-timing off`, placement without timing, routing with timing | 1 to 4 |

None of the runs finished routing before the end of the session, so there is again no routed clock, hold or crossing figure, no bitstream and no sign-off verdict. The last routed figures remain those of 775a74e (`runs/pnr-full-5.md`).

## Router weights

Router1 multiplies the rip-up cost that an arc pays by `max(0.05, 1 - criticality)`, and six of the eight clocks miss their targets by 20 to 45 % in the timing-driven placement, so the weights were suspected of the slow queue of `runs/pnr-full-10.md`. Run A placed seed 1 of that run again, with the same simulated annealing rows iteration by iteration, and routed the written placement without timing weights. Arcs left in the router's queue, with the rip-ups so far in brackets:

| Iteration | A, without timing weights | `runs/pnr-full-10.md` seed 1, with them |
|---|---|---|
| 100,000 | 285,565 (14,818) | 286,707 (14,844) |
| 200,000 | 224,617 (37,415) | 224,959 (37,230) |
| 300,000 | 173,071 (65,348) | 171,778 (65,117) |
| 400,000 | 129,493 (99,004) | 129,023 (98,799) |
| 475,000 | 103,345 | 101,741 |

The courses agree within 1 %, so the weights do not hold the router back. Run B placed the new netlist with timing (simulated annealing 1,763 to 2,046 s a seed, placement estimates engine_clk 56.9 to 62.6 MHz, word clocks 55.9 to 65.5, sys_clk 66.2 to 73.4, rgmii_rxc 97.2 to 118.7) and followed the same course without timing weights (176,632 to 183,913 arcs left at iteration 300,000). Its routing was stopped for run D.

The first routing runs of B showed that a run without packing loses the clock constraints that the packer moves to the global nets and derives for the PLL outputs (the test block was timed at 12 MHz), and that nextpnr then ignores, with a warning, the pin file's `FREQUENCY` lines for the nets that the packer replaced. Since 5c94e85 the routing run reads `route.lpf`, the pin file without those lines and with a `FREQUENCY NET` line for each clock of the placement's timing report, and the route logs carry the eight targets of the clock table and no warning.

## Placement without timing

Runs C and D place without timing. Simulated annealing took 730 to 856 s a seed, the placed wire length of seed 1 is 564,310 against 586,592 with timing, and the placement estimates fall to engine_clk 37.6 to 47.1 MHz, word clocks 44.2 to 52.3, out_clk 60.5 to 61.4, sys_clk 56.3 to 61.1 and rgmii_rxc 88.7 to 97.3 MHz. C and D place identically, and D's timing-driven routing stays within 2 % of C's untimed routing. The router needs far fewer rip-ups on this placement, and its queue is ahead at every iteration:

| Iteration | C seed 1 | D seed 1 | D seed 3 | B seed 1 | `runs/pnr-full-10.md` seed 1 |
|---|---|---|---|---|---|
| 100,000 | 261,367 (1,655) | 261,117 (1,587) | 260,313 (1,429) | 290,461 (17,476) | 286,707 (14,844) |
| 200,000 | 180,114 (10,534) | 179,663 (10,634) | 178,376 (10,099) | 233,313 (42,715) | 224,959 (37,230) |
| 300,000 | 121,532 (33,327) | 122,483 (34,047) | 121,070 (33,904) | 182,064 (72,113) | 171,778 (65,117) |
| 400,000 | 82,379 (67,234) | 83,851 (68,253) | 80,609 (68,073) | | 129,023 (98,799) |
| 600,000 | 47,370 (158,751) | 47,769 (159,953) | 46,473 (161,472) | | 71,311 (183,514) |

Each iteration of the congested tail takes longer on this placement, and per routing hour it gains nothing. Arcs left by routing time, on this machine, against the four seeds of `runs/pnr-full-10.md`:

| Run | after 1 h | after 2 h | after 3 h | last reading, 19:30 UTC |
|---|---|---|---|---|
| C seeds 1 and 3 | 80,695, 72,808 | 47,713, 49,876 | 33,150, 34,943 | 30,493 and 31,341 at 11,400 s |
| D seeds 1 to 4 | 74,963 to 88,257 | 46,607 to 52,910 | | 38,303 to 46,074 at 9,176 to 9,295 s |
| `runs/pnr-full-10.md`, timing-driven placement | 76,030 to 96,329 | 44,491 to 59,199 | 29,451 to 40,909 | 16,261 to 18,009 at about 16,100 s |

So neither placement routes this netlist faster in wall time, and the placement without timing lowers every clock's estimate by about 10 to 35 %. `make pnr` therefore places with timing again after this run (the split flow and its placement reuse stay), and the timing-driven placements of run B, whose stamps match the head's flow, stay in its build folder, so a later `make pnr` with that folder routes them without placing.

`runs/pnr-full-11-placement.png` shows seed 1 of run D as placed (`flow/check_placement.py` on `placed.json`). All 155 block RAMs sit on their floorplan sites. The check fails, as every placement without copy regions does: 2,228 of 2,622 central and 18,525 of 23,730 local copy flip-flops lie outside their regions, and 4,130 of 4,482 copy pairs and 21 of the 24 LUT RAM copy pairs sit closer than 2 tiles.

## Not done

No seed of any run finished routing. Over the last 35 minutes the queues of C and D fell by about 4 to 5 arcs a second and kept slowing, so with 30,493 to 46,074 arcs left each seed still needed more than two hours, more than was left before the end of the session. The routed clocks, hold, crossing delays, bitstream and sign-off of the current RTL are therefore still missing.
