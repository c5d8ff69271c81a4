# Routing attempts on the fitting image

After `runs/pnr-full-1.md` the image placed but router2's overuse stopped falling near 70,000 wires and then rose. This record follows the attempts to route it, first on the netlist of that run and on the same RTL at 626b9fb, then on the smaller netlist of 371a18a (`runs/synth-full-4.md`). No attempt routed.

## Where the router fails

The seed-3 placement of `runs/pnr-full-1.md` was routed again on its own (`--no-pack --no-place` on the written placement), with router2's heat maps. After three iterations the overused wires were mostly the short general routes and the tile input wires:

| Wire type | Overused | In use | Of |
|---|---|---|---|
| tile input and local wires (no type) | 22,182 | 474,405 | 1,349,704 |
| V02 | 18,478 | 136,623 | 192,000 |
| H02 | 10,247 | 133,598 | 191,008 |
| H06 | 10,123 | 53,421 | 95,504 |
| H01 | 7,354 | 37,003 | 68,604 |

The overuse lies over the upper middle of the die, columns 42 to 84 and rows 12 to 48, where the engine, the stores and the central control sit among the EBR rows. By net, the most congested were the stores' EBR read data (`a_rdata`, `b_rdata`), their corrected ports (`port_fixed`) and the seed buffers.

## Settings

Router2 scales its congestion costs by one minus the square of an arc's criticality, so with every clock missed by half most arcs count as critical and ignore congestion. Routing without timing (`--no-tmdriv`) and with router2's alternate weights (`--router2-alt-weights`) was tried on the same placement:

| Seed-3 placement, netlist of e04985d | Iteration 1 | 3 | 5 | 10 |
|---|---|---|---|---|
| router2, timing-driven (`runs/pnr-full-1.md`) | 136,563 | 83,971 | 75,977 | |
| router2, no timing | 136,464 | 81,001 | 77,663 (iteration 6: 81,761) | |
| router2, no timing, alternate weights, bounding box margin 6 | 88,754 | 75,970 | 72,245 | 69,763 |

Router1 without timing worked through 334,083 arcs at first about 1,000 a second, and after 81,000 iterations (13 minutes of routing) 287,571 were left and each thousand took 26 s, so it was stopped.

Fresh placements of the netlist of 626b9fb for wire length alone (seeds 4 and 6, central regions, default weights) started with fewer overused wires but behaved the same: 66,938 and 66,236 at iteration 4, then 69,993 and 68,250 at iteration 6.

## Regions of the copies

The placer was given the local column stripes of `flow/tmr_regions.py` as regions. With the static placer the simulated-annealing refinement did not finish its first sweep in 16 minutes, while without them the whole placement, 25 sweeps included, took about ten minutes. HeAP stayed in its first analytical pass for about 20 minutes before it was stopped, so the stripes are applied after placement by `flow/hold_regions.py`. HeAP with the central blocks alone also spent about 30 minutes in that pass, and the timing-driven static placer with the central blocks stayed in strict legalisation for more than 35 minutes on seed 2 of 371a18a, as seeds 1 and 2 did in `runs/pnr-full-1.md`.

The first version of `hold_regions.py` moved a LUT out of a wide-multiplexer pair, and router2 stopped with

```
ERROR: attempting to reserve driver output path wire 'X35/Y57/F3_SLICE' for nets '...partner_bit.high' and '...answer_valid_LUT4_B_Z_LUT4_D_Z[1]'
```

Carry, LUT RAM and wide-multiplexer LUTs are no longer moved, and the same placement then routed past the reservation step. On the seed-3 placement the script brings 13,990 of 14,577 stray copy flip-flops into their regions in about three minutes.

## Netlist of 371a18a

The fourth area round took the image to 68,851 LUT positions (82 %) and 72,230 logic cells (86 %). Seed 1 was placed for wire length with the central blocks, and the same placement was routed with router2's alternate weights twice, once with every copy held in its region and once with the central blocks alone, to measure what the stripes cost the router:

| Router2 iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| every copy held (13,395 of 13,503 moved) | 91,819 | 84,532 | 79,673 | 76,862 | 74,937 | 73,550 | 72,870 |
| central blocks alone (403 moved) | 78,520 | 66,770 | 60,334 | 56,693 | 54,813 | | |

The stripes cost the router about 20,000 overused wires. The run with every copy held was stopped after ten iterations at 72,382. The run with the central blocks alone kept falling by about 500 to 1,500 wires an iteration, to 49,811 at iteration 11 (about 1 hour 30 minutes after the start), and seeds 2 and 3 with the same settings followed it (54,597 at iteration 8 and 58,152 at iteration 7). With default weights and every copy held (seed 3) the overuse was 143,203, 105,291, 89,441 and 84,766 over the first four iterations.

The clock estimates after placement of seed 1, before routing:

| Clock | Target (MHz) | Seed 1, 371a18a |
|---|---|---|
| engine_clk | 90 | 38.54 |
| lane_word_clk[0] (left side) | 100 | 34.29 |
| lane_word_clk[1] (right side) | 100 | 45.65 |
| out_clk | 100 | 41.16 |
| sys_clk | 125 | 81.69 |
| rgmii_rxc | 125 | 109.69 |
| sequence clocks (left, right) | 50 | 310.27, 231.11 |

Placement without timing lowers these estimates against the timing-driven placements of `runs/pnr-full-1.md` (46.8 MHz for engine_clk on seed 3).

## Placement check

Seed 1 of 371a18a was placed once more with the same settings and `--no-route --write`, and `flow/hold_regions.py` and `flow/check_placement.py` were run on it. The hold moved 13,389 of 13,503 stray copy flip-flops, and the check fails on the 114 that found no site within 24 tiles:

```
placement: central control: 1914 copy flip-flops, 0 outside their region
placement: local control: 16794 copy flip-flops, 114 outside their region
placement: all control: 1146 registers, 33 of 3438 copy pairs closer than 2 tiles
placement: central control copy pairs closer than 2 tiles: 0
```

The picture shows the link sides at the left and right edges (blue and cyan), the stores (orange) and the rest of the engine (yellow) across the upper two thirds, the network side at the top right (green) and the central control (red) around its three blocks (black corners).

![Placement of seed 1 of 371a18a after the region hold](pnr-full-2-placement.png)

## Cause and next steps

At 86 % of the logic cells and 95 % of the EBRs, the upper middle of the die needs more short routes and tile inputs than it has, and nextpnr's routers do not resolve it. Each area cut lowered the overuse (about 67,000 at iteration 4 on the old netlist without the stripes, 57,000 on 371a18a), and the stripes raise it by about 20,000. The next steps are further cuts in the engine and the stores, a floorplan that spreads the stores and their EBRs away from the engine's core, and then timing-driven placement again.

## Not checked

No run routed, so there is no routed timing, no hold figure, no routed delay of any clock crossing and no bitstream from this record.
