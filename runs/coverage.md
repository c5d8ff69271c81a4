# Line coverage of the top-level testbench

The CI set of the top-level testbench covers 1,725 of the 1,878 RTL lines that Verilator counts in `coinc_core`, or 91.85 %, since the cases `register_requests` and `link_faults` joined it at commit `a51902f`. The sign-off asks for 90 %, so the target is now met. Counted the usual lcov way, with a line executed when any of its points is hit, the figure is 93.6 % (1,758 lines), but the check uses Verilator's own figure, in which every point on a line must be hit. `tb/coverage/README.rst` gives the counting rules and the files.

## After the link latency, pair FIFO and re-anchor mends

`make coverage` at 7a1332b (RTL of 811bcfc) built the coverage binary and ran the 34 runs of the CI set in 16 minutes, and exited 1, because `dmax_last_slice` failed 6 of its 45 checks, as it does in `make tb-test` since `C` became 30 (README, known issues). The check refuses to give a figure when a run fails. The 33 other runs were then run again on the same coverage binary into a fresh folder, and the check passed on them:

```
COINC_COVERAGE_DIR=<folder>/runs python3 tb/run_case.py --no-build --binary build/tb/coinc_tb_real_coverage <CI set without dmax_last_slice>
python3 tb/coverage/check_coverage.py --runs <folder>/runs --cases-log <folder>/cases.log --output <folder> <RTL files>
check_coverage: 5229 points on 1889 lines in 50 files
check_coverage: line coverage 91.85 % (1735/1889) meets 90 %
```

The new cases add the lines of the pair FIFO's discard count, the receive refusal crossing and the re-anchor, and the figure is that of `a51902f` to two decimals. `rtl/link/decode_8b10b.sv` still misses the most lines (64).

## With dmax_limit, at bd3cc30

`make coverage` from a clean worktree at bd3cc30 (RTL of 811bcfc) ran the 38 runs of the CI set, `dmax_limit` in its five symbol offsets among them, on the coverage binary, and every run passed, so the check gave its figure directly with exit status 0:

```
check_coverage: line coverage 91.85 % (1735/1889) meets 90 %
check_coverage: PASS
```

The five `dmax_limit` runs reach no line that the 33 runs above missed.

## With rx_error_led, at 858e49f

