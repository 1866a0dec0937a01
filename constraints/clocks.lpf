# Internal clock frequencies

# PLL A from ref_clk, VCO 450 MHz
FREQUENCY NET "gate_clk" 150 MHZ;
FREQUENCY NET "solve_clk" 90 MHZ;

# PLL B from ref_clk, VCO 500 MHz
FREQUENCY NET "eth_tx_clk" 125 MHZ;
FREQUENCY NET "mem_clk" 100 MHZ;
FREQUENCY NET "eth_txc_clk" 125 MHZ;

# OSCG divided by 8, nominal 310 MHz / 8 (38.75 MHz)
# Constrain the fast corner of the assumed +-15% OSCG tolerance, because the
# supervisor must close timing at the highest frequency the oscillator can reach.
FREQUENCY NET "sup_clk" 44.6 MHZ;
