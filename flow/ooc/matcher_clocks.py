# Engine clock with margin for the full device
ctx.addClock("clk", 120.0)
