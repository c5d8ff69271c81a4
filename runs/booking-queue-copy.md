# Copy of the booking queue

Each store kept its booking queue (8 entries of 57 bits) in LUT RAM with one parity bit an entry, so an upset of a waiting single failed the booking test and dropped the single (design review, row B1). The queue now keeps a copy of every entry in the upper half of the same 16-word DPR16X4 cells, written in the cycle after the entry, and reads the head from the copy that a voted flag chooses after a parity test in every cycle. An upset that lands in slice cycle 1 or 5 or in the pop, after the test that chose the word, makes the pop again from the copy in the next booking slot (specification, "Control state and upsets").

The memory runs of the upset campaign had never reached the queue. `tb/faults/public_state.py` opens only arrays of `logic`, `reg` or `bit` words, and the queue was an array of a packed structure, so the 128 queue words were not among the 62,640 words that `ram every word` flipped. The queue is now a plain array, and the runs flip one word of each slot, the entry or the copy in turn, as they flip one copy of a voted LUT RAM word.

## Area

Both columns come from the same commands, the base on an export of 9c3d21c and the fix on an export of b9c3001: `python3 flow/synth_units.py --jobs 5` with the files of `make synth` (the unit jobs held down because the machine was shared), `scripts/check_tmr.py` and the `nextpnr-ecp5 --pack-only` command of `make pack`. Place and route was not run.

| Figure | 9c3d21c | b9c3001 | Change |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) after packing | 79,931 (95.6 %) | 80,816 (96.6 %) | +885 |
| Logic LUTs | 64,494 | 65,399 | +905 |
| Carry LUTs | 10,464 | 10,444 | -20 |
| RAM LUTs | 2,880 | 2,880 | 0 |
| Flip-flops | 60,624 | 61,008 | +384 |
| TRELLIS_DPR16X4 | 720 | 720 | 0 |
| One store, LUT4 / CCU2C / TRELLIS_FF | 1,052 / 110 / 835 | 1,101 / 110 / 859 | +49 / 0 / +24 |
| TMR check, groups and bits | 1,460 and 8,709 | 1,476 and 8,725 | +16 and +16 |

```
Info:         logic LUTs:  65399/83640    78%
Info:      Total DFFs:     61008/83640    72%
Info: 	        TRELLIS_COMB:   80816/  83640    96%
check_tmr: 1476 groups, 8725 bits, 0 failing
```

A store spends the 24 flip-flops on the held slice, late sign and parity of the copy (18) and the voted copy choice (3 copies) and three test flags. Its 49 LUTs are the parity tree of the head, the write select of the computed fields and the address, and the test and pop logic. The first version (d02c092) voted the three test flags as well and packed into 81,232 logic cells and 61,104 flip-flops. A flipped test flag can only make a pop again, so the flags are plain registers since b9c3001.

## Tests

| Command | Result |
|---|---|
| `python3 -m pytest -q tests/rtl/test_store_units.py` | 27 passed (the bench and 26 planted faults), 13 minutes |
| store bench `tb_sector_store` alone | 32,835 checks passed, 0 failed |
| `make tb-test` | 37 passed, 19 minutes on the shared machine |
| `make lint` | no warnings |
| `tb/faults/campaign.py memories --jobs 4` at 0d69a4b | 4 of 4 as expected |
| `tb/faults/campaign.py --jobs 4` at 0d69a4b (every set) | 28 of 28 as expected, 371 s |

The store bench flips every bit of the entry and of the copy, one a run, at every negative edge from the write of the entry to its pop. A fresh single is written into the empty queue in cycle 0 and popped in cycle 2, a step single is written in cycle 4 and popped in cycle 6 after the entry slice stepped, and a third single waits behind another. Every single was booked and seeded unchanged and nothing was counted:

```
queue upsets, scenario copy moment fresh 0 ahead: 57 runs
queue upsets, scenario copy moment fresh 0 pop: 57 runs
queue upsets, scenario copy moment step 0 ahead: 57 runs
queue upsets, scenario copy moment step 0 pop: 57 runs
queue upsets, scenario copy moment behind 0 waiting: 342 runs
```

One bit in each word of an entry, also with the copy flipped after a pop made again, dropped the single and counted it once. The planted fault `copy_takes_current_slice`, which writes the copy with the slice computed in its own cycle, passed the bench until the step scenario offered the next single from the slice before, because the pipeline's empty stage 5 otherwise repeats the target's fields.

The register runs took 1,460 triplicated registers of 8,695 bits a copy, the 16 copy choices among them. The memory runs flipped one bit in each of 62,768 words, 128 more than before (one word of each of the 128 queue slots), with 254 arrays against 238:

```
  sector_store               32 arrays      320 words     16896 bits
[  254.930 us] flipped one bit in each of 62768 memory words
campaign:   peak_short ram every word          ok      50 s
```

Not checked: the timing of the changed paths in a routed image. The copy is read by adding the voted choice to the LUT RAM read address, so the paths from the queue into the booking address, placement, late and booking registers are unchanged. The parity tree of the head adds paths of three LUT levels from the LUT RAM into the copy choice and the two test flags, shorter than the existing path through the margin subtraction into `place_ahead`. The test flags reach the booking decision one cycle after the pop, where `book_accept` gained one level from registers, and the write of the computed fields gained one select before the LUT RAM. No case of the campaign was checked to have met a live queue entry at the instant of its upsets.
