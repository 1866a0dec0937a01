# Clocks of eth_core for nextpnr --pre-pack, a third above each clock
ctx.addClock("eth_rx_clk", 166)
ctx.addClock("eth_tx_clk", 166)
ctx.addClock("solve_clk", 120)
ctx.addClock("mem_clk", 133)
