# Planted faults at 695040b

Command: `make faults-test` at 695040b, then `python3 scripts/plant_faults.py run` after F008 was marked and F009 drawn (commit after 695040b, before the run). Each row is planted in a copy of the tree and its check must fail where the baseline passes.

| Row | Kind | Site | Result | Check output |
|---|---|---|---|---|
| F001 | rtl | `engine_control.sv` | caught | 71 case register writes answered OK (1 not) |
| F003 | rtl | `resolver.sv` | caught | counter `PAIRS_PROMPT` as expected failed |
| F004 | constraints | `coinc.lpf` | caught | `sdram_addr[6]` has unsupported IO_TYPE LVCMOS18 |
| F005 | flow | `Makefile` | caught | pack did not apply the LPF sites |
| F006 | rtl | `engine_control.sv` | caught | 71 case register writes answered OK (71 not) |
| F007 | rtl | `sdram_buffer.sv` (read pop zeroed) | caught | list mode not drained, 6,389 words taken in and not sent |
| F008 | rtl | `rate_common.sv` (scrub address counts down) | missed, marked equivalent | 23 passed, 0 failed |
| F009 | rtl | `rate_counter.sv` (corrections not counted) | **missed** | 23 passed, 0 failed |

The baseline of the rtl rows passed the CI testbench set (23 passed).

F008 makes the scrub walk the counter words from the top address down instead of from 0 up, still one word every 16 cycles and every word once in 8,192 cycles. The specification sets only that rate, not the order, and every count, correction and counter value is the same. Only the cycle in which a given upset word is scrubbed differs, so F008 is marked equivalent and F009 was drawn in its place.

F009 is a real miss. No case of the CI set holds an upset rate counter word, so nothing counts a correction there and the zeroed count is never seen. The row stays active, and `make faults-test` fails until the CI set gains such a case.

## F009 caught at 9188748

Commit 9188748 adds the `rate_upsets` case to the CI testbench set. After the smoke-rate traffic of four sectors has drained, the bench flips one bit in 24 rate counter words through VPI, half of them in counted crystals, and expects `ECC_CORRECTED` to rise by exactly 24 within two scrub rounds, every word to be written back clean and every counter to match the model. It passes on the design (46 checks) and fails with F009 planted by hand (`ECC_CORRECTED rose by 0 for 24 corrected rate counter words`).

`make faults-test` at 9188748 then passed:

| Row | Result | Check output |
|---|---|---|
| baseline-rtl | clean | 24 passed, 0 failed |
| F001 | caught | 71 case register writes answered OK (1 not) |
| F003 | caught | counter `PAIRS_PROMPT` as expected failed |
| F004 | caught | `sdram_addr[6]` has unsupported IO_TYPE LVCMOS18 |
| F005 | caught | pack did not apply the LPF sites |
| F006 | caught | 71 case register writes answered OK (71 not) |
| F007 | caught | list mode drained by 688.6 us (-6389 words taken in and not sent) |
| F009 | caught | ECC_CORRECTED rose by 0 for 24 corrected rate counter words (0 to 0) |

`plant_faults: PASS all 7 planted faults caught`. F002 and F008 stay marked equivalent.

## F007 past the time limit, and the stop at the first failure

The RTL trees have grown with the CI set (34 cases in 33 runs at 1a9ab14). At 3c5d829 the CI run failed in `make faults-test` because F007 gave no result within the 900 s limit, which covers the testbench build and the check. The clean tree took 682 s and the caught RTL faults 756 to 775 s on that machine. With the SDRAM buffer's read pop zeroed, nine cases of the set wait out their drain limits, about 20 s each on an idle machine, so F007 is the slowest tree.

One failing case is enough to catch a fault. Since e2aa549 `tb/run_case.py` stops after the first failing case when `RUN_CASE_STOP_AT_FAILURE=1`, and `scripts/plant_faults.py` sets it in fault trees only, so the clean tree still runs every case. The RTL limit is 1,800 s. `tests/faults` holds a test of each, and both failed on the scripts of 3c5d829.

`.ci/run` at e2aa549, in a fresh clone with an empty HOME beside four full-size nextpnr placements:

| Row | Wall (s) | Check output |
|---|---|---|
| baseline-rtl | 630 | 33 passed, 0 failed |
| F001 | 349 | 71 case register writes answered OK (1 not) |
| F003 | 360 | counter PAIRS_PROMPT as expected failed |
| F006 | 374 | 71 case register writes answered OK (71 not) |
| F007 | 368 | list mode drained by 688.6 us (-6415 words taken in and not sent) |
| F009 | 569 | ECC_CORRECTED rose by 0 for 24 corrected rate counter words (0 to 0) |

F004 and F005 were caught in 0 and 6 s. The whole CI run took 1,400 s.
