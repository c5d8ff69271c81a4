# Coincidence processor for an in-beam PET monitor

This repository holds the FPGA image of a coincidence processor for an in-beam PET monitor on a proton-therapy gantry. Sixteen detector sectors send singles over 32 LVDS lanes at 400 Mb/s. The image corrects each single with its crystal's time offset and energy window, books it by coarse time into its sector's bin store, pairs it with singles of the opposite sectors in a prompt and a delayed window, and sends tagged 64-bit pairs as UDP list mode over RGMII gigabit Ethernet. The same port carries the register protocol. Control state is triplicated and every memory word is SECDED protected and scrubbed. The device is an LFE5U-85F, speed grade 8, CABGA554, built with Yosys, nextpnr-ecp5 and ecppack.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, link protocol, engine rules, register map, resets, sizes and margins |
| `doc/interface.rst` | what is seen at every port and register, the outcome where requests meet, and where the RTL still differs |
| `doc/pins.rst` | pin and bank plan, clock plan |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | records of the runs that decided something, failed ones too |
| `model/README.rst`, `tb/core/README.rst`, `rtl/lib/README.md` | the Python model, the top-level testbench, the RTL library |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `top` and `io` (device top level, PLLs, I/O cells), `core`, `link` (lane receivers), `engine` (stores, matchers, resolvers, control), `net` (Ethernet, list mode, registers), `control` (commands, resets), `lib` (TMR, SECDED, crossings, RAMs) |
| `constraints/` | pin, standard and clock constraints |
| `model/` | the bit-exact Python model, the case writer and the peak-rate run |
| `tb/` | the top-level Verilator testbench, the fault-injection build, an Icarus smoke test of the top level |
| `formal/murphi/` | the link and bin-store protocol models |
| `flow/` | unit-by-unit synthesis, place and route, control regions, placement check, out-of-context unit flows |
| `scripts/` | pin, TMR, flow and fit checks, the SECDED generator, the planted-fault harness |
| `tests/` | pytest suites, and `tests/cases/` for inputs the project writes |

## Running the checks

The test command is `make test`, which `.ci/run` calls (as `make -j3 -O test`) after installing what it needs. It passes with an empty HOME and took 10 minutes on this machine at commit 2b29047. It runs:

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of `coinc_core` with all warnings |
| `make model-test` | 291 unit tests of the Python model, written from the specification, and one skipped test (known issues) |
| `make unit-test` | 46 unit tests of the RTL library and of engine units, each with its planted faults caught |
| `make tool-test` | the SECDED generator's self-check, the TMR check on good and bad registers and LUT RAMs, the synthesis and pack flow check |
| `make pins-test` | pin plan against the Trellis database, with ten bad pin files that must fail |
| `make tb-test` | the top-level Verilator testbench against the model, word for word (CI set) |
| `make synth` | whole-image synthesis unit by unit, and the TMR netlist check |
| `make pack` | nextpnr packing of the whole image for the device |
| `make fit-test` | device fit from the pack log, and the fit check on two bad logs |
| `make faults-test` | planted faults in copies of the design, the constraints and the flow, each of which a check must catch |

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | the two Murphi models with rumur (`apt-get install rumur`), and one planted fault in each |
| `make long-test` | the long testbench sequences (lane error, replay, R2, R7, R8, R9, lane skew) |
| `make upset-test` | fault injection into every triplicated register, every held mark record and every RAM word |
| `make pnr` | full place and route on four seeds side by side, placed for wire length and routed with router2's alternate weights, with the region hold before routing, bitstreams, placement checks and pictures |

Set `BUILD` to move the build folder (default `build/`). The flows run from a clean checkout and read nothing outside it except the installed tools.

## Status

Figures below name the run that made them. Each record in `runs/` gives its command and commit. The CI run at commit 2b29047 (`make test` in a fresh clone with an empty HOME, 10 minutes) passed and gave the figures marked CI.

