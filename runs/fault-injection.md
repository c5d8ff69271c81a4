# Fault injection on the top-level testbench

The campaign of `tb/faults` was rerun on commit `094c649`, once as committed and once with the fixes below in `rtl/engine` and `rtl/net`, which are not yet committed. Both testbenches were built from copies of the tree, so edits being made elsewhere at the time did not enter either build. The commands were:

```
make -C tb/faults BUILD=<build>/before RTL_DIR=<copy of 094c649>/rtl
make -C tb/faults BUILD=<build>/after RTL_DIR=<copy with the fixes>/rtl
tb/faults/campaign.py memories split --binary <build>/before/coinc_faults_tb --jobs 12
tb/faults/campaign.py registers negative memories split --binary <build>/after/coinc_faults_tb --jobs 12
```

To name the array behind a failure, single arrays were then run alone on `peak_short` with `--fault-mode ram --fault-only <path> --fault-no-ecc-rise` (for example `store.s2_`, `store.queue_slice`, `store.port_`).

## Targets

| Class | Before | After |
|---|---|---|
| `tmr_reg` | 1,289 registers, 9,203 bits a copy | 1,386 registers, 9,791 bits a copy |
| `cdc_sync_bits` | 235 registers, 1,498 bits a copy | same |
| `tmr_reset_sync` | 7 registers, 21 bits a copy | same |
| Memory arrays and register arrays | 385 arrays, 60,498 words | 350 arrays, 60,288 words |

The arrays that left the target list are `engine_control` (`increment`, `increment_next`), `counter_bank` (`pending`) and the `s2_lines` and `s2_bad_lines` arrays of `sector_store`, which are now triplicated or combinational.

## Results

| Run | Before | After |
|---|---|---|
| smoke and peak_short, copy 0, 1 or 2 inverted (6 runs) | not run | pass, 11,310 bits each |
| smoke, one random bit of each register in copy 0, 1 or 2 (3 runs) | not run | pass, 1,628 bits each |
| smoke, two copies of `engine.control.time_reg` (negative) | not run | fails as it must, 9 checks |
| smoke, one bit in every word of every array | fail, 14 checks | pass, `ECC_CORRECTED` 41,814 |
| peak_short, one bit in every word of every array | fail, 15 checks | fail, 10 checks |
| smoke, one bit a microsecond | fail, `OVERFLOW_DROPS` | pass |
| smoke, `sdp_ram` alone | fail, list-mode word not clean | pass, `ECC_CORRECTED` 68 |
| smoke, `store_bin_ram`, `store_table`, `frame_check`, `search_lane` alone | pass | pass |
| smoke, `sector_store` alone | fail, `ECC_UNCORRECTABLE` 3 | pass |
| smoke, `counter_bank` alone | fail, 5 checks | no array left, fails on 0 flips |
| smoke, `engine_control` alone | fail, 8 checks | no array left, fails on 0 flips |
| smoke, `seed_buffer` alone | no array found, fails on 0 flips | no array found, fails on 0 flips |

The split runs of `counter_bank`, `engine_control` and `seed_buffer` now fail only because the module holds no array that the scanner opens, and a run without flips must fail. These three should be taken out of the `split` set, since their state is covered by the register runs. `python3 tb/run_case.py ci --no-build`, on a core testbench built from the same copy with the fixes, passed (9 passed, 0 failed).

```
campaign: smoke ram every word: passed (33 passed, 0 failed), as expected, 79 s
campaign: smoke ram sector_store: passed (32 passed, 0 failed), as expected, 114 s
campaign: peak_short ram every word: failed (23 passed, 10 failed), UNEXPECTED, 70 s
```

## Findings

| Array | Before | After |
|---|---|---|
| `engine.control.increment`, `increment_next` | totals wrong, `SEED_DROPS` 34, `PAIR_FIFO_DROPS` 40 | masked, `tmr_reg` |
| `engine.control.sector_counters.pending` | `LATE_SINGLES` 247, four sector counters wrong | masked, `tmr_reg` |
| `seed_buffer` entry classes | array gone, classes now held in `class0` and `class1` (not a target) | triplicated, covered by the register runs |
| `sector_store` `s2_` search registers | `ECC_UNCORRECTABLE` 1 to 6, one pair missing and one extra at peak_short | masked |
| `network.framer.buffer.memory` | words sent with a correctable error, not counted | corrected as sent, still not counted |
| `sector_store` `queue_slice`, `queue_bin`, `queue_negative` | fail at peak_short | fail at peak_short, open |
| `sector_store` `port_raw`, `port_lines`, `port_bad_lines` | pass on smoke, not run alone on peak_short | `ECC_UNCORRECTABLE` 3 at peak_short, open |
| `frame_check` `buffer` (link side) | fail at peak_short | fail at peak_short, open |

The earlier record only ran single arrays on `smoke`, where the booking queue, the port-A capture and the frame buffer rarely hold a live word. On `peak_short` they fail with the committed RTL as well, so they are not caused by the fixes.

## Causes and fixes

The engine totals were counted from two stages of plain registers, and a counter bank held 64 pending event counts in plain registers. An upset in either changed a total for good. Both are now `tmr_reg` cells with the same next state.

The seed buffer no longer has an entry class array, but the class of each link-lane head was a plain register that is read when the head is chosen. An upset there drops a seed as stale, so both classes of each search lane are now one `tmr_reg`.

