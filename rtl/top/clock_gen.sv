// Clock generation

module clock_gen (
    input  logic ref_clk,
    output logic gate_clk,
    output logic solve_clk,
    output logic mem_clk,
    output logic mem_rd_clk,
    output logic eth_tx_clk,
    output logic eth_txc_clk,
    output logic sup_clk,
    output logic pll_a_locked,
    output logic pll_b_locked
);

    // PLL A: VCO 450 MHz, gate_clk 150 MHz, solve_clk 90 MHz
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "150", FREQUENCY_PIN_CLKOS = "90" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(6),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) pll_a (
        .CLKI(ref_clk),
        .CLKFB(gate_clk),
        .CLKOP(gate_clk),
        .CLKOS(solve_clk),
        .CLKOS2(),
        .CLKOS3(),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(pll_a_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL B: VCO 500 MHz, Ethernet 125 MHz (and at 90 degrees), SDRAM 100 MHz
    // Its reference reaches it over the primary clock network
    // CLKOS3 (mem_rd_clk) runs but has no load, because the SDRAM data pins sample on mem_clk
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "100",
       FREQUENCY_PIN_CLKOS2 = "125", FREQUENCY_PIN_CLKOS3 = "100" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(4),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(5),
        .CLKOS3_CPHASE(6),
        .CLKOS3_FPHASE(0),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) pll_b (
        .CLKI(ref_clk),
        .CLKFB(eth_tx_clk),
        .CLKOP(eth_tx_clk),
        .CLKOS(mem_clk),
        .CLKOS2(eth_txc_clk),
        .CLKOS3(mem_rd_clk),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(pll_b_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Supervisor clock from the internal oscillator, 310 MHz / 8
    OSCG #(.DIV(8)) oscillator (.OSC(sup_clk));

endmodule
