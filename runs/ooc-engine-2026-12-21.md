# Out-of-context timing of the fast subnet engine

One `fast_engine` was synthesized alone with `synth_ecp5 -nowidelut` (yosys 0.69,
`read_slang`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --placer static --freq 120` (nextpnr 0.11) on seeds 1 and 2,
one thread each, side by side. The target is 120 MHz, a third above solve_clk.
`make ooc-engine` repeats the last run and checks it with `flow/ooc_engine/check_ooc.py`,
which also requires exactly 32 MULT18X18D and 32 DP16KD in the synthesis report.

## Runs

| Run | Change | LUT4 + 2 x CCU2C | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| 0 | First version, one shifter per row | 15,997 | 16,899 | 104.74 MHz | 96.24 MHz |
| 1 | One shifter per row pair, operand mux instead of a chain, T in per-lane rings | 13,458 | 14,286 | 94.30 MHz | 82.44 MHz |
| 2 | Phase decoded one-hot, fetch through two-LUT 4:1 muxes, diode clamp | 14,759 | 15,587 | 96.76 MHz | 92.32 MHz |
| 3 | Map entry registered before the fault check, link index carried, operand sources decoded ahead | 14,655 | 15,291 | 107.57 MHz | 99.18 MHz |
| 4 | Mode decision split over phases 9 to 13 | 14,558 | 15,222 | 112.20 MHz | 111.76 MHz |
| 5 | Descriptor check per bank in advance, open-mode compare one stage later | 14,587 | 15,249 | 118.25 MHz | 115.19 MHz |
| 6 | Shift amount registered ahead, sign flags from the clamp stage, NU chosen from two values | 14,661 | 15,341 | 112.88 MHz | 117.62 MHz |
| 7 | One select flop per shifter, accumulator clear from a flop in each row, map kept in LUT RAM | 14,771 | 15,647 | 124.38 MHz | 127.44 MHz |
| 8 | Leg and link rows fixed, rows keep the saturated sum, state read port | 12,368 | 13,246 | 135.87 MHz | 135.35 MHz |
| 9 | Shifter select flops kept apart | 12,377 | 13,251 | 132.42 MHz | 134.05 MHz |

All runs kept 32 MULT18X18D (input and output registers in the block) and 32 DP16KD.
Run 2 grew because the diode clamp of the data formats page, added in between, needs two
flags per row in the fetch and a clamp in every row.

## Causes and fixes

Run 0 missed on the pass fetch. The path ran from the phase counter through the slot
decode and the descriptor row index into the 16:1 row mux, five LUT levels before the
mux itself. The row index is now registered a cycle ahead of the fetch.

Run 1 missed on the shared shifters. Their row select was a 5-bit compare of the phase
on a carry chain, routed to 8 shifters of 45 bits, 2.1 ns of routing before the first
shift level:

```
Info:    routing  2.11  5.95 Net bank_now_LUT4_C_Z_LUT4_Z_4_C[0] (65,35) -> (79,52)
Info: 2.52 ns logic, 8.09 ns routing
```

The phase is now also held one-hot, so the select and the other wide enables leave a
flip-flop directly.

Run 2 missed on two control paths. Seed 1 selected the predicted link voltage of a leg
through the leg's link index and then formed three times it for the radix-4 digits.
Seed 2 read the topology map and cleared `pending` in the same cycle:

```
Info:    routing  2.79  8.33 Net map_memory.0.9_DO_1_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[1] (87,32) -> (76,33)
Info: 2.12 ns logic, 8.71 ns routing
```

The link index now travels down the pass lane, and the map entry is registered before
the fault check.

Run 3 missed on the mode decision, which combined the gate counts, the first sample, the
open-mode rules and the diode sample count in one cycle (3.30 ns logic, 6.00 ns
routing). The decision now takes phases 9 to 13: counts, pin combination, rules, diode
count and map read, fault check.

Run 4 missed on the open-mode compare of the terminal and link voltages, which followed
the link select in the product stage (seed 1), and on the descriptor check of
`bank_next` into the fault flag (seed 2). The check is now kept for both banks in
registers, and the compare moved one stage later, where both operands are registered.

Run 5 missed on the shifters again (seed 1, the amount mux ahead of five shift levels)
and on the NU count (seed 2, a 32-bit zero test, the diode choice and a 6-bit add in one
cycle):

```
seed 1  Info: 1.84 ns logic, 6.62 ns routing
seed 2  Info: 2.06 ns logic, 6.63 ns routing
```

The shift amount is now registered a cycle ahead, the sign and zero flags come from the
clamp stage, and NU is chosen between two values prepared at the commit.

Run 6 missed on both seeds on the one `at[15]` flop that selected the row of all eight
shifters, 320 loads spread over the DSP rows:

```
Info:    routing  3.17  3.56 Net at[15] (72,17) -> (98,55)
Info:    routing  2.72  3.11 Net at[15] (68,76) -> (89,45)
```

Every shifter now has its own select flop, and each row clears its accumulator from a
flop of its own. Run 6 also mapped the topology map into a 33rd DP16KD, because its read
had become registered, and the checker failed the synthesis report for it. The map is
now marked for distributed RAM.

In every run routing is two thirds to four fifths of the critical path. The engine covers about 18% of
the device, and the placer spreads the pass and control logic between the DSP and EBR
rows.

Run 7 meets 120 MHz on both seeds. Lines from its logs and the checker:

```
seed 1  Info: Max frequency for clock 'clk': 124.38 MHz (PASS at 120.00 MHz)
seed 1  Info:      setup  0.00  8.04 Source zero_cross_TRELLIS_FF_Q.CE
seed 2  Info: Max frequency for clock 'clk': 127.44 MHz (PASS at 120.00 MHz)
seed 2  Info:      setup  0.00  7.85 Source fetch_raw_TRELLIS_FF_Q_36.DI
synthesis: 12025 LUT4, 1373 CCU2C (14771 LUT4 in all), 7011 FF, 32 MULT18X18D, 32 DP16KD
3 passed, 0 failed
```

The new critical paths are the pass fetch mux (seed 2) and the enable of the zero-cross
flags from the lane column (seed 1), both about 80% routing.

## Fixed rows and the read port

Run 8 was made on commit 067536c, whose engine RTL is that of 904f90e. The data formats
page now places the current of leg l in row l and the voltage of DC link q in row
15 - q. The two 16:1 fetch muxes of 72 bits and the per-row compare that placed the
diode clamp marks existed only because a descriptor could put these states in any row.
Each lane now takes its four rows through a slot mux (lane 0 rows 6 or 14, 0, 2 and 4,
lane 1 rows 15, 1, 3 and 5), the marks of row l come from leg l, and rows 7 to 15 carry
none. The row fields of the descriptor are kept only as one mismatch flag each, which
refuses the bank next to the other descriptor checks.

Each row now keeps its saturated sum instead of the 35-bit raw sum with its two flags.
The row computes that value for its state anyway, so the pass fetches 67 bits and no
longer saturates. The register block read the 64 states through a 64:1 mux of 32 bits,
fed by 2,048 wires from the engines. Each engine now has a read port with a registered
row index and a registered 16:1 mux, and the register block waits two cycles for it.

The figures below are from `synth_ecp5 -nowidelut` (LUT4, CCU2C, FF) and from
`nextpnr-ecp5 --pack-only` (TRELLIS_COMB) of one engine after each change. The rows
marked "not kept" were measured and reverted.

| Change | LUT4 | CCU2C | LUT4 + 2 x CCU2C | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| Run 7 | 12,025 | 1,373 | 14,771 | 15,647 | 7,011 |
| Fixed rows: slot muxes, marks of rows 0 to 6, row mismatch flags | 9,373 | 1,373 | 12,119 | 12,999 | 6,409 |
| Rows keep the saturated sum | 9,210 | 1,362 | 11,934 | 12,806 | 6,354 |
| State read port | 9,618 | 1,375 | 12,368 | 13,246 | 6,390 |
| Rounding bit shifted along with the sum (not kept) | 9,622 | 1,374 | 12,370 | 13,248 | 6,390 |
| Read mux from two-LUT 4:1 muxes (not kept) | 9,792 | 1,372 | 12,536 | not packed | 6,390 |

The read port costs 408 LUT4 in each engine. The register block alone, synthesized the
same way, went from 2,391 to 754 LUT4 and from 184 to 186 FF, so across four engines the
LUT count of the image is unchanged, and 128 wires instead of 2,048 reach the register
block. A state read is now acknowledged 4 cycles after its request instead of 2.

Both seeds meet 120 MHz with more margin than run 7:

```
seed 1  Info: Max frequency for clock 'clk': 135.87 MHz (PASS at 120.00 MHz)
seed 1  Info: 1.84 ns logic, 5.53 ns routing
seed 2  Info: Max frequency for clock 'clk': 135.35 MHz (PASS at 120.00 MHz)
seed 2  Info: 2.72 ns logic, 4.67 ns routing
synthesis: 9618 LUT4, 1375 CCU2C (12368 LUT4 in all), 6390 FF, 32 MULT18X18D, 32 DP16KD
3 passed, 0 failed
```

The critical path of seed 1 runs from `issue_low` through shifter 6 into the saturation
flag of row 14. Synthesis merges the select flops of the eight shifters with
`issue_low`, because all of them register `at[14]`. The netlists of runs 7 and 8 both
hold one flop for all nine, so the separate flops described under run 6 never reached
the placer. Seed 2 is limited by the first-sample compare of the gate record
(phase 9), one CCU2C chain after three LUTs.

Run 9 marks the select processes with `keep`, which leaves eight flops of their own in
the netlist (7 FF more, 9 LUT4 more within the noise of synthesis). A `keep` on the
signal alone did not stop the merge. Both seeds still meet 120 MHz:

```
seed 1  Info: Max frequency for clock 'clk': 132.42 MHz (PASS at 120.00 MHz)
seed 1  Info: 1.58 ns logic, 5.97 ns routing
seed 2  Info: Max frequency for clock 'clk': 134.05 MHz (PASS at 120.00 MHz)
seed 2  Info: 2.65 ns logic, 4.81 ns routing
synthesis: 9631 LUT4, 1373 CCU2C (12377 LUT4 in all), 6397 FF, 32 MULT18X18D, 32 DP16KD
3 passed, 0 failed
```

Seed 1 now ends at the state enable of row 11, decoded from `restart_count` and
`at[16]` (`high_delta`) and routed across the rows with 6.0 ns of routing in 7.55 ns.
Seed 2 is again the first-sample compare. Whether separate select flops help inside the
full image is not known yet.

## Open

The margin is 10% on seed 1 and 12% on seed 2, and only two seeds were run. The out-of-context runs
report no hold time. The engine sits in a full device here, while in the image it shares
its DSP and EBR rows with the other engines.

Size is not met. One engine takes 12,377 LUT4 against the 6,000 per engine of the
requirements' estimate, so four would take about 49,500 of the 83,640 LUTs. The largest
parts left are the 16 rows with their accumulators and adders (about 3,600, from a
synthesis of one row in run 7), the 8 shared shifters (about 2,000) and the fabric
products of NU and NP (about 2,400, measured in run 1 by removing them). The read port
adds 408. The two slot muxes were not measured apart.
