# Smoke case on the synthesized netlist

The `smoke` case was run on the gate-level netlist of `coinc_core`, built as `tb/netlist/README.rst` describes. Its 20 units were synthesized with the image's own commands and its glue logic with `coinc_core` as the top. The bench and its checks were those of the RTL run, and the model's case files were the same. Every run used the RTL and cases of `876c38b`, which this branch leaves unchanged.

```
make netlist-smoke                                    # at af8f7ff
python3 tb/run_case.py smoke --no-build               # RTL, bench built with make -C tb/core CORE=real JOBS=1
python3 flow/synth_units.py --jobs 1 --output build/image/coinc_top.json $(make -s print-rtl)
```

## Result

The netlist passed all 41 checks. Its log matches the RTL run line for line, with every event at the same simulated time, and only the path of the rate counter arrays and the wall time differ.

| Figure | RTL | Netlist |
|---|---|---|
| Checks passed, failed | 41, 0 | 41, 0 |
| Pairs matched, missing, extra | 92, 0, 0 | 92, 0, 0 |
| List-mode words, datagrams, Ethernet frames | 127, 9, 208 | 127, 9, 208 |
| Rate counters that differ from the model | 0 of 8,192 | 0 of 8,192 |
| Synthesis, 4 jobs | | 202 s |
| Bench build | 171 s (1 job) | 1,275 s (4 jobs) |
| Run, 596.7 us simulated | 3.1 s | 75.4 s |
| Whole make target | | 25 min 53 s |

```
- Verilator: Built from 237.153 MB sources in 45 modules, into 338.842 MB in 275 C++ files needing 0.042 MB
- Verilator: Walltime 1272.632 s (elab=30.742, cvt=418.748, bld=797.164); cpu 486.461 s on 4 threads; allocated 6448.750 MB
PASS 8192 rate counters in the memories agree with the model (0 differ, 397 expected not zero, 0 words corrected on the read)
PASS run: 86 slices agree, 0 differ (92 pairs matched, 0 missing, 0 extra)
41 passed, 0 failed
```

The check takes 26 minutes, most of it in the bench build, so it stays outside CI.

The pytest tests were run at `28022c1`, which differs from `af8f7ff` only in an unused import and the README. The smoke test passed again (41 of 41, synthesis 159 s, bench build 1,293 s, run 84.0 s), and the test of the changed LUT below passed because the case failed.

```
python3 -m pytest -q -s tests/tb/test_netlist.py
2 passed in 2926.41s (0:48:46)
```

## Netlist against the image

All 20 unit netlists (`build/netlist/units/*.json`) were byte for byte those of `flow/synth_units.py` at the same commit. A first version synthesized the units under `coinc_core` instead, and ABC then mapped the link sides and the network unit differently (left side 10,382 LUT4 against 10,408, network 473 CCU2C against 459), so the units now keep the image's names. Only the top-level module differs, because the image's also holds the pads, DDR cells and clocking of `coinc_top`.

| Cell | Image | Netlist | Top-level module, image and netlist |
|---|---|---|---|
| LUT4 | 65,815 | 65,779 | 2,801 and 2,765 |
| TRELLIS_FF | 65,591 | 65,560 | 4,195 and 4,164 |
| CCU2C | 4,899 | 4,899 | 89 and 89 |
| DP16KD, PDPW16KD | 55, 100 | 55, 100 | 2, 0 and 2, 0 |
| TRELLIS_DPR16X4, MULT18X18D | 720, 32 | 720, 32 | 0 and 0 |
| PFUMX, L6MUX21 | 872, 208 | 872, 208 | 0 and 0 |

## Check of the check

One `INIT` bit of the XOR that gives check bit 59 of every pair word in the event merge (`\merge.pair_data_TRELLIS_FF_Q_28_DI_LUT4_Z`, 16'h0ff0 to 16'h0fe0) was inverted in a copy of the netlist under `build/netlist/changed`, so the bit reads 0 where the XOR's inputs are 1 and 0. The case failed:

```
python3 tb/netlist/run_netlist.py smoke --netlist build/netlist/coinc_core.v --change-lut '\merge.pair_data_TRELLIS_FF_Q_28_DI_LUT4_Z' 4
FAIL list mode sends the 113 words that entered the burst buffer in order (113 sent), first difference at word 9
    word 9: in 340477f842878385 sectors 0-8 crystals 479-450 doi 0-5 dt 15 prompt slice field 901 ecc=corrected, out 3c0477f842878385 ...
FAIL LIST_ECC is 0 (24 corrected, 0 uncorrectable)
39 passed, 2 failed
```

