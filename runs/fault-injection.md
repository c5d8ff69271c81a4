# Fault injection on the top-level testbench

The campaign was run at commit `817e4b7` with uncommitted RTL edits in the working tree (engine, link and library files that were being changed at the time), so you should repeat it on a clean checkout before a release. The testbench is `tb/faults` and the command was:

```
tb/faults/campaign.py --jobs 10
```

A second pass ran each group of arrays alone with `--fault-mode ram --fault-only <path>` on `smoke`, to name the array behind each failure. The `split` set (one module at a time, without the `ECC_CORRECTED` check for plain register arrays) was then repeated on a testbench built from the committed RTL of `8f5a5e1`:

```
tb/faults/campaign.py split --binary build/faults_tb/head/coinc_faults_tb --jobs 9
```

It gave the same findings, with `frame_check` and `search_lane` passing and the other five modules failing as listed below.

## Targets

The testbench found the targets over VPI and printed these counts.

| Class | Module | Instances | Bits |
|---|---|---|---|
| Triplicated register | `tmr_reg` | 1,157 | 10,019 a copy |
| Triplicated register | `cdc_sync_bits` | 171 | 1,274 a copy |
| Triplicated register | `tmr_reset_sync` | 7 | 21 a copy |
| RAM | `sdp_ram` (seed buffers, sector FIFOs, pair FIFO, framer, rx FIFO, counter bank) | 36 | 18,432 words, 1,082,368 bits |
| RAM | `store_bin_ram` | 64 | 32,768 words, 1,179,648 bits |
| RAM | `store_table` | 16 | 8,192 words, 294,912 bits |
| Register array | `sector_store` queues and pipeline | 240 | 896 words, 16,320 bits |
| Register array | `seed_buffer` (`queue_count`, `entry_class`) | 64 | 144 words, 288 bits |
| Register array | `frame_check` (`buffer`) | 32 | 128 words, 6,144 bits |
| Register array | `search_lane` (`slot`) | 24 | 96 words, 2,784 bits |
| Register array | `counter_bank` (`pending`) | 1 | 64 words, 384 bits |
| Register array | `engine_control` (`increment`, `increment_next`) | 2 | 18 words, 108 bits |

No `tdp_ram` is instantiated in `coinc_core`.

## Results

Each run took 125 to 190 s of wall time with ten runs side by side on 15 cores. The whole campaign took 440 s, the second pass about 170 s and the repeated `split` set 256 s.

| Run | Flips | Result |
|---|---|---|
| smoke, copy 0, 1 and 2 inverted at mid-traffic | 11,314 bits each | pass, 31 checks |
| peak_short, copy 0, 1 and 2 inverted at mid-traffic | 11,314 bits each | pass, 31 checks |
| smoke, one random bit of each register, copy 0, 1 and 2 | 1,335 each | pass, 31 checks |
| smoke, copies 0 and 1 of `engine.control.time_reg` (negative) | 106 | fails as it must, 9 checks |
| smoke, one bit in every word of every array | 60,738 | fail, 14 checks |
| peak_short, one bit in every word of every array | 60,738 | fail, 15 checks |
| smoke, one bit a microsecond in random words | 100 | fail, `CLUSTERS_REJECTED` |
| smoke, `store_bin_ram` alone | 32,768 | pass, `ECC_CORRECTED` 33,814 |
| smoke, `store_table` alone | 8,192 | pass, `ECC_CORRECTED` 8,496 |
| smoke, seed memories alone | 8,192 | pass, `ECC_CORRECTED` 12 |
| smoke, counter memory alone | 512 | pass, `ECC_CORRECTED` 60 |
| smoke, sector FIFOs, pair FIFO, rx FIFO alone | 8,192, 512, 512 | data pass, `ECC_CORRECTED` stays 0 |

The negative run inverted the time base in two copies at 251.8 us, and the checks reported it:

```
FAIL counter PAIRS_PROMPT as expected
FAIL LATE_SINGLES is 0 in every sector (total 419)
FAIL list-mode stream holds one run (2)
```

Every triplicated register survived an upset of a whole copy and of single bits, and the bin stores, correction tables, seed memories and counter memory corrected every flip that was read.

## Findings

The following single-bit upsets were not masked.

| Array | What broke |
|---|---|
| `engine.control.increment`, `increment_next` (9 x 6, plain flip-flops) | totals wrong, `SEED_DROPS` 34, `PAIR_FIFO_DROPS` 40, `ECC_UNCORRECTABLE` 40, pair counters |
| `engine.control.sector_counters.pending` (64 x 6, plain flip-flops) | `SINGLES_ACCEPTED`, `OVERFLOW_DROPS`, `ENERGY_REJECTS` and `LATE_SINGLES` (247) wrong |
| `engine.gen_sector[i].buffer.gen_queue[i].entry_class` (2 x 2) | `SEED_DROPS` 1 and a drop in the status words |
| `engine.gen_sector[i].store.s2_raw`, `s2_syndrome` and the other `s2_` arrays | `ECC_UNCORRECTABLE` 1 with every pair correct |
| `network.framer.buffer.memory` (512 x 64, `sdp_ram`) | list-mode words sent with a correctable error, not counted in `ECC_CORRECTED` |

The `framer` failure is an example of the last row:

```
269.490 us: word e43ff1ef5b7580e2 sectors 7-15 ... prompt slice field 1250 ecc=corrected is corrected
```

The first three are control state held in unprotected flip-flop arrays. The `s2_` pipeline holds a stored word and its syndrome in separate registers, so an upset in either one is decoded as a double error. The framer buffer forwards pair words without decoding them.

## Not covered

- The sector FIFO, pair FIFO and rx FIFO runs passed, but `ECC_CORRECTED` did not rise, so the flipped words were overwritten before they were read. These runs show no failure, and they do not show correction either. A run that flips words between write and read is still needed.
- The rate run hit 100 random words in about 100 us, so most arrays received no upset in it.
- The checks are the case checks of `smoke` and `peak_short` plus the ECC counters. An upset in a register that those cases never use (the SDRAM path, for example) is masked only in the sense that nothing observable broke.
- Every flip lands between two clock edges of the simulation, never on a clock edge or within a set-up window.
