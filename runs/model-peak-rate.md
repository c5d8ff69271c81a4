# Model peak-rate run

The run drives all 16 sectors at 8 million singles a second (Poisson) for 0.5 s, with true pairs injected at 1 million a second over the 24 searched sector pairs. Partners lie within ±38 fine steps (±1.5 ns) of their seeds, the configuration is the default one, and every single passes its energy window. The singles go through the model's own front-end lane engine, so age discards, frame completion and arrival order follow the front-end rules of the specification.

```
PYTHONPATH=model python3 -m coinc_model.peak --slices 5000000 --seed 1 --workers 15 --out build/model/peak_5M.json
```

The run was made at commit `d751880`, with the model files not yet committed. It took 252 s on 15 workers, most of it in the front-end loop (about 180 s per sector). Before the long run, the command checks its fast path against `encode_sector`, `accepted` and `process` on 4,000 slices:

```
peak: cross-check passed: 381 true pairs, 7 lost in both, 50987 singles through the full model
peak: 499321 true pairs, 63996489 singles, 252.0 s
```

## Losses of true pairs

A pair is counted in the first class that applies. Bounds are one-sided 95 % Clopper-Pearson bounds over all 499,321 true pairs.

| Class | Lost | Fraction | 95 % upper bound | Target |
|---|---|---|---|---|
| Bin overflow (partner not kept) | 128 | 0.0256 % | 0.0297 % | |
| Seed drops, lanes served by slice | 0 | 0 | 0.0006 % | |
| Seed drops, lanes in arrival order | 1,621 | 0.325 % | 0.338 % | |
| Processor, served by slice | 128 | 0.0256 % | 0.0297 % | under 0.1 %, met |
| Processor, arrival order | 1,749 | 0.350 % | 0.364 % | under 0.1 %, missed |
| Late singles | 0 | 0 | 0.0006 % | |
| Front-end age discards | 2,487 | 0.498 % | 0.515 % | outside the budget |

Bin overflow meets the target with a wide margin and agrees with the 0.026 % of the architecture budget. The processor target is met only if a seed lane serves its searchable seeds in slice order. The specification keeps every lane in arrival order and drops a seed that reaches the head more than `W_MAX` slices after it became searchable. Under that rule the target is missed by a factor of 3.5.

## Cause of the seed drops

The two lanes of a sector deliver singles out of time order. A lane that is still working through a queue of old singles can be overtaken by a fresh single on the other lane, because rule 1 of the front end chooses the lane whose current transmission ends first, whatever its queue holds. In the run a single arrived behind a single up to 14 slices younger. In arrival order the older seed then waits at the head of line until the younger one becomes searchable. The worst wait was 16 slices against `W_MAX` = 10. The read bandwidth itself is ample, and in slice order no lane waits more than 4 slices.

| Seed lane figure | Slice order | Arrival order |
|---|---|---|
| Longest wait of a seed (slices) | 4 | 16 |
| Seeds dropped, all 24 lanes | 0 | 317,267 |

In slice order the largest backlog of searchable reads was 17, on lane (0, 8), which its 4.5 grants a slice clear within 4 slices.

Such drops would also depend on the lanes' relative latency, which the model cannot see. The peak-rate testbench cases would then show non-zero `SEED_DROPS` (about 9 in `peak_short`), so the specification needs a decision here. The two fixes seen are to serve each lane by slice, as the architecture intended, or to raise `W_MAX` to about 17, which would cut `D_MAX` to about 20 bins by the store-depth rule. No specification constant was changed.

## Front end

The front end discards 160,760 of 64.0 million singles (0.251 %) by age, so 0.50 % of true pairs never reach the board. This is outside the processor's budget but larger than the specification suggests. The lanes are about 80 % busy rather than the 70 % of the specification, because the first rule starts a frame with whatever is queued and most frames carry one single. A private trial on 4 sectors and 20,000 slices with the lane chosen by when its queue drains (current transmission plus queued frames) gave 0.080 % age discards and a largest inversion of 9 slices, against 0.235 % and 14 slices with the rule as written.

## Booking

Every store sees at most 8 arrivals in one slice (two four-single frames completing together), and the booking queue, served twice a slice, never held more than 8 singles or made one wait more than 3 slices. This is inside the 4 slices allowed in `C`. With 200 ns of receiver latency and no engine lag assumed, the smallest margin between a booking and its slice closing was 4 slices, so no single was late.

## Not checked

The arrival order comes from frame completion in the front end's time plus a fixed 200 ns, without the lanes' individual latencies or the crossing FIFO. The booking and seed-lane figures therefore estimate timing and are not a cycle model. Energy windows, the energy-sum window and the module mask were left open, which is the worst case for bin overflow. Only seed 1 was run at full length.
