# Lane latencies after a side reset

After a reset of a link side, the side reloads its bit counter `A` from the first beacon. Time zero and the beacon reach the side on two separate `cdc_pulse` crossings, each 2 or 3 word cycles long depending on where the toggle falls against the sampling edge. `out_clk` and the word clocks come from separate PLLs, so on a board whose phase puts the toggle near the sampling edge, time zero could cross in 3 cycles and a later beacon in 2. `A` then came back 4 bits off the count that it would have reached, every latency written back with bit 31 set failed every mark against the 1-bit tolerance, and the eight sectors of the side stayed masked. With `AUTO_SYNC` set they asked for an addressed sync every mark period, which does not change `L`.

No reload through a crossing can be exact while the phase may move between the global sync and the side reset, so the mark check now takes up the step (specification, "Mark check"). Each lane holds a re-anchor flag, triplicated with its valid and enable flags, that a side reset sets and a global sync clears. The first mark checked with `L` valid and the flag set passes when its error lies within 1 bit of -4, 0 or +4, `L` moves by that whole word cycle and the flag clears. The new `L` is written through the calibration's port in stage 3 (e8da908). Out of context the first version added a word-clock path from the staged step flag into the valid flags of the lanes, so 2c4ca98 stages the whole decision in stage 2, and 811bcfc gives that staged decision the reset and time-zero terms of stage 2, which 2c4ca98 had dropped.

## Runs

The testbench case `phase_left`, committed as `side_reset_phase` in 056547e, runs `r8_left` with `word_clk_left` 50 ps before the `out_clk` edge at the global sync and 50 ps after it from bin 17,000. It was run on a merge of that commit with the RTL before and after. `phase_right` moves `word_clk_right` the other way, from 50 ps after to 50 ps before, and both pass on 8b810fc (the RTL of 811bcfc). The two `r8` runs below used copies of the RTL with one extra flip-flop on the left beacon (the reload one word cycle late, so `e` is -4) and on the right time-zero pulse (`e` is +4). The mark check bench is not kept in the repository. It calibrates a lane, resets the side, writes `L` back and checks each outcome of the rule, including a host write that meets the mark's record in stage 1.

| Run | 6486d97 | 2c4ca98 |
|---|---|---|
| `side_reset_phase` | 22 passed, 2 failed: sectors not joined 300 us after the reset, no pair from slice 4099 | 24 passed, joined 190.1 us after the reset, at mark 4 |
| `r8_left`, beacon one word cycle late | 22 passed, 2 failed, as above | 24 passed, joined after 189.8 us |
| `r8_right`, time zero one word cycle late | 22 passed, 2 failed, as above | 24 passed, joined after 190.4 us |
| mark check bench, 25 checks | 13 failed, each a step of 4 bits or a check after one | 25 passed, also on 8b810fc |

```
FAIL every sector joined again 300.0 us after the last left reset
FAIL pairs from slice 4099 on: 0 slices agree, 0 differ (0 pairs matched, 0 missing, 0 extra)
PASS every sector joined again 190.1 us after the last left reset
```

At 2c4ca98 `make lint` gave no warning, `make tb-test` passed 37 in 11 minutes and the link and store unit benches passed 36 with every planted fault caught. `make unit-test` at e8da908 passed 121 of 122 at a load average near 110, where the store bench build ran past its 900 s limit.

## Cost and timing

Out of context (`flow/ooc/link_side.sh`, seed 1, both clocks at 133 MHz):

| Figure | 6486d97 | e8da908 | 2c4ca98 |
|---|---|---|---|
| word_clk | 89.9 MHz | 95.9 MHz | 93.5 MHz |
| engine_clk | 104.8 MHz | 99.8 MHz | 103.1 MHz |
| TRELLIS_COMB after packing | 11,914 | 12,033 | 12,053 |
| TRELLIS_FF | 7,308 | 7,374 | 7,371 |
| Worst path into the lane flags | none with negative slack | 10.37 ns, 11 levels | 9.14 ns, 10 levels |

The worst word paths of 2c4ca98 are a frame parser's memory write (10.70 ns) and the mark check's stage 1 (10.32 ns), as before the change. Each side packs into 139 more logic cells and 63 more flip-flops.

## Not checked

Only seed 1 was placed and routed. The whole image was not synthesized, so the TMR netlist check ran on the mark check alone (24 groups, 271 bits, 0 failing). The upset campaign was not run on the new flag bits. The link protocol model has no side reset, so it does not cover the re-anchor.
