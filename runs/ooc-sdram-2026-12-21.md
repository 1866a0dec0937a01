# Out-of-context timing of the SDRAM controller

`make ooc-sdram` was run on commit 6f49939 (yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`,
LFE5U-85F-8BG554, seeds 1 and 2 side by side). It synthesizes the whole
`sdram_subsystem` for the resource count and places and routes `sdram_core`
(controller, arbiter, SECDED and registers) with mem_clk at 133 MHz and
solve_clk at 120 MHz. The pins stay out of the routed run, because nextpnr
refuses an IDDRX1F whose input is not a top-level pin. Both seeds pass.

| Seed | mem_clk at 133 | solve_clk at 120 | mem_clk to solve_clk | solve_clk to mem_clk |
|---|---|---|---|---|
| 1 | 152.04 MHz | 213.13 MHz | 1.32 ns | 1.22 ns |
| 2 | 148.28 MHz | 239.87 MHz | 1.26 ns | 1.19 ns |

```
check_ooc: PASS 1647 LUT4 counting each CCU2C twice (1437 LUT4, 105 CCU2C) against 2500
check_ooc: PASS 0 EBR against 4
check_ooc: 1860 flip-flops, 62 ODDRX1F, 40 IDDRX1F
check_ooc: PASS build/sdram/ooc/core/seed1/report.json: mem_clk 152.04 MHz against 133 MHz
check_ooc: PASS build/sdram/ooc/core/seed2/report.json: mem_clk 148.28 MHz against 133 MHz
6 passed, 0 failed
```

## Resources

| `sdram_subsystem`, yosys `stat` | Count | Allocation |
|---|---|---|
| LUT4 | 1,437 | |
| CCU2C | 105 | |
| LUT4 counting each CCU2C twice | 1,647 | 2,500 |
| TRELLIS_FF | 1,860 | |
| DP16KD | 0 | 4 |
| ODDRX1F, IDDRX1F, tristate buffers | 62, 40, 40 | |

The routed core uses 1,691 TRELLIS_COMB and 1,820 TRELLIS_FF. About 700 of
the flip-flops are the two mailboxes of the register crossing (the 263-bit
snapshot of the counters is held on both sides) and the read tag pipeline.

## Cause and fix

The first version decided each command from the live bank state: the row
compare of the current grant's bank, the waits as counters compared with
zero, the write data handshake, and the promotion of the following grant in
the cycle of the last word. Its longest path ran from `wr_valid` through the
column decision and the promotion into the enables of the following grant,
10.53 ns (2.56 ns logic, 7.97 ns routing), so mem_clk reached 95.00 and
90.57 MHz. A second version with registered row hits still carried the
promotion and the wait maxima in the same cycle and reached 116.78 and
117.37 MHz, with 8.56 ns paths from the wait flags to the next hit.

The fixed scheduler keeps every wait as a counter with one source and a
registered "free" flag, registers the row hits of both grants, leaves a bank
alone for one cycle after ACTIVE or PRECHARGE, promotes the decided grant only
into an empty slot, chooses the bank to open or close one cycle ahead, and
forms the SECDED syndrome in its own register before the decoder. The worst
path is now 6.74 ns on seed 2, from the current grant through the host
port's write handshake to its done register (1.84 ns logic, 4.91 ns
routing). The cost is one idle cycle between grants, a cycle at the start of
some grants (occupancy 69.37% against 69.25% at full rate) and one more cycle
of read latency (9 cycles from READ to `rd_valid`).

| Version | mem_clk, seed 1 | mem_clk, seed 2 | LUT4 with CCU2C twice |
|---|---|---|---|
| Live bank state (cee948e with the pins split off, not committed) | 95.00 MHz | 90.57 MHz | 1,475 |
| Registered hits, wait maxima in the cycle (not committed) | 116.78 MHz | 117.37 MHz | 1,644 |
| Registered waits and hits (c71df11 to 1a5488e) | 146.28 MHz | 141.90 MHz | 1,644 to 1,646 |
| Bank chosen a cycle ahead (6f49939) | 152.04 MHz | 148.28 MHz | 1,647 |

## On the real pins

`make sdram-pin-trial` on 6f49939 places `sdram_subsystem` with its own pins
at the locations of `constraints/dovetail.lpf`, driven by a small wrapper
(`tests/cases/sdram/sdram_pin_trial.sv`) that keeps both ports busy, with
one clock constrained at 133 MHz. Every DQ pin holds its IDDRX1F and its
ODDRX1F in one I/O logic cell (62 cells for 62 ODDRX1F and 40 IDDRX1F), and
the routed design reaches 165.86 MHz, limited by the SECDED decoder
(syndrome register to `rd_corrected`, 6.03 ns). The wrapper ties the register bus off
and feeds the ports from a counter, so its logic is smaller than the unit's
and the figure shows only that the paths to the I/O cells on the left,
right and bottom edges do not limit mem_clk. Before the bank choice moved a
cycle ahead the same trial reached 108.32 MHz (seed 1) and 113.74 MHz
(seed 2), limited by the issue decision spread out towards the pins.

A copy of the pins whose IDDRX1F samples on another clock than the ODDRX1F
is refused by the packer:

```
pin_trial: PASS IDDRX1F on a second clock refused: ERROR: IOLOGIC 'sdram_dq[9]$tr_io$IOL' has conflicting clocks 'sdram.pins.sample_clock' and 'ref_clk$TRELLIS_IO_IN'
5 passed, 0 failed
```

This is why the read capture runs on mem_clk and not on mem_rd_clk (PLL B
CLKOS3). On 1a5488e and before, the IDDRX1F ran on mem_rd_clk, and the same
refusal was seen with the trial's second clock on a pin.

## Not covered

nextpnr does not analyse I/O timing, so the read and write budgets of the
unit guide are the only check of the pins. The 40 DQ output enables stayed
fabric flip-flops in the pin trial, and the routing from them to the pads
was not measured. The pin trial ran on seed 1 only,
and its 133 MHz figure is of the trial wrapper, not of the unit with its
register bus. Only seeds 1 and 2 of the core were run.