The search stage of the bin store registered 29 data bits beside the decode lines and the uncorrectable lines of the same word. One upset in the lines made a clean slot uncorrectable, and one in the data left a wrong bit that no line pointed at. The stage now registers the whole 36-bit codeword and decodes it after the register, so one upset there is one correctable bit. The syndrome cell moves behind the register and 21 flip-flops a slot are saved.

The list-mode buffer sent its words without decoding them. The framer now registers the read word, corrects it with the (64, 56) syndrome and registers it again. The transmitter loads a word at least seven cycles after it moved the index, so the two stages cost no time. `ECC_CORRECTED` is an engine counter, and a count from `sys_clk` needs a port on `list_framer` and `register_protocol`, so the count is listed under the open points of `doc/interface.rst`.

## Cost

The figures come from `synth_ecp5 -nowidelut` of each module alone, before and after (the seed buffer with one search lane), and for the store from `flow/ooc/sector_store.sh` with seed 1. A logic cell is a LUT4 or half a CCU2C.

| Fix | Instances | LUT4 | Flip-flops | Whole image |
|---|---|---|---|---|
| `pending` in `counter_bank` | 1 | +720 | +768 | +720 LUT4, +768 FF |
| `increment` in `engine_control` | 1 | +191, CCU2C -39 | +197 | +113 logic cells, +197 FF |
| Head classes in `seed_buffer` | 24 search lanes | +5 | +8 | +120 LUT4, +192 FF |
| Search stage of `sector_store` | 16 | +18 | -84 | +288 LUT4, -1,344 FF |
| Correction in `list_framer` | 1 | +161 | +128 | +161 LUT4, +128 FF |
| Total | | | | about +1,400 logic cells, -59 FF |

The pending counts are the expensive part, because each of 384 bits needs its voter as a kept LUT4 and its adder can no longer be merged into the flip-flop's input logic. The store run after the change reached 110.0 MHz (111.8 MHz before) on its 120 MHz target, with the critical path still in the booking write data.

```
ooc: clk            110.0 MHz (target 120.0) MISSED
ooc: TRELLIS_COMB 2474
ooc: TRELLIS_FF   1576
```

`flow/ooc/net_top.sh` with seed 1 and the corrected framer gave `sys_clk` 137.5 MHz on its 165 MHz target, with the critical path in the transmitter state and not in the framer. It was not run before the change.

## Open and not covered

- The search output now has the syndrome cell (three LUT levels) between its register and the matchers. The out-of-context run does not time the store outputs, and the change was not timed in the whole image.
- The booking queue keeps the slice, bin and sign of each waiting single in plain LUT RAM. An upset there books a single late or in the wrong bin. A check on read would sit in the late test, which is already on the store's critical path, and three copies cost about 120 LUT4 a store (about 1,900 in all), so this is not fixed.
- The port-A capture registers the word beside its lines, like the search stage did. One upset can report a clean slot as uncorrectable, or drop a slot in the sweep. Decoding behind the register puts three LUT levels on the booking path, which is the store's critical path, so this is not fixed.
- The link-side frame buffer holds singles before they are encoded, and upsets in it change singles at peak_short. This belongs to the link side and was not changed here.
- The head entries of the seed buffer are of type `seed_t` and are not opened by `public_state.py`, so they were never flipped. They hold decoded seeds without a code.
- Pulse registers that are not arrays (for example `sector_events` in `engine_control`) are not targets. An upset there changes one count by one.
- Every flip lands between two clock edges, never on an edge or within a set-up window. The peak-rate model run and the full-length cases were not repeated.

## Rerun after the second and third area rounds

The campaign was run again on the RTL of commit a2f8ad7 (the documents of d2c94a0 change nothing in it), with the sets that exist now:

```
python3 tb/faults/campaign.py registers negative marks memories split --jobs 4
```

It took 14 minutes of wall time. 23 of 25 runs ended as expected.

| Set | Runs | Result |
|---|---|---|
| registers (every copy 0, 1 or 2 inverted in smoke and peak_short, random bits) | 9 | all pass |
| negative (two copies of `time_reg`) | 1 | fails, as it must |
| marks (every held mark record upset at calibration and at a later mark, two seeds each) | 4 | all pass |
| memories | 3 | smoke and the 1 per us run pass, `peak_short ram every word` fails 10 checks |
| split (one memory module at a time, smoke) | 8 | 7 pass, `smoke ram cdc_fifo` fails |

The seed fronts and heads detect but do not correct, so the memory runs leave them out and `tests/tb/test_seed_upsets.py` judges them by its own rule (each upset costs at most its own counted seed). That test was run on its own change, not on this commit.

`smoke ram cdc_fifo` fails because the sector FIFOs correct their words but `ECC_CORRECTED` does not count those corrections (`ECC_CORRECTED rose to 0`). The pairs are unchanged. `peak_short ram every word` fails as it did before these rounds. The remaining exposures are plain data held for a few cycles: the store's booking queue (LUT RAM), the link frame byte buffers (LUT RAM), the store pipeline's shift registers and booking registers, the search lanes' answer, spare and entry registers, and stages 1 to 3 of the mark check.

After the link changes of commit 1fc7339 (frames held until the join, parity on held latency requests), the register, negative and mark sets were run again (`python3 tb/faults/campaign.py registers negative marks --jobs 4`, 6 minutes): 14 of 14 ended as expected. The memory and split sets were not rerun on that commit.

After the fourth area round and the link timing change (commit 2b29047), the register, negative and mark sets were run again (`python3 tb/faults/campaign.py --jobs 3 registers negative marks`, 6 minutes): 14 of 14 ended as expected. The memory and split sets were not rerun on that commit.

