# Coincidence processor for an in-beam PET monitor

This repository holds the FPGA image of a coincidence processor for an in-beam PET monitor on a proton-therapy gantry. Sixteen detector sectors send singles over 32 LVDS lanes at 400 Mb/s. The image corrects each single with its crystal's time offset and energy window, books it by coarse time into its sector's bin store, pairs it with singles of the opposite sectors in a prompt and a delayed window, and sends tagged 64-bit pairs as UDP list mode over RGMII gigabit Ethernet. The same port carries the register protocol. Control state is triplicated and every memory word is SECDED protected and scrubbed. The device is an LFE5U-85F, speed grade 8, CABGA554, built with Yosys, nextpnr-ecp5 and ecppack.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, link protocol, engine rules, register map, resets, sizes and margins |
| `doc/interface.rst` | what is seen at every port and register, and the outcome where requests meet |
| `doc/pins.rst` | pin and bank plan, clock plan |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | records of the runs that decided something |

## Running the checks

The test command is `make test`, which `.ci/run` calls after installing what it needs. It runs, in order:

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of `coinc_core` with all warnings |
| `make model-test` | unit tests of the Python model, written from the specification |
| `make unit-test` | unit tests of the RTL library |
| `make pins-test` | pin plan against the Trellis database, with ten bad pin files that must fail |
| `make tb-test` | top-level Verilator testbench against the model, word for word |
| `make synth` | whole-image synthesis with `synth_ecp5` and the TMR netlist check |
| `make pack` | nextpnr packing of the whole image for the device |
| `make faults-test` | planted faults in copies of the design, constraints and flow, each of which must be caught |

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | the two Murphi models with rumur (`apt-get install rumur`), and one planted fault in each |
| `make pnr` | full place and route on four seeds side by side, bitstreams, placement checks and pictures |
| `make long-test` | the long testbench sequences (lane error, replay, R2, R7, R8, R9) |

Set `BUILD` to move the build folder (default `build/`). The flows run from a clean checkout and read nothing outside it except the installed tools.

## Status

Figures below name the run that made them; each run record in `runs/` gives its command and commit.

| Requirement | State | Figure and run |
|---|---|---|
| Bit-exact model, loss at peak rate under 0.1 % | met in the model | 0.0262 % of true pairs lost (95 % upper bound 0.0303 %), all to bin overflow, none to bank conflicts or late singles (`runs/model-peak-rate.md`, 0.5 s at 8 M singles/s per sector) |
| RTL matches the model word for word | met on the CI set | smoke, peak_short, both multiples policies, delayed window, R3 under two bench settings, R6 register refusals and full window: 9 of 9 pass (`make tb-test`) |
| Link protocol and bank pipeline model-checked | met | `runs/murphi.md`: 4.7 M and 25.3 M states, no error; each planted fault caught |
| Every upset in control state masked | partly checked | TMR check: 1,335 registers, 11,314 bits, three copies and voters each (`runs/synth-full-1.md`); fault injection campaign in progress, see known issues |
| Copies in three separate regions | not checked on a placed image | the region script and placement check exist but the image has not been placed |
| Image fits the LFE5U-85F | **not met** | 163 % of logic cells, 126 % of flip-flops, 103 % of EBRs (`runs/synth-full-1.md`) |
| Every clock met with real I/O | **not met** | not placed and routed; unit runs: `runs/ooc-*.md` |
| Pin plan | met | 147 pins, every port with pin, standard and bank of the right voltage (`make pins-test`) |
| SDRAM burst buffer | not built | pins idle, pairs go straight to list mode |
| Per-crystal rate counters | not built | |


## Known issues

Each item names its figure and the run that made it.

1. **The image does not fit the device.** The first whole-image synthesis needs 136,767 logic cells (163 %), 105,700 flip-flops (126 %) and 215 EBRs (103 %) of the LFE5U-85F (`runs/synth-full-1.md`). Triplication (11,314 bits, 6 LUT4 per bit with a load enable), eight SECDED correctors per sector store and about 200 triplicated bits per lane drive the size. Area reductions of the link sides, the stores and the engine core are under way. `make fit-test` keeps the check in CI as an expected failure.
2. **The whole image has not been placed and routed.** No clock has a full-device figure, the triplicated central control has not been seen in its three regions (`flow/regions.py`, `flow/check_placement.py`), the clock crossings have no routed delays and hold has not been checked.
3. **Unit timing short of a third of margin.** Out of context at a third above their clocks: sector store 112.5 to 114.3 MHz against 120 (`runs/ooc-sector-store.md`), matcher 120.7 and 117.4 MHz on seeds 1 and 2 against 120 (`runs/ooc-matcher.md`), link side 106.4 MHz word clock against 133 (`runs/ooc-link-side.md`), net_top sys_clk 131.0 and 123.9 MHz on seeds 1 and 2 against 165, which on seed 2 is below the 125 MHz clock itself (`runs/ooc-net-top.md`).
4. **Unmasked single-bit upsets in five groups of arrays** (`runs/fault-injection.md`): the engine control's counter increment registers, the counter bank's pending register, the seed buffers' entry class array, the sector store's pipeline registers (one upset is counted as uncorrectable although the pair is right), and the list-mode buffer, whose corrected words are not counted. Every triplicated register upset is masked.
5. **Testbench sequences that fail** (`make long-test`): `r7_restart` (after a start while running, frames of the earlier run are forwarded into the new one, because the link does not yet leave the joined state at a global sync) and `r8_resets` (after a side reset with the lane latencies written back by the host, no sector joins again).
6. **Calibration rule of the link not yet in the RTL**: calibration only after a sync with no lane error since, the 2 us guard and the -1,024 to 3,071 range (specification, "Mark check"; found by the link model).
7. **Not built**: the SDRAM burst buffer (pins idle, pairs go straight to list mode, so bursts above the Ethernet rate are dropped and counted) and the per-crystal rate counters.
8. **Interface timing**: the RGMII and SDRAM pins have no timing budget, because nextpnr has no input or output delay constraints. The engine and system PLLs reach `ref_clk` through general routing (`doc/pins.rst`).
9. **Release checks not yet run**: line coverage of the testbench, the smoke test on the synthesized netlist, the four-state Icarus run after reset, full-length rate runs in Verilator, and four place-and-route seeds.
10. **Front-end age loss**: at the peak rate the front-end rules discard 0.056 % of singles, 0.116 % of true pairs, before they reach the board (`runs/model-peak-rate.md`). This is outside the processor's 0.1 % budget and has no target of its own.
11. **Register bridge late execution**: a register write answered BUSY because its target clock stopped can still execute when the clock returns (`rtl/lib/README.md`). The host must treat a BUSY write as possibly done.
12. **CI time**: a full `make test` takes about 35 minutes, above the 20 minutes aimed at, mostly whole-image synthesis and three Verilator builds for the planted faults.
13. **The lane DELAYF tap is never retrained for slow drift**; a lane is retrained only after an error.

