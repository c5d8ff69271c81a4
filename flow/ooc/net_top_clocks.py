# Clock targets for the out-of-context run of net_top
# The 125 MHz domains are timed at 165 MHz and the others at 1.3 times their frequency.

targets = {
    "sys_clk": 165.0,
    "rx_clk": 165.0,
    "engine_clk": 117.0,
    "left_clk": 130.0,
    "right_clk": 130.0,
    "out_clk": 130.0,
}

for net, mhz in targets.items():
    ctx.addClock(net, mhz)