After the change of the search lanes and seed buffers (commit 9519f51), every set was run again through pytest (`python3 -m pytest -q tests/tb/test_faults.py tests/tb/test_seed_upsets.py`, about 10 minutes). The register, negative and mark sets and both seed upset cases passed. The memory and split sets ended as before: `peak_short ram every word` fails 10 checks, as many as before (six of them event counters), and `smoke ram cdc_fifo` fails on `ECC_CORRECTED rose to 0`.

Commit 8c37d59 counts the sector FIFO corrections. `python3 tb/faults/campaign.py split registers` then ended 16 of 17 runs as expected, and `smoke ram cdc_fifo` still fails on `ECC_CORRECTED rose to 0`. The run flips every word of the 16 sector FIFO arrays at one instant, while a word stays in an array only for the 2 to 3 engine cycles of the pointer crossing before it moves to the output stages, and in the light smoke traffic no word waits there at the default instant. Of six other instants on smoke, one (0.83) found a word and passed. On `peak_short`, `--fault-only cdc_fifo` at 0.25, 0.5 and 0.75 passed with `ECC_CORRECTED` 6, 2 and 3 and `ECC_UNCORRECTABLE` 0. The smoke run stays in the set as a listed miss.

The rate counters (commit aab3a95) add 16 memory arrays and 18 triplicated registers to the targets, and `rate_counter` joins the split set. Run one at a time with the campaign's own settings and `JOBS=3`: `smoke ram rate_counter` flipped one bit in each of the 8,192 counter words and passed with `ECC_CORRECTED` 8,192 and `ECC_UNCORRECTABLE` 0, and `peak_short` with the same upset, while singles were counted, gave the same figures and passed. `smoke ram every word` and `smoke copy1 inverted` passed with the counters in the image. The other register, memory, split and mark runs were not rerun, and the testbench does not compare the counts themselves.

## Frame buffer codewords, voted mark check, counter read address, LIST_ECC

Commit c5d9354 changes the link side, the engine's register request and the list-mode buffer, and the fault-injection testbench was rebuilt from it. The base figures come from a testbench built from b685dd4. The commands were:

```
tb/faults/campaign.py memories --binary <build of b685dd4>/coinc_faults_tb --jobs 3
tb/faults/campaign.py --jobs 3 --no-build
```

The base testbench was also run on `peak_short` with `--fault-only frame_check --fault-no-ecc-rise`. On c5d9354, single arrays were then run alone on `peak_short` in `ram` mode with `--fault-only` (the memory modules, then `store.bin_fields`, `store.entry_fields`, `store.port_fixed` and `store.s2_epoch_side`), with `--fault-no-ecc-rise` for the arrays without ECC.

### Causes and fixes

The frame buffer of a sector held the bytes of each single without a code until the sector join encoded them, so an upset there changed a single. At `peak_short` this was the largest exposure. Upset alone on the base, the frame buffers failed the same ten checks as the run of every array: `SINGLES_ACCEPTED` wrong in 15 sectors, 20 late singles, 1,036 seed drops and 79 pairs missing. The buffer now holds each single as a (56, 48) codeword. The check bits are summed over the bytes as they arrive and written with the last byte, bit 0 carries the lane, and the sector join writes the codeword into the FIFO unchanged. An upset of the buffer or of the running sum is one wrong bit of one codeword, which the single corrector repairs and counts in `ECC_CORRECTED`. The harness used to flip the six byte arrays of a single separately, up to six bits in one single, and now flips one bit of each 56-bit word.

The stages of the shared mark check, its result stage, its sync requests, the delayed pass compare of the side and the lane of a waiting `LANE_ERRORS` read were plain registers. An upset could calibrate a wrong `L`, pass a mark on another lane, leave a lane waiting for an answer that never came, or answer a read with another lane's count. They are `tmr_reg` cells now, so the register sets inverted them with every other copy. The engine's request address waited through a counter read in a plain register. It now has a parity bit, and an access whose address fails it is answered BUSY. `tb_engine_host` upsets each of its 16 bits during a counter read, and all 16 were answered BUSY.

The list-mode buffer corrected its words but nothing counted them. `list_framer` now counts every word once, in the cycle after the transmitter loads it, into `LIST_ECC` (0x0108), a `sys` register with the corrected words in bits 15:0 and the uncorrectable ones in bits 31:16. The testbench reads it after every case and wants 0 without upsets and no uncorrectable word with them. The upset runs pass when `ECC_CORRECTED` or the corrected field of `LIST_ECC` rose.

`smoke ram cdc_fifo` flipped the FIFO arrays at a fixed instant, when no word waited in them. With `--fault-waiting` the testbench reads the Gray pointers of the 16 FIFOs every nanosecond from the upset instant on and flips at the first instant at which a word sits between its write and its fetch. On `smoke` that came 276 ns later:

```
[  120.000 us] watching the fill of 16 crossing FIFO arrays
[  252.366 us] 1 words wait in 1 crossing FIFO arrays
[  252.366 us] flipped one bit in each of 8192 memory words
PASS the upsets met 1 words waiting in crossing FIFO arrays
[ 1094.266 us] ECC_CORRECTED 1, ECC_UNCORRECTABLE 0, LIST_ECC 0 corrected and 0 uncorrectable
```

### Results

The full campaign took 17 minutes, and 26 of 27 runs ended as expected. Base entries outside the memory set come from the earlier records.

