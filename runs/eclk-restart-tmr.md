# Triplicated edge clock restart sequencer

The restart sequencer of each link side (`eclk_restart`) held its step, count, output registers and synchronizers in plain flip-flops. An upset there stopped the edge clock or reset the gearboxes and retrained the side. At cbe7520 every register of the sequencer is triplicated (`doc/pins.rst`, "Edge clocks and the restart sequence"). The stop, divider reset and ready registers keep their asynchronous reset as three kept copies read by one `tmr_vote`, the other registers are library cells with a synchronous reset, and the reset release stays at two sequencer clocks through the new `STAGES` parameter of `tmr_reset_sync`.

## Upsets and cycle equivalence

`python3 -m pytest -q tests/rtl/test_clocking.py tests/rtl/test_lib.py` passed 43 tests. The sequencer bench runs the new sequencer beside a copy of the plain one with the same inputs:

```
eclk_restart: 580223 cycles, 9014 requests, 6412 restarts, 8198 starts, 1682 lock losses (498 with the clock stopped), 917 board resets
eclk_restart: 66333 upsets over 45 copy bits, at least 1474 a bit, 40155 output changes, 0 errors
PASS tb_eclk_restart
```

Every copy bit was flipped in each of the five steps and in reset. Its three planted faults were caught: a voter of the output registers that reads copy 0 twice (an upset of a stop, divider reset or ready copy reached the output), a three-stage reset release (the outputs lag the reference by one cycle after every release) and a restart on the request level instead of its edge. `tmr_reset_sync` passed its bench with three and with two stages, and its planted voter fault was caught.

`tb/top_smoke/run.sh` passed. With a probe on the stop, gearbox reset and ready outputs of both sides, the new top changes them at the same instants as the top of 3556c8d (675, 755 and 915 ns at the start, 4,695 to 5,335 ns for the left restart). The plain sequencer's outputs are unknown in Icarus until the first sequencer clock edge at 335 ns, and the new ones start at their reset values. The smoke test counts 16 word clock edges during the restart against 15 before, because ready now falls one delta cycle later in the same time step as a word clock edge.

## Synthesis

`make synth` and `make pack` were run on 3556c8d and on cbe7520 in the same session.

| Figure | 3556c8d | cbe7520 |
|---|---|---|
| `check_tmr` groups | 1,444 | 1,460 |
| `check_tmr` bits | 8,679 | 8,709 |
| `check_tmr` failing | 0 | 0 |
| Sequencer LUT4, left and right | 23, 23 | 41, 39 |
| Sequencer flip-flops, left and right | 15, 15 | 45, 45 |
| Image LUT4 (netlist) | 64,472 | 64,494 |
| Image flip-flops | 60,564 | 60,624 |
| Packed logic cells | 79,857 | 79,931 |

Each side now has eight groups in `check_tmr`:

```
ok   clocks.restart_sequence_left.count_reg register: 4 bits, 12 flip-flops, 4 voters
ok   clocks.restart_sequence_left.divider_reset_reg register: 1 bits, 3 flip-flops, 1 voters
ok   clocks.restart_sequence_left.ready_reg register: 1 bits, 3 flip-flops, 1 voters
ok   clocks.restart_sequence_left.request_last_reg register: 1 bits, 3 flip-flops, 1 voters
ok   clocks.restart_sequence_left.request_sync pipeline: 2 bits, 6 flip-flops, 1 voters
ok   clocks.restart_sequence_left.reset_sync pipeline: 2 bits, 6 flip-flops, 1 voters
ok   clocks.restart_sequence_left.step_reg register: 3 bits, 9 flip-flops, 3 voters
ok   clocks.restart_sequence_left.stop_reg register: 1 bits, 3 flip-flops, 1 voters
```

The sequencers account for 34 of the 74 packed cells that were added. The rest comes from units that contain no changed module and still came out of synthesis slightly different, `core.network` with 26 more carry cells among them. Synthesized alone, one sequencer takes 29 LUT4 and 15 flip-flops before and 45 LUT4 and 45 flip-flops after.

`make crossing-check` passes with 2,315 endpoints. The restart request is now a first stage of `cdc_sync_bits` (six endpoints for the two sides, where the old exception had two), and the gearbox reset and edge clock stop come from the copies of `divider_reset_reg` and `stop_reg`. `tests/flow/test_check_crossings.py` passed.

## Not run

The image was not placed or routed, so the copies of the sequencer have no placement check yet, and the upset campaign of `tb/faults` does not reach the sequencer, which lies outside `coinc_core`. The synchronous reset of the step, count and request registers relies on the reset being held for the two sequencer clock edges before its release. The bench shows this for releases after lock losses with the clock running and stopped, and after board resets of all lengths.