The list framer corrects the 24 words with a wrong check bit as it loads them for sending, so all 92 pairs still matched the model. Only the word-order check and `LIST_ECC` caught the change. A synthesis error in a bit that the pair word's code covers would therefore pass the pair comparison, and you need those two checks to see it. The change was first run on the netlist whose units were synthesized under `coinc_core`, and then through the pytest tests on the final netlist, which holds the same cell with the same `INIT`. Both runs gave exactly these lines.

The runner was also seen to fail without its tools and without its netlist:

```
PATH=/usr/bin:/bin python3 tb/netlist/run_netlist.py smoke
run_netlist: FAILED: missing tools: yosys, yosys-config
python3 tb/netlist/run_netlist.py smoke --netlist build/netlist/missing.v
run_netlist: FAILED: no netlist /var/cache/coinc-b5-netsmoke/netlist/missing.v
```

## Not checked

The simulation has no delays, so it checks the logic of the netlist and not its timing or its clock crossings at routed delays. Every flip-flop starts at its set or reset value and every block at its `INITVAL`, so this run is not a reset check from random state, as the RTL run is. The bench reads the rate counter words through a read-only view of the block models, so `rate_upsets` cannot run on the netlist. The stall and seed watches, the reset probes and the answer-word upsets of `register_outcomes` need RTL signals and are not built. Only `smoke` was run, and it sends singles from 4 of the 16 sectors at a low rate. The block RAM and multiplier models are the project's own, and a read that meets a write to the same word on the other port returns the old word, where the device gives an undefined one. The image flow of `876c38b` has no carry map and no carry-end step, so neither is in the netlist, and the check must be run again once `synth_core.py` takes them.

## Rerun with the carry map

The first netlist built with the carry map and the chain-end step (RTL of `831684e`, netlist of `1140d9e`) answered no register read, so the case stopped after its first check:

```
[    1.500 us] locks asserted, reset released
[   43.000 us] no answer to read of 0x0000 (sequence 1), try 1 of 4
FAIL BOARD_ID reads 0x43505231 (got 0xffffffff)
[  163.000 us] the board does not answer register reads, giving up
```

The domain resets were released at 1.5 us and every request frame reached the frame parser without an error, but the parser classed none of them as a register request. All 464 flip-flops of its header register had their clock enable tied to 0 in the netlist, so the header stayed 0 and no address, port or checksum matched. The enable is `byte_valid && index < 58`, which Yosys turns into a 5-bit comparison (`index[5:1] < 29`) and the carry map into a chain of 4 CCU2C. In an odd-width chain the last cell held only the carry tap and a pad half, both with an INIT of 0, so the tap's sum was a plain copy of its carry in. abc9 sees through the CCU2C model and folded that tap to 0 on some runs. The same script on `v && a < 6'd58` gave a constant 0 on 5 of 10 runs, and of three builds of the same `net_top` sources, two image builds kept the enable and the netlist build lost it. The old netlist also held 68 CCU2C fewer in `net_top`, 14 in the engine and 7 in the right link side than the netlist of this branch, whose RTL differs from `1140d9e` only in the clocking and the reset synchronizer. The fault is in the image flow, so any `make synth` could carry it.

The carry map now gives every half Yosys's own INIT (16'h96AA) and constant inputs where it holds no bit. The head takes CI on both A0 and B0, so its sum LUT is still 0, and `flow/carry_ends.py` treats pins on one net as equal when it asks whether a head ignores its carry in. The new proof shape `gated_taps` (12 gated 6-bit comparisons) is proved on 8 separate runs, and a check requires 16'h96AA in both halves of every CCU2C of every shape. The old map fails both, and in that run it also failed the proof of `less_signed`, which had passed before by chance (13 failed, 8 passed). With the new map `tests/flow/test_carry_map.py` passed (21 passed), `v && a < 6'd58` kept its chain on 10 of 10 runs and the frame parser kept its header enable on 3 of 3.

```
python3 -m pytest -q tests/flow/test_carry_map.py
21 passed in 62.00s (0:01:02)
python3 tb/netlist/synth_core.py --jobs 4 --output <build>/coinc_core.v $(make -s print-rtl)
synth_core: 578 chain carry ins and 887 carry outs disconnected
```