| Run | b685dd4 | c5d9354 |
|---|---|---|
| registers (copy 0, 1 or 2 inverted, random bits), 9 runs | pass at 9519f51 | pass, 1,185 registers, 6,744 bits a copy |
| negative, two copies of `time_reg` | fails as it must | fails as it must, 11 checks |
| marks, 4 runs | pass at 9519f51 | pass |
| smoke, one bit in every word of every array | pass, `ECC_CORRECTED` 41,814 | pass, `ECC_CORRECTED` 41,812, `LIST_ECC` 7 corrected |
| peak_short, one bit in every word of every array | fail, 10 checks | fail, 2 checks |
| smoke, one bit a microsecond | pass | pass, `ECC_CORRECTED` 82 |
| peak_short, frame buffers alone | fail, the same 10 checks (1,568 words) | pass, `ECC_CORRECTED` 41 (256 words) |
| smoke, `cdc_fifo` alone | fail, no word waited | pass, `ECC_CORRECTED` 1 |
| smoke, `list_framer` alone | not run, nothing counted | pass, `LIST_ECC` 7 corrected |
| smoke, the other 7 modules alone | pass | pass |

The base `peak_short` run failed these checks:

```
FAIL counter SINGLES_ACCEPTED as expected
FAIL counter ENERGY_REJECTS as expected
FAIL counter LATE_SINGLES as expected
FAIL counter SEED_DROPS as expected
FAIL counter PAIRS_PROMPT as expected
FAIL counter PAIRS_DELAYED as expected
FAIL LATE_SINGLES is 0 in every sector (total 24)
FAIL SEED_DROPS is 0 (807)
FAIL run: 100 slices agree, 46 differ (233 pairs matched, 63 missing, 5 extra)
FAIL status words follow every time mark with zero drops
```

On c5d9354 it fails two:

```
FAIL counter PAIRS_DELAYED as expected
    PAIRS_DELAYED[0] is 123, expected 124
FAIL run: 145 slices agree, 1 differ (295 pairs matched, 1 missing, 0 extra)
    missing x1 be3769df34e6c37e sectors 6-14 crystals 423-249 doi 5-1 dt -51 delayed slice field 894
```

