# Word clock, and the engine side of the sector FIFOs, with a third of margin
ctx.addClock("word_clk", 133.0)
ctx.addClock("engine_clk", 133.0)
