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
| `constraints/` | pin, standard and clock constraints, the clock target table and the reference clock table |
| `model/` | the bit-exact Python model, the case writer and the peak-rate run |
| `tb/` | the top-level Verilator testbench, the fault-injection build, an Icarus smoke test of the top level, an Icarus four-state run of the core |
| `formal/murphi/` | the link and bin-store protocol models |
| `flow/` | unit-by-unit synthesis, place and route, control regions, placement check, out-of-context unit flows |
| `scripts/` | pin, TMR, flow and fit checks, the SECDED generator, the planted-fault harness |
| `tests/` | pytest suites, and `tests/cases/` for inputs the project writes |

## Running the checks

The test command is `make test`, which `.ci/run` calls (as `make -j3 -O test`) after installing what it needs. At commit 43eea58, in a fresh clone with an empty HOME, it passed in 26 minutes (and at 858e49f and 8e46b4a, beside six full-size nextpnr routings, in 30 and 28 minutes with the same counts): model tests 333 and one skipped, unit tests 129, the tool checks, the testbench (46 passed and the 3 tests of `dmax_last_slice` as strict expected failures, the CI set of 45 runs among them), synthesis with the TMR check (1,498 groups, 8,816 bits, none failing), the netlist crossing check (2,384 endpoints in 28 clock pairs, none failing), pack (79,843 of 83,640 logic cells) and fit (186 flow tests, the PLL check and the split place and route flow among them, and one expected failure) and the planted faults (all 7 caught, each RTL fault by its first failing case). It runs:

| Target | What it runs |
|---|---|
| `make lint` | Verilator lint of `coinc_core` with all warnings |
| `make model-test` | 333 unit tests of the Python model, written from the specification, and one skipped test (known issues) |
| `make unit-test` | unit benches of the RTL library and of the link, engine, store and network units, each with its planted faults caught |
| `make tool-test` | the SECDED generator's self-check, the TMR check on good and bad registers and LUT RAMs, the synthesis and pack flow check |
| `make pins-test` | pin plan against the Trellis database and the `FREQUENCY` lines against the clock target table (`constraints/clock_targets.tsv`), with thirteen bad pin files that must fail |
| `make tb-test` | the top-level Verilator testbench against the model, word for word (CI set) |
| `make synth` | whole-image synthesis unit by unit with the carry map, and the TMR netlist check |
| `make crossing-check` | the netlist check of every clock crossing endpoint against the crossing table |
| `make pack` | nextpnr packing of the whole image for the device |
| `make fit-test` | device fit from the pack log, which must also hold no ignored clock constraint, the fit check on three bad logs, the PLL and divider settings of the netlist against the clock target table, and the flow scripts' tests (carry map, critical paths, crossings in the netlist and after routing, placement, hold, the seed and clock checks of `make pnr`) on small blocks and bad inputs |
| `make faults-test` | planted faults in copies of the design, the constraints and the flow, each of which a check must catch |

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | the four Murphi models with rumur (`apt-get install rumur`), and one or two planted faults in each |
| `make long-test` | the long testbench sequences (lane error, replay, R2, R7, R8, R9, lane skew, 170 ms at the peak rate), about 70 minutes when the peak-rate inputs are first written |
| `make upset-test` | fault injection into every triplicated register, every held mark record and every RAM word |
| `make four-state` | the core converted by Yosys (`read_slang`, `proc`, no mapping) and run in Icarus for 25 us after reset with every control port checked for X or Z, and a copy with a dropped reset that it must catch, about 7 minutes |
| `make coverage` | line coverage of the testbench's CI set, checked against 90 %, about 5 minutes |
| `make pnr` | full place and route on four seeds side by side, with every block RAM locked to the floorplan and without copy regions: the static placer places each seed with timing, and router1 routes the written placement with timing in a second nextpnr run, and a seed whose placement is unchanged is only routed again (`doc/pins.rst`, "Build"); bitstreams, placement checks and pictures (`flow/run_pnr.py --copy-regions` selects the regions). It passes only when the committed seed 1 and at least one other seed meet every clock of the clock target table, hold included, and every check (`doc/pins.rst`, "Build") |

