# Four-state run after reset

The release sign-off asks for a short four-state run in Icarus that shows no unknown control output after reset. The run converts the real `coinc_core` to plain Verilog with Yosys (`read_slang` with the synthesis defines, `proc`, `bwmuxmap`, `pmuxtree`, `write_verilog`) and drives it from `tb/four_state/four_state_tb.sv`, as `tb/four_state/README.rst` describes. Every run but the last of the table below used the RTL of `9df8d88`, which this branch leaves unchanged.

```
make four-state BUILD=/var/cache/coinc-b6-fourstate          # at 2d44d54 and a0e30a4
python3 tb/four_state/run_four_state.py --netlist build/four_state/coinc_core.v --final-dump --run-ps N
```

## Result

No control output was unknown after reset. The conversion writes 7,215 modules, in which 28,359 register bits start at their initial value and 29,493 at X, and 156 of the 220 memory arrays start at X. Every domain's reset at its loads ended at the 4th rising edge of its clock after `rst_n_async` rose (3 synchronizer stages and the fan-out stage), and the check of each port started at the 8th. The `delay_move` bits of each side changed 48 times, the ARP request at 5 us was answered with one frame at 5.69 us, and the SDRAM pins stayed deselected in the controller's 200 us wait.

```
run_four_state: Yosys wrote build/four_state/coinc_core.v in 60 s
run_four_state: Yosys check: no undriven or multiply driven net
run_four_state: 28359 register bits start at their initial value, 29493 start unknown, 220 memory arrays
run_four_state: iverilog compiled coinc_core.v in 44 s
four_state: 1500000 ps rst_n_async released
four_state: 1526300 ps sys reset ended
four_state: 1539588 ps engine reset ended
four_state: 5694300 ps frame 1 starts on the transmit port
four_state: delay_move[15:0]       control  11300           48       none
four_state: rgmii_txd_rise         data     5690300         31       none
four_state: PASS no unknown output after reset up to 25000000 ps
run_four_state: vvp ran 25.0 us in 228 s
run_four_state: passed after 331 s
1 passed in 78.86s (0:01:18)
real	6m51.652s
```

| Run | Commit | Simulated | Wall time | Result |
|---|---|---|---|---|
| `make four-state`, 30 us, no ARP request | 501c7c5 | 30 us | 6 min 49 s | passed, dropped reset caught |
| `make four-state`, `case` as `casez` functions | ab8d7c6 | 25 us | 6 min 10 s | passed, dropped reset caught |
| `make four-state`, `case` as `?:` trees | 2d44d54 | 25 us | 6 min 49 s | passed, dropped reset caught |
| `make four-state`, with the Yosys check | a0e30a4 | 25 us | 6 min 52 s | passed, dropped reset caught |
| `--run-ps 260000000 --final-dump`, `casez` functions | ab8d7c6 | 260 us | 36 min 27 s | passed |
| `--run-ps 260000000 --final-dump`, `?:` trees | 2d44d54 | 260 us | 33 min 21 s | passed |
| `--run-ps 1050000000 --final-dump`, `?:` trees | 2d44d54 | 1,050 us | 138 min 52 s | passed |
| script of 5713b12 on the RTL of main at 104e520, `--final-dump` | 5713b12 | 25 us | 4 min 18 s | passed, dropped reset caught at 1.56 us |
| `make four-state` on the RTL of 811bcfc (the mends of the pair FIFO closing, the re-anchor, the receive refusal and the link latency bound) | d609598 | 25 us | 7 min 3 s | passed in 342 s, dropped reset caught |
| `make four-state` on the RTL of 1657448 (the receive MAC's discard report) | 8a3ca23 | 25 us | 7 min 42 s | passed in 353 s, 28,680 register bits at their initial value and 28,744 unknown at the start, dropped reset caught |

The converted core of a0e30a4 is byte for byte that of 2d44d54, so the longer runs of 2d44d54 hold for it. The first form kept `write_verilog`'s `casez` function for every `case` statement, which takes the default arm on an unknown select as the RTL does. The second turns them into `?:` trees, which give X wherever the arms differ, and it is the one that the check keeps. The machine had a load average of 20 to 55 on 15 cores during these runs.

The 260 us runs reach the end of the SDRAM controller's wait at about 201.5 us. Both forms then send PRECHARGE ALL, the eight AUTO REFRESH commands, LOAD MODE REGISTER and the periodic refreshes with every pin known. The counts of changes fit exactly that sequence with seven refreshes after it (`sdram_ras_n` 34, `sdram_cas_n` 32, `sdram_we_n` 4). Each side's `delay_move` changed 495 times and its `delay_loadn` 5 times, and both leave the same 26,299 register bits unknown as the 25 us run.

The last row took the `rtl/` tree of 104e520, which main reached while this branch was made (the triplicated restart sequencers and the rate counters' fixed schedule), and ran the script on it without a commit. Its converted core starts 28,254 register bits at their initial value and 28,405 at X, and it ends with the same 26,299 unknown register bits of 63,859.

The 1,050 us run also passes the release of `phy_reset_n` 1 ms after the reset, which lights `led[3]` (`phy_reset_n` 1 change, `led` 2). Its refreshes go on with every pin known (`sdram_ras_n` 246 changes, `sdram_cas_n` 244), and it ends with the same 26,299 unknown register bits.

## State left unknown

`--final-dump` dumps the core once at the end and counts the register bits that are still X. At 25 us 26,299 of 65,052 bits were (the count includes the output registers of the 100 block RAM models). None of them reaches a control output in the run. Most are data registers that load only with a single, a pair or a frame. Among the voted registers, the stage copies of each side's mark check carry X fields beside a known valid bit until the first start mark, and `engine.control.checked_reg` is X until the first engine register access, because both load from fields that no reset clears.

| Unit | Unknown bits | Of |
|---|---|---|
| engine (search lanes 11,112, stores 6,304, store blocks 2,304, correction tables 1,424) | 23,325 | 39,511 |
| left_side, right_side | 784 each | 8,092 each |
| g_single_stage | 768 | 816 |
| network | 446 | 5,917 |
| pair_stage, pair_fifo | 128, 64 | 134, 355 |
| every other instance | 0 | 2,135 |

## Check of the check

The test copies the converted core with the reset of `activity_count` in `net_top` removed, which changes one line of the netlist:

```
<   assign _28_ = _29_ ? 6'h00 : _10_;
---
>   assign _28_ = _10_;
```

The LED activity counter then stays X, and the run fails at the first sample after the allowance:

```
four_state: FAIL 1562300 ps led = 0000000000000000000000000000000x, unknown after the reset of its domain
four_state: FAIL 1 ports unknown after reset
```

## Not covered

The run starts from the device's power-up state and releases `rst_n_async` once. No domain is reset alone, by `SOFT_RESET` or a lock loss, and no run is started, so no command frame, single or pair passes. In the 25 us of `make four-state` the SDRAM controller is still in its 200 us wait and `phy_reset_n` stays low, which only the longer runs pass. No SDRAM write or read is made, because no pair reaches the burst buffer, so `sdram_dq_oe` never rises and the check of `sdram_dq_out` is never active. The converted core is the RTL after `proc`, not the RTL's own event semantics: an `if` or `case` on an unknown condition merges its branches, a register with an unknown load condition merges its old and new value, and the simulation-only checks (`ifndef SYNTHESIS`) are left out. The memories that `proc` keeps as arrays start at X where the device starts them at 0. The lane inputs are ideal K28.5 without the DELAYF and IDDRX2F models of the Verilator testbench.
