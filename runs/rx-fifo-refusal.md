# LED 2 after frames refused by the receive FIFO

The receive MAC (`rgmii_rx`) writes the first 64 bytes of every frame into the receive FIFO, followed by an end entry that carries the frame's checks. It used to report entries refused by a full FIFO only in that end entry, and `frame_parser` raised `frame_error`, which starts the LED 2 count, only from an end entry. A frame whose end entry was refused therefore never reached `sys_clk` at all, and LED 2 stayed dark. This happens in list mode under load, where the parser holds each register request until its answer has followed a datagram out, and the FIFO fills behind it.

The MAC now raises a flag on the first refused entry of each frame and holds it until the new `cdc_pulse` `core.network.refusal_to_sys` takes it, so a refusal made while that crossing is in its reset round is sent when the round ends. Its pulse restarts the LED 2 count and the activity count of LED 0. The PAUSE tap was already independent of the FIFO, and no register counts received frames.

## Runs

The top-level testbench case `rx_fifo_full` runs the `buffer_refresh` traffic and sends twelve 64-byte reads of `BOARD_ID` back to back at bin 30000. It was run on the RTL before the change (6486d97) and after it (49c6aeb), with the same bench and seed.

```
[  412.508 us] request burst: receive FIFO refused 202 of 780 entries, 4 end entries, 3 whole frames
FAIL LED 2 still dark 140.38 us after the burst began
PASS LED 2 lit 8.06 us after the burst began
```

| RTL | Entries refused | End entries refused | Reads answered | LED 2 | Checks |
|---|---|---|---|---|---|
| 6486d97 | 202 of 780 | 4 | 8 of 12 | dark 140.38 us after the burst began | 44 passed, 1 failed |
| 49c6aeb | 202 of 780 | 4 | 8 of 12 | lit 8.06 us after the burst began | 45 passed |

`make crossing-check` on the netlist of 49c6aeb passes with 2,336 endpoints in 28 clock pairs and none failing. The new crossing adds one instance to each of the two `rgmii_rxc` and `sys_clk` pairs, which now count 3 and 4. With the crossing table of 6486d97 the same netlist fails on exactly those two rows:

```
check_crossings: FAIL rgmii_rxc -> sys_clk: 3 crossings in the netlist, the table counts 2
check_crossings: FAIL sys_clk -> rgmii_rxc: 4 crossings in the netlist, the table counts 3
```

`scripts/check_tmr.py` on the same netlist finds 1,486 groups and 8,714 bits, none failing.

## Not checked

The new crossing has not been routed, so its delays are not yet bounded in a routed image. The refusal flag is a plain register and the upset campaign does not flip it, because an upset there lights LED 2 once or loses one LED event. A frame refused during a long `sys` reset lights LED 2 only when the reset ends, because the LED counts are held in reset.

Outside the FIFO, a frame with RX_ER or a byte other than 0x55 in its preamble is dropped before its start delimiter, writes no entry and does not light LED 2.
