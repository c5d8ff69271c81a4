# Unit copy regions with every copy seated: seed 1 of main at 9df8d88

The image of main at 9df8d88 (RTL of 831684e, 79,905 of 83,640 logic cells) was placed and routed with `--copy-regions units` twice: once with the seating of `runs/pnr-regions-3.md` on seeds 1 and 2 (run A), and once on seed 1 with the seating of d8debc4, which seats every band's copies by clock, reset and enable (run B). Run B puts all 25,926 copy flip-flops of seed 1 in their bands, and its placement before routing has no copy outside its band and no copy pair closer than 2 tiles. Placement-only runs of seeds 1 and 2 with the same seating (run C) legalised in 6 seconds each. The placement check still fails on the voted LUT RAMs, which no scheme holds apart. Neither routing run finished, because both nextpnr processes were stopped after 1.8 (A) and 1.6 hours (B) of routing, to leave the machine to the four seeds of `runs/pnr-full-8.md`, which were further ahead.

## Runs

| Run | Flow scripts | Command | Seeds |
|---|---|---|---|---|---|
| A | 9df8d88 | `python3 flow/run_pnr.py --seeds 1 2 --router router1 --threads 1 --copy-regions units --time-limit 280 --build <A>` | 1, 2 |
| B | d8debc4 | `python3 flow/run_pnr.py --seeds 1 --router router1 --threads 1 --copy-regions units --netlist <netlist of A> --time-limit 225 --build <B>` | 1 |
| C | d8debc4 | `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/coinc.lpf --json <netlist of A> --seed S --placer static --threads 1 --pre-place flow/regions.py --no-route --write placed.json`, with `COPY_REGIONS=units` and the placement without regions of run A's seed S | 1, 2 |

Each run was started from an exported copy of its commit, so that later edits of the flow scripts did not reach a running nextpnr. Run A synthesized the netlist in 378 s (64,484 LUT4, 5,230 CCU2C, 60,564 flip-flops, 720 LUT RAMs, 155 block RAMs) and placed both seeds without regions in 47.6 minutes, twice the time of `runs/pnr-regions-3.md`, because the load average of the machine stood between 20 and 62 while runs A and B ran. Run B reused the netlist and the placement without regions of run A's seed 1, so both runs derived their bands from the same placement. Seed 2 of run A was stopped 2 minutes after its regioned placement began, to keep two nextpnr processes, so only seed 1 of run A was routed. Run C ran after runs A and B had ended, at a load average of about 10.

## Seating

The flip-flops of a tile share one clock and one set/reset, and the two of a slice share one clock enable. The seating of run A took the copies of a band in the order of their tiles in the placement without regions, so a band's first copies opened tiles that the rest of their clock or reset could not share, and the last copies of some bands found no site that the tile accepted. Run B seats each band's copies grouped by clock, reset and enable, puts each into a tile that already holds its clock and reset before an empty one, and gives a band one tile for every four slices of each clock and reset of its copy on top of the count at six of eight sites.

| Run | Seed | Copies seated | Left to the placer | Region tiles |
|---|---|---|---|---|---|---|
| A | 1 | 25,887 | 39 | 4,980 |
| A | 2 | 25,869 | 57 | 5,037 |
| B | 1 | 25,926 | 0 | 4,986 |
| C | 1 | 25,926 | 0 | 4,986 |
| C | 2 | 25,926 | 0 | 5,037 |

The copies that run A left free belong to small units whose copies use several clocks or resets: the synchronizer chains of sector FIFOs (`fifo.wr_to_rd`, 12 copies on each seed), the board and side reset synchronizers, the reset hold registers, the port, request and reset bridge registers of the register bridge's domain 3, the beacon channel crossings and the `late_reg` copies of three or four stores. None of them is fed through DI by a carry chain, LUT RAM or wide mux, as `runs/pnr-regions-3.md` supposed. Every copy flip-flop of this netlist is fed through M or by a lone LUT through DI after packing. Before run B, the seating of both versions was replayed outside nextpnr on the two placements without regions, with the slice rules of `tests/flow/test_seating.py`. The replay of the old seating left 39 and 57 copies free, the same counts as nextpnr, and the new seating left none on either seed.

## Placement before routing

`flow/report_placement.py` ran the placement check before routing. Run A, seed 1:

```
placement: unit regions: 167 clusters, 0 with copy regions closer than 2 tiles
placement: central control: 2592 copy flip-flops, 0 outside their region
placement: local control: 23334 copy flip-flops, 39 outside their region
placement: block RAMs: 155, 0 off their floorplan sites
placement: all control: 1440 registers, 19 of 4320 copy pairs closer than 2 tiles
placement: voted LUT RAMs: 8 memories, 24 of 24 copy pairs closer than 2 tiles
placement: central control copy pairs closer than 2 tiles: 0
```

Run B, seed 1:

```
placement: unit regions: 167 clusters, 0 with copy regions closer than 2 tiles
placement: central control: 2592 copy flip-flops, 0 outside their region
placement: local control: 23334 copy flip-flops, 0 outside their region
placement: block RAMs: 155, 0 off their floorplan sites
placement: all control: 1440 registers, 0 of 4320 copy pairs closer than 2 tiles
placement: voted LUT RAMs: 8 memories, 24 of 24 copy pairs closer than 2 tiles
placement: central control copy pairs closer than 2 tiles: 0
```

Run C gave the same lines on seed 1 (`flow/check_placement.py placed.json --regions copy_regions.json`), and on seed 2:

