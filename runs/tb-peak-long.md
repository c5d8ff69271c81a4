# Top-level run at the peak rate

The `peak_long` case plays the traffic of the model's peak-rate run into `coinc_core` for 170 ms and compares the list-mode stream with the model word for word. Every sector sends 8 million singles a second, with 1 million true pairs a second spread over the 24 searched sector pairs. The energy windows are open, no time offsets are loaded and the configuration is the default one (prompt window 64, delayed offset 40, all multiples kept). The bench draws cable delays per front end and runs the lanes with 20 ppm of drift and the PHY 50 ppm slow. The seed watch is on (`tb/core/README.rst`, Seed drops).

```
python3 tb/run_case.py peak_long > build/peak_long_run.log
python3 tb/seed_service.py peak_long build/peak_long_run.log
```

The run was made at commit `6e182a4` of this branch, whose RTL and model are those of `dcd3d08`. The runner first wrote the case with the model on one core in 2,964 s (49 min, 13.5 GB at most), which left 4.5 GB of inputs in five phase folders. The testbench then took 1,170 s (19.5 min, 1.6 GB) for 190.0 ms of simulated time, so the whole command takes about 70 minutes the first time and 20 minutes once the inputs exist.

## Results

Every sector found symbol phase 8. The engine offered 16.5 million pair words a second, more than list mode sends, so the burst buffer parked words for the whole case and still held 287,984 when the traffic ended. They were all sent by 189.7 ms, in order.

| Figure | Model | RTL |
|---|---|---|
| Traffic | 34,000,000 bins (170 ms), bins 16,500 to 34,016,500 | same |
| Singles generated, forwarded | 21,764,273, 21,762,848 (1,425 discarded by age at the front end) | 21,762,848 accepted |
| Pairs | 2,803,066 in 1,289,077 slices | 2,803,063 matched, 3 missing, 0 extra |
| `PAIRS_PROMPT` | 1,486,978 | 1,486,978 |
| `PAIRS_DELAYED` | 1,316,088 | 1,316,085 |
| `OVERFLOW_DROPS` | 5,649 | 5,649 |
| `LATE_SINGLES`, `CLUSTERS_REJECTED`, `PAIR_FIFO_DROPS` | 0 | 0 |
| `SEED_DROPS` | 0 | 16 |
| Rate counters | 8,192 counted | 8,192 agree |
| List-mode stream | | 2,816,041 words in 15,476 datagrams, in order and clean |
| Checks | | 38 passed, 5 failed |

The run fails. The five failed checks are the two `SEED_DROPS` checks, `PAIRS_DELAYED`, the status words after the time marks (which carry the seed drop count) and the one slice that differs. All of them follow from the 16 seed drops.

```
FAIL run: 1289076 slices agree, 1 differ (2803063 pairs matched, 3 missing, 0 extra)
  missing x1 slice 374022 7a25a5d39d99f506 sectors 4-11 crystals 151-156 doi 7-3 dt 51 delayed multiple slice field 5382, lost by seed drop 11
  missing x1 slice 374022 8325a5f27e16f506 sectors 4-11 crystals 151-403 doi 7-4 dt 45 delayed multiple slice field 5382, lost by seed drop 11
  missing x1 slice 374022 a82625c95e605506 sectors 4-12 crystals 151-74 doi 7-4 dt -64 delayed slice field 5382, lost by seed drop 12
PASS run: 3 of 3 differing pairs lost by a seed drop that the watch saw
PASS the seed watch accounts for SEED_DROPS (16 counted from 16 drops, the register reads 16)
```

The 16 drops are searches of 10 seeds, all by search lanes and none by a full queue. Every one was dropped 11 slices after it became searchable, at the `W_MAX` limit. Only the seed of sector 4 in slice 374,022 cost pairs, three delayed pairs that the model finds in lanes (4, 11) and (4, 12). The other nine seeds had no partner in their windows. This is 3 pairs in 2.8 million, or 0.0001 %. All three are delayed-window pairs, so none of them is a true pair.

