# Model peak-rate run

The run drives all 16 sectors at 8 million singles a second (Poisson) for 0.5 s, with true pairs injected at 1 million a second over the 24 searched sector pairs. Partners lie within ±38 fine steps (±1.5 ns) of their seeds, the configuration is the default one, and every single passes its energy window. The singles go through the model's own front-end lane code, which now chooses the lane that will drain first, as rule 1 of the front end requires. Each sector's seeds wait in two queues, one per link lane, and every search lane takes the head with the smaller slice and gets its reads on the port-B schedule.

```
PYTHONPATH=model python3 -m coinc_model.peak --slices 5000000 --seed 1 --workers 15 --out build/model/peak_5M_queues.json
```

The run was made at commit `7263a17`, with the model changes not yet committed. It took 128 s on 15 workers (2 min 9 s wall time with start-up), about 75 s per sector. The first run took 252 s. The lane loop is now one function with local state, which halves the time. Before the long run, the command checks its fast path against `encode_sector`, `accepted` and `process` on 4,000 slices:

```
peak: cross-check passed: 381 true pairs, 1 lost in both, 51054 singles through the full model
peak: 499321 true pairs, 63996489 singles, 128.2 s
peak: processor loss target met: 95 % upper bound 0.0303 % against 0.1 %
```

## Losses of true pairs

A pair is counted in the first class that applies. Bounds are one-sided 95 % Clopper-Pearson bounds over all 499,321 true pairs.

| Class | Lost | Fraction | 95 % upper bound |
|---|---|---|---|
| Front-end age discards | 579 | 0.116 % | 0.124 % |
| Bin overflow (partner not kept) | 131 | 0.0262 % | 0.0303 % |
| Late singles | 0 | 0 | 0.0006 % |
| Seed drops | 0 | 0 | 0.0006 % |
| Processor (overflow, late and seed drops) | 131 | 0.0262 % | 0.0303 % |

The processor loses 0.026 % of true pairs, and its 95 % upper bound of 0.030 % is under the 0.1 % target, so the target is met. All of it is bin overflow, which agrees with the 0.026 % of the architecture budget. No seed waited longer than 4 slices against `W_MAX` = 10. The largest backlog was 17 reads on lane (0, 8), which that lane clears within 4 slices at 4.5 grants a slice.

| Figure | This run |
|---|---|
| Singles discarded by age at the front end | 35,630 of 64.0 million (0.056 %) |
| Link lane load, mean and largest | 87.9 %, 90.6 % |
| Largest slice inversion in a crossing FIFO | 14 slices |
| Largest arrivals at one store in a slice | 8 |
| Booking queue, largest backlog and wait | 8 singles, 3 slices |
| Smallest margin between booking and closing | 4 slices |
| Longest seed wait, all 24 search lanes | 4 slices |
| Seeds dropped | 0 |

## First run and what changed

In the first run the seed lanes were kept in arrival order, as the specification then required. A lane still sending a queue of old singles could be overtaken by a fresh single on the other lane, so an old seed waited at the head of line for up to 16 slices and 0.33 % of seeds were dropped. The specification now keeps one time-ordered queue per link lane and serves the smaller slice first. It also chooses the lane by its drain time, which takes the queued singles into account.

| Figure | First run | This run |
|---|---|---|
| Processor loss, seeds in arrival order | 0.350 % (upper 0.364 %) | not applicable |
| Processor loss, specified seed service | 0.0256 % (upper 0.0297 %), served by slice | 0.0262 % (upper 0.0303 %), two queues |
| Front-end age loss of true pairs | 0.498 % | 0.116 % |
| Singles discarded by age | 0.251 % | 0.056 % |
| Link lane load | 80 % | 87.9 % |
| Longest seed wait | 16 slices (arrival order) | 4 slices |
| Run time on 15 workers | 252 s | 128 s |

The drain rule cuts the age discards by a factor of 4.5 and raises the lane load, because more singles leave at once in frames of one. The first run's 80 % came from a method that was not recorded. With this run's method (frame symbols over the traffic time), the committed lane rule gives 84.5 % on sectors 0 and 1 over 100,000 slices, against 87.9 % for the drain rule on the same singles. The specification's "about 80 % busy" under Sizes and margins is therefore low and should read about 88 %. The specification was not changed here. The largest inversion is still 14 slices, as the specification states.

## Checks of the new front-end rule

The lane code was compared with a slot-by-slot simulation written directly from the front-end rules, on 12 random streams of 120,000 bins with bursts and random symbol phases. Frames and discards were identical. Changing the tie rule or the end of an idle symbol in the simulation made it disagree, as it must. The run also stops if a link lane delivers its singles out of time order, which was seen to fire when 1 % of the singles were moved to the other lane. These two checks are scratch scripts in the build folder and are not part of the repository.

A slice-by-slice service of the two seed queues on the 13 testbench cases gave at most 3 slices of wait and no seed drops, so the expected `SEED_DROPS` of 0 holds for them under the same timing estimate.

## Not checked

