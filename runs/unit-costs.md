# Unit costs of the shared library

These are the synthesized costs of the library cells in `rtl/lib`, each synthesized alone as the top module. They are the unit figures for re-deriving the LUT estimate of every block from its count of triplicated bits, correctors and encoders.

## Settings

| Setting | Value |
|---|---|
| Yosys | 0.69 (git sha1 v0.69), `read_slang` built in |
| Frontend | `read_slang --best-effort-hierarchy` |
| Synthesis | `synth_ecp5 -nowidelut`, default `abc9` mapping |
| Count | `flatten; stat` after synthesis |
| Environment | `TMPDIR=/tmp` |

Each figure comes from one command of this form, run from the repository root:

```
TMPDIR=/tmp yosys -p "read_slang --best-effort-hierarchy rtl/lib/*.sv --top secded_decode -G K=29 -G R=7; synth_ecp5 -nowidelut -top secded_decode; flatten; stat"
```

## Results

| Module | Parameters | LUT4 | FF | Other |
|---|---|---|---|---|
| `tmr_reg` | `WIDTH=1` | 6 | 3 | |
| `tmr_reg` | `WIDTH=32` | 192 | 96 | |
| `tmr_vote` | `WIDTH=1` | 1 | 0 | |
| `tmr_reset_sync` | | 1 | 9 | |
| `cdc_sync_bits` | `WIDTH=1` | 1 | 6 | |
| `cdc_sync_bits` | `WIDTH=10` | 10 | 60 | |
| `secded_encode` | `K=29 R=7` | 29 | 0 | |
| `secded_encode` | `K=48 R=8` | 50 | 0 | |
| `secded_encode` | `K=56 R=8` | 64 | 0 | |
| `secded_decode` | `K=29 R=7` | 119 | 0 | |
| `secded_decode` | `K=48 R=8` | 180 | 0 | |
| `secded_decode` | `K=56 R=8` | 205 | 0 | |
| `cdc_fifo` | `WIDTH=56 ADDR_BITS=9` | 236 | 231 | 2 DP16KD, 10 CCU2C |
| `cdc_fifo` | `WIDTH=36 ADDR_BITS=5` | 201 | 195 | 18 TRELLIS_DPR16X4, 6 CCU2C |
| `cdc_handshake` | `WIDTH=32` | 472 | 267 | |
| `cdc_pulse` | | 64 | 66 | |
| `reg_bridge` | `ADDR_BITS=16 TIMEOUT=64` | 650 | 348 | 4 CCU2C |
| `sdp_ram` | `WIDTH=36 ADDR_BITS=9` | 0 | 0 | 1 DP16KD |
| `tdp_ram` | `WIDTH=18 ADDR_BITS=10` | 0 | 0 | 1 DP16KD |
| `tdp_ram` | `WIDTH=36 ADDR_BITS=9` | 0 | 0 | 2 DP16KD |

A triplicated bit with a load enable costs 6 LUT4 and 3 flip-flops, the same per bit at a width of 1 and of 32. Three LUT4 are the voters and three are the load multiplexers in front of the copies. With `enable` tied high the multiplexers vanish and the bit costs 3 LUT4 plus its own next-state logic. In `tests/cases/tmr`, a 3-bit counter built this way takes 9 voter LUT4 and 3 LUT4 for the increment.

The corrector for a 36-bit bin-store slot costs 119 LUT4, and its encoder costs 29.

## Consequences for the estimates

Finding R11 of the design review estimates about 6,300 voter LUT4 for 2,100 triplicated control bits of the link receivers, which is 3 LUT4 per bit. At 6 LUT4 per bit with a load enable the same bits cost 12,600 LUT4, and at 3 LUT4 per bit without one they cost 6,300 plus their next-state logic. The estimate therefore holds only for registers that load every cycle.

Sixteen bin stores with four correctors each take 64 x 119 = 7,616 LUT4, against about 6,400 in the same finding, before any encoder.

A crossing FIFO for 56-bit singles needs two DP16KD, because a DP16KD is at most 36 bits wide. Sixteen sector FIFOs therefore take 32 blocks, not 16.

## Changes during the runs

The first `cdc_fifo` stored both a binary and a Gray pointer on each side as `tmr_reg`. Decoding the binary address from the Gray pointer instead removed two triplicated registers. The first `secded_decode` found check-bit errors with `syndrome & (syndrome - 1)`, which Yosys built from carry chains. A comparison against each unit vector removed them.

The first reset handshake exchanged hold and acknowledge levels. A bounded model check of `cdc_reset_bridge` (sby, yices, two free-running clocks, resets changing at random) failed at step 41. Side A was reset again while it held the far side, so its hold dropped for a few clocks and then rose again, and a late acknowledge from the first round released A before side B had seen the second hold. B then cleared its state while A was already running. The handshake now exchanges Gray-coded step counts that only move forward, and B waits one more clock after the release so that the cleared pointers reach it before it reads them. The same check then passed to a depth of 240 steps (26 minutes), with both sides required to be running 100 steps after the last reset. That depth covers at least 60 edges of each clock, so it is a bounded result, not a proof. The check harness is not part of the repository yet. The new handshake costs 9 LUT4 and 6 flip-flops more per crossing.

| Module | Version | LUT4 | FF |
|---|---|---|---|
| `cdc_fifo` `WIDTH=56 ADDR_BITS=9` | binary and Gray pointers, level handshake | 347 | 285 |
| `cdc_fifo` `WIDTH=56 ADDR_BITS=9` | Gray pointers, level handshake | 227 | 225 |
| `cdc_fifo` `WIDTH=56 ADDR_BITS=9` | Gray pointers, step-count handshake | 236 | 231 |
| `secded_decode` `K=29 R=7` | subtraction | 109 + 4 CCU2C | 0 |
| `secded_decode` `K=29 R=7` | unit-vector compare | 119 | 0 |
| `secded_decode` `K=48 R=8` | subtraction | 191 + 4 CCU2C | 0 |
| `secded_decode` `K=48 R=8` | unit-vector compare | 180 | 0 |

A `tmr_reg` read without `--best-effort-hierarchy` is merged. At `WIDTH=32` it gives 64 LUT4 and 96 FF, because the three voters of each bit become one LUT and the copies share one next-state net. `scripts/check_tmr.py` reports this as one voter per bit, and `tests/cases/tmr/run.sh` keeps it as a failing case.

## Not covered

The figures are for cells alone, with every port at the top level. Inside a unit, Yosys can merge the load multiplexer with the logic that drives `d`, so the cost per bit there can be lower. Only `cdc_fifo` (56 x 512) was placed and routed alone, with nextpnr-ecp5 0.11 at 125 MHz and seed 1. It reached 151 MHz on `wr_clk` and 158 MHz on `rd_clk`. No other cell was placed.
