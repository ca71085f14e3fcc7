ctx.addClock("ctrl_clk", 66.5)
ctx.addClock("core_clk", 160)
