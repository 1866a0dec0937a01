# Clocks of the scope for nextpnr --pre-pack
ctx.addClock("solve_clk", 120)
ctx.addClock("mem_clk", 133)