```
placement: unit regions: 165 clusters, 0 with copy regions closer than 2 tiles
placement: central control: 2592 copy flip-flops, 0 outside their region
placement: local control: 23334 copy flip-flops, 0 outside their region
placement: block RAMs: 155, 0 off their floorplan sites
placement: all control: 1440 registers, 0 of 4320 copy pairs closer than 2 tiles
placement: voted LUT RAMs: 8 memories, 22 of 24 copy pairs closer than 2 tiles
placement: central control copy pairs closer than 2 tiles: 0
```

From the start of nextpnr to the start of routing, run B took 47.5 minutes and run A's seed 1 38 minutes, under the load above. nextpnr's log has no time stamps, so run C's output was stamped line by line. Its strict legalisation of 80,040 cells took 6 seconds on both seeds (07:41:35 to 07:41:41 on seed 1), and the refinement 1,115 s and 1,183 s. Seed 1 legalised and refined to the same wire length and estimates as run B, so run C repeats run B's placement. The refinement ended at these figures, with nextpnr's clock estimates before routing:

| | Seed 1 without regions | Run A seed 1 | Run B and C seed 1 | Seed 2 without regions | Run C seed 2 |
|---|---|---|---|---|---|
| Wire length | 582,221 | 766,282 | 785,483 | 585,119 | 792,276 |
| Timing cost | 2,786 | 4,575 | 4,155 | 3,565 | 4,224 |
| engine_clk (90 MHz) | 55.45 | 53.13 | 52.61 | 57.02 | 52.61 |
| lane_word_clk[0] (100 MHz) | 59.63 | 57.50 | 56.30 | 60.75 | 48.95 |
| lane_word_clk[1] (100 MHz) | 62.42 | 61.23 | 50.50 | 83.19 | 65.19 |
| out_clk (100 MHz) | 61.63 | 73.82 | 72.49 | 65.65 | 65.97 |
| sys_clk (125 MHz) | 65.09 | 71.12 | 69.31 | 71.78 | 66.93 |
| rgmii_rxc (125 MHz) | 96.59 | 74.71 | 72.99 | 101.45 | 79.46 |

The estimates before routing only compare placements of one seed, and they move by more than 10 MHz either way from one placement to the next.

![Run B, seed 1, placement before routing: bands by copy (red, green, blue), copy flip-flops outside their band in black (none)](pnr-regions-4-placement.png)

## Router progress

Router1 had 357,061 (A) and 357,250 (B) arcs to route. Arcs left in its queue by routing time, against the four seeds of the same RTL (831684e) placed and routed without regions on the same machine in the same hours (`make pnr`, `--copy-regions none`):

| Run | after 0.5 h | after 1 h | after 1.5 h | after 2 h | after 2.5 h | after 3 h | Last reading |
|---|---|---|---|---|---|---|---|---|---|
| A, seed 1 | 204,860 | 163,592 | 138,654 |  |  |  | 130,978 at 6,454 s, ended (exit -15) |
| B, seed 1 | 211,456 | 171,217 | 148,995 |  |  |  | 145,544 at 5,741 s, ended (exit -15) |
| no regions, seed 1 | 126,993 | 76,223 | 56,192 | 45,740 | 36,558 | 26,213 | 24,876 at 11,491 s, still routing |
| no regions, seed 2 | 142,278 | 84,898 | 63,662 | 51,535 | 41,664 | 33,772 | 27,290 at 11,606 s, still routing |
| no regions, seed 3 | 147,632 | 88,645 | 64,243 | 50,998 | 41,658 | 31,854 | 25,275 at 11,946 s, still routing |
| no regions, seed 4 | 142,154 | 85,188 | 60,960 | 46,233 | 36,051 | 27,184 | 25,371 at 11,692 s, still routing |

The runs without regions were read from their logs. They began routing 30 to 45 minutes before runs A and B, so the two sets did not share the same load at the same routing time, and the load average rose from about 25 to more than 60 while they ran. With that caveat, both placements with regions left about twice the arcs of the placements without regions after an hour and 2.2 to 2.7 times after 1.5 hours, and the placement of run B, with every copy seated, routed no faster than that of run A. The bands raise the placed wire length by 32 % (run A) and 35 % (run B) over the placement without regions.

At 06:52:21 both nextpnr processes of runs A and B were stopped with SIGTERM (exit -15 in `summary.json`), well before their time limits of 280 and 225 minutes, to leave the machine to the four seeds of `runs/pnr-full-8.md`, which had about half as many arcs left. `flow/run_pnr.py` then reported the seeds as stopped runs: no bitstream, hold not analysed, and the placement check of `placement.json` with the lines above.

## Not done

- No seed finished routing, so there is no routed clock, hold, crossing or bitstream figure, and no placement check of a routed image. The routing of runs A and B was ended from outside at 130,978 and 145,544 arcs left, and there was no time left in the session to route again.
- Seed 2 of run A was stopped after 2 minutes of its regioned placement, to start run B, so seed 2 was placed with the new seating (run C) but never routed with regions.
- The placement check fails on the voted LUT RAMs (24 of 24 copy pairs of 8 memories closer than 2 tiles on seed 1, 22 of 24 on seed 2), which no region scheme holds apart yet.
- Of the flow tests, `tests/flow/test_fit.py`, the netlist tests of `tests/flow/test_floorplan.py` and `test_image_crossings` need the products of `make synth` and `make pack` in the build folder and were not run with them. `test_shape_matches[less_signed]` of `tests/flow/test_carry_map.py` fails now and then with `proof did fail` from Yosys: in 6 of 11 runs on this branch and 1 of 4 on main's 9df8d88, with the carry map and the test unchanged. It stays in and is not explained here.
