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

The test command is `make test`, which `.ci/run` calls (as `make -j3 -O test`) after installing what it needs. It passes with an empty HOME and took about 14 minutes on this machine at commit 91b2eab. It runs:

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of `coinc_core` with all warnings |
| `make model-test` | 292 unit tests of the Python model, written from the specification |
| `make unit-test` | 31 unit tests of the RTL library, with 12 planted faults each caught |
| `make tool-test` | the SECDED generator's self-check, the TMR check on good and bad registers, the synthesis and pack flow check |
| `make pins-test` | pin plan against the Trellis database, with ten bad pin files that must fail |
| `make tb-test` | the top-level Verilator testbench against the model, word for word (CI set) |
| `make synth` | whole-image synthesis unit by unit, and the TMR netlist check |
| `make pack` | nextpnr packing of the whole image for the device |
| `make fit-test` | device fit from the pack log, an expected failure while the image does not fit |
| `make faults-test` | planted faults in copies of the design, the constraints and the flow, each of which a check must catch |

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | the two Murphi models with rumur (`apt-get install rumur`), and one planted fault in each |
| `make long-test` | the long testbench sequences (lane error, replay, R2, R7, R8, R9) |
| `make upset-test` | fault injection into every triplicated register and every RAM word |
| `make pnr` | full place and route on four seeds side by side, bitstreams, placement checks and pictures |

Set `BUILD` to move the build folder (default `build/`). The flows run from a clean checkout and read nothing outside it except the installed tools.

## Status

Figures below name the run that made them. Each record in `runs/` gives its command and commit. The CI run at commit 91b2eab (`make test` in a fresh clone, about 14 minutes) passed and gave the synthesis and fit figures marked CI.

| Requirement | State | Figure and run |
|---|---|---|
| Bit-exact model, loss at peak rate under 0.1 % | met in the model | 0.0262 % of true pairs lost (95 % upper bound 0.0303 %), all to bin overflow, none to bank conflicts or late singles (`runs/model-peak-rate.md`, 0.5 s at 8 M singles/s per sector) |
| RTL matches the model word for word | met on the CI set | smoke, peak_short, both multiples policies, delayed window, R3 under two bench settings, R6 register refusals and full window: 9 of 9 pass (`make tb-test`) |
| Lost sector masks alone and rejoins, resets and restarts | met in simulation | all six long sequences pass: `lane_error`, `r9_rejoin`, `r7_restart`, `r8_resets`, `replay`, `r2_bins` (`make long-test`) |
| Link protocol and bank pipeline model-checked | met | 4.7 M and 25.3 M states, no error, each planted fault caught (`runs/murphi.md`) |
| Every upset in control state masked | met in simulation | every bit of any one copy of every triplicated register inverted in mid-traffic leaves the output word for word, in the first campaign (1,335 registers) and in its rerun after the area cuts; the last core and link changes were not rerun (`runs/fault-injection.md`) |
| Every RAM word corrected | partly met | bin stores, correction tables, seed and counter memories mask one bit per word; three groups of arrays do not (`runs/fault-injection.md`) |
| Copies survive synthesis | met | 1,655 triplicated registers, 11,398 bits, three copies and their voters each (CI) |
| Image fits the LFE5U-85F | **not met** | 118,741 logic cells (142 %), 97,233 flip-flops (116 %), 215 EBRs (103 %) (CI); 140 %, 116 % and 103 % before the last fixes (`runs/synth-full-2.md`) |
| Every clock met with real I/O | **not met** | the image has not been placed; unit runs in `runs/ooc-*.md` |
| Copies in three separate regions | not checked | regions constrained (`flow/regions.py`), no placed image to check |
| Pin plan | met | 147 pins, every port with pin, standard and a bank of the right voltage (`make pins-test`, `doc/pins.rst`) |
| Planted faults caught | met | F001, F003, F004, F005 and F006 caught, F002 equivalent (`make faults-test`, `tests/faults/faults.tsv`) |
| SDRAM burst buffer | not built | |
| Per-crystal rate counters | not built | |

