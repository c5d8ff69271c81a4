# Place and route attempt on the oversized image

The netlist of `runs/synth-full-2.md` (RTL of commit 9cc951c, 140 % of the device's logic cells) was given to nextpnr with every clock constrained, no allow-fail option and the control regions of `flow/regions.py`, to see how the tool fails rather than to close timing.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/coinc.lpf \
  --json build/lead/synth2/coinc_top.json --placer static --seed 1 \
  --pre-place flow/regions.py --report build/lead/pnr2/report.json --log build/lead/pnr2/nextpnr.log
```

Packing accepted the netlist and the region script constrained 843, 694 and 713 cells of the central control to its three regions:

```
regions: central control cells per copy region: [843, 694, 713]
```

The static placer then spread the design. The overlap fell from about 100 % to 37.9 % of logic cells and 26.2 % of flip-flops after about 520 iterations, where it stopped improving, and the placer entered strict legalisation:

```
Info: overlap: COMB=37.9%, FF=26.2%, RAM=14.2%, MUL=0.0%
Info: Strict legalising 452 cells...
```

It made no progress in legalisation for more than 15 minutes and was stopped by the run's 40-minute limit. No placement, routing, timing report, bitstream or picture came out of it. The remaining overlap is close to the 40 % by which the image exceeds the device, so the outcome follows from the size and not from the constraints.

## Not checked

Clock frequencies, hold, routed crossing delays and the separation of the control copies all need a placed image, and none exists yet. The first whole-image netlist (`runs/synth-full-1.md`) was refused by nextpnr on an unknown voter cell type, which led to the fix in the join of `flow/synth_units.py`.