The arrival order comes from frame completion in the front end's time plus a fixed 200 ns, without the lanes' individual latencies or the crossing FIFO. The booking and seed figures therefore estimate timing and are not a cycle model. Both lanes of a sector run with the same symbol phase. No time offsets were loaded, so the one-slice difference between queue order and corrected order that `W_MAX` covers was not exercised. Energy windows, the energy-sum window and the module mask were left open, which is the worst case for bin overflow. Only seed 1 was run at full length. The front-end age loss of 0.116 % lies outside the processor's budget and has no target of its own.

## Run on the pseudo-dual-port stores

Each bin store now has one read port, which gives the searches five cycles a slice (specification, Port schedule). A lane of a store 8 to 15 gets five reads in two slices instead of 4.5 a slice. The run now follows the seed service cycle by cycle: the lanes' search cycles and turns, no two reads of a lane in a row, two reads a seed, one new head every four engine cycles, the shared head of sectors 0 to 7, the drop of a seed still unread `W_MAX` slices after it became searchable, and the 62-seed queues. Each of these errs towards a later read than the RTL, so the RTL should not drop a seed that the run keeps. The run leaves out the lane's limit of three reads in flight, the time its candidates take to leave, and the up to three cycles by which a fetch into an empty queue's front can hold a head.

```
PYTHONPATH=model python3 -m coinc_model.peak --slices 5000000 --seed 1 --workers 3 --out build/model/peak_5M_pdp.json
```

The model code is that of commit `b828c85`. The figures file names `b63ad23`, the commit at the end of the run, which changed no model file. The run took 471 s on 3 workers, and the cross-check on 4,000 slices passed as before.

```
peak: 499321 true pairs, 63996489 singles, 471.2 s
peak: seed_drop                0 lost  0.0000 %  95 % upper 0.0006 %
peak: processor              131 lost  0.0262 %  95 % upper 0.0303 %
peak: seed lanes: queue peak 14 of 62 seeds, wait 10 slices against W_MAX 10, 1 seed searches dropped
peak: processor loss target met: 95 % upper bound 0.0303 % against 0.1 %
```

| Figure | True dual-port stores (`7263a17`) | Pseudo-dual-port stores (`b828c85`) |
|---|---|---|
| Search reads of a lane on a store 8 to 15 | 4.5 a slice | 2.5 a slice |
| Seed service in the run | port-B grants only | grants, hand-out, shared head, queue size |
| Processor loss (upper 95 %) | 0.0262 % (0.0303 %) | 0.0262 % (0.0303 %) |
| True pairs lost to seed drops | 0 | 0 |
| Seed searches dropped | 0 | 1 |
| Longest seed wait, all 24 lanes | 4 slices | 10 slices |
| Largest queue of one link lane | not counted | 14 of 62 |

The processor's loss is unchanged and all of it is still bin overflow. The seed service has lost its margin: the longest wait now equals `W_MAX` on every lane of sectors 0 to 8, and one search of one seed was dropped, on lane (8, 15). No true pair was lost by it. The lanes of sectors 9 to 15, which read stores 0 to 6 alone, waited at most 5 slices. The specification derives why `W_MAX` cannot grow with `D_MAX` kept (Sizes and margins, Seed wait). Only seed 1 was run.

## Run with the front-end change and the pseudo-dual-port stores together

Commit `9201820` holds both the pseudo-dual-port stores with the seed service followed cycle by cycle and the front-end change of `runs/model-front-end-loss.md` (one queue a sector for both lanes, the largest frame that fits before a mark, `FE_AGE` 270 bins). The run took 427 s on 3 workers while place-and-route runs loaded the machine, and the cross-check on 4,000 slices passed.

```
PYTHONPATH=model python3 -m coinc_model.peak --slices 5000000 --seed 1 --workers 3 --out build/model_final/peak_5M.json
peak: 499321 true pairs, 63996489 singles, 427.0 s
peak: front_end               63 lost  0.0126 %  95 % upper 0.0156 %
peak: overflow               131 lost  0.0262 %  95 % upper 0.0303 %
peak: seed_drop                0 lost  0.0000 %  95 % upper 0.0006 %
peak: processor              131 lost  0.0262 %  95 % upper 0.0303 %
peak: link lanes: 84.0 % busy on average, 87.5 % at most, largest inversion 16 slices
peak: seed lanes: queue peak 14 of 62 seeds, wait 10 slices against W_MAX 10, 44 seed searches dropped
```

| Figure | Pseudo-dual-port stores (`b828c85`) | With the front-end change (`9201820`) |
|---|---|---|
| True pairs lost at the front end | 0.116 % | 0.0126 % |
| Processor loss (upper 95 %) | 0.0262 % (0.0303 %) | 0.0262 % (0.0303 %) |
| True pairs lost to seed drops | 0 | 0 |
| Seed searches dropped | 1 | 44 |
| Longest seed wait | 10 slices | 10 slices |

