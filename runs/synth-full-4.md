# Whole-image synthesis after the fourth area round

The image fitted at 87 % of the LUT positions but did not route (`runs/pnr-full-1.md`, `runs/pnr-full-2.md`), and the congestion sat over the engine and the stores. This round cut the sector stores and the link sides, measured with the same flow as before from a clean synthesis folder:

```
make synth pack
python3 scripts/check_fit.py build/synth/pack.log
```

## Result

| Commit | Change | LUT positions | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1fc7339 | before this round (CI run) | 72,833 (87 %) | 76,192 (91 %) | 56,391 (67 %) | 199 | 0 |
| e7d1740 | store change alone | 70,982 (84 %) | 74,341 (88 %) | 54,183 (64 %) | 199 | 16 |
| e7d1740 | link change alone | 70,796 (84 %) | 74,175 (88 %) | 54,249 (64 %) | 199 | 0 |
| 371a18a | both | 68,851 (82 %) | 72,230 (86 %) | 52,041 (62 %) | 199 | 16 |
| next commit | link word-clock timing (`runs/ooc-link-side.md`) | 69,051 (82 %) | 72,414 (86 %) | 52,143 (62 %) | 199 | 16 |

The TMR check of the merged netlist of 371a18a found 1,146 triplicated registers with 6,238 bits, and after the timing change 1,168 with 6,272 bits, none failing.

| Unit | LUT positions before | after | Flip-flops before | after |
|---|---|---|---|---|
| Sector store (each of 16) | 1,579 | 1,461 | 850 | 712 |
| Link side, left | 11,662 | 10,699 | 7,649 | 6,605 |
| Link side, right | 11,662 | 10,716 | 7,649 | 6,605 |

## Changes

Store. The (36, 29) decoders flip a data bit when the syndrome holds all three bits of its column, which needs one LUT a bit and no decode lines, and only the table and port A test check-bit syndromes. The division by 5 of the slice count moved into one MULT18X18D per store. The pipeline is two stages shorter, and the single's codeword register keeps only its 7 check bits.

Link side. One FIFO corrector serves four sectors in turn. The number of each sector's latest mark pass moved from its voted join state into a `tmr_lutram` of the mark check. The 13-bit sync holdoff counter of each sector became one voted bit and one shared tick per mark period. The sector word register and the mark base register were removed, the symbol select moved from the lanes into the shared decoders, and the trainer record lost its in-run bit.

## Checks

`make lint` clean, `python3 tb/run_case.py ci` 9 of 9, `make unit-test` 53 passed on the merged tree. Each change alone also passed the 11 long sequences and the register upset set (every copy of every triplicated register inverted on smoke and peak_short, all masked). The out-of-context run of one link side (`flow/ooc/link_side.sh`, seed 1, 133 MHz constraints) went from 70.8 to 85.1 MHz on the word clock and stayed at 97.0 MHz on the engine clock, and the store's from 111.4 to 115.9 MHz (`flow/ooc/sector_store.sh`, seed 1, 120 MHz target), so neither reaches its one-third margin.

## Not reached

The round aimed at a quarter fewer LUT positions in the units it touched and reached 7.5 % (stores) and 8.3 % (link sides). The image stays well above the requirements' 47,200 LUT estimate.