The same delayed pair goes missing when only `store.s2_epoch_side` is upset (the epoch and side of the bin store's search stage, plain registers), so the miss lies in the bin store. The `peak_short` runs of `sector_store` alone (the same pair missing and one extra), and of `store.bin_fields`, `store.entry_fields`, `store.port_fixed`, `search_lane`, `store_bin_ram` (`ECC_CORRECTED` 34,065), `store_table` (9,555), `sdp_ram` (246), `cdc_fifo` (2), `tmr_lutram` and `list_framer` (`LIST_ECC` 117) alone passed apart from `sector_store`. These runs flip other random bits than the run of every array, so a pass says that those bits were masked, not that every bit is.

### Cost

The figures come from `synth_ecp5 -nowidelut` of each module alone at b685dd4 and at c5d9354.

| Change | Instances | LUT4 | Flip-flops | Other |
|---|---|---|---|---|
| Frame buffer codewords in `frame_check` | 16 | +94 | +16 | +2 TRELLIS_DPR16X4 |
| Encoder removed from `sector_join` | 16 | -48 | 0 | |
| Voted stages in `mark_check` | 2 | +382 | +412 | |
| Voted read lane in `error_counts` | 2 | +5 | +10 | |
| `LIST_ECC` in `list_framer` | 1 | +84 | +106 | +20 CCU2C |
| Sum of the modules | | about +1,600 | about +1,200 | +32 TRELLIS_DPR16X4, +20 CCU2C |

`make synth pack fit-test` at c5d9354 passed (21 fit tests) and the TMR netlist check found 1,185 groups with 6,744 bits, none failing. Against the CI run of 4bff78a, whose RTL is that of the base:

| Packer figure | 4bff78a (CI) | c5d9354 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 72,183 | 74,029 (88.5 %) |
| LUT positions (Total LUT4s) | 68,892 | 70,722 (84.6 %) |
| Flip-flops | 49,647 | 50,858 (60.8 %) |
| TRELLIS_RAMW | | 704 |
| DP16KD | 199 | 199 |

### Out-of-context timing

`flow/ooc/link_side.sh` (seed 1) was run on the tree of b685dd4 and on c5d9354 side by side. Both miss the 133 MHz target of the flow and the 100 MHz word clock, and the worst word path of both is the mark check's stage-1 sum (10.66 ns before, 10.52 ns after), not the frame buffer's check sum or the new voters.

| Figure | b685dd4 | c5d9354 |
|---|---|---|
| word_clk | 93.8 MHz | 95.1 MHz |
| engine_clk | 102.7 MHz | 100.3 MHz |
| TRELLIS_COMB | 11,063 | 11,946 |
| TRELLIS_FF | 6,660 | 7,212 |
| TRELLIS_RAMW | 144 | 160 |

```
ooc: engine_clk     100.3 MHz (target 133.0) MISSED
ooc: word_clk        95.1 MHz (target 133.0) MISSED
```

### Open and not covered

- `peak_short ram every word` still fails in `store.s2_epoch_side`. The bin store's booking queue and booking registers, the port-A capture and the search lanes' answer, spare and entry registers were not changed here, and their exposure from the earlier records stands.
- The address parity of the engine covers the counter read and the decode cycle. The engine's plain request data outside the correction-table write and the answer registers of the counter bank (`write_value` while it is answered) are not covered.
- The running check sum of the frame buffer is a packed register and not a harness target, and neither are the plain registers of the pipelines. To show the sum's upsets corrected, a copy of c5d9354 declared it as an array of two words, so the harness opened it, and `peak_short` with `--fault-only check_sum` at 0.25, 0.5 and 0.75 of the traffic (one bit in each of the 32 sums) passed with `ECC_CORRECTED` 22, 16 and 16 and every pair matched. The committed tree keeps the packed form, so the campaign does not repeat this.
- `smoke ram frame_check` meets no live frame buffer word at its instant and runs with `--fault-no-ecc-rise`. The frame buffers are shown correcting by `peak_short ram frame_check`.
- The link side was timed out of context on seed 1 only, and neither the engine control nor the list framer was timed. The image was not placed and routed with these changes.
- `tests/tb/test_seed_upsets.py` passed both cases at c5d9354 by its own rule (6 and 28 seeds counted in `ECC_UNCORRECTABLE` on `smoke` and `peak_short`, each costing at most its own pairs).

## Store runs on the pseudo-dual-port stores

The memory runs that reach the bin stores were repeated on the RTL of 43497dd (pseudo-dual-port stores and the booking parity), two at a time, through the campaign's own entries (`tb/faults/campaign.py`, selected from its split and memory sets):

```
campaign:   smoke ram sdp_ram                  ok      56 s
campaign:   smoke ram store_bin_ram            ok      61 s
campaign:   smoke ram store_table              ok      54 s
campaign:   smoke ram sector_store             ok      65 s
campaign:   smoke ram every word               ok      60 s
campaign:   peak_short ram every word          FAIL      67 s
```

`smoke ram store_bin_ram` flipped one bit in each of the 32,768 bin-store words (16 stores, four blocks of 512), and `ECC_CORRECTED` rose to 33,830 with `ECC_UNCORRECTABLE` 0 (run on 61fc507, the same four runs before the booking parity, passed as well). `peak_short ram every word` fails the same 10 checks as before (`LATE_SINGLES` 21, `SEED_DROPS` 968, six event counters, 74 of 296 pairs missing, the status words), with `ECC_UNCORRECTABLE` 0.

The campaign's array finder (`tb/faults/public_state.py`) opens only arrays declared as `logic`, `reg` or `bit`, so the store's booking queue, an array of a packed struct type, is not upset by any of these runs. The store bench `tests/rtl/tb_sector_store.sv` upsets it and the booking registers directly instead. The register, negative, mark and seed upset sets were not rerun.


## Store runs after the missed-visit and clash fixes

The store runs were repeated on the RTL of be6e110 (the paid sweep visit, planned in the voted phase register, and the voted clash mark of every bin-store read), three at a time through the campaign's own entries, and `smoke ram every word` and `peak_short ram every word` were also run on an export of 1e1694f, the commit before the change, in the build folder:

```
campaign:   smoke ram store_bin_ram            ok      29 s
campaign:   smoke ram store_table              ok      27 s
campaign:   smoke ram sector_store             ok      26 s
campaign:   smoke ram every word               FAIL      37 s
campaign:   peak_short ram every word          FAIL      38 s
```

| Run | 1e1694f | be6e110 |
|---|---|---|
| smoke ram store_bin_ram | not run | pass, `ECC_CORRECTED` 33,833, `ECC_UNCORRECTABLE` 0 |
| smoke ram store_table | not run | pass, `ECC_CORRECTED` 8,482 |
| smoke ram sector_store | not run | pass (40 checks) |
| smoke ram every word | fail, 2 checks: rate counters (2 differ), `ECC_UNCORRECTABLE` 64 | fail, 1 check: rate counters (2 differ), `ECC_UNCORRECTABLE` 0 |
| peak_short ram every word | fail, 3 checks: rate counters (12 differ), 2 pairs missing and 2 extra, `ECC_UNCORRECTABLE` 64 | fail, 2 checks: rate counters (12 differ), 2 pairs missing and 2 extra, `ECC_UNCORRECTABLE` 0 |

The earlier forms of the change (bf1a6f8 and 3d855ec) gave the same figures in all five runs. `ECC_CORRECTED` was the same on both commits (50,009 on `smoke`, 49,787 on `peak_short`), so the 64 uncorrectable events at 1e1694f came from reads whose words were not counted after the change. The only change that drops counted reads is the clash mark, so they were most likely reads that met a write to their word. Which read it was was not traced.

The rate counter check (`tb/core/rates.cpp`, added in 50e28e5) is newer than the earlier memory runs, and it fails on both commits with the same counts. The two wrong pairs on `peak_short` differ from the model only in one crystal bit each (212 to 150 and 246 to 502), which is an upset of plain data held in a pipeline (known issues), and the rate counters that differ fit the same cause. The register, negative, mark, split and seed upset sets were not rerun.

## Triplicated pass-through fields of the store

The store's correction pipeline shifted the fields that only pass through (energy code, depth, crystal and lane for five cycles, then the bin and fine time for two) in plain register arrays, and the queue took its parity bit over them at stage 5. The upset testbench flips these arrays like memory words, and a flipped bit went into the queue under a good parity bit. Both every-word runs failed on it at dcd3d08. On `peak_short` the two wrong pairs differ from the model in one crystal bit each, and the rate counters of exactly those crystals differ:

```
missing x1 4736bdb976610394 sectors 6-13 crystals 246-459 doi 5-4 dt -62 prompt slice field 916
extra   x1 e536fdb976610394 sectors 6-13 crystals 502-459 doi 5-4 dt -62 prompt slice field 916
sector 6 crystal 246 holds 0x00000000 (clean), expected 0x00000001
sector 6 crystal 502 holds 0x00000001 (clean), expected 0x00000000
```

The rate counters count the crystal of each seed that the store hands out, so their differences came from the store and not from the counters' own registers.

### Fix

`tmr_delay` (`rtl/lib`) holds a word in three delay chains without feedback and votes the last stage. The entry fields (19 bits, 5 stages) and the bin fields (20 bits, 2 stages) use it, and so do the epochs and lower-bin parity of a search read (7 bits, 2 stages), the array that an earlier run traced a missing delayed pair to. Plain flags of the store whose upset makes a wrong valid word were then made `tmr_reg` cells loaded every cycle: the search read flags (5 bits), the six stage valid bits with the table and energy tests of stage 3 (8 bits), the seed flag and the two merge sides. The specification ("Control state and upsets") lists what is still plain.

The fault testbench did not read `tb/core/probes.vlt`, so the stall watch of the core testbench found no `sector_join` ports and failed `peak_short` on its own. `tb/faults/Makefile` now reads it, and the before runs below were made with that build.

### Runs

The upset runs, the synthesis and the out-of-context runs were made on the RTL of 055a1bd, and the unit tests on b676e8b, which adds the flag upsets to the store bench and changes no RTL. The before figures come from an export of dcd3d08 built with the same fault Makefile. Each upset run was started on its own through the campaign's entry for it (`campaign.run_one` with the flags of `campaign.case_flags`), at most two at once.

```
make -C tb/faults BUILD=<build>/main RTL_DIR=<export of dcd3d08>/rtl JOBS=2
make -C tb/faults JOBS=1
python3 -m pytest -q tests/rtl/test_store_units.py
python3 -m pytest -q tests/rtl/test_engine_units.py
make unit-test
python3 tb/run_case.py ci
python3 flow/synth_units.py --jobs 2 --output build/synth/coinc_top.json $(make -s print-rtl)
python3 scripts/check_tmr.py build/synth/coinc_top.json
make pack fit-test tool-test
OOC_BUILD=<build>/ooc SEED=1 flow/ooc/sector_store.sh         # and SEED=2
```

The synthesis command is the recipe of `make synth` with two jobs, after which `make synth` reports nothing to do.

| Run | dcd3d08 | 055a1bd |
|---|---|---|
| smoke ram every word | fail, 1 of 45 checks: rate counters (2 differ) | pass, 45 checks |
| peak_short ram every word | fail, 2 of 46 checks: rate counters (12 differ), 2 pairs missing and 2 extra | pass, 46 checks |
| smoke and peak_short, copy 0, 1 or 2 inverted (6 runs) | pass, 8,026 bits each | pass, 10,666 bits each |
| smoke, one random bit of each register in copy 0, 1 or 2 (3 runs) | pass, 1,372 bits each | pass, 1,484 bits each |
| smoke, two copies of `time_reg` (negative) | fails as it must, 13 checks | fails as it must, 13 checks |
| smoke ram 1 per us, peak_short ram frame_check | not run | pass |
| split set, 10 runs | not run | pass |
| upset_mark, seeds 1 and 2 | not run | pass |
| upset_calibration, seeds 1 and 2 | seed 1 fails 2 checks, seed 2 not run | fail, 2 checks each |

`python3 tb/faults/campaign.py --jobs 4 --no-build` then ran every set on the same binary, and 26 of 28 runs ended as expected. Both `upset_calibration` runs fail the `RATE_COUNT` read checks of the core testbench, which want at least one counted crystal, and the case carries no singles. Seed 1 fails the same way on dcd3d08, so the failure comes from the check and not from the upsets:

```
PASS 8192 rate counters in the memories agree with the model (0 differ, 0 expected not zero, 0 words corrected on the read)
FAIL RATE_COUNT of 16 crystals agrees with the model (0 counted, 16 uncounted)
FAIL a repeated RATE_COUNT read returns the same value for 0 crystals
PASS every sector joined at the end (SECTOR_JOINED 0xffff)
```

| Target | dcd3d08 | 055a1bd |
|---|---|---|
| Triplicated registers and chains | 1,372, 8,026 bits a copy | 1,484, 10,666 bits a copy |
| Memory and register arrays | 286, 62,784 words | 238, 62,640 words |
| `ECC_CORRECTED`, smoke and peak_short every word | 50,009 and 49,784 | 50,015 and 49,792 |

The 48 `tmr_delay` cells are found as triplicated registers (2,384 bits a copy), so the copy runs invert every chain and the random runs flip one bit in each. The arrays of the store that remain targets are the four corrected read words of each store (`port_fixed`).

```
[  214.930 us] flipped one bit in each of 62640 memory words
PASS 8192 rate counters in the memories agree with the model (0 differ, 1237 expected not zero, 0 words corrected on the read)
PASS run: 146 slices agree, 0 differ (297 pairs matched, 0 missing, 0 extra)
43 passed, 0 failed
```

The store bench inverts every stage of one chain of the entry and bin delays while they hold three singles, and one chain of the search delay between a search read and its answer, for each chain in turn. Every seed and every booked slot must be unchanged and nothing counted. Its planted fault `delay_voter_reads_chain0_twice` (the voter reads chain 0 in place of chain 2) fails 6 checks, and the TMR netlist case `delay_chain0_twice` fails on the same voter. The bench also inverts copy 1 of the stage, seed, merge side and search registers of an idle store with a search read in flight, and with `tmr_reg` reading copy 1 past its voter (planted fault `flag_register_reads_copy1`) that gives 5 seeds and 4 bookings from nothing.

| Command | Result |
|---|---|
| `python3 -m pytest -q tests/rtl/test_store_units.py` | 13 passed, the bench and 12 planted faults caught |
| `python3 -m pytest -q tests/rtl/test_engine_units.py` | 22 passed, the rate counter bench and its three planted faults among them |
| `make unit-test` | 100 passed |
| `python3 tb/run_case.py ci` | 23 passed, 0 failed |
| `make tool-test` | passed, TMR cases 6 of 6 as expected |
| `python3 -m pytest -q tests/tb/test_seed_upsets.py` | 2 passed |

### Cost

| Figure (whole image, synthesis) | dcd3d08 | 055a1bd |
|---|---|---|
| LUT4 | 63,976 | 64,960 (+984) |
| CCU2C | 4,757 | 4,757 |
| TRELLIS_FF | 59,442 | 64,930 (+5,488) |
| One `sector_store` unit, LUT4 and FF | 1,013 and 739 | 1,077 and 1,082 |
| `check_tmr.py` | 1,372 groups, 8,026 bits, 0 failing | 1,484 groups, 10,666 bits, 0 failing |

A store gains 343 flip-flops and 64 LUT4, about one voter a bit of the delay lines' outputs and of the new `tmr_reg` cells. The flip-flops are 2 x 19 x 5 and 2 x 20 x 2 for the entry and bin delays, 28 for the search delay and 32 for the voted flags. The other 13 come from registers that synthesis had merged with equal ones before, mostly energy bits shared by the entry fields and stages 1 and 2, which a kept chain or copy no longer shares.

`make pack fit-test` passed (50 tests and the known hold case marked as expected to fail). nextpnr packed the image of 055a1bd into 82,285 of 83,640 logic cells (98 %) and 64,930 flip-flops (77 %), against 81,301 (97 %) and 59,442 (71 %) for dcd3d08, packed the same way.

| Out of context, `flow/ooc/sector_store.sh` | dcd3d08 | 055a1bd |
|---|---|---|
| clk, seed 1 | 109.1 MHz | 108.1 MHz |
| clk, seed 2 | 107.4 MHz | 113.1 MHz |
| TRELLIS_COMB | 1,367 | 1,423 |
| TRELLIS_FF | 739 | 1,082 |

On all four out-of-context runs the critical path is the block RAM output through the syndrome into the read register (`port_fixed`), which the change does not touch, and the 120 MHz target is still missed.

```
Warning: Max frequency for clock 'clk': 108.10 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  4.26  4.26 Source gen_block[3].block.memory.DOB17
Info:      setup  0.00  9.25 Source port_fixed[3]_TRELLIS_FF_Q_11.DI
```

### Open and not covered

- The computed fields of the store's correction pipeline (coarse time, energy, distance, fine sum and carry, quotient, about 150 bits) and the corrected read words (`port_fixed`, 144 bits) are still plain. An upset there changes one single or one search answer. The read words are flipped by the every-word runs at one instant, the computed fields by no run. Voting the computed fields would cost about 150 LUT4 and 300 flip-flops a store, 2,400 LUT4 in all, which the 1,355 logic cells left in the packed image cannot hold. The read words sit on the store's critical path, and a voter for each of their 144 bits costs as much again.
- The rate counters were not changed. Their counts in the pipeline, the two counts written last, the forwarding source and the last written address are plain, and an upset there changes one count (specification, "Control state and upsets"). No run upsets them, because they are not arrays.
- The store bench upsets the voted flags only in an idle store, and each flag only together with the others.
- The image now fills 98 % of the logic cells, which leaves the placer and router less room than the 96 % of the last routed runs. It was not placed or routed with the change.
- The two `upset_calibration` runs stay failing until the `RATE_COUNT` checks allow a case without singles.
- The peak-rate run and the long cases were not run.

## Held mark records at 001909e

`python3 tb/faults/campaign.py marks --jobs 2` at 001909e: 4 of 4 runs as expected (`upset_calibration record seed 1` and `seed 2`, `upset_mark record seed 1` and `seed 2`, 44 checks each for `upset_mark`). The two `upset_calibration` runs had failed only on the `RATE_COUNT` sample checks, which asked for a counted crystal in a case that sends no singles; the checks now pass on such a case when every sampled counter reads zero.

## Whole campaign at 6ec1a39

`python3 tb/faults/campaign.py --jobs 6` (every set: registers, negative, memories, split, marks) on the RTL and testbench of 6ec1a39, which hold the store's delay lines, the collector's voted registers, the LUT RAM write stages, the burst buffer's local copies, the booking-pop placement test and the registered global sync request: 28 of 28 runs as expected, 139 s of wall time.

| Run | Result |
|---|---|
| smoke and peak_short, copy 0, 1 and 2 inverted | pass, 10,776 bits a copy in 1,472 register copies |
| smoke, one random bit in each copy | pass, 1,472 bits a run |
| smoke `time_reg` two copies (negative) | fails as it must |
| `smoke ram every word` | pass, 43 checks, 62,640 words flipped |
| `peak_short ram every word` | pass, 46 checks, 62,640 words flipped |
| `smoke ram 1 per us`, `peak_short ram frame_check` | pass |
| split runs, one memory module at a time (10) | pass, `cdc_fifo` with words waiting |
| held mark records, `upset_calibration` and `upset_mark`, seeds 1 and 2 | pass, 44 checks each |

The write stages of the voted LUT RAMs are not named `copy*` or `chain*`, so these runs do not upset them; `tb_tmr_lutram` does.

## LUT RAM write stages at ca585d6

The write stages of the voted LUT RAMs (`stage0` to `stage2` of `tmr_lutram` with `WRITE_STAGE`) were upset only by `tb_tmr_lutram`, because the fault testbench took only registers named `copy*` and `chain*`. The testbench now takes `stage*` of `tmr_lutram` as copies too, so the register sets invert and upset them with every other copy: 4 write stages of 82 bits a copy, 10,855 bits a copy in all (1,476 registers).

`python3 tb/faults/campaign.py registers negative marks --jobs 3` on the RTL of ca585d6 (the RTL of e1fcdff): 14 of 14 runs as expected in 101 s of wall time. The memory and split sets were not rerun.

## Every set at 831684e

`make upset-test` (`pytest -m faults`: the campaign sets registers, negative, memories, split and marks, and the seed buffer upsets) on the RTL of 831684e, in which the store's pass-through fields wait in plain delay lines with a parity bit and the singles' register slices have no skid register: 7 of 7 tests passed in 530 s with the build. The targets were 1,444 triplicated registers of 8,679 bits a copy (`tmr_reg` 7,221, `cdc_sync_bits` 1,128, `tmr_delay` 224, `tmr_lutram` write stages 82, `tmr_reset_sync` 24) and 238 memory arrays.

| Run | Result |
|---|---|
| smoke and peak_short, copy 0, 1 and 2 inverted | pass, 44 and 45 checks |
| smoke, one random bit in each copy | pass, 44 checks |
| smoke `time_reg` two copies (negative) | fails as it must, 14 checks |
| `smoke ram every word` | pass, 45 checks, 62,640 words flipped, `ECC_CORRECTED` 50,015 |
| `peak_short ram every word` | pass, 46 checks, 62,640 words flipped |
| `smoke ram 1 per us`, `peak_short ram frame_check` | pass |
| split runs, one memory module at a time (10) | pass |
| held mark records, seeds 1 and 2 | pass, 44 checks each |
| seed buffer upsets, smoke and peak_short | pass, only the losses of the counted seeds |

The store's entry and bin lines are packed vectors without copies, so no set flips them; the store bench flips them (`tests/rtl/test_store_units.py`).

## Every set at ae3ce1d

`make upset-test` on the RTL of ae3ce1d, which adds the rate counters' fixed schedule, the booking queue's copies and the triplicated restart sequencers (outside the core, so not targets) to the RTL of 831684e: 7 of 7 tests passed in 642 s with the build. The targets were 1,460 triplicated registers of 8,660 bits a copy (`tmr_reg` 7,202, `cdc_sync_bits` 1,128, `tmr_delay` 224, `tmr_lutram` write stages 82, `tmr_reset_sync` 24) and 254 memory arrays. Every register copy inverted and one random bit in each passed on smoke and peak_short (45 and 46 checks), `smoke` and `peak_short ram every word` flipped one bit in each of 62,768 memory words, the booking queue slots among them, and passed (46 and 47 checks), the split, mark and seed buffer runs passed, and the two-copy negative run failed as it must (14 checks).

## Every set at c86b014

`make upset-test` on the RTL of 811bcfc (the pair FIFO's closing and discard count, the sector FIFOs' closing, the receive refusal crossing, the re-anchor flags and the link latency bound) ran from a clean worktree at 7a1332b in 11 minutes with the build. The targets were 1,482 triplicated registers of 8,786 bits a copy (`tmr_reg` 7,305, `cdc_sync_bits` 1,142, `tmr_delay` 224, `tmr_lutram` write stages 82, `tmr_reset_sync` 33) and 254 memory arrays. The register, negative and mark sets and both seed upset tests passed (5 of 7): every register copy inverted and one random bit in each passed on smoke and peak_short (45 and 46 checks), and the two-copy negative run failed as it must (14 checks). The memory and split sets failed in three runs, `smoke` and `peak_short ram every word` and `smoke ram sdp_ram`, each on the two word order checks that came with the pair FIFO cases:

```
FAIL pair FIFO passes the 113 words it accepted in order (113 offered, 0 dropped; 113 leave, first difference at 48)
    word 48: in ed041861847b050b ... ecc=corrected, out ed0418618473050b ...
```

The word had taken the flipped bit in the pair FIFO memory and was corrected before list mode, as the design intends, but the checks compared raw codewords. Since c86b014 they compare corrected codewords, and the memory and split sets then passed (`pytest -m faults -k "memories or split"` at c86b014, 3.5 minutes): `smoke` and `peak_short ram every word` flipped one bit in each of 62,768 memory words and passed 46 and 47 checks, and `smoke ram sdp_ram` passed 46.

## Every set at 8a3ca23

`make upset-test` ran from a clean worktree at 8a3ca23, whose RTL adds the receive MAC's discard report (1657448) to that of 811bcfc: 7 of 7 tests passed in 738 s with the build, beside four full-size placements and a CI run. The targets were the same 1,482 triplicated registers of 8,786 bits a copy and 254 memory arrays as at c86b014, because the discard report reuses the MAC's triplicated frame state and adds a plain register. Every register copy inverted and one random bit in each passed on `smoke` and `peak_short` (45 and 46 checks), the two-copy negative run failed as it must (14 of 45 checks), `smoke` and `peak_short ram every word` passed 46 and 47 checks, and the two seed upset tests and the mark and calibration record sets ended as their tests require.
