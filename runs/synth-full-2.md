# Whole-image synthesis and packing after the first area cuts

The image was synthesized from the RTL of commit 9cc951c (link sides, sector stores and engine core after their first area reductions) with `flow/synth_units.py` as changed in this commit: `tmr_vote` no longer keeps its own hierarchy and the join copies every module of every unit netlist. It was packed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only`.

```
python3 flow/synth_units.py --output build/lead/synth2/coinc_top.json $(make -s print-rtl)
python3 scripts/check_tmr.py build/lead/synth2/coinc_top.json
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/coinc.lpf \
  --json build/lead/synth2/coinc_top.json --pack-only --log build/lead/synth2/pack.log
python3 scripts/check_fit.py build/lead/synth2/pack.log
```

Synthesis took 4 min 49 s of wall time (engine core 248 s, link sides 190 s). The TMR check found 1,531 triplicated registers with 10,722 bits, none failing.

## Result

The image still does not fit.

| Resource | First run (817e4b7) | This run (9cc951c) | Available |
|---|---|---|---|
| TRELLIS_COMB | 136,767 (without most voters) | 117,365 (140 %) | 83,640 |
| TRELLIS_FF | 105,700 | 97,028 (116 %) | 83,640 |
| DP16KD | 215 | 215 (103 %) | 208 |
| LUT4 after synthesis | 97,498 (without most voters) | 95,478 | |
| CCU2C after synthesis | 13,171 | 6,470 | |

| Unit (alone) | Logic cells before | after | Flip-flops after |
|---|---|---|---|
| Link side (2) | 23,081 | 18,096 | 14,187 |
| Sector store (16) | 2,886 | 2,260 | 1,660 |
| Engine core | 36,045 | 26,339 | 34,587 |

The unit figures are from each unit's own run record (`runs/ooc-link-side.md`, `runs/ooc-sector-store.md`, `runs/ooc-matcher.md`).

## Cause and next steps

The cuts saved about 19,000 logic cells and 8,700 flip-flops, a third of what is needed. The remaining size sits in the per-lane front ends (comma alignment, decoder and frame parser, about 430 cells a lane), the crossing FIFOs with triplicated pointers loaded through an enable (6 LUT4 per bit), the eight SECDED syndrome cells per store, the 16 seed buffers (about 10,900 cells) and the 24 search lanes (about 8,600). The flip-flops are a limit of their own: the triplicated bits take 32,000 and the engine core's head queues and pipelines most of the rest. The EBR count needs the seed memories of sectors m and m+8 shared, or fewer crossing-FIFO blocks.

## Place and route

`nextpnr-ecp5 --placer static` was started on this netlist to see how it fails, with the control regions of `flow/regions.py` (843, 694 and 713 cells constrained to the three regions). Its outcome is in `runs/pnr-attempt-1.md`.
