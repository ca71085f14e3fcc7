# Clock constraints for ooc-capture, a third above the running rates.
ctx.addClock("core_clk", 160)
ctx.addClock("core_clk_q", 160)
ctx.addClock("adc_sclk", 160)

