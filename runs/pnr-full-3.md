# First routed image

The whole image placed and routed on all four seeds of `make pnr` at commit a8de09b, and every bitstream packed. No clock meets its target, because the run places and routes without timing, and the triplicated copies are not held in their regions in this run.

```
make pnr
```

which runs `flow/run_pnr.py --seeds 1 2 3 4 --no-timing-driven --router router1 --copy-regions none`. Synthesis took 207 s, and each seed took 69 to 71 minutes side by side, of which router1 took 3,394 to 3,489 s.

## Cause and fix

The placements of `runs/pnr-full-2.md` spread the nine block RAMs of one store over up to 60 columns and three EBR rows (store 1: columns 37 to 98, rows 22 to 70), so the store's read data crossed the engine. The stores' EBR read data (`a_rdata`, `b_rdata`) and corrected words (`port_fixed`) were the most congested nets. Every block RAM is now locked to a site of the floorplan in `doc/pins.rst` ("Block RAMs"), so each store sits in one ten-site segment of an EBR row beside its pair partner and the matchers lie between neighboring pairs. With the lock alone, router2's overuse at iteration 5 fell from 54,813 to 35,842 wires (seed 1, netlist of 371a18a, central blocks held).

The central blocks still cost the router about 30 % more overuse and 10 % more wire length, so the run places the central control freely (`--copy-regions none`). Router2 then fell to between 4,300 and 4,900 overused wires over iterations 180 to 243 and stopped improving, while router1 completed the same placement in 44 minutes. The make target therefore routes with router1.

| Run (static placer, no timing) | Wire length | Router2 overuse at iteration 1 | 5 | 10 | 50 | 200 |
|---|---|---|---|---|---|---|
| 371a18a, no floorplan, central blocks (`runs/pnr-full-2.md`) | | 78,520 | 54,813 | 49,811 (11) | | |
| 371a18a, floorplan, central blocks | 503,592 | 70,613 | 35,842 | 28,787 | | |
| 371a18a, floorplan, every copy held | 503,592 | 83,406 | 50,717 | | | |
| 9519f51, floorplan, central blocks | 501,818 | 67,834 | 31,206 | | | |
| 9519f51, floorplan, no copy regions | 455,301 | 64,927 | 24,173 | 15,413 | 7,310 | 4,739 |
| same, seed 2 | 455,949 | 64,319 | 24,496 | 15,711 | 7,627 | |
| same, HeAP placer | 514,067 | 66,883 | 28,329 | | | |
| same, stores 5/5/3/3 over the rows, all link FIFOs in the lower rows | 478,477 | 65,982 | 25,962 | 16,882 | 9,134 | |

These runs were placed before the multipliers were locked (fa1812e), which changed little (7,656 at iteration 50 on seed 1). Router2 with its default weights reached 11,980 at iteration 10 on the same placement and then rose again, and a bounding-box margin of 6 followed the alternate weights within 10 %. Three central blocks of 8 by 24 tiles stalled the placer in strict legalisation for more than 12 minutes on seeds 1 and 2, so the blocks keep their size.

## Utilization

| Resource | Used | Of | |
|---|---|---|---|
| TRELLIS_COMB (LUT4 positions) | 72,056 | 83,640 | 86 % |
| TRELLIS_FF | 49,639 | 83,640 | 59 % |
| TRELLIS_RAMW | 672 | 10,455 | 6 % |
| DP16KD (32 as PDPW16KD) | 199 | 208 | 95 % |
| MULT18X18D | 16 | 156 | 10 % |
| EHXPLLL | 4 | 4 | 100 % |
| TRELLIS_IO | 113 | 365 | 30 % |
| DCCA | 10 | 56 | 17 % |

The synthesized netlist holds 56,043 LUT4, 4,341 CCU2C and 672 TRELLIS_DPR16X4.

## Clocks

Routed figures from nextpnr's timing analysis on every seed:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| engine_clk | 90 | 50.96 | 50.08 | 48.97 | 50.95 |
| lane_word_clk[0] (left side) | 100 | 60.79 | 62.48 | 62.03 | 59.11 |
| lane_word_clk[1] (right side) | 100 | 56.80 | 56.87 | 56.72 | 59.94 |
| out_clk | 100 | 76.76 | 77.80 | 78.28 | 73.09 |
| sys_clk | 125 | 80.42 | 81.83 | 83.97 | 78.86 |
| rgmii_rxc | 125 | 115.47 | 135.81 | 130.58 | 127.15 |
| sequence_clk_left | 50 | 255.30 | 272.26 | 242.31 | 236.52 |
| sequence_clk_right | 50 | 184.40 | 179.53 | 173.22 | 197.63 |

