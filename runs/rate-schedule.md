# Rate counters on a fixed slice schedule

The rate counters forwarded the newest count from up to three writes in flight, because an increment was assumed possible in every cycle while a read-modify-write takes three. In the RTL a counter is incremented by its store's `seed_valid`, which comes only two cycles after a pop in the booking slots of cycles 2 and 6 (`book_read` and `book_seed` are `tmr_reg` cells), so only in cycles 4 and 8 of the 9-cycle slice. The counters now forward nothing. Increments keep cycles 4 and 8, and the scrub and host reads take a read slot in cycle 3, which `rate_common` decodes from the engine's voted `slice_cycle`. A host read takes the slot ahead of the scrub, and the scrub address then holds, so a pass of 512 words takes 512 slices (51.2 us) plus the host reads. An increment in cycle 4 of the word read in cycle 3 writes after the read and counts no ECC event, because the read counted it.

## Protocol model

`formal/murphi/run_model.sh` and `make -C formal/murphi rate mutants` (rumur v2025.02.02-1, C compiled with `-O2 -mcx16`), with the model written before the RTL change:

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| rate.m | 2,306 | 10,844 | < 1 s | no error |
| rate.m, read slot in cycle 6 | 132 | 452 | < 1 s | "an operation wrote a count other than the increments before it", as required |
| rate.m, read slot in cycle 7 | 611 | 2,230 | < 1 s | "a word read in the cycle of its write was used", as required |
| rate.m, increments in cycles 4 and 7 | 78 | 188 | < 1 s | "a word read in the cycle of its write was used", as required |

The complete `make model` at 21fa323 then passed in 9 min 30 s while other builds ran (link 93 s, bank 117 s, rate under 1 s, register 289 s, every planted fault of the four models reported). The rate mutants stopped after 129, 157 and 132 states there, because the threads find a different first trace in each run.

By hand the model also rejected the read slot in cycles 0, 1, 2, 4 and 8 and a host read issued in any cycle. It passed with three addresses (17,322 states) and with counts saturating at 5. It accepted the scrub issued in the slot of a host read, because the host read then takes the slot and the scrub only loses its visit, which the model does not count (the scrub address is chosen freely). The unit bench covers that case.

## Tests

| Check | Result |
|---|---|
| `make lint` | clean, no warnings |
| `python3 -m pytest -q tests/rtl/test_engine_units.py` | 23 passed, every planted fault caught |
| `make unit-test` | 110 passed in 10 min 18 s |
| `make tb-test` | 37 passed in 4 min 43 s |
| `python3 tb/run_case.py smoke --rtl` with a store planted to pop in cycles 2 and 5 | failed, as required |

The rate counter bench (`tests/rtl/tb_rate_counter.sv`) drives the increments in cycles 4 and 8 and checks that every other operation is issued in cycle 3. Each host read must answer exactly the count of the increments issued before it. A host read that arrives in the read slot is answered after 13 cycles, the longest wait. Its planted faults:

| Fault | Caught by |
|---|---|
| `rate_read_slot_after_increment` (read slot in cycle 6) | reads outside cycle 3, host answers and counters one increment short |
| `rate_repeat_counted` (increment after a read counts its error) | 2 corrections for one upset word, after a scrub and after a host read |
| `rate_scrub_steps_past_host_read` (scrub address steps in a host slot) | 76 words missed in a pass around 117 host reads |
| `rate_no_saturation` | saturation read 00000001 |

The top-level testbench checks in every engine cycle that `seed_valid` of `engine_top`, the store outputs that drive the counters, is high only in cycles 4 and 8. With the planted store the smoke case failed:

```
[  205.945 us] seed in cycle 7 of the slice (seed_valid 0x8000)
FAIL 8192 rate counters in the memories agree with the model (2 differ, 397 expected not zero, 0 words corrected on the read)
FAIL seeds left the stores only in cycles 4 and 8 of the slice (788 seen, 294 in other cycles)
```

The line of planted fault F009 became `ecc_corrected <= valid2 && !repeated && stored_odd;`. `scripts/plant_faults.py` finds it by its closest-line search (ratio 0.93), so neither the table nor `tests/faults/moves.tsv` changes. `make faults-test` at 6fa7522 then caught all 7 active rows in 13 min 26 s:

| Row | Where | Result | Check output |
|---|---|---|---|
| baseline-rtl | | clean | 27 passed, 0 failed |
| F001 | `engine_control.sv:382` (exact) | caught | 71 case register writes answered OK (1 not) |
| F003 | `resolver.sv:71` (recorded move) | caught | counter `PAIRS_PROMPT` as expected |
| F004 | `coinc.lpf:177` (exact) | caught | `sdram_addr[6]` has unsupported IO_TYPE LVCMOS18 |
| F005 | `Makefile:88` (exact) | caught | pack did not apply the LPF sites |
| F006 | `engine_control.sv:437` (exact) | caught | 71 case register writes answered OK (71 not) |
| F007 | `sdram_buffer.sv:125` (exact) | caught | list mode drained by 688.6 us (-6389 words taken in and not sent) |
| F009 | `rate_counter.sv:155` (closest, ratio 0.93) | caught | ECC_CORRECTED rose by 0 for 24 corrected rate counter words (0 to 0) |

A first run as `make faults-test BUILD=...` failed before any check: every RTL copy reported "testbench build failed", with an invalid precompiled header. Make passes a command-line `BUILD` on to every make below it, so the six copies built their testbenches into one object folder at once. `plant_faults.py` now gives each copy's testbench build its own folder, the one that `tb/run_case.py` uses in that copy. With that change `make faults-test BUILD=...` caught all 7 rows again (14 min 1 s, baseline 27 passed).

## Synthesis

`make synth pack`, before at 606f501 (a clean export) and after at 6fa7522:

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 79,906 (95.5 %) | 78,192 (93.5 %) |
| TRELLIS_FF | 60,564 | 59,371 |
| LUT positions, whole image | 79,253 | 77,539 |
| Triplicated bits | 8,679 | 8,644 |
| Rate counter unit, LUT positions | 4,936 | 3,506 |
| Rate counter unit, flip-flops | 3,688 | 2,495 |
| Rate counter unit, TMR bits | 136 | 101 |

The rate counter row of `scripts/area_table.py` after the change:

```
| Per-crystal rate counters | 1 | 3,006 | 250 | 0 | 3,506 | 1,500 | 2.34 | 2,495 | 16 | 16 | 0 | 101 | 101 | 101 |
```

The 16 counters take 3,438 positions (4,883 before) and `rate_common` 68 (53 before). Dropping the forwarding saved 1,430 positions, a third of the 4,325 that the area table listed beside the syndromes and voters, because the correction, the saturating increment, the encoder and the host answer stay. The unit still stands at 2.3 times its estimate. Out of context one counter now synthesizes to 174 LUT4, 15 CCU2C and 152 flip-flops. The rest of the image moved by 284 positions between the two runs, most of it in the matchers (209), whose RTL did not change.

## Not run

No place and route was made, so the timing of the read slot, which is decoded from the voted `slice_cycle` and fans out to the 16 counters, is not checked. The upset campaign, the coverage run, the netlist smoke case and the long testbench set were not run. The change has not had a design review of its own.