The processor target still holds, and no true pair was lost to a seed drop, but 44 seed searches were dropped instead of 1. The shared front-end queue sends a sector's backlog on both lanes at once, so seeds reach the search lanes in larger bursts, and the lanes of stores 8 to 15, which serve 1.25 seeds a slice, drop more of them. A seed search that is dropped can lose a random or a true pair, so the figure is a loss the specification now admits (Sizes and margins, Seed wait, and design review row P3). Only seed 1 was run.

## Run with the RTL's seed timeout

The seed service now lives in `coinc_model.seeds` and is shared with the case writer. Its timeout follows the RTL: a lane may still issue a seed's prompt read in cycle 0 of slice `n + 3 + C + W_MAX`, because the head's stale flag is registered from the age of the cycle before, and a lane that has not issued by then drops the seed in the first cycle it shows it stale (specification, Seed rule and search). The estimate used before refused the read in that cycle and freed the head one cycle earlier after a drop. On the singles of `peak_long` the new service drops exactly the 16 searches that the RTL dropped, where the old estimate dropped 5 more (`runs/tb-peak-long.md`).

```
PYTHONPATH=model python3 -m coinc_model.peak --slices 5000000 --seed 1 --workers 2 --out build/model/peak_5M.json
peak: cross-check passed: 381 true pairs, 1 lost in both, 51090 singles through the full model
peak: 499321 true pairs, 63996489 singles, 232.4 s
peak: seed_drop                0 lost  0.0000 %  95 % upper 0.0006 %
peak: processor              131 lost  0.0262 %  95 % upper 0.0303 %
peak: seed lanes: queue peak 14 of 62 seeds, wait 11 slices against W_MAX 10, 23 seed searches dropped
peak: processor loss target met: 95 % upper bound 0.0303 % against 0.1 %
```

The run was made at commit `2c2316e` on 2 workers, in 233 s of wall time and 1.5 GB of memory.

| Figure | Old estimate (`9201820`) | RTL timeout (`2c2316e`) |
|---|---|---|
| Processor loss (upper 95 %) | 0.0262 % (0.0303 %) | 0.0262 % (0.0303 %) |
| True pairs lost to seed drops | 0 | 0 |
| Seed searches dropped | 44 | 23 |
| Longest seed wait | 10 slices | 11 slices |
| Largest queue of one link lane | 14 of 62 | 14 of 62 |

The processor's loss is unchanged and is still all bin overflow. Roughly half of the old estimate's drops were reads that the RTL makes in cycle 0 of the timeout slice. Those reads now show up as a wait of 11 slices, on 13 of the 24 lanes. A wait of 11 is not a breach of `W_MAX`, because the wait counts the slice of the read and the read was issued in the last cycle that the timeout allows. The front-end age loss (0.0126 %) is as before. Only seed 1 was run, and the service still leaves out the three reads in flight, the time a lane's candidates take to leave and the fetch hold of an empty queue (specification, Model boundaries).

## Run with a closing delay of 30 slices

`C` is now 30 slices, which absorbs a lane latency of up to 96 bits (specification, Sizes and margins, Closing delay), and `D_MAX` is 120. A seed becomes searchable two slices later and times out two slices later, relative to its own slice.

```
PYTHONPATH=model python3 -m coinc_model.peak --slices 5000000 --seed 1 --workers 1 --out build/model/peak_5M_c30.json
peak: cross-check passed: 381 true pairs, 1 lost in both, 51090 singles through the full model
peak: 499321 true pairs, 63996489 singles, 1744.2 s
peak: late                     0 lost  0.0000 %  95 % upper 0.0006 %
peak: seed_drop                0 lost  0.0000 %  95 % upper 0.0006 %
peak: processor              131 lost  0.0262 %  95 % upper 0.0303 %
peak: booking: worst 8 arrivals in a slice, backlog 8, wait 3 slices, smallest closing margin 5 slices
peak: seed lanes: queue peak 16 of 62 seeds, wait 11 slices against W_MAX 10, 23 seed searches dropped
peak: processor loss target met: 95 % upper bound 0.0303 % against 0.1 %
```

The model code is that of commit `e9661f7`. The figures file names `deefa83`, the commit at the end of the run, which changed no model file. The run took 29 min of wall time and 21 min of CPU time on one worker, on a machine at a load average of about 140, and 1.5 GB of memory.

| Figure | `C` = 28 (`2c2316e`) | `C` = 30 (`e9661f7`) |
|---|---|---|
| Processor loss (upper 95 %) | 0.0262 % (0.0303 %) | 0.0262 % (0.0303 %) |
| True pairs lost to seed drops | 0 | 0 |
| Seed searches dropped | 23 | 23 |
| Longest seed wait | 11 slices | 11 slices |
| Largest queue of one link lane | 14 of 62 | 16 of 62 |

The losses and the seed drops are unchanged, because the seed service runs on the same singles two slices later. A queue holds each seed two slices longer, and its peak grows from 14 to 16 of its 62 seeds. The run models the link without latency, so its closing margin of 5 slices does not show the lane latency that the larger `C` absorbs. Only seed 1 was run.