| Lane | Seed slice | Searches dropped | Pairs lost |
|---|---|---|---|
| (1, 8) | 180,543 | 1 | 0 |
| (5, 12) | 263,283 | 1 | 0 |
| (1, 8), (1, 9) | 360,477 (two seeds), 360,478 | 6 | 0 |
| (6, 13), (6, 14) | 369,071 | 2 | 0 |
| (4, 11), (4, 12) | 374,022 | 2 | 3 |
| (8, 15) | 1,005,606 | 1 | 0 |
| (7, 14) | 1,426,985 | 1 | 0 |
| (2, 9), (2, 10) | 1,448,376 | 2 | 0 |

## Seed drops against the estimate

`tb/seed_service.py` serves the same singles in phase 8 with the seed service estimate of the model's peak-rate run and compares its drops with the run's log.

```
seed_service: 21762848 seeds served, longest wait 10 slices, 21 searches dropped by the estimate
seed_service: 16 drops in both, 0 in the RTL only, 5 in the estimate only
```

Every RTL drop is a drop of the estimate, so the RTL follows the seed service that the specification states (Seed wait, Port schedule) and that the estimate models. The estimate drops five searches more, which is the side it is meant to err on. Each of the five is a lane whose own search cycle is cycle 1 of slice `n + 11` (in searchable slices), so it issues the prompt read in cycle 0 of that slice. The estimate refuses a read issued from the first cycle of that slice. In the RTL the head's stale flag is a register of the age in the cycle before, so a read issued in cycle 0 is still made. The timelines of drops 1 and 2 show it for lanes (1, 9) and (5, 13), which read (`R`) in the cycle in which the other lane of the shared head drops the seed:

```
    1636249  R 180553.8  (1, 8): RC H180543  (1, 9):  H180543
    1636251  R 180554.1  (1, 8): S P180543  (1, 9): RS
    2380909  R 263293.8  (5, 12): R H263283  (5, 13):  H263283
    2380911  R 263294.1  (5, 12): S P263283  (5, 13): RS
```

The other three fall on the same cycle of their lanes' schedules. No timeline was printed for them, because the bench prints only the first five.

## Seed drop of r2_bins

`r2_bins` fails because the RTL drops one search, lane (8, 15) for the seed of slice 1,067, while the model expects `SEED_DROPS` to be 0. No pair is lost, because sector 15 sends nothing. The seed watch shows the cause. Sector 8 receives the partners of the case's clusters and ties as well as its own 10 million singles a second, and those are seeds of lane (8, 15). 26 seeds of slices 1,055 to 1,067 (six of them in slice 1,058) reach a lane that serves 1.25 seeds a slice (five reads in two slices, two reads a seed). The third seed of slice 1,067 is shown at R 1,077.8 and is stale before its next read cycle.

The seed service estimate, run on the same singles in phase 4 (`tb/seed_service.py r2_bins LOG`), drops exactly this search and no other. It hands each of the 22 seeds before the drop to the head in the same cycle as the RTL:

| Seeds (slice) | Shown by the RTL (R.cycle) | Shown by the estimate |
|---|---|---|
| 1056, 1057 (two seeds) | 1060.3, 1061.1, 1061.8 | same |
| 1058, six seeds | 1062.7, 1063.5, 1064.3, 1065.1, 1065.8, 1066.7 | same |
| 1059, three seeds | 1067.5, 1068.3, 1069.1 | same |
| 1061, three seeds | 1069.8, 1070.7, 1071.5 | same |
| 1063, 1066 | 1072.3, 1073.1, 1073.8, 1074.7, 1075.5 | same |
| 1067, three seeds | 1076.3, 1077.1, 1077.8, then dropped at 1078.1 | same, third dropped |

The drop is therefore no limit of the RTL that the estimate leaves out. It is the limit that the specification states under Sizes and margins (Seed wait): the front-end rules allow bursts that a lane cannot serve within `W_MAX`. The case writer's model has no seed service (specification, Model boundaries), so it cannot expect the drop. The model was not changed, because the specification says that the model computes without cycle timing and that the testbench requires `SEED_DROPS` to stay 0. `r2_bins` and `peak_long` stay failing cases until the specification decides whether the case writer takes the estimate's drops into its expected results.

## Checks of the checks

The long pytest set has three tests for the watch and the estimate, and each was seen to fail as designed. With `--seed-watch-ignore 1` the watch leaves out the drop of `r2_bins`, and `the seed watch accounts for SEED_DROPS` fails (0 against 1). With two pairs added to the expected results of `r2_bins`, one of the dropped seed and one not, the run traces the first to drop 1 and fails the tracing check with 1 of 2. With the drop removed from the log, `tb/seed_service.py` reports one drop in the estimate only and exits with status 1.

