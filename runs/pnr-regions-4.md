# Unit copy regions with every copy seated: seed 1 of main at 9df8d88

The image of main at 9df8d88 (RTL of 831684e, 79,905 of 83,640 logic cells) was placed and routed with `--copy-regions units` twice: once with the seating of `runs/pnr-regions-3.md` on seeds 1 and 2 (run A), and once on seed 1 with the seating of d8debc4, which seats every band's copies by clock, reset and enable (run B). Run B puts all 25,926 copy flip-flops of seed 1 in their bands, and its placement before routing has no copy outside its band and no copy pair closer than 2 tiles. The placement check still fails on the voted LUT RAMs, which no scheme holds apart. Neither run finished routing before it was stopped.

## Runs

| Run | Flow scripts | Command | Seeds |
|---|---|---|---|
| A | 9df8d88 | `python3 flow/run_pnr.py --seeds 1 2 --router router1 --threads 1 --copy-regions units --time-limit 280 --build <A>` | 1, 2 |
| B | d8debc4 | `python3 flow/run_pnr.py --seeds 1 --router router1 --threads 1 --copy-regions units --netlist <netlist of A> --time-limit 225 --build <B>` | 1 |

Each run was started from an exported copy of its commit, so that later edits of the flow scripts did not reach a running nextpnr. Run A synthesized the netlist in 378 s (64,484 LUT4, 5,230 CCU2C, 60,564 flip-flops, 720 LUT RAMs, 155 block RAMs) and placed both seeds without regions in 47.6 minutes, twice the time of `runs/pnr-regions-3.md`, because the load average of the machine stood at 20 to 47 throughout. Run B reused the netlist and the placement without regions of run A's seed 1, so both runs derived their bands from the same placement. Seed 2 of run A was stopped 2 minutes after its regioned placement began, to keep two nextpnr processes, so run A routes seed 1 alone.

## Seating

The flip-flops of a tile share one clock and one set/reset, and the two of a slice share one clock enable. The seating of run A took the copies of a band in the order of their tiles in the placement without regions, so a band's first copies opened tiles that the rest of their clock or reset could not share, and the last copies of some bands found no site that the tile accepted. Run B seats each band's copies grouped by clock, reset and enable, puts each into a tile that already holds its clock and reset before an empty one, and gives a band one tile for every four slices of each clock and reset of its copy on top of the count at six of eight sites.

| Run | Seed | Copies seated | Left to the placer | Region tiles |
|---|---|---|---|---|
| A | 1 | 25,887 | 39 | 4,980 |
| A | 2 | 25,869 | 57 | 5,037 |
| B | 1 | 25,926 | 0 | 4,986 |

The copies that run A left free belong to small units whose copies use several clocks or resets: the synchronizer chain of one sector FIFO on each seed (`fifo.wr_to_rd`, 12 and 12 copies), the board and side reset synchronizers, the reset hold registers, the port, request and reset bridge registers of the register bridge's domain 3, the beacon channel crossings and the `late_reg` copies of four stores. None of them is fed through DI by a carry chain, LUT RAM or wide mux, as `runs/pnr-regions-3.md` supposed. Every copy flip-flop of this netlist is fed through M or by a lone LUT through DI after packing. Before run B, the seating of both versions was replayed outside nextpnr on the two placements without regions, with the slice rules of `tests/flow/test_seating.py`. The replay of the old seating left 39 and 57 copies free, the same counts as nextpnr, and the new seating left none on either seed.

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

The legalisation of run B finished as that of a placement without seats does. From the start of nextpnr to the start of routing, run B took 47.5 minutes, run A's seed 1 38 minutes and the placement without regions of the same seed 47.6 minutes, each under the load above. The refinement ended at these figures, with nextpnr's clock estimates before routing:

| | Seed 1 without regions | Run A seed 1 | Run B seed 1 |
|---|---|---|---|
| Wire length | 582,221 | 766,282 | 785,483 |
| Timing cost | 2,786 | 4,575 | 4,155 |
| engine_clk (90 MHz) | 55.45 | 53.13 | 52.61 |
| lane_word_clk[0] (100 MHz) | 59.63 | 57.50 | 56.30 |
| lane_word_clk[1] (100 MHz) | 62.42 | 61.23 | 50.50 |
| out_clk (100 MHz) | 61.63 | 73.82 | 72.49 |
| sys_clk (125 MHz) | 65.09 | 71.12 | 69.31 |
| rgmii_rxc (125 MHz) | 96.59 | 74.71 | 72.99 |

![Run B, seed 1, placement before routing: bands by copy (red, green, blue), copy flip-flops outside their band in black (none)](pnr-regions-4-placement.png)

## Router progress

Router1 had 357,061 (A) and 357,250 (B) arcs to route. Arcs left in its queue by routing time, against the four seeds of the same RTL (831684e) placed and routed without regions on the same machine in the same hours (`make pnr`, `--copy-regions none`):

| Run | after 0.5 h | after 1 h | after 1.5 h | after 2 h | after 2.5 h | after 3 h | Last reading |
|---|---|---|---|---|---|---|---|
| A, seed 1 | 204,860 | 163,592 |  |  |  |  | 149,033 at 4,635 s |
| B, seed 1 | 211,456 | 171,217 |  |  |  |  | 166,853 at 3,924 s |
| no regions, seed 1 | 126,993 | 76,223 | 56,192 |  |  |  | 49,721 at 6,500 s |
| no regions, seed 2 | 142,278 | 84,898 | 63,662 |  |  |  | 54,533 at 6,622 s |
| no regions, seed 3 | 147,632 | 88,645 | 64,243 |  |  |  | 51,890 at 6,962 s |
| no regions, seed 4 | 142,154 | 85,188 | 60,960 |  |  |  | 50,359 at 6,704 s |

The runs without regions were read from their logs. They began routing 30 to 45 minutes before runs A and B, so the two sets did not share the same load at the same routing time, and the load average rose from about 25 to more than 60 while they ran. With that caveat, both placements with regions left about twice the arcs of the placements without regions after an hour, and the placement of run B routes no faster than that of run A.

## Not done

- No seed finished routing, so there is no routed clock, hold, crossing or bitstream figure, and no placement check of a routed image. Run A and run B were given time limits of 280 and 225 minutes, so that the record could be written in the session, and the last readings above were taken before those limits.
- Seed 2 of run A was stopped after 2 minutes of its regioned placement, to start run B.
- No placement-only run (`--no-route`) was made. The placement figures of run B are those printed before routing by `flow/report_placement.py`, from the placement that the router then worked on.
- The legalisation was not timed separately, because nextpnr's log has no time stamps. Only the time from the start of nextpnr to the start of routing was taken, from the seed folders' files.
- The placement check fails on the voted LUT RAMs (24 of 24 copy pairs of 8 memories closer than 2 tiles), which no region scheme holds apart yet.
- The flow tests that run nextpnr (`tests/flow/test_crossings.py`, `tests/flow/test_hold.py` and the two flow runs of `tests/flow/test_run_pnr.py`) were not run with the seating change, because two nextpnr processes were already running.