Set `BUILD` to move the build folder (default `build/`), which the targets that known issue 25 names still ignore. Set `UNIT_JOBS` to limit the unit benches that `make unit-test` builds and runs at once (each build takes two compile jobs). The flows run from a clean checkout and read nothing outside it except the installed tools.

## Status

Figures below name the run that made them. Each record in `runs/` gives its command and commit. The RTL of the current head is that of 1657448, which adds the receive MAC's discard report (LED 2 for a frame dropped for RX_ER before its start delimiter) to the RTL of 811bcfc. `make pnr` ran on this netlist at b9f52f9 with the placement without timing, beside a timing-driven placement of the same netlist and a run without timing at all, and no seed finished routing before the end of the session: after 2.6 hours of routing the four seeds of `make pnr` still had 38,303 to 46,074 arcs left, and after 3.2 hours the run without timing 30,493 and 31,341 (`runs/pnr-full-11.md`). The last routed figures therefore still come from `make pnr` at 775a74e (`runs/pnr-full-5.md`); the images of 780c4f4 to 811bcfc did not finish routing either (`runs/pnr-full-6.md` to `runs/pnr-full-10.md`). Images built before 24fed0d can lack logic (known issue 20).

| Requirement | State | Figure and run |
|---|---|---|
| Bit-exact model, loss at peak rate under 0.1 % | met in the model | 0.0262 % of true pairs lost (95 % upper bound 0.0303 %), 23 seed searches dropped among 64.0 million singles with the RTL's seed timeout (`runs/model-peak-rate.md`, 2c2316e, and the same figures with `C` = 30 at e9661f7) |
| RTL matches the model word for word | met in simulation, one case excepted | `make tb-test` in CI at 8e46b4a: 46 passed, the CI set of 45 runs among them, with `rx_error_led` (RX_ER in the preamble, the start delimiter and a data byte must light LED 2) and `dmax_limit` in each of the five symbol phases, which makes the delayed read at `D_MAX` in a seed's last slice. `dmax_last_slice` fails since `C` became 30, and its 3 tests run as strict expected failures (known issue 8). `peak_long` (170 ms at the peak rate) on the RTL of 811bcfc, which differs from the head's only in the receive MAC's discard report (run at 2880ccd): 44 of 44 checks, 2,803,063 pairs matched, none missing or extra, the model's 16 seed drops (`runs/tb-peak-long.md`). The 11 long cases from `replay` to `buffer_full` pass on the RTL of 811bcfc (`runs/long-test.md`) |
| SDRAM burst buffer | met in simulation | 20 million words a second for 1 s parked and drained in order, 5 of 5 checks (`make sdram-burst`, `runs/sdram-burst.md`, d27d615); the buffer cases of the CI set pass |
| Per-crystal rate counters | met in simulation | 8,192 counters compared with the model after every testbench case; `rate_upsets` corrects and counts 24 upset counter words; since 6fa7522 increments come only in cycles 4 and 8 of the slice and scrub and host reads in cycle 3, without forwarding, which every testbench case checks (`runs/rate-schedule.md`) |
| PAUSE honoured within 1,024 bit times | met in simulation | `pause_race` in the CI set: no datagram started inside 3 PAUSE windows received behind a register read (design review row F4) |
| No port takes a transfer in reset, each reset alone tested | met in simulation for the cases run, with exceptions | the pair FIFO, the sector FIFOs and the receive path close on the reading side's reset source, and `pair_fifo_stop` (`sys_clk` stopped 5 us, 61 of 61 words counted) and `pair_fifo_reset` pass (`runs/pair-fifo-sys-reset.md`); the six r8_DOMAIN cases pass; the exceptions are in known issue 22 |
| Protocol models | met | link, bank, rate and register models pass, each planted fault caught (`make model` at 21fa323, `runs/rate-schedule.md`; earlier runs in `runs/murphi.md`); the link model does not cover side resets or the re-anchor (known issue 16) |
| Every upset in control state masked | met in simulation for the sets run, with exceptions | `make upset-test` on the RTL of 1657448 (run at 8a3ca23): every register copy inverted and one random bit in each, 1,482 registers of 8,786 bits a copy, passed, and the two-copy negative run failed as it must (`runs/fault-injection.md`); the exceptions are in the known issues |
| Every RAM word corrected | met in simulation | `smoke` and `peak_short ram every word`, each flipping one bit in all 62,768 memory words, and the other memory and split runs pass at c86b014 (`runs/fault-injection.md`); plain fields left between protected stores are in the known issues |
| Copies survive synthesis | met | 1,498 groups, 8,816 triplicated bits, three copies and their voters each, 0 failing (`scripts/check_tmr.py` in `make synth`, CI at 229c255) |
| Image fits the LFE5U-85F | packs and places; **routing not finished** | 79,843 of 83,640 logic cells (95 %), 60,213 flip-flops (72 %), 155 of 208 EBRs, placed on four seeds at 8a3ca23 with timing and at b9f52f9 without, and 30,493 to 46,074 arcs still unrouted after 2.6 to 3.2 hours of router1 (`runs/pnr-full-11.md`); the netlist of 811bcfc had 16,261 to 18,009 arcs left after 4.5 hours (`runs/pnr-full-10.md`); `make pack` gives the same 79,843 cells in CI at 8e46b4a |
| Image within the 47,200 LUT estimate | **not met** | 78,656 LUT positions in the netlist of a627f4e, the rate counters at 3,480 against 1,500 (`runs/area-table.md`); the netlist of 811bcfc has 64,126 LUT4, 5,367 CCU2C and 60,213 flip-flops |
| Every clock met with real I/O | **not met** | routed at 775a74e: engine_clk 67.7 to 73.8 MHz against 90, word clocks 77.3 to 85.0 against 100, out_clk 84.1 to 99.7 against 100, sys_clk 88.8 to 94.7 against 125; rgmii_rxc and the sequence clocks met; no hold violation (four seeds, `runs/pnr-full-5.md`). Placement estimates of 1657448 with timing: engine_clk 56.9 to 62.6 MHz, word clocks 55.9 to 65.5, sys_clk 66.2 to 73.4, rgmii_rxc 97.2 to 118.7, the sequence clocks met; without timing 10 to 35 % lower (`runs/pnr-full-11.md`). `make pnr` now signs off only on the committed seed 1 and one other, with every clock checked against `constraints/clock_targets.tsv` (`runs/clock-targets.md`) |
| Clock crossings bounded in the routed delays | check complete, not yet run on a routed image | the netlist check finds 2,384 crossing endpoints in 28 clock pairs, none failing, on the netlist of 1657448 (CI at 8e46b4a); `flow/crossings.py` bounds each routed crossing by the shorter period of the clock table; no routed image of the current RTL exists |
| Copies in three separate regions | **not met** | 3,836 of 4,056 copy pairs closer than 2 tiles on seed 2 of 775a74e (`runs/pnr-full-5.md`); copies seated in bands beside their units leave 0 of 4,320 pairs closer than 2 tiles after placement but were not routed (`runs/pnr-regions-4.md`) |
| No unknown control output after reset (four-state run) | met in simulation for the power-up reset | no control output X or Z in 25 us after reset, and a dropped reset caught (`make four-state` on the RTL of 1657448, `runs/four-state.md`) |
| Testbench line coverage of 90 % | met | 91.82 % of the lines Verilator counts (1,739 of 1,894), `make coverage` at 858e49f with all 45 runs of the CI set passing, on the RTL of 1657448 (`runs/coverage.md`) |
| Smoke test on the synthesized netlist | met | 41 of 41 checks on the netlist of 1657448, bench at `-O2` (`make netlist-smoke`, `runs/netlist-smoke.md`) |
| Pin plan | met | `make pins-test`, which also checks every `FREQUENCY` line against the clock table |
| Planted faults caught | met | all 7 active rows caught, F002 and F008 equivalent (`make faults-test`, CI at 8e46b4a; `runs/planted-faults.md`) |