`python3 tb/run_case.py ci` passed 23 of 23 cases at `6e182a4` and again at `449861d`, where `make tb-test` also passed (27 tests). The long set without `peak_long` passed 10 of 11 at `6e182a4`, with `r2_bins` failing as above.

## Not checked

One case seed and one symbol phase were run. The full-queue path of the watch never fired, so its lookup of the dropped seed among the writes is untested. The fault-injection build (`tb/faults`) takes the changed bench sources. It was built with them (`make -C tb/faults`) but no campaign was run. The front end and the crossing FIFOs were exercised only with the cable delays drawn from seed 1. Time offsets, energy windows and the multiples policies other than 0 were not part of the case.

In the RTL the delayed read of a seed follows its prompt read in the lane's next search cycle, so a seed whose prompt read issues in the last cycles of slice `n + 10` or, as above, in cycle 0 of `n + 11` (searchable slices) has its delayed read in slice `n + 11`. The derivation of `D_MAX` under Sizes and margins (Delayed offset) takes the last read at slice `n + 10`. One slice later the bound becomes `D <= 160`, which uses up the 20 bins of margin that `D_MAX = 160` keeps. Nothing in this run came near it (delayed offset 40), and no case checks a delayed read at `D_MAX` in the last slice of a seed's wait.

## Run with the seed service in the case writer

