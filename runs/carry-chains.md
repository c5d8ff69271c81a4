# Carry chains without packer feed cells

At 876c38b the image packed into 83,508 of 83,640 logic cells. Of these, 3,540 were 1,770 CCU2C that nextpnr-ecp5 0.11 adds while packing: `split_carry_chain` in its ECP5 packer puts a feed-in cell in front of every chain whose first CIN has a net, a constant included, and a feed-out cell behind every chain whose last COUT has a net, even one that nothing reads. Yosys's adder map ties the first carry in to the constant and leaves the last carry out on a dangling net, so every inferred chain paid two cells. The packed netlist shows them as `$nextpnr_CCU2C_*` cells, 885 feed-ins and 885 feed-outs.

## Fix

`flow/carry_map.v` replaces the adder map: the lower half of the first cell has a LUT of 0, so it ignores the carry from the west and makes the carry in from its A input, and the half above the top bit passes the carry out as its sum. `flow/carry_ends.py`, called by `flow/synth_units.py` when the netlists are joined, disconnects the ignored constant carry ins and the unread last carry outs. `tests/flow/test_carry_map.py` proves eight adder and comparator shapes equal to Yosys's gate mapping with the carry into each head left free, and shows the proof failing when a head that passes its carry in is opened.

| Netlist | LUT4 | CCU2C | Carry ins opened | Carry outs opened | Packed logic cells |
|---|---|---|---|---|---|
| 876c38b, stock flow (`make synth pack`) | 65,815 | 4,899 | | | 83,508 (99.8 %) |
| 876c38b, chain ends opened only | 65,815 | 4,899 | 24 | 799 | 81,862 (97.9 %) |
| 4727f4c, carry map and chain ends (`make synth pack`) | 66,037 | 5,198 | 566 | 875 | 81,406 (97.3 %) |
| e1fcdff, the same with 3 constant register bits removed (synthesis of `flow/run_pnr.py`) | 66,018 | 5,196 | 566 | 875 | 81,383 (97.3 %) |

The carry map adds one half a chain and 222 LUT4 in ABC's mapping, and removes 1,461 of the 1,770 feed cells. 309 remain in the packed netlist of e1fcdff, in front of the hand-placed chains of the search lanes, seed buffers and stores and a few chains whose carry in is a signal.

## Hand-placed chains, tried and dropped

The hand-placed chains (`select_subtract`, `partner_difference` and the store's key compare) were rewritten on a branch to start with a carry-making half as well. Every one of them already fills its last cell, so the new half cost one CCU2C a chain, the same cell as the feed-in it saved, and ABC added 132 LUT4. With the chain ends opened the image packed into 81,984 cells against 81,862 for the same RTL without the rewrite, and the matcher and store blocks out of context moved by about 3 MHz either way (matcher seeds 1 to 3: 101.6, 106.3, 107.5 MHz before, 104.4, 111.7, 102.8 after; store: 111.9 and 112.6 before, 109.6 and 109.2 after). The rewrite was not taken.

## Out of context

The scripts in `flow/ooc/` use the carry map and open the chain ends as well since this change. The out-of-context figures recorded before it (`runs/ooc-*.md`) were taken with the stock adder map and its feed cells.

## Other synthesis settings

Three other settings were packed on the RTL of 876c38b and e1fcdff with the carry map and the chain ends opened. None packed into fewer cells, so none was taken. That `-noabc9` gave exactly the count of the flow was not looked into further.

| Setting | RTL | Packed logic cells | The flow on the same RTL |
|---|---|---|---|
| wide LUTs allowed (no `-nowidelut`) | 876c38b | 83,956 | 81,406 |
| `-noabc9` | e1fcdff | 81,383 | 81,383 |
| `-noabc9 -abc2` | e1fcdff | 81,433 | 81,383 |