## Known issues

1. **No image since 775a74e has routed.** The image of 1657448 packs into 79,843 of 83,640 logic cells (95 %) and 60,213 flip-flops, against the requirements' estimate of 47,200 LUTs; the area table of a627f4e counts 78,656 LUT positions, the link receivers 23,885, the bin stores 20,919 and the matchers 13,110 among them (`runs/area-table.md`). At this fill router1 needs more than the 4.5 hours that the four seeds of `runs/pnr-full-10.md` routed the netlist of 811bcfc and still had 16,261 to 18,009 of 356,256 arcs left, falling by 2 to 4 arcs a second. The image at 96 % and 58,949 flip-flops routed in 2.2 hours (`runs/pnr-full-5.md`). Three attempts on the router's side did not shorten it (`runs/pnr-full-11.md`): routing without timing weights ran the same course within 1 % for 475,000 iterations, and a placement without timing needs far fewer rip-ups per iteration but leaves as many arcs per routing hour (30,493 and 31,341 after 3.2 hours) and lowers every clock estimate by 10 to 35 %. `make pnr` therefore places with timing again, in two nextpnr runs, so that a seed whose placement is unchanged is only routed again: the timing-driven placements of 1657448 from `runs/pnr-full-11.md` can be routed again without their 35 minutes of placement, but the course of `runs/pnr-full-10.md` suggests that router1 still needs about six hours or more. A smaller image is the other way. Rewriting the hand-placed carry chains saved nothing, and other synthesis settings (wide LUTs, the old ABC flow, two ABC passes) packed into no fewer cells (`runs/carry-chains.md`).
2. **No clock but rgmii_rxc meets its target in a routed image** (`runs/pnr-full-5.md`, 775a74e). Three timing-driven rounds were routed: the best engine_clk is 73.8 MHz against 90, limited by the search lanes' queue decision into other lanes' `presented` resets and by the booking fields into the seed buffer; sys_clk 88.8 to 94.7 MHz, limited by the burst buffer's occupancy state into the staging FIFO and framer; the word clocks by the reset stages and window registers into voted LUT RAMs. A fourth round removes each of those paths (540de14, 7892adc), but no image since has finished routing (item 1). The timing-driven placement estimates of 1657448 are engine_clk 56.9 to 62.6 MHz, the word clocks 55.9 to 65.5, sys_clk 66.2 to 73.4 and rgmii_rxc 97.2 to 118.7 MHz (`runs/pnr-full-11.md`).
3. **Unit timing short of a third of margin** out of context: sector store 112.1 MHz against 120 (1bc5f5c, seed 1, `runs/store-placement-test.md`), matcher block 106.4, 104.8 and 101.9 MHz against 120 (c485718, `runs/ooc-matcher.md`), net_top sys_clk 123.9 to 130.2 MHz and rx_clk 135.1 to 146.5 MHz against 165, link side word clock 93.0 to 100.0 MHz against 133 (four seeds each, `runs/ooc-net-top.md`, `runs/ooc-link-side.md`). The limits are the store's read syndrome, the seed buffer head against the lanes' issue and the collector's grant loop, the SDRAM controller's next state and the IP header sum, the receive FIFO's full flag, and the mark check's first stage. The framer's ready still reaches the burst buffer's FIFO states in one cycle across about 100 tiles in the image.
4. **Some state is left unprotected.** Each store's booking queue keeps a copy of every entry since d02c092 (design review row B1), but an upset that lands in the two cycles before a pop makes the pop again from the copy in the next booking slot, which delays that single and those behind it by 4 or 5 cycles, and a single whose slice closes in that step is counted in `LATE_SINGLES` instead of booked. The upset campaign's memory runs before 0d69a4b never reached the queue, because its array of a packed structure was not opened to VPI. The fields that pass through a store's correction pipeline wait in plain delay lines with a parity bit since 8be6db9, so an upset there is detected, not masked: the single is dropped and counted in `ECC_UNCORRECTABLE`. The upset campaign does not flip these lines, because it takes only registers named as copies and unpacked arrays; `tests/rtl/test_store_units.py` flips a parity and a field bit of each line at several stages. The computed fields of the store's correction pipeline (about 150 bits a store) and its corrected read words (144 bits) are not voted, because the image has no cells left for their voters; an upset there changes one single or one search answer. An upset of a whole time stamp before stage 1 moves bin and slice together, passes the booking-pop test and can hold a seed queue for up to 30 slices, so later seeds can exceed `W_MAX` (design review row T1). An upset in a store's read register is written back as a single-bit error, because the register holds and writes back the whole codeword, and the next read or visit corrects it (design review row T2, `tests/rtl/test_store_units.py`); it can still change that cycle's keep or merge decision and lose one live slot. The rate counters' counts in flight and the flag that marks an increment right after a read of its word are plain: an upset of the count register writes a wrong count as a valid codeword, by up to 2^27 and without an error count (design review row C2), and an increment whose pipeline address fails its parity is lost without a count (row C3). The edge clock restart sequencers are triplicated since cbe7520 (`doc/pins.rst`, "Edge clocks and the restart sequence"); their unit bench masks every single upset of their 45 copy bits a side, but the upset campaign does not reach them, because they lie outside `coinc_core`, and their copies have not been checked in a routed placement. `scripts/check_tmr.py` does not catch a delay chain read by anything but its voter in mid-line, and its flattener connects only the last outside net where one internal bit leaves a module on several port bits and leaves outputs tied to a constant undriven (149 joined nets and 323 constant outputs in the image), so it can miss a stray reader of a copy there.
5. **The LUT RAM copies of `tmr_lutram` and the voters are not held apart** by any region scheme, so one clustered upset can hit two copies (design review row T3). `flow/check_placement.py` checks the distance between the three LUT RAM copies of every voted memory and fails the image on it: with unit regions 22 to 24 of the 24 LUT RAM copy pairs are closer than 2 tiles (`runs/pnr-regions-4.md`).
6. **The copies are not in their regions in a routed image** (design review row T4). Central blocks and column stripes given to the placer did not route (`runs/pnr-full-2.md`), and the stripes held after placement slowed router1 to 50,000 overused arcs against 12,000 and were stopped (`runs/pnr-full-4.md`). The third scheme gives each unit three copy bands beside it (`--copy-regions units`) and seats every copy in its band before placement. Since the copies of a band are seated by clock, reset and enable (d8debc4), all 25,926 copy flip-flops are seated on seeds 1 and 2, and placement legalises in seconds with 0 copies outside their bands and 0 of 4,320 pairs closer than 2 tiles (`runs/pnr-regions-4.md`). That placement has not been routed to the end: after 1.6 hours of router1 on the loaded machine it still had 145,544 arcs left, about twice the image without regions at the same routing time, and the run was stopped. The bands add 32 to 35 % of placed wire length. `make pnr` runs without regions and its placement check fails.
7. **Clock crossings**: in the placement estimates, `sys_clk` to `out_clk` and `rgmii_rxc` to `sys_clk` exceed their 8 ns bound, and no routed image has been checked with the complete crossing table. The gearbox and divider reset of each side crosses from the sequence clock to the word clock without a synchronizer; it is safe only because the restart sequence stops the edge clock first, which no test covers. The restart request into the sequence clock goes through a triplicated `cdc_sync_bits` since cbe7520. `scripts/check_crossings.py`, run by `make test` (`make crossing-check`), now finds every crossing endpoint of the netlist and passes at cbe7520 (2,315 endpoints, `doc/pins.rst`, "Netlist check"), after it found the command unit's register status sampling the `sys_clk` request word in every `out_clk` cycle. Its held-word rule only asks for a synchronized flag of the same crossing in the endpoint's fan-in and does not prove that the register loads only under that flag, the table's exceptions are matched by register name, and paths from pins, PLL lock outputs and the DELAYF controls are not checked.
8. **The seed service has no margin left.** The RTL's prompt read may still issue in cycle 0 of the slice in which its seed times out, so the latest delayed read is at slice n + 43 and `D_MAX` 120 meets `D <= 120` with nothing to spare. The CI case `dmax_limit` makes that read in the RTL and the model in all five symbol phases. The seed of slice 838 in bin 16,760 (fine time 32) issues its prompt read on lane (8, 15) in cycle 0 of slice 881, and its delayed read in cycle 5 of that slice finds its partner in bin 16,639 (20 n - 121), which sector 15 books again at bin 17,663. Each of the five runs passes 44 of 44 checks with the model's 2 seed drops (Top-level testbench, "Delayed read in a seed's last slice"). The case seed was found by a search with the model, and the RTL agrees with it only because lane (8, 15) has room for every read there. The service does not model that room, so a change of the stimulus generator, the front-end model or the service can move the case off the limit, which its model check then reports, or into cycles in which the RTL lacks room, which its RTL run then reports. The older case `dmax_last_slice` was chosen for `C` = 28 and `D_MAX` = 160 and no longer makes that read, so its model check `test_last_slice_read_in_the_model` and `test_last_slice_pair_missing_fails` fail. These two tests and its run stay in `make tb-test` marked as strict expected failures, so CI fails if one of them passes again, and the runner's `ci` group, which the planted-fault harness and `make coverage` run, leaves the case out. Its RTL run fails because lane (8, 15) has no room for a read in cycle 7 of slice 867, while clusters of earlier reads wait for the collector, and runs one search cycle behind the service from then on. The RTL therefore drops the search of the seed of slice 838 in bin 16,765 in cycle 1 of its timeout slice, where the model's service issues its prompt read in cycle 0. Neither case can show a read late by a few slices, because no case under the front-end rules can reuse the oldest bin before about slice n + 49. The specification's bound counts a single as booked at its own time stamp, not `FE_DELAY` and one frame later, so the real margin is likely a few slices larger (not measured). A burst that the front-end rules allow can drop seeds (design review rows P3 and F3), and `W_MAX` cannot grow without lowering `D_MAX`. The model's seed service leaves out the lane's limit of three reads in flight, the time its candidates take to leave and the fetch hold of an empty queue, and refuses a case in which a seed queue could fill. The expected drops depend on the symbol phase (`peak_long` gives 6 to 16 in phases 0 to 8), and only phase 8 was run at the peak rate.
9. **Interface timing**: the RGMII and SDRAM pins have no timing budget, because nextpnr has no input or output delay constraints. The engine and system PLLs reach `ref_clk` through general routing (`doc/pins.rst`).
10. **Line coverage leaves some lines unreached.** `make coverage` gives 91.82 % at 858e49f (155 of 1,894 lines missed), above the 90 % target (`runs/coverage.md`). At a51902f 111 of the 153 missed lines were function return items and constant functions that Verilator 5.046 never counts, and Verilator's line coverage leaves out plain continuous assignments and package functions. The UNKNOWN answers of a table or rate counter access were never produced, and their lines count as covered only because the status expression is evaluated in every waiting cycle.
11. **Release checks not complete**: no routed image of the current RTL exists, so the routed clocks, hold, crossing delays and placement check of a release are missing (item 1). On the RTL of 1657448, `make netlist-smoke` passes 41 of 41 with the bench at `-O2` (`runs/netlist-smoke.md`), `make four-state` and `make upset-test` pass (`runs/four-state.md`, `runs/fault-injection.md`), and `make coverage` passes with 91.82 % at 858e49f (`runs/coverage.md`). The 11 long cases from `replay` to `buffer_full` and the five check tests of `make long-test` pass on the RTL of 811bcfc (`runs/long-test.md`), and so does `peak_long` in phase 8 (`runs/tb-peak-long.md`). They were not run again on the RTL of 1657448, whose only change is the receive MAC's discard report: a `make long-test` on it was stopped after 86 minutes, still in the netlist tests' bench build, to leave the cores to the routing runs. The two netlist tests of `make long-test` have therefore still not been run, and the reworked `test_skew_beyond_limit_fails` ran only on its own (passed at 12ac263). The four-state run covers the power-up reset only, in Yosys's `proc` netlist rather than the RTL's own semantics; no single-domain reset, run start, pair or SDRAM transfer is in it, and 26,299 register bits are still X at its end without reaching a port (`runs/four-state.md`).
12. **A model test is skipped**: `test_no_calibration_on_mark_before_latest_sync` in `tests/model/test_model_review.py`, because the model has no receiver calibration interface. The rule is checked in the link protocol model (design review row M1) and exercised by `r9_rejoin`. The calibration range of `L` (-1,024 to 96 bits) is likewise enforced in the RTL only.
13. **Front-end age loss**: at the peak rate the front-end rules discard 0.013 % of true pairs before they reach the board (`runs/model-front-end-loss.md`), outside the processor's budget.
14. **A register access can end UNKNOWN** when its target PLL stays unlocked for 8.2 us or the engine lost a done flag (design review rows F5 and L7). A clock that stops while its lock stays high still holds every access until it returns, and that a parked access is answered inside the domain's reset rests on timing that no RTL assertion checks.
15. **The lane DELAYF tap is never retrained for slow drift**; a lane is retrained only after an error, and a returning lane waits up to 102.4 us for the next scan.
16. **The link model assumes** that a front end which loses its time restarts its serializer (specification, "Mark check"). The re-anchor of a written-back `L` after a side reset rests on the same property, and the link model does not cover side resets or the re-anchor.
17. **`LANE_ERRORS` and `LIST_ECC` are not cleared at run start**, and the words lost at a `sys` reset from the burst buffer and the list-mode buffers are not counted (design review row L8, `doc/interface.rst`, open points).
18. **The lane skew cases cannot set a different symbol phase per lane**, so the skew margin's phase difference is stood in for by 22.5 ns more skew (`skew_limit`).
19. **A PAUSE that ends while `sys_clk` is in reset is lost**, and the PAUSE crossing is not in an upset run.
20. **Images built before 24fed0d can lack logic.** The carry map left the last cell of an odd-width chain with an INIT of 0 in both halves, and abc9 folded its carry tap to a constant on some runs, which tied, for example, the clock enable of the frame parser's header register to 0 in the netlist of 1140d9e. Since 24fed0d every half takes the stock INIT and `tests/flow/test_carry_map.py` proves a gated comparison shape on 8 runs. The pack, area and routing figures of 4727f4c to 340dc9e (among them `runs/pnr-full-7.md`, `runs/pnr-full-8.md` and `runs/area-table.md`) were taken on images that had lost some carry chains, between 7 and 68 CCU2C a unit, so the image of the corrected map is about 230 logic cells larger. Why abc9 folds the tap only on some runs was not found.
21. **Open review rows against the link latency and re-anchor changes** (design review rows E4 to E8). The calibration range still accepts `L` down to -1,024 bits, far below the about -18 bits of a correctly synced front end, so a front end whose time runs ahead of the board can book singles above the booking front (E4). After a side reset a front end that came back exactly 2 bins off its time passes the re-anchor and joins (E5). A re-anchored `L` reads up to 4 bits above the range that a write accepts, so writing it back after the next side reset is refused (E6). The store's slice test admits singles up to slice `R + 2`, above the booking front that the `D_MAX` derivation assumes (E7), and a delayed read that waits behind the collector has no deadline (E8).
22. **Resets at a stopped clock.** When a stopped clock runs again, its domain runs one cycle before its reset stages have sampled the reset, so a port can take a transfer in that cycle (the pair FIFO counts such a word). No case stops `engine_clk` while the word clocks run, so the sector FIFOs' closing on the engine reset source is untested, and no case holds the `rx` domain in reset through the system PLL's lock. The library bench of `cdc_fifo` has no case with `COUNT_DISCARDS`. When the engine and `sys` reset together, the words the pair FIFO discards are not counted, and `PAIR_FIFO_DROPS` takes up to about 145 engine cycles after the reset round to include a discard count. `SOFT_RESET` has no `sys` bit, so the `sys` reset with its clock running is tested by dropping `locked_sys`.
23. **`reg_bridge` relies on its target's answer limit.** After a timed-out access the target side stays closed until the target answers or `ANSWER_LIMIT` target cycles pass, so every request meanwhile is answered busy, and an answer that comes later than that can still be taken for a newer request (`rtl/lib/README.md`).
24. **LED 2 and the receive path.** A frame with a bad byte in its preamble and no RX_ER is dropped before its start delimiter without lighting LED 2, because the LED table names no such cause. `rx_error_led` runs RX_ER on preamble bytes 1 to 5, the start delimiter and data byte 30, each in a run of its own, but not on the first or the last preamble byte, nor a bad preamble byte followed by RX_ER, and it accepts LED 2 lit up to 10 us after the last byte, where about 0.5 us before it is seen. The discard report of the receive MAC is a plain register that the upset campaign does not reach (an upset lights LED 2 once or loses one LED event). LED 0 also lights for a frame that the receive FIFO refused whole or that was dropped for RX_ER before its start delimiter, which no case checks, and a frame discarded during a long `sys` reset lights LED 2 only after the reset ends.
25. **Weak spots of the new tests.** `late_cable` fails on the RTL before the closing change by only 2 and 3 late singles, and only with time offsets of -256 to -240 fine steps and marks inside the traffic, so a change of RTL latency could let that RTL pass it. The phase cases move the word clock by one 100 ps step and model no metastability. The image refuses a lane more than about 250 ns behind its partner, because its `L` would calibrate above 96 bits, and that is about where the specification's skew margin ends for the shortest frames, so no case can show a frame lost to skew on the image. `test_skew_beyond_limit_fails` therefore runs `skew_rejoin` on a copy of the RTL whose calibration accepts up to 1,023 bits. There sector 11 joins at mark 3 with 500 ns of skew and misses it with 600 ns and 1 us, and the test fails if the text of the range test in `mark_check` changes. The buffer checks allow one word beyond the framer's two datagrams, the word that the framer takes while the last FCS byte of a sent frame is still leaving. `rx_fifo_full` reaches that bound exactly and `buffer_park`, `buffer_refresh` and `pause_race` lie one word above it, so a change of the transmitter's output stages can fail them without a fault in the buffer. `make coverage`, `make upset-test`, `make netlist-smoke` and the flow check of `make tool-test` still build under `build/` whatever `BUILD` is, and a testbench build takes 8 compile jobs unless `JOBS` is set. At 12ac263, with `BUILD` outside the worktree, `make -j2 tb-test` passed 45 tests and the 3 strict expected failures of `dmax_last_slice` in 358 s, `make -j2 unit-test UNIT_JOBS=1` passed 129 in 3,022 s, neither created `build/`, and `test_skew_beyond_limit_fails` passed in 290 s. `make long-test` and `make faults-test` were not run.
26. **The edge and forwarded clocks have no timing check.** nextpnr does not time the edge clocks or the forwarded clocks, so the IDDRX2F transfer from the edge clock to the word clock has no timing check. `flow/pll_settings.py` (`make fit-test`) derives every PLL and divider output of the synthesized netlist from the reference clock table and checks each row of `constraints/clock_targets.tsv` against it (Pins and clocks, "PLL check"). The shifted clocks `tx_clk_shifted` and `sdram_clk_shifted` have no row, so it checks only their output range, and it does not read CPHASE or FPHASE. Their periods and lags are checked only by the Icarus smoke test of the top level (`tb/top_smoke/run.sh`), which CI does not run. The phase detector range that it applies (3.125 to 400 MHz) is that of the Project Trellis PLL calculator and has not been checked against the data sheet.