`make coverage` from a clean worktree at 858e49f (RTL of 1657448, the receive MAC's discard report) ran the 45 runs of the CI set, the seven `rx_error_led` runs among them, and every run passed, in 1,415 s beside four to six full-size routings and a CI run:

```
check_coverage: 5230 points on 1894 lines in 50 files
check_coverage: line coverage 91.82 % (1739/1894) meets 90 %
check_coverage: PASS
```

Against bd3cc30 the count rose by 5 lines and the covered lines by 4, and `rtl/net/rgmii_rx.sv` has 48 of its 49 lines covered.

## Register and link cases

```
JOBS=3 make coverage
```

The run was made at commit `a51902f`. The nine tests of `tests/coverage` passed, and the 26 runs of the CI set passed. The coverage binary had been built from the bench and RTL sources that `a51902f` holds, and `make` found it up to date, so the target took 4 min 48 s and exited with status 0. The two new runs took 9.8 s and 19.1 s on the coverage binary, and 4.6 s and 5.4 s on the normal one.

```
check_coverage: 26 runs passed, each wrote its data file
total                                          1878     1725   91.9      1758   93.6
check_coverage: line coverage 91.85 % (1725/1878) meets 90 %
check_coverage: PASS
```

| File | Lines | Covered at `d7cd15a` | Covered at `a51902f` | % at `a51902f` |
|---|---|---|---|---|
| `engine/engine_control.sv` | 187 | 159 | 186 | 99.5 |
| `engine/search_lane.sv` | 70 | 62 | 64 | 91.4 |
| `link/error_counts.sv` | 18 | 16 | 17 | 94.4 |
| `link/frame_check.sv` | 133 | 116 | 128 | 96.2 |
| `link/lane_receiver.sv` | 61 | 53 | 56 | 91.8 |
| `link/mark_check.sv` | 33 | 30 | 31 | 93.9 |
| `net/register_protocol.sv` | 111 | 97 | 111 | 100.0 |
| `net/rgmii_rx.sv` | 41 | 36 | 41 | 100.0 |
| Total (50 files) | 1,878 | 1,660 (88.39 %) | 1,725 (91.85 %) | 91.85 |

Every other file has the figure of the table under `Results per file`. The two `search_lane` lines (106 and 107) come from the traffic of the new cases, not from a register or link event.

`register_requests` runs the smoke stimulus on sectors 1, 6, 9 and 14 and makes, during the run, the requests that no other case makes: reads of `RUN_CONTROL`, values other than 1 and 2, writes to `RUN_STATE`, `SECTOR_JOINED` and `SLICE_NOW`, `AUTO_SYNC` reads and writes, configuration writes while running, out-of-range `CORRECTION_ADDRESS` and `CORRECTION_DATA` values, writes into the counter and `RATE_COUNT` windows, addresses in no range and in a range but not in the map, a bad magic and bad operations, and the refused `sys` writes. It also drops a request with RX_ER in the preamble and one with RX_ER in the IPv4 header, answers a request in a 200-byte payload, moves `LOCAL_MAC` and `LOCAL_IP` and back, and upsets the engine's held request three times (BUSY for a counter read, a `RATE_COUNT` read and a table write). Every outcome is taken from `doc/interface.rst`. `link_faults` sends invalid codes before the first calibration and in READY, malformed frames and failing marks to one lane of every lane number on idle sectors, and checks the masking, the rejoin, the addressed syncs, the rise of `LANE_ERRORS` and a good frame discarded on the partner lane. `tb/core/README.rst` (Register and link events) lists the events and the outcomes. Both cases pass word for word against the model, with 122 and 82 checks. No outcome differed from the documents.

The register group of `Lines not covered` gained all its 41 lines, the link group 22 of its 28 and the engine paths 2 of their 14. The lines left in the link group are these.

| Lines | Why they stay at zero |
|---|---|
| `lane_receiver` 112 | a time-zero pulse while a mark waits for the check, needed in each of the 16 lane numbers |
| `lane_receiver` 188 | a DELAYF carry flag in the middle of a scan, which the DELAYF model never raises, because the scan stops at tap 124 |
| `lane_receiver` 197 | lanes 1 and 11 of a side never stayed in ALIGN past its first cycle, in any training of the CI set |
| `mark_check` 165, 167 | a calibration or a host write of the lane that the stage before holds, which the round of one lane a cycle does not seem to allow (judged from the source, not proved) |
| `error_counts` 63 | the saturation at 0xFFFF, which takes 65,535 errors of one lane |

`engine_control` 526, the default item of the request state machine, is the one line left in that file. The UNKNOWN answers of a table or a rate counter that does not answer were never made. Their arms on lines 607 and 614 count as covered only because the status is evaluated in every cycle of the wait, before the done flag arrives.

The interface (Command stream) names a mark failed on its time as the cause of a side's sync request, while the specification (Mark check) adds any error of a lane whose `L` is not valid. The RTL follows the specification, and `link_faults` expects its outcome (one addressed sync to each sector whose lanes erred before mark 1).

Three runs in `tests/tb/test_top.py` show the new checks failing on a bad input. `link_faults` without its injections fails the `SECTOR_JOINED`, `LANE_ERRORS` and addressed sync checks, with one more injection over mark 4 of lane 22 it fails the idle check of the injection, and `register_requests` with seven wrong outcomes, given to its `request`, `rx_error`, `long_request`, `local_address` and `engine_upset` events, fails each of them. They passed in 13.5 s (`python3 -m pytest -q tests/tb/test_top.py -k "link_faults_need or cut_mark or check_their_answers"`, 3 passed).

`JOBS=3 make tb-test` at `a51902f` passed 33 tests in 2 min 3 s, with the 24 deselected long and fault-injection tests not run. The long set and the upset campaign were not run again with coverage, so the figures under `Other runs` are still those of `d7cd15a`.

## Run at `d7cd15a`

```
JOBS=4 make coverage
```

The run was made at commit `d7cd15a`, whose RTL and testbench are those of `876c38b`, from an empty coverage build. The nine tests of `tests/coverage` passed, the coverage binary took 68 s to verilate and build, and the 24 runs of the CI set passed in about 4 minutes. The whole target took 5 min 20 s and exited with status 2.

```
check_coverage: 24 runs passed, each wrote its data file
total                                          1878     1660   88.4      1729   92.1
check_coverage: 4936 points on 1878 lines in 50 files, annotation in .../build/coverage/annotated
check_coverage: FAIL line coverage 88.39 % (1660/1878) is below 90 %
```

## Results per file

The 28 files not listed here are at 100 %. Ten compiled files carry no point (`tb/coverage/no_points.txt`).

| File | Lines | Covered | % | Executed % |
|---|---|---|---|---|
| `control/command_tx.sv` | 65 | 63 | 96.9 | 100.0 |
| `engine/counter_bank.sv` | 25 | 23 | 92.0 | 100.0 |
| `engine/engine_control.sv` | 187 | 159 | 85.0 | 94.1 |
| `engine/rate_common.sv` | 10 | 9 | 90.0 | 90.0 |
| `engine/search_lane.sv` | 70 | 62 | 88.6 | 90.0 |
| `engine/sector_store.sv` | 161 | 160 | 99.4 | 100.0 |
| `engine/seed_buffer.sv` | 68 | 60 | 88.2 | 88.2 |
| `engine/store_common.sv` | 15 | 14 | 93.3 | 93.3 |
| `engine/store_syndrome.sv` | 29 | 10 | 34.5 | 44.8 |
| `lib/cdc_fifo.sv` | 15 | 11 | 73.3 | 100.0 |
| `lib/cdc_sync_bits.sv` | 12 | 9 | 75.0 | 100.0 |
| `lib/pipe_stage.sv` | 5 | 1 | 20.0 | 80.0 |
| `lib/sdp_ram.sv` | 4 | 3 | 75.0 | 100.0 |
| `lib/tmr_reg.sv` | 12 | 6 | 50.0 | 100.0 |
| `link/decode_8b10b.sv` | 94 | 30 | 31.9 | 31.9 |
| `link/error_counts.sv` | 18 | 16 | 88.9 | 100.0 |
| `link/frame_check.sv` | 133 | 116 | 87.2 | 91.0 |
| `link/lane_receiver.sv` | 61 | 53 | 86.9 | 96.7 |
| `link/mark_check.sv` | 33 | 30 | 90.9 | 100.0 |
| `link/sector_join.sv` | 72 | 55 | 76.4 | 77.8 |
| `net/register_protocol.sv` | 111 | 97 | 87.4 | 92.8 |
| `net/rgmii_rx.sv` | 41 | 36 | 87.8 | 95.1 |
| Total (50 files) | 1,878 | 1,660 | 88.39 | 92.07 |

## Lines not covered

The 218 lines fall into the groups below, judged from the annotated sources with `verilator_coverage --annotate-points`. Only the first group was reproduced on a small module (`tests/coverage/test_verilator_return.py`). The check sets none of them aside.

| Cause | Lines | Where (source lines) |
|---|---|---|
| Case items and `if` branches that return from a function, which Verilator 5.046 never counts | 68 | `decode_8b10b` 39-87 and 94-108, `command_tx` 101-102, `counter_bank` 51-52 |
| `from_gray` of `cdc_fifo`, zero in the `pair_fifo` and `rx_fifo` parameter sets although both FIFOs pass data, cause not traced | 4 | `cdc_fifo` 44-47 |
| Constant functions that set a localparam and run only during elaboration | 43 | `sector_join` 246-266, `store_syndrome` 41-60, `seed_buffer` 59-68, `frame_check` 65-68 |
| Arms fixed in one parameter set by a parameter or a tied input (reset tied low in `boot_reg` and `station_mac_reg`, enable tied or held high so the voter refresh arm is never taken, `CHECK_LINES`, read and subtract enables held high) | 14 | `tmr_reg` 35-48, `cdc_sync_bits` 22, 28, 34, `store_syndrome` 136-138, `sdp_ram` 24, `search_lane` 459 |
| Default items of fully decoded state machines | 6 | `rate_common` 32, `store_common` 60, `engine_control` 526, `lane_receiver` 114, 202, `frame_check` 305 |
| Register requests that the CI set never makes (bad `RUN_CONTROL` values, the auto sync register, out-of-range correction addresses, writes into the rate counter window, BUSY and UNKNOWN outcomes, local MAC and IP writes, malformed and unrouted requests) | 41 | `engine_control` 360-439, 608, 611, 614, `register_protocol` 182-185, 242-244, 261-268, 281-283 |
| Link and receive error paths (malformed frames, control symbols in a mark, fatal lane errors, error counter saturation, receive errors and long frames) | 28 | `frame_check` 168-222, `lane_receiver` 112, 188, 197-201, `mark_check` 165, 167, 251, `error_counts` 63, 85, `rgmii_rx` 95-97, 111-112 |
| Engine paths not reached (skid register of the pipe stages, pending and stale head pops, both sector lanes accepted in one cycle, the 63 limit of a store count) | 14 | `pipe_stage` 38-41, `search_lane` 106-112, `sector_join` 127, 139, `sector_store` 815 |

The return items and the constant functions (111 lines) stay at zero whatever the stimulus. The fixed arms and the default items (20 lines) need an upset or another parameter set. The last three groups (83 lines) need stimulus that the CI set lacks, so register and error cases added to it can raise the figure.

## Other runs

These runs used the same coverage binary at commit `92a4d9a`, whose RTL and testbench sources equal those of `d7cd15a`, and are reported apart from the CI figure.

| Runs | Result | Lines covered |
|---|---|---|
| CI set and ten long cases (`replay`, `r2_bins`, `r7_restart`, `r8_resets`, `r9_rejoin`, the five skew cases) | 34 of 34 passed, check FAIL | 1,667 (88.76 %) |
| Fault-injection campaign, every set (`tb/faults/campaign.py --jobs 3`) | 28 of 28 as expected, 686 s | 1,540 alone (82.0 %), 1,666 with the CI set (88.71 %) |
| All three merged with `verilator_coverage --write` | | 1,672 (89.03 %) |

```
COINC_COVERAGE_DIR=build/coverage_ci_long/runs python3 tb/run_case.py \
  --binary build/tb/coinc_tb_real_coverage ci replay r2_bins r7_restart r8_resets r9_rejoin skew
COINC_COVERAGE_DIR=build/coverage_upsets/runs python3 tb/faults/campaign.py \
  --binary build/faults_cov/coinc_faults_tb --jobs 3
```

The long cases add `frame_check` 195 and 205-207, `lane_receiver` 201 and `rgmii_rx` 111-112. The upsets add `search_lane` 110-112, `sector_store` 815, `lane_receiver` 201 and `mark_check` 251. No committed target builds the fault-injection testbench with coverage. For this run it was built with `make -C tb/faults BUILD=build/faults_cov`, overriding `VERILATOR_FLAGS` with the file's own flags plus `--coverage-line` (and `-j 3`), `RTL` with the file's list plus `tb/coverage/coverage_dump.sv` and `SOURCES` with its list plus `tb/coverage/coverage_write.cpp`. Its runs were merged with `verilator_coverage` and counted by the check's parser, not by `make coverage`, because the campaign writes no runner log.

## Check of the check

The check was run on a copy of the 24 data files with every point of `rtl/net/sdram_controller.sv` removed (`grep -av rtl/net/sdram_controller.sv`). It exited with status 1.

```
check_coverage: 24 runs passed, each wrote its data file
check_coverage: FAIL no coverage points in rtl/net/sdram_controller.sv
```

On the real data with `--threshold 88` it passed (`line coverage 88.39 % (1660/1878) meets 88 %`, status 0). `tests/coverage/test_check_coverage.py` trips the check with a threshold, a removed file, a missing tool, missing data, a failed run, an unparsed line and a stale entry of `no_points.txt`, and passes it on full coverage. None of these inputs stays in the tree.

## Not run

`peak_long` was not run with coverage, because its inputs take the model about an hour and 14 GB of memory to write. `buffer_full` builds its own ring variant of the testbench, which `--binary` cannot replace, so it was not run either. The two negative runs of `tests/tb/test_top.py` (one reset for `r8_engine`, a raised rate counter in `smoke`), the harness self-tests, the seed buffer upset cases of `tests/tb/test_seed_upsets.py` and the unit benches of `tests/rtl` are not in any figure. `rtl/io` and `rtl/top` lie outside `coinc_core` and outside this testbench.
