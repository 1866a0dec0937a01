# Clocks of host_port for nextpnr --pre-pack, a third above 90 and 100 MHz
ctx.addClock("solve_clk", 120)
ctx.addClock("mem_clk", 133)
