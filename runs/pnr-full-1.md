# Place and route of the image that fits the device

The netlist of commit e04985d (`runs/synth-full-3.md`: 74,799 logic cells, 89 %, 56,107 flip-flops, 67 %, 199 EBRs, 95 %) was given to nextpnr-ecp5 0.11 on four seeds side by side, with every clock constrained, no allow-fail or allow-unconstrained option, the control regions of `flow/regions.py`, the static placer and router2.

```
make synth
python3 flow/run_pnr.py --seeds 1 2 3 4 --threads 2 --build build/pnr2 --netlist build/synth/coinc_top.json
```

## First attempt and fix

The first set of runs (static placer on four seeds, and the HeAP placer on seed 1) could not place the region-constrained cells. HeAP stopped with

```
ERROR: Unable to find legal placement for cell 'core.engine.control.sector_counters.slot_reg.voter0.voted_LUT4_D_Z_LUT4_Z_6' of type 'TRELLIS_COMB' after 24975881 attempts
```

and the static placer stayed in "Strict legalising 95152 cells" for 18 minutes on every seed. `flow/regions.py` put every cell whose name carried a copy or voter number into that copy's region. Synthesis names some next-state LUTs after voter 0, and such a LUT feeds all three copies and is packed with one of their flip-flops, so its region and its flip-flop's region could differ. The script now constrains only the flip-flops of the copies (636 per region).

## Placement

With the fix, seeds 3 and 4 placed in about 15 minutes plus 18 minutes of refinement. Seeds 1 and 2 stayed in strict legalisation for more than 45 minutes and were stopped; the same seeds were started again with `--parallel-refine` (`build/pnr3`). The static placer spreads every cell group to a target density of 70 %, which the logic cells cannot reach:

```
Info: ⌁   group COMB pre-spacer utilisation 89.43% (target 70.00%)
Info: ⌁   group RAM pre-spacer utilisation 95.67% (target 70.00%)
```

The clock estimates after placement, before routing:

| Clock | Target (MHz) | Seed 3 | Seed 4 |
|---|---|---|---|
| engine_clk | 90 | 46.77 | 45.87 |
| lane_word_clk[0] (left side) | 100 | 48.89 | 48.25 |
| lane_word_clk[1] (right side) | 100 | 54.55 | 54.73 |
| out_clk | 100 | 50.45 | 57.24 |
| sys_clk | 125 | 88.05 | 88.53 |
| rgmii_rxc | 125 | 128.02 | 121.14 |
| sequence clocks (left, right) | 50 | 298.78, 175.72 | 268.89, 245.16 |

## Placement check

Seed 3 was placed again without routing to write the placed netlist (`--no-route --write`, the same placement and the same estimates), and `flow/check_placement.py` was run on it. The check fails:

```
placement: central control: 86 registers, 544 copies outside their region
placement: all control: 1128 registers, 2915 of 3384 copy pairs closer than 2 tiles
placement: central control copy pairs closer than 2 tiles: 23
```

The copies that miss their region sit a few columns beyond its edge (for example copy 0 of `core.engine.control.time_reg` at column 56 against a region of columns 34 to 49), so the static placer did not hold the region constraints through its legalisation. The copies outside the central control are not constrained at all, and most of their pairs sit within two tiles of each other.

![Placement of seed 3](pnr-full-1-placement.png)

The picture shows the link sides at the left and right edges (blue and cyan), the sector stores (orange) and the rest of the engine (yellow) in the middle, the network side at the top right (green), and the central control (red) spread over the middle of the die, because only its flip-flops are constrained.

## Routing

Router2 started on seeds 3 and 4 about 33 minutes after the start, at several minutes an iteration:

| Router2 iteration | Overused wires, seed 3 | Overused wires, seed 4 |
|---|---|---|
| 1 | 136,563 | 134,294 |
| 2 | 100,708 | 97,267 |
| 3 | 83,971 | 78,988 |
| 4 | 76,997 | 70,837 |
| 5 | 75,977 | 68,538 |
| 6 | 77,802 | 70,454 |
| 7 | | 75,065 |
| 8 | | 80,443 |

After five iterations the overuse stopped falling and rose again on both seeds, about 40 minutes into routing. The runs were left going, but at this point no seed has routed, so there is no routed timing report, no hold figure, no routed delay for any clock crossing and no bitstream.

## Cause and next steps

The image fits the device by cell count, but at 89 % of the logic cells the placement is dense everywhere and the router starts with about 170,000 overused wires. Every clock except the receive clock and the sequence clocks is estimated at half its target or less after placement, so the image is far from closing even before routing. The next steps are fewer logic cells (the requirements' estimate is 47,200 LUTs, the image needs 72,621 LUT positions), a floorplan that keeps each sector's link, store and search logic together, and pipelining of the paths that the routed timing report will name.

## Other attempts

The HeAP placer on seed 1, with the region fix, spent 40 minutes in its first legalisation ("Running main analytical placer") without a report and was stopped. Seeds 1 and 2 started again with `--parallel-refine` (`build/pnr3`) were still in strict legalisation after 55 minutes. Seed 5 with `--parallel-refine` and router1 (`build/pnr4`) placed in about 25 minutes, with estimates of 37.3 MHz for engine_clk, 47.2 and 63.0 MHz for the word clocks, 65.3 MHz for out_clk, 93.5 MHz for sys_clk and 144.3 MHz for rgmii_rxc. Router1 was working through a queue of about 285,000 arcs, falling by a few hundred per thousand iterations, when this record was written, 35 minutes into routing.

## Not checked

Routed timing, hold, the routed delays of the clock crossings listed in `doc/pins.rst` and the bitstream were not obtained from this run.
