# Out-of-context timing of net_top

`net_top` (Ethernet MACs, receive FIFO, register protocol with its four bridges, list-mode framer) was synthesized and placed alone on the LFE5U-85F, grade 8, CABGA554 with nextpnr-ecp5 `--out-of-context`. The 125 MHz domains (`sys_clk`, `rx_clk`) were timed at 165 MHz, and the bridge target domains at 1.3 times their frequency (`engine_clk` 117 MHz, `left_clk`, `right_clk` and `out_clk` 130 MHz).

```
flow/ooc/net_top.sh                                   # seed 1
OOC_BUILD=build/ooc/net_top_seed2 SEED=2 flow/ooc/net_top.sh
```

The runs were made at commit `7263a17`, with `rtl/net`, `rtl/control` and `flow/ooc` not yet committed, using the library in `rtl/lib` as it stood then. Each run takes about 3 minutes.

## Result

The 165 MHz target is not met in either 125 MHz domain. `sys_clk` also misses its nominal 125 MHz by 0.5 to 2 %. The other four domains meet their targets on both seeds.

| Clock | Target | First run | Final, seed 1 | Final, seed 2 |
|---|---|---|---|---|
| sys_clk | 165 MHz | 100.1 MHz | 124.4 MHz | 122.7 MHz |
| rx_clk | 165 MHz | 147.3 MHz | 157.3 MHz | 159.8 MHz |
| engine_clk | 117 MHz | 145.1 MHz | 157.4 MHz | 151.8 MHz |
| left_clk | 130 MHz | 127.6 MHz | 143.2 MHz | 154.1 MHz |
| right_clk | 130 MHz | 139.2 MHz | 151.1 MHz | 168.5 MHz |
| out_clk | 130 MHz | 161.1 MHz | 158.8 MHz | 157.1 MHz |

| Resource | First run | Final |
|---|---|---|
| LUT4 after synthesis | 7,228 | 6,986 to 7,034 |
| TRELLIS_COMB after placement | 7,956 | 7,778 |
| Flip-flops | 4,564 | 4,659 |
| DP16KD | 3 | 3 |

The three EBRs are the receive FIFO (512 x 10) and the list-mode double buffer (512 x 64, two blocks). About 3,000 of the LUT4 are TMR voters. Synthesized alone, the blocks come to these figures.

| Block | LUT4 | FF |
|---|---|---|
| `register_bridge`, each of four | 669 | 357 |
| `register_protocol` (sys registers, replay cache) | 1,984 | 1,084 |
| `ethernet_tx` | 1,216 | 718 |
| `list_framer` | 406 | 355 |
| `frame_parser` | 261 | 536 |
| `rgmii_rx` | 159 | 92 |

This is twice the 3,500 LUTs that the requirements estimate for the unit. The four bridges alone take 2,700, because each holds its 49-bit request and 35-bit answer in TMR registers on both sides.

## Causes and fixes

In the first run the worst `sys_clk` path began at the receive FIFO's EBR output (4.3 ns clock to output, no output register) and went through the parser's byte count into the header register enables. The parser now registers every FIFO entry first and stops taking entries while an end entry waits, so nothing of the next frame is read early. The header comparisons are registered and read one cycle later.

The next paths went through the register protocol. The bridge request was decoded from the protocol state in the cycle of issue and drove the 147 load enables of the bridge's request word. It is now a registered one-hot request. The bridge answers went through the target multiplexer into the next state, and are now registered and ORed, since an idle bridge drives zero. The read of the sys registers is registered every cycle. The replay cache is written one step after the answer is chosen. A block-local variable in one branch of that step had made Yosys report a combinational loop in one intermediate version, and it is now a continuous assignment.

The list framer compared its incremented word count with 182 and muxed two counts. It now keeps the count of the filling buffer as its own field and compares before the increment. The transmitter computed the IP and UDP lengths of a list frame from the framer's count in the cycle it loaded the header. They are now registered a cycle ahead, and the transmitter sees a closed buffer one cycle late, so the sizes always belong to the frame it starts.

```
ERROR: Max frequency for clock    'sys_clk': 124.40 MHz (FAIL at 165.02 MHz)
ERROR: Max frequency for clock     'rx_clk': 157.28 MHz (FAIL at 165.02 MHz)
```

The remaining `sys_clk` path (8.0 ns, 1.3 ns of logic) runs inside a bridge, from the access register through the reset handshake and the answer flag of the library `cdc_handshake` into the load enable of its request word, with 3 ns of routing on the last net. The remaining `rx_clk` path (about 6.3 ns) is the write-pointer increment of the library `cdc_fifo`, from the voted Gray pointer through the binary conversion and a carry chain back to the pointer. Neither path contains logic of `rtl/net`, so closing them needs changes in `rtl/lib` (a registered accept in `cdc_handshake`, and a binary pointer kept beside the Gray one in `cdc_fifo`) or a narrower bridge request word.

## Not checked

The whole image was not placed, so the routed delays of the crossings and the placement of the TMR copies are unknown here. Only seeds 1 and 2 were run. OOC timing leaves the ports unconstrained, and RGMII input and output timing is not covered.