The 200 MHz edge clocks drive only the IDDRX2F cells, and `tx_clk_shifted` and `sdram_clk_shifted` only ODDR cells, so nextpnr reports no fabric path for them. nextpnr-ecp5 prints no hold analysis, so hold is unchecked. The failing clocks make nextpnr exit with 1 after writing its outputs, as it must without `--timing-allow-fail`. Seed 1, engine_clk:

```
ERROR: Max frequency for clock                '$glbnet$engine_clk': 50.96 MHz (FAIL at 90.00 MHz)
Info: Routing complete.
Info: Router1 time 3488.97s
```

## Clock crossings

The worst routed path of each crossing stays below one period of its destination clock on all four seeds except two:

| From | To | Worst of four seeds | Destination period | Path |
|---|---|---|---|---|
| engine_clk | sys_clk | 8.33 ns | 8.0 ns | `core.run_active_engine` into the first stage of `core.status_to_sys` |
| sys_clk | out_clk | 11.17 ns | 10.0 ns | `core.network.bridge.request_wdata` through `core.commands.global_sync_request` into `core.commands.state_reg` |

The first ends in a synchronizer, whose settling time it shortens. The second starts at the register bridge's request word, which the bridge holds from the start of an access while the command logic acts on it only at `target_valid`, after the crossing's synchronizer. Neither meets the one-period bound of `rtl/lib/README.md`. Every other crossing is at most 9.24 ns against a destination period of 10 ns or more, or 7.09 ns against 8 ns.

## Placement check

`flow/check_placement.py` fails on every seed, as it must with the copies placed freely. On seed 1:

```
placement: central control: 1914 copy flip-flops, 1563 outside their region
placement: local control: 16944 copy flip-flops, 13249 outside their region
placement: block RAMs: 199, 0 off their floorplan sites
placement: all control: 1168 registers, 3345 of 3504 copy pairs closer than 2 tiles
placement: central control copy pairs closer than 2 tiles: 254
```

The picture of seed 1 shows the link sides at the left and right edges (blue and cyan), the stores (orange) along the four EBR rows, the rest of the engine (yellow), the network across the top (green) and the central control (red) in the middle. The black corners mark the central blocks, which this run did not use.

![Placement of seed 1 at a8de09b](pnr-full-3-placement.png)

## Timing-driven run

The same flow with timing-driven placement and routing also routed, on two seeds, with the netlist of the run above:

```
python3 flow/run_pnr.py --seeds 1 2 --router router1 --copy-regions none --netlist <build>/pnr/coinc_top.json
```

Each seed took 67 and 69 minutes, router1 2,687 and 2,675 s, and both bitstreams packed. Every clock came closer to its target:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Best without timing |
|---|---|---|---|---|
| engine_clk | 90 | 54.88 | 52.52 | 50.96 |
| lane_word_clk[0] | 100 | 78.35 | 79.26 | 62.48 |
| lane_word_clk[1] | 100 | 76.21 | 76.95 | 59.94 |
| out_clk | 100 | 91.11 | 98.80 | 78.28 |
| sys_clk | 125 | 95.78 | 98.56 | 83.97 |
| rgmii_rxc | 125 | 132.70 | 138.79 | 135.81 |
| sequence_clk_left | 50 | 273.97 | 284.17 | 272.26 |
| sequence_clk_right | 50 | 209.78 | 264.90 | 197.63 |

Every clock crossing stays below one destination period on both seeds, the worst at 9.04 ns into sequence_clk_left. Only the path from the unclocked inputs into rgmii_rxc exceeds its period (8.43 ns against 8.0), which is the receive interface and has no input delay constraint. `make pnr` now places and routes with timing, and its four seeds have not yet been run in that form.

## Not met and not checked

- No clock meets its target. engine_clk reaches 49.0 to 51.0 MHz against 90 without timing and 52.5 to 54.9 MHz with it.
- The copies are not in their regions, so this image does not meet the rule that the copies sit in three separate regions.
- Hold is not analysed, the two crossings above exceed one destination period in the run without timing, and the interface timing of the RGMII and SDRAM pins is not analysed.
- Router1 has not completed a placement with copy regions. On a placement of 9519f51 with the central blocks, routed from the written placement without timing, it had about 60,000 arcs left with the central blocks held and about 100,000 with every copy held after about two hours, when this record was written.
