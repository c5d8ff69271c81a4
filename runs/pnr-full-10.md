# Place and route of the 811bcfc netlist, routed longer: 3c5d829

`make pnr BUILD=/var/cache/coinc-b14-pnr` ran from a clean worktree at 3c5d829, whose RTL, constraints and flow are those of 811bcfc (`runs/pnr-full-9.md`). The flow is `flow/run_pnr.py --seeds 1 2 3 4 --router router1 --copy-regions none`: static placer with timing, router1, the block RAM floorplan, no copy regions, and the sign-off on the committed seed 1 and one other against `constraints/clock_targets.tsv`. The four seeds ran side by side, each nextpnr at nice -10. Beside them ran two CI runs, the `peak_long` case, `make coverage`, one full-image synthesis and pack, and unit and testbench builds of other changes, at a load average of about 5 to 8 on 15 cores.

Synthesis took 283 s and wrote a netlist identical to that of `runs/pnr-full-9.md` (SHA-256 e2d1c4d8...). The placement of every seed ran the same course as there, with the same simulated annealing iterations, the same placement estimates (`runs/pnr-full-9.md`, Clock table) and, as far as that run went, the same router rows, iteration by iteration. So router1 is deterministic on this netlist and only its wall time depends on the machine, and `runs/pnr-full-9-placement.png` shows the placement of seed 1 of this run too.

`flow/run_pnr.py` stops a seed 4 hours after it starts. Its process and its `make` were stopped at 07:10 UTC, 3.8 hours after the seeds started, and nextpnr was left running.

## Router progress

Router1 had 356,256 arcs to route. Arcs left in its queue by routing time (the time column of nextpnr's router log):

| Seed | after 0.5 h | after 1 h | after 2 h | after 3 h | after 4 h | Last reading |
|---|---|---|---|---|---|---|
| 1 | 146,010 | 86,156 | 54,312 | 35,701 | 23,248 | 17,396 at 16,110 s (iteration 1,110,000) |
| 2 | 161,495 | 96,329 | 59,199 | 40,909 | 24,265 | 18,009 at 16,231 s (iteration 1,142,000) |
| 3 | 153,035 | 87,670 | 54,932 | 38,287 | 22,735 | 17,929 at 16,091 s (iteration 1,080,000) |
| 4 | 132,116 | 76,030 | 44,491 | 29,451 | 17,645 | 16,261 at 16,094 s (iteration 1,172,000) |
| 811bcfc, `runs/pnr-full-9.md` (same rows, more loaded machine) | 153,084 to 172,683 | 73,131 to 89,062 | 45,956 to 50,957 | | | 38,287 to 48,547 after about 2 h |

At the last readings, taken at 08:46 UTC after 4.5 hours of routing, 16,261 to 18,009 arcs were left, and the runs ended with the session after them. Over the last hour the queue fell by 2 to 4 arcs a second and kept slowing, as it did at 831684e (`runs/pnr-full-8.md`). Every seed passed the last iteration of `runs/pnr-full-9.md` with the same queue as there (for example seed 1 at iteration 779,000 with 45,502 arcs), but 15 to 17 % later in wall time (8,775 s against 7,259 s on seed 1), although that machine carried more work. The cause was not looked into. With `make pnr` as it stands, this image needs more routing time than a working session gives.

## Not done

No seed finished routing before the end of the session, so this run too gives no routed clock figure, no hold figure, no routed crossing delays, no bitstream and no sign-off verdict. The last routed figures remain those of 775a74e (`runs/pnr-full-5.md`).