| Requirement | State | Figure and run |
|---|---|---|
| Bit-exact model, loss at peak rate under 0.1 % | met in the model | 0.0262 % of true pairs lost (95 % upper bound 0.0303 %), all to bin overflow, none to bank conflicts or late singles (`runs/model-peak-rate.md`, 0.5 s at 8 M singles/s per sector). The model does not model the seed buffer's limits (known issues) |
| RTL matches the model word for word | met on the CI set | smoke, peak_short, both multiples policies, delayed window, R3 under two bench settings, R6 register refusals and full window: 9 of 9 pass (`make tb-test`, CI at 2b29047) |
| Lost sector masks alone and rejoins, resets and restarts | met in simulation | all 11 long sequences pass: `lane_error`, `replay`, `r2_bins`, `r7_restart`, `r8_resets`, `r9_rejoin` and the lane skew cases `skew_smoke`, `skew_join`, `skew_rejoin`, `skew_limit`, `skew_peak` at 100 ns (`python3 tb/run_case.py long` at 2b29047) |
| Link protocol and bank pipeline model-checked | met | 4.7 M and 25.3 M states, no error, each planted fault caught (`runs/murphi.md`); not rerun after the link changes, which the models do not describe at that level |
| Every upset in control state masked | met in simulation | every copy of every triplicated register inverted in mid-traffic, random bits, and every held mark record upset: all pass (`runs/fault-injection.md`, every set at a2f8ad7; the register, negative and mark sets again at 2b29047, 14 of 14 as expected) |
| Every RAM word corrected | partly met | bin stores, correction tables, seed, counter, FIFO and voted LUT RAM words mask one bit per word; `peak_short ram every word` still fails on plain data held a few cycles, and FIFO corrections are not counted (`runs/fault-injection.md`) |
| Copies survive synthesis | met | 1,168 triplicated registers with 6,272 bits and 8 triplicated LUT RAMs, three copies and their voters each (CI) |
| Image fits the LFE5U-85F | met | 72,414 logic cells (86 %), 52,143 flip-flops (62 %), 199 EBRs (95 %), 16 of 156 multipliers, 69,051 LUT positions (82 %) (CI, `runs/synth-full-4.md`) |
| Image within the 47,200 LUT estimate | **not met** | 69,051 LUT positions (CI) |
| Whole image placed and routed once | **not met** | every seed tried placed in about 20 to 35 minutes without timing, but no run routed: router2's overuse fell to 72,870 wires by iteration 7 with every copy in its region and to 54,813 by iteration 5 with the central blocks alone (seed 1 of 371a18a, `runs/pnr-full-2.md`) |
| Every clock met with real I/O | **not met** | estimates after placement: engine_clk 38.5 MHz against 90, word clocks 34.3 and 45.7 against 100, out_clk 41.2 against 100, sys_clk 81.7 against 125, rgmii_rxc 109.7 against 125 (seed 1 of 371a18a placed without timing, `runs/pnr-full-2.md`); the timing-driven placements of `runs/pnr-full-1.md` gave 46.8 MHz for engine_clk |
| Copies in three separate regions | **partly met** | the central control copies sit in three blocks and every other copy in three sets of column stripes (`doc/pins.rst`, "Floorplan"); after the hold of `flow/hold_regions.py` all 1,914 central copy flip-flops and all but 114 of the 16,794 others lie in their regions, and 33 of 3,438 copy pairs sit closer than 2 tiles (seed 1 of 371a18a, `flow/check_placement.py`, `runs/pnr-full-2.md`) |
| Pin plan | met | 147 pins, every port with pin, standard and a bank of the right voltage (`make pins-test`, `doc/pins.rst`) |
| Planted faults caught | met | F001, F003, F004, F005 and F006 caught, F002 equivalent (`make faults-test`, CI) |
| SDRAM burst buffer | not built | |
| Per-crystal rate counters | not built | |

## Known issues

