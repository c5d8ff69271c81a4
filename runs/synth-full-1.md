# Whole-image synthesis and packing, first run

The whole image was synthesized for the first time from the RTL of commit 817e4b7, with `flow/synth_units.py` (the flow of commit 8f5a5e1), and packed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only`.

```
python3 flow/synth_units.py --output build/lead/psynth/coinc_top.json $(make -s print-rtl)
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/coinc.lpf \
  --json build/lead/psynth/coinc_top.json --pack-only --log build/lead/psynth/pack.log
python3 scripts/check_fit.py build/lead/psynth/pack.log
```

## Synthesis time

A flat synthesis of the whole image was stopped after 65 minutes in ABC9 (and, before that, a hierarchical read with one module per voter after 25 minutes in its first ABC9 passes, with 6,391 voter modules to go). The unit flow synthesizes the two link sides, the 16 sector stores, the engine core and net_top in separate processes and joins the netlists. It took 13 min 22 s of wall time on a machine loaded with other builds (load 16 on 15 cores). The engine core (758 s) and the link sides (623 and 631 s) are the long poles.

## Result

The image does not fit the device.

| Resource | Used | Available | Use |
|---|---|---|---|
| TRELLIS_COMB | 136,767 | 83,640 | 163 % |
| TRELLIS_FF | 105,700 | 83,640 | 126 % |
| DP16KD | 215 | 208 | 103 % |
| TRELLIS_RAMW | 656 | 10,455 | 6 % |
| EHXPLLL | 4 | 4 | 100 % |
| TRELLIS_IO | 113 | 365 | 31 % |

Synthesis gave 97,498 LUT4, 13,171 CCU2C, 105,700 flip-flops, 215 DP16KD and 656 TRELLIS_DPR16X4. The TMR check found 1,335 triplicated registers with 11,314 bits, all with three distinct copies and their voters.

| Unit | LUT4 | CCU2C | FF | EBR | Estimate (LUTs) |
|---|---|---|---|---|---|
| Link side (each of 2) | 20,231 | 1,425 | 16,945 | 16 | 4,000 |
| Sector store (each of 16) | 2,368 | 259 | 2,066 | 9 | 800 (with the correction table) |
| Engine core without stores | about 28,700 | about 5,900 | about 33,000 | 34 | 14,800 |
| net_top | 6,236 | 243 | 4,791 | 3 | 3,500 |

The per-unit figures come from synthesizing each unit alone with the same settings. The engine core figure was taken before the last changes to the seed queues.

## Cause

The requirements' unit estimates (47,200 LUTs in all) leave out triplication and SECDED, as finding R11 of the design review foresaw, but the image is more than twice even the 60,000 LUTs that R11 expected. Triplication costs 6 LUT4 and 3 flip-flops per bit with a load enable and 1 LUT4 (after change 9dd4109) without one, and the image holds 11,314 triplicated bits. Each sector store decodes eight SECDED words per cycle (about 119 LUT4 each). The link receivers keep about 200 triplicated bits per lane. The true dual-port bin stores take two DP16KD per 512x36 block.

## Correction

This netlist lacked the voter modules of the units. `tmr_vote` still carried `keep_hierarchy`, so every unit netlist held its voters as submodules, and the join took only the unit module itself. The pack counts above therefore leave out most voters, and nextpnr later refused the netlist on the first unknown cell type. The TMR check passed because it took the undefined voter instances as voter cells. It now fails on a copy read by a cell of unknown type (1,009 of 1,335 groups on this netlist), and `tests/cases/tmr/run.sh` shows that on a small netlist. `runs/synth-full-2.md` has the corrected flow and counts.

## Fix

Area reductions of the link sides, the sector stores and the engine core started after this run, with targets of 11,000, 1,700 and 20,000 logic cells. Placement was not attempted on this netlist, because nextpnr cannot place 163 % of the device.
