# Pair FIFO through a sys reset

With true pairs at about 20 million a second, a stop of `ref_clk_right` for 3 to 8 us takes the lock of the system PLL and stops `sys_clk`, while the engine runs on. The pair FIFO closed its engine side only in a reset round of its `cdc_reset_bridge`, and that round needs `sys_clk`. The engine therefore went on writing into the FIFO for the whole stop, the round then discarded those words, and `event_merge` counted only words that the FIFO refused. No sys reset ever counted the words it discarded, although the counter bank's pending counter was sized for 512 of them.

The write side now takes the sys reset source (board pin, system PLL lock) through its own `tmr_reset_sync` in `engine_clk` and a `reset_fanout` stage into `wr_reset`, so it closes within two engine cycles without `sys_clk`. `cdc_fifo` with `COUNT_DISCARDS` works out, on its read side, the write pointer it sees less the words that left the register slice behind it, and hands that count to the write side when it clears (held word, `core.pair_fifo.gen_discards.discard_word_reg`). `event_merge` passes it to the bank 32 a cycle. The same cause was mended in the sector FIFOs (engine reset source into each word clock) and in the receive FIFO and PAUSE crossing (the `rx` reset now also takes the system PLL lock). The RTL is dd407b0.

## Regression cases

`pair_fifo_reset` and `pair_fifo_stop` come from the testbench's pair FIFO reset sequence (not part of this branch), run with `tb/run_case.py` on a merge of it with 6eee979, once on that RTL and once with `--rtl` on the RTL of 6486d97. Each reset is aimed at the engine cycle after the FIFO takes a word.

| Case | RTL | Offered during the reset | Taken more than 10 cycles after the lock loss | `PAIR_FIFO_DROPS` | Never left the FIFO | Result |
|---|---|---|---|---|---|---|
| `pair_fifo_stop` (sys_clk stopped 5 us) | 6486d97 | 61 | 59 | 0 | 61 | fail |
| `pair_fifo_stop` | dd407b0 | 61 | 0 | 61 | 61 | pass |
| `pair_fifo_reset` (lock low 3 us, clock running) | 6486d97 | 46 | 0 | 45 | 47 | fail |
| `pair_fifo_reset` | dd407b0 | 46 | 0 | 47 | 47 | pass |
| `buffer_reset` | 6486d97 | | | 44 | 45 | fail |
| `buffer_reset` | dd407b0 | | | 45 | 45 | pass |

Before the mend the stopped FIFO took all 61 words of the stop and the round discarded them uncounted, and the running reset lost 2 words taken in its first engine cycles. With the mend, the stop made 61 pairs while `sys_clk` was stopped, 60 were refused and one was taken in the first engine cycle after the lock loss and counted when the round cleared:

```
PASS sys reset 1 (sys_clk stopped): the pair FIFO took no word from 10 engine cycles after the lock loss until the lock returned (0 taken)
PASS PAIR_FIFO_DROPS 61 accounts for every word that did not leave the pair FIFO: 1399 offered, 1338 entered the burst buffer, 60 refused, 1 taken and lost
```

`r8_engine`, `r8_sys` and `r8_rx` passed in the same run (6 of 6).

## Checks

| Check | Result |
|---|---|
| `make lint` | clean |
| `make unit-test` | 121 passed, `tb_sector_store` failed on its 600 s build time-out at a load average of 167 |
| `tests/rtl/test_store_units.py` again | 27 passed in 11 min 40 s |
| `make model-test` | 333 passed, 1 skipped |
| `make tb-test` (JOBS=2) | 37 passed in 10 min 32 s |
| synthesis (`flow/synth_units.py --jobs 2`) and `scripts/check_tmr.py` | 20 min 19 s, 1,488 groups, 8,750 bits, 0 failing, 63,776 LUT4, 5,314 CCU2C, 60,010 flip-flops |
| `scripts/check_crossings.py` on that netlist | 2,363 endpoints in 28 clock pairs, 0 failing, 30 of them the held discard count |
| the same netlist with the check of 6486d97 | 30 failing, `core.pair_fifo.gen_discards.discard_seen_reg` not synchronized |
| the same netlist with the pin plan of 6486d97 | fails, `sys_clk -> lane_word_clk[0]` and `[1]` have 3 crossings against 2 |
| `tests/flow/test_check_crossings.py`, `tests/flow/test_crossings.py` | 29 passed |

Not run: `make pack`, `make fit-test`, `make faults-test`, `make pnr`, `make long-test`, `make four-state`, `make upset-test`, `make netlist-smoke` and `make coverage`. No case stops `engine_clk` while the word clocks run, so the closing of the sector FIFOs on the engine reset source is untested, and the library's unit bench of `cdc_fifo` has no case with `COUNT_DISCARDS`.