1. **The image is far above the requirements' 47,200 LUT estimate.** It needs 69,051 LUT positions (82 % of the device) (CI, `runs/synth-full-4.md`). Four area rounds took it from 142 % to 86 % of the logic cells. What remains is mostly the price of the fixed rules: a (36,29) corrector on every port of every bin-store block (eight a store, 16 stores), triplicated control with one voter LUT a bit (6,272 bits), two link sides of about 10,700 LUT positions and 24 search lanes. The fourth round aimed at a quarter off the stores, the link sides and the search lanes and reached 7.5 % and 8.3 % on the first two, and a change of the search lanes and seed buffers that saved 2.8 % was not taken. The estimate is not met.
2. **The whole image has not been routed.** Every seed tried places, but at 86 % of the logic cells and 95 % of the EBRs the upper middle of the die needs more short routes and tile inputs than it has. Router2 timing-driven diverges after about five iterations, and without timing and with its alternate weights its overuse falls slowly and had not reached zero on any run (best 54,813 wires with the central blocks alone, 72,870 with every copy held, `runs/pnr-full-2.md`). Router1 was too slow to finish. `make pnr` therefore places and routes without timing, which lowers the clock estimates (engine_clk 38.5 MHz against 46.8 MHz from a timing-driven placement), and the timing-driven static placer also stalled in strict legalisation with the central blocks on some seeds. No clock has a routed figure, hold is unchecked, the clock crossings have no routed delays and no bitstream exists. After placement every clock except the receive and sequence clocks is estimated at less than half its target. Three different attempts (timing-driven router2, router2 without timing with both weight sets, router1) and two area rounds have missed this, so it stays open with these figures.
3. **Unit timing short of a third of margin.** The out-of-context runs describe earlier RTL except where named: link side 94.9 and 99.0 MHz word clock and 104.3 and 103.4 MHz engine clock against 133 on seeds 1 and 2 after the trainer change, so the word clock misses 100 MHz as well on seed 1 (`runs/ooc-link-side.md`; the `cdc_fifo` change that followed was tried only on a copy, where it reached 100.6 and 100.4 MHz), sector store 115.9 MHz against 120 at 371a18a, matcher 116.5 MHz against 120 after the first search-lane change, net_top sys_clk 134.5 and 131.5 MHz on seeds 1 and 2 against 165.
4. **Upsets in plain data held for a few cycles are not masked.** `peak_short ram every word` still fails 10 checks (`runs/fault-injection.md`, rerun at a2f8ad7): the store's booking queue (LUT RAM) and booking registers, the link frame byte buffers (LUT RAM), the store pipeline's shift registers, the search lanes' answer, spare and entry registers (the entry mask is plain), stages 1 to 3 of the mark check, `booking_address`, `waiting_lane` in `error_counts` and `request_address` during a counter read. A slice upset in the store's booking registers enters the seed memory as a valid codeword and can block a seed front like the fault of design review row A4. Every triplicated register upset, every held mark record upset and the smoke run with one bit flipped in every word of every array are masked.
5. **Corrections are not counted everywhere.** The sector FIFOs and the list-mode buffer correct their words, but `ECC_CORRECTED` does not count those corrections, so the upset run `smoke ram cdc_fifo` fails.
6. **Not built**: the SDRAM burst buffer (pins idle, pairs go straight to list mode, so bursts above the Ethernet rate are dropped at the pair FIFO and counted) and the per-crystal rate counters.
7. **Not every copy sits in its region.** nextpnr does not hold regions exactly, and with the local stripes as regions its placers stall, so `flow/hold_regions.py` moves stray copy flip-flops before routing. On seed 1 of 371a18a it leaves 114 of 16,794 local copy flip-flops outside their stripes, because no accepting site lay within 24 tiles, and 33 copy pairs closer than 2 tiles (`runs/pnr-full-2.md`). The three memories of each `tmr_lutram` and the voters are not constrained. Holding the stripes costs router2 about 20,000 overused wires on that placement.
8. **Interface timing**: the RGMII and SDRAM pins have no timing budget, because nextpnr has no input or output delay constraints. The engine and system PLLs reach `ref_clk` through general routing (`doc/pins.rst`).
9. **Release checks not yet run**: line coverage of the testbench, the smoke test on the synthesized netlist, the four-state Icarus run after reset and full-length rate runs in Verilator.
10. **The model does not model the seed buffer's limits** (one seed every four engine cycles per lane, the shared head of a sector's two lanes, 62 seeds per queue), so its seed-drop figure can be lower than the RTL's. `SEED_DROPS` stayed 0 in every testbench case.
11. **A model test is skipped**: `test_no_calibration_on_mark_before_latest_sync` in `tests/model/test_model_review.py`, because the model has no receiver calibration interface. The rule it names is checked in the link protocol model (design review row M1) and the `r9_rejoin` case exercises it.
12. **Front-end age loss**: at the peak rate the front-end rules discard 0.056 % of singles, 0.116 % of true pairs, before they reach the board (`runs/model-peak-rate.md`). This lies outside the processor's 0.1 % budget and has no target of its own.
13. **A BUSY write may have been done.** A write answered BUSY because its target clock stopped can still execute when the clock returns, and a write whose answer word fails its parity was executed, so a retry executes it again (design review row A11). The host must treat a BUSY write as possibly done.
14. **The lane DELAYF tap is never retrained for slow drift**; a lane is retrained only after an error. All lanes of a side scan together, so a returning lane waits up to 102.4 us for the next scan (rejoin within about 295 us).
15. **Calibration guard departs from the specification's wording**: a mark that fails only because it fell inside the 2 us guard after a sync, and a frame or mark error inside the guard, neither disable calibration nor request a sync (`doc/interface.rst`, open points).
16. **The link model assumes** that a front end which loses its time restarts its serializer, so its lanes show code errors before any frame with the wrong time (specification, "Mark check"). The Murphi models were not rerun after the link's decoders, parsers and mark checks were shared.
17. **`LANE_ERRORS` are not cleared at run start**, and the words lost from the pair FIFO at a `sys` reset are not counted in `PAIR_FIFO_DROPS` (`doc/interface.rst`, open points).
18. **The lane skew cases cannot set a different symbol phase per lane**, so the 9-bit phase difference of the skew margin is stood in for by 22.5 ns more skew (`skew_limit`).