The case writer now serves each sector's seeds in every symbol phase with the model's seed service and leaves the pairs of every dropped search out of the expected results. `SEED_DROPS` is the number of dropped searches, and each one is listed as a `seed_drop` line of `expected.txt`. The service's timeout was corrected to the RTL's. A prompt read issued in cycle 0 of slice `n + 3 + C + W_MAX` is made, because the stale flag of the head is a register of the age in the cycle before (specification, Seed rule and search). That was the cause of the 5 drops that only the estimate made. The bench's `SEED_DROPS is 0` check became `SEED_DROPS is the model's N`. The watched drops must now equal the model's list, and the seed drop count in the status words may only rise, up to the model's figure. The RTL was not changed.

```
python3 tb/run_case.py peak_long --no-build > build/peak_long_run.log
```

The run was made at commit `26e9c74`, whose model and bench sources are those of the later commits of this change. The runner wrote the case in 3,487 s (58 min, 14.4 GB at most). The bench then took 1,230 s.

```
cases: p8: 21762848 singles forwarded, 1425 lost at the front end, 1486978 prompt and 1316085 delayed pairs, 5649 overflow drops, 16 seed drops, 0 clusters rejected, 8192 crystals counted
PASS SEED_DROPS is the model's 16 (16)
PASS the seed watch accounts for SEED_DROPS (16 counted from 16 drops, the register reads 16)
PASS the seed watch saw the model's seed drops (16 seen, 16 in the model)
PASS run: 1289077 slices agree, 0 differ (2803063 pairs matched, 0 missing, 0 extra)
PASS status words follow every time mark with no late singles, no pair FIFO drops and at most 16 seed drops
43 passed, 0 failed
```

| Figure | Before (`6e182a4`) | After (`26e9c74`) |
|---|---|---|
| Expected pairs | 2,803,066 | 2,803,063 |
| Pairs matched, missing, extra | 2,803,063, 3, 0 | 2,803,063, 0, 0 |
| `PAIRS_DELAYED`, model and RTL | 1,316,088 and 1,316,085 | 1,316,085 and 1,316,085 |
| `SEED_DROPS`, model and RTL | 0 and 16 | 16 and 16 |
| Dropped searches, model's list against the watch | not listed | 16 in both, none on one side only |
| Checks | 38 passed, 5 failed | 43 passed, 0 failed |
| Case writing | 2,964 s, 13.5 GB | 3,487 s, 14.4 GB |

The run passes, and the RTL matches the model word for word at the peak rate. The 16 drops and the sector phases are those of the first run. The model's drops differ between the phases (8, 9, 6, 12 and 16 for phases 0 to 8), so a case only matches in the phase that the sectors find. The bench fails when sectors find different phases whose expected pairs or drops differ.

`r2_bins` now passes with its one drop expected (44 checks, no failure). `python3 tb/run_case.py ci` passed 24 of 24 cases at `26e9c74`, and the long set without `peak_long` (`python3 tb/run_case.py replay r2_bins r7_restart r8_resets r9_rejoin skew buffer_full`) passed 11 of 11 at `47452f3`. `make model-test` passed 333 tests with one skipped. The four long r2_bins tests of `tests/tb/test_top.py` (`-m long -k seed`) passed. One of them removes the model's drop from the expected results of `r2_bins`, and the run then fails `counter SEED_DROPS as expected`, `SEED_DROPS is the model's 0 (1)`, `the seed watch saw the model's seed drops` (RTL only: lane (8, 15), seed of slice 1067) and the status word check. A seed drop added to the model's list alone fails the list check with one drop on the model's side only. With the old timeout, the two new timeout tests of the model fail, and with the dropped searches still searched, the lane-loss test fails.

## Not checked after the change

One case seed and symbol phase 8 were run at the peak rate. The service leaves out the three reads in flight of a lane, the time its candidates take to leave and the fetch hold of an empty queue. None of these made a drop differ here, but a case that depends on them will fail with the drops listed. The model refuses a case in which a seed queue could fill, so full-queue drops are still never expected. The late delayed read now takes the whole 20-bin margin of `D_MAX` (specification, Sizes and margins, Delayed offset), and a lane that waits for room into the next slice would need `D <= 140`. No case tests a delayed read at `D_MAX` in the last slice of a seed's wait.

## Rerun at 876c38b

The booking-pop placement test of 49016b6 and the timing changes of 540de14 and 7892adc came after the run above, so the case was run again on the RTL of 876c38b with the same case files (the model's stamp was unchanged, so they were not written again):

```
python3 tb/run_case.py peak_long
python3 tb/seed_service.py peak_long <log>
```

```
PASS run: 1289077 slices agree, 0 differ (2803063 pairs matched, 0 missing, 0 extra)
wall time 1412.5 s for 189984.1 us simulated
43 passed, 0 failed
seed_service: 16 drops in both, 0 in the RTL only, 0 in the model only
```

Every sector found symbol phase 8 again. The burst buffer held 287,984 words when the traffic ended and sent the whole stream of 2,816,041 words in 15,476 datagrams in order, and the SDRAM model refused no command. The testbench took 1,413 s.

## Rerun on the RTL of 811bcfc

The mends of the link latency bound (`C` = 30), the pair FIFO, the receive FIFO and the re-anchor after a side reset came after the run above, and `C` changes the expected results, so the case files were written again. `python3 tb/run_case.py peak_long` ran from a clean worktree at 2880ccd, whose RTL is that of 811bcfc, at nice 10 beside four full-size nextpnr runs, CI and two other test builds (load average about 6 to 8 on 15 cores). Writing the five phase folders took the model 7,147 s (1,267 to 1,478 s a phase) and the testbench 2,939 s.

| Phase | Singles forwarded | Lost at the front end | Prompt pairs | Delayed pairs | Seed drops |
|---|---|---|---|---|---|
| 0 | 21,762,846 | 1,427 | 1,486,994 | 1,316,068 | 8 |
| 2 | 21,762,824 | 1,449 | 1,486,979 | 1,316,069 | 9 |
| 4 | 21,762,827 | 1,446 | 1,486,979 | 1,316,071 | 6 |
| 6 | 21,762,863 | 1,410 | 1,486,980 | 1,316,076 | 12 |
| 8 | 21,762,848 | 1,425 | 1,486,978 | 1,316,085 | 16 |

Every sector found symbol phase 8, as before, so the run is compared with the folder of phase 8:

```
PASS SEED_DROPS is the model's 16 (16)
PASS the seed watch saw the model's seed drops (16 seen, 16 in the model)
PASS run: 1289077 slices agree, 0 differ (2803063 pairs matched, 0 missing, 0 extra)
PASS list-mode stream in order, every word clean (2816041 words, 15476 datagrams)
44 passed, 0 failed
```

`LATE_SINGLES` and `PAIR_FIFO_DROPS` read 0, and none of the 16 seed drops cost a pair. `tb/seed_service.py` was not run on the log, because the seed watch of the bench already matched every drop to the model's list. The other four phases were not run.