The netlist of this branch (RTL of `9c3d21c`, carry map and chain ends as above) then passed all 41 checks. To finish in the time at hand, its bench was compiled at `-O0` (`OPT_FAST`, `OPT_SLOW` and `CFLAGS`) instead of the Makefile's `-O2`, which took the C++ build from about an hour to 268 s and the run from about 80 s to 345 s. The binary was then run through `run_netlist.py`, which found it up to date.

```
python3 tb/netlist/run_netlist.py smoke --netlist <build>/coinc_core.v --build <build>
PASS 8192 rate counters in the memories agree with the model (0 differ, 397 expected not zero, 0 words corrected on the read)
PASS run: 86 slices agree, 0 differ (92 pairs matched, 0 missing, 0 extra)
41 passed, 0 failed
```

| Figure | Netlist of `1140d9e` | Netlist of this branch |
|---|---|---|
| Checks passed, failed | 1, 1 (stopped after BOARD_ID) | 41, 0 |
| Header flip-flops of the frame parser with CE tied to 0 | 464 of 464 | 0 of 464 |
| CCU2C in `net_top`, engine, right link side | 464, 2,296, 291 | 532, 2,310, 298 |
| Register answers, datagrams, Ethernet frames | 0, 0, 0 | 198, 9, 208 |
| Pairs matched, missing, extra | none sent | 92, 0, 0 |
| Chain carry ins and carry outs disconnected | 566 and not counted | 578 and 887 |

The image itself had lost chains as well. Its synthesis at `9ae3ed1` with the old map kept the header enable but held 490 CCU2C in `net_top`, 2,296 in the engine and 291 in the right link side, against 532, 2,310 and 298 with the new map (`flow/synth_units.py --jobs 4` on this branch, 303 s). The image of `831684e` that was placed and routed held 490 in `net_top`, 2,287 in the engine and 291 in each link side, so the losses differ from build to build. The image of this branch packs into 80,161 logic cells (95.8 %) and 60,624 flip-flops, against 79,931 at `9ae3ed1`, so the figures of `831684e` in the README were taken on an image with missing logic. The TMR netlist check, the crossing check and place and route were not run on the new image, and which logic the lost chains held outside the frame parser was not traced. `--no-carry-map` and `--no-carry-ends` were added to the netlist build but no netlist was built with them. Which property of the CCU2C model makes abc9 fold the tap, and why it does so only on some runs, was not found. The failures were seen only in odd-width chains, whose last cell had an INIT of 0 in both halves.

## At the RTL of 811bcfc, bench at -O2

`make netlist-smoke` ran from a clean worktree at d609598, whose RTL is that of 811bcfc (the pair FIFO's closing and discard count, the sector FIFOs' closing, the receive refusal crossing, the re-anchor and the link latency bound), with the bench built at the Makefile's `-O2`. The machine carried four full-size nextpnr runs and test builds at the same time, so the times are long.

| Figure | Netlist of 811bcfc |
|---|---|
| Checks passed, failed | 41, 0 |
| Pairs matched, missing, extra | 92, 0, 0 |
| List-mode words, datagrams, Ethernet frames, register answers | 127, 9, 208, 198 |
| Rate counters that differ from the model | 0 of 8,192 |
| Synthesis, 4 jobs | 518 s |
| Bench build, 4 jobs | 4,038 s |
| Run, 597.5 us simulated | 359.1 s |
| Whole make target | 81 min 57 s |

The check of the check above was not repeated on this netlist.

## At the RTL of 1657448

`make netlist-smoke` ran from a clean worktree at 8a3ca23, whose RTL adds the receive MAC's discard report to that of 811bcfc, with the bench at `-O2`. The machine carried four to eight full-size nextpnr runs, a CI run and other test builds at the same time.

| Figure | Netlist of 1657448 |
|---|---|
| Checks passed, failed | 41, 0 |
| Pairs matched, missing, extra | 92, 0, 0 |
| List-mode words, datagrams, Ethernet frames, register answers | 127, 9, 208, 198 |
| Rate counters that differ from the model | 0 of 8,192 |
| Synthesis | 425 s |
| Bench build, 4 jobs | 4,542 s |
| Run, 597.5 us simulated | 300.7 s |
| Whole make target | 87 min 47 s |

The check of the check was not repeated on this netlist.
