# Whole-image synthesis after the second and third area rounds

The image was synthesized unit by unit with `flow/synth_units.py` and packed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only` after each merged change, from a clean synthesis folder each time (`make synth pack`). The figures below are the packer's "Device utilisation" lines, and "LUT positions" is its "Total LUT4s" line (logic, carry, LUT RAM and LUT RAM write ports). The image fits the device from commit e04985d on.

```
make synth pack
python3 scripts/check_fit.py build/synth/pack.log
```

## Result

| Commit | Change | LUT positions | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| 91b2eab | before this round (CI run) | | 118,741 (142 %) | 97,233 (116 %) | 215 (103 %) |
| d161427 | seed buffers shared by sectors m and m + 8, one register bridge, bundled pulse crossings, slimmer sector join and FIFO, shared store values, shared link decoders, parsers and mark checks | 87,637 (104 %) | 91,252 (109 %) | 54,459 (65 %) | 199 (95 %) |
| 81e91aa | counter bank in one scrubbed memory, slimmer engine control and command transmitter | 85,418 (102 %) | 88,861 (106 %) | 52,936 (63 %) | 199 |
| e04985d | link side without shallow LUT RAM, cheaper store decoders, search lanes without LUT RAM | 71,436 (85 %) | 74,799 (89 %) | 56,107 (67 %) | 199 |
| a2f8ad7 | parity on held requests, seed fronts and mark records, voted LUT RAM in three memories | 72,621 (86 %) | 75,988 (90 %) | 56,337 (67 %) | 199 |
| 1fc7339 | frames held until the join, parity on held latency requests (CI run) | 72,833 (87 %) | 76,192 (91 %) | 56,391 (67 %) | 199 |

The 199 blocks are 167 DP16KD and 32 PDPW16KD (the sector FIFOs, packed as DP16KD). The TMR check at a2f8ad7 found 1,144 triplicated registers with 6,668 bits and 6 triplicated LUT RAMs, none failing. Synthesis took 241 s of wall time.

| Unit at a2f8ad7 | LUT4 | CCU2C | DPR16X4 | LUT positions | FF |
|---|---|---|---|---|---|
| Link side (each of 2) | 10,304 | 274 | 135 | 11,662 | 7,649 |
| Sector store (each of 16) | 1,294 | 100 | 14 | 1,578 | 850 |
| Engine core without stores | 13,837 | 2,048 | 0 | 17,933 | 21,640 |
| Network side | 3,669 | 232 | 0 | 4,133 | 3,418 |
| Top level and core glue | 1,827 | 89 | 0 | 2,005 | 2,381 |

## Cause and fix

The first area round had left the image at 140 % of the logic cells. Most of the rest came from logic built once per lane, per store or per search lane that runs at a fraction of its clock, from triplicated state that was the same in every instance, and from LUT RAM. A DPR16X4 costs six LUT positions (four RAM LUTs and two for its write port), so a two-entry LUT RAM costs more than two registers and a multiplexer. The changes shared the slow logic (one 8b/10b decoder and one frame parser per sector, one tap scan and one mark check per side, one seed buffer per matcher, one bridge for all register domains, one copy of the store's slice values), moved counters into one scrubbed memory, and replaced shallow LUT RAM and wide capture registers by flip-flops or the EBR output registers. Flip-flops fell from 116 % to 67 % on the way and were then traded back for LUT positions where that was cheaper.

The parity fixes of a2f8ad7 and 1fc7339 came from a review of these changes (rows A1 to A4 of `doc/design_review.rst`) and cost about 1,400 LUT positions. At 1fc7339 the TMR check found 1,144 triplicated registers with 6,684 bits and 6 triplicated LUT RAMs, none failing.

## Not covered

The image is still well above the requirements' 47,200 LUT estimate. The units' out-of-context timing was not rerun for every change, so the unit timing records in `runs/ooc-*.md` describe earlier RTL except where a change's own run is named.