## Known issues

1. **The image does not fit the device.** At commit 91b2eab it needs 118,741 logic cells (142 %), 97,233 flip-flops (116 %) and 215 EBRs (103 %) of the LFE5U-85F (CI run; `runs/synth-full-2.md` for the breakdown after the first area cuts). Triplication (11,398 bits, 6 LUT4 per bit where a register has a load enable), the per-lane front ends, the crossing FIFOs, eight SECDED syndrome cells per sector store, the seed buffers and the 24 search lanes drive the size. The requirements estimate 47,200 LUTs. `make fit-test` keeps the check in CI as an expected failure.
2. **The whole image has not been placed and routed**, so no clock has a full-device figure, hold is unchecked, the clock crossings have no routed delays and the control copies have not been seen in their regions. `runs/pnr-attempt-1.md` records the attempt on the oversized netlist.
3. **Unit timing short of a third of margin.** Out of context at a third above their clocks: sector store 111.8 MHz against 120 (`runs/ooc-sector-store.md`), matcher 109.3, 104.7 and 112.9 MHz on seeds 1 to 3 against 120 (`runs/ooc-matcher.md`), link side 106.4 MHz word clock against 133 (`runs/ooc-link-side.md`, before the area cuts), net_top sys_clk 131.0 and 123.9 MHz on seeds 1 and 2 against 165, which on seed 2 is below the 125 MHz clock itself (`runs/ooc-net-top.md`).
4. **Unmasked single-bit upsets in three groups of arrays** (`runs/fault-injection.md`, rerun after the area cuts): the sector stores' booking queue fields (LUT RAM), the stores' port-A capture registers (one upset is counted as uncorrectable) and a link frame buffer (`frame_check`) still break the peak_short run when one bit of every word is flipped. The list-mode buffer now corrects its words, but its corrections are not counted anywhere. Every triplicated register upset is masked, and the smoke run with one bit flipped in every word of every array passes.
5. **Not built**: the SDRAM burst buffer (pins idle, pairs go straight to list mode, so bursts above the Ethernet rate are dropped at the pair FIFO and counted) and the per-crystal rate counters.
6. **Clock crossings have no routed delays.** They are listed with their cells in `doc/pins.rst` ("Clock crossings"), but their bounds, including the held 19-bit beacon number, need a placed image.
7. **Interface timing**: the RGMII and SDRAM pins have no timing budget, because nextpnr has no input or output delay constraints. The engine and system PLLs reach `ref_clk` through general routing (`doc/pins.rst`).
8. **Release checks not yet run**: line coverage of the testbench, the smoke test on the synthesized netlist, the four-state Icarus run after reset, full-length rate runs in Verilator, and four place-and-route seeds.
9. **Front-end age loss**: at the peak rate the front-end rules discard 0.056 % of singles, 0.116 % of true pairs, before they reach the board (`runs/model-peak-rate.md`). This lies outside the processor's 0.1 % budget and has no target of its own.
10. **Register bridge late execution**: a register write answered BUSY because its target clock stopped can still execute when the clock returns (`rtl/lib/README.md`). The host must treat a BUSY write as possibly done.
11. **The lane DELAYF tap is never retrained for slow drift**; a lane is retrained only after an error. All lanes of a side scan together, so a returning lane waits up to 102.4 us for the next scan (rejoin within about 290 us).
12. **Calibration guard departs from the specification's wording**: a mark that fails only because it fell inside the 2 us guard after a sync, and a frame or mark error inside the guard, neither disable calibration nor request a sync (`doc/interface.rst`, open points).
13. **The link model assumes** that a front end which loses its time restarts its serializer, so its lanes show code errors before any frame with the wrong time (specification, "Mark check").
14. **Data words in flight are left unprotected** where they live a few cycles: the store and engine pipelines, head queues, lane frame buffers and the received request header.
