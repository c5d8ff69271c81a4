# Out-of-context run of one sector store

The block is one `sector_store` with its correction table (`store_table`), the four bin-store blocks and the syndrome cells, exactly as the engine instantiates it 16 times. The clock is constrained to 120 MHz, which leaves a third of margin on the 90 MHz engine clock. Inputs and outputs are not registered outside the block.

You run it from the repository root:

```
flow/ooc/sector_store.sh            # SEED=2 for another placer seed
```

The script lints the block with `verilator --lint-only -Wall`, reads it flat with `read_slang -D SYNTHESIS` (voters and syndrome trees as kept LUT4 cells), runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`, and prints the figures with `flow/ooc/ooc_report.py`. nextpnr is given `--timing-allow-fail` so that the figures are printed, and the report script then fails the run on the missed clock. The runs were made on commit 15ca488 with `store_syndrome.sv` and the flow scripts not yet committed.

## Result

| Figure | Value |
|---|---|
| Achieved frequency, seeds 1 to 4 | 113.1, 113.3, 114.3, 112.5 MHz (target 120.0) |
| TRELLIS_COMB after packing | 3,173 |
| LUT4 after synthesis | 2,419 |
| CCU2C after synthesis | 259 |
| TRELLIS_DPR16X4 (booking queue) | 17 |
| TRELLIS_FF | 2,066 |
| DP16KD | 9 |

```
Info: Max frequency for clock 'clk': 113.07 MHz (FAIL at 120.00 MHz)
clk-to-q 4.10  gen_block[1].block.memory.0.0 -> parity -> sum -> line -> port_lines[3]
```

The 120 MHz target is missed by about 6 %. The 90 MHz engine clock is met with 25 % margin on every seed.

Each bin-store block is a true dual-port 512x36 RAM. The DP16KD is at most 18 bits wide in true dual-port mode, so every block takes two EBRs and a store takes eight, plus one for the correction table (pseudo dual-port, 36 bits). The 16 stores need 144 EBRs, not the 80 of the specification's count.

## Closing the clock

| Run | Critical path | Achieved |
|---|---|---|
| 1 | booking syndrome, uncorrectable flag, live, merge, write data (11 levels) | 89.5 MHz |
| 2 | EBR, syndrome chain of five LUTs, side select, decode | 86.8 MHz |
| 3 | EBR, balanced syndrome, side select, decode | 93.9 MHz |
| 4 | search read, forward select, syndrome, lower and upper swap | 102.8 MHz |
| 5 | booking key comparison mapped to a LUT chain | 100.9 MHz |
| 6 | uncorrectable flag, four LUTs after the syndrome | 102.2 MHz |
| 7 | queue head, late test (two carry chains), booking start | 110.4 MHz |
| 8 | EBR, syndrome, decode line, flat read with kept LUT4 cells | 113.1 MHz |

The EBR clock-to-output delay is 4.1 to 4.3 ns, and the port schedule leaves two cycles from a read to its write, the first of which starts that late. Synthesis does not see that delay, so it treated the paths behind the RAM as short and folded the syndrome trees into common chains five LUTs deep. The syndrome is now built from kept LUT4 cells (four-bit partial parities, their sum, and one LUT per decode line), three levels after the RAM.

The booking first selected the even or odd side before its decoder, which put a multiplexer behind the RAM. Each side now has its own merge, and the four port-A correctors serve the booking cycle (2 or 6) and the sweep cycle (3 or 7). The corrector takes one LUT per bit from one-hot lines of the two syndrome halves, and the uncorrectable flag one AND-OR over eight precomputed lines. The merge selects are each a function of four signals, and the booking single is zero outside the merge cycle, so the write data is two LUTs after the selects.

The search read forwarded port-A writes by a multiplexer in front of its syndrome. A forwarded word is always a clean codeword, so it now only resets the registered syndrome, and the lower and upper swap moves behind the register.

The late test subtracted the head's slice from `R` and compared the result with `C`, and the booking start depended on it. The store now keeps `R - C - 1` in a register and tests one sign bit. The late flag is registered at the pop and gates the write one cycle later, still inside the port schedule.

## Not done

The remaining path is the EBR output through three LUT levels into a register. Moving the decode lines behind the register would make the merge and the search output one level deeper, and that was not tried. Only seeds 1 to 4 were run. The block was not timed inside the full image. The synthesis counts of `ooc_report.py` read zero for this flat netlist, because its `stat` has no hierarchy section, so the table above takes them from `sector_store.stat`.
