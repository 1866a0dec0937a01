# Engine size, state export and registered restart clears

This round moved the duty products of the fast subnet engine onto two multipliers of its
own, cut the fabric elsewhere, added the state export and the duty output, and took the
restart clears and the row enables from flip-flops. Every change was synthesized alone
with yosys 0.69 (`read_slang`, `synth_ecp5`), packed with `nextpnr-ecp5 --pack-only` and
placed and routed out of context with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120` (nextpnr 0.11) on seeds 1 and 2, one thread
each, side by side. The size figure is LUT4 with every CCU2C counted twice, from
`synth_ecp5 -nowidelut`. `make engine-test` passed after every change.

## Before and after

| Commit | Change | LUT4 | CCU2C | LUT4 + 2 x CCU2C | TRELLIS_COMB | FF | MULT | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|---|
| a9ebfc9 | Start of the round | 9,642 | 1,363 | 12,368 | 13,244 | 6,397 | 32 | 32 | not rerun | not rerun |
| 9e04f66 | Duty products on two multipliers, one leg a cycle through the pass, T kept in the leg rows | 8,382 | 1,311 | 11,004 | 11,892 | 5,154 | 34 | 32 | 104.24 MHz | 103.07 MHz |
| 2795ea5 | State export, duty output, clears and row enables from flip-flops, link compare a stage later | 8,790 | 1,300 | 11,390 | 12,270 | 5,431 | 34 | 32 | 121.12 MHz | 127.15 MHz |
| 31193c1 | Lane products added on a chain of their own, rounding bit as a guard bit | 7,529 | 1,612 | 10,753 | 11,701 | 5,431 | 34 | 32 | 130.72 MHz | 128.83 MHz |
| 0446ee8 | One-hot selects for the issue, the pass fetch and the read port | 7,327 | 1,611 | 10,549 | 11,491 | 5,419 | 34 | 32 | 122.80 MHz | 125.14 MHz |
| b0e5e3d | Gate and diode samples counted one leg a cycle | 7,303 | 1,445 | 10,193 | 10,943 | 5,386 | 34 | 32 | 123.58 MHz | 122.56 MHz |
| 8ae08f6 | `NP * T` from radix-4 digits, pass sums on carry chains, voltage column sum of two operands | 7,097 | 1,463 | 10,023 | 10,777 | 5,387 | 34 | 32 | 125.90 MHz | 123.09 MHz |

The starting figure is 12,368 here against 12,377 in the record of the first round, with
the same RTL, which is the spread between synthesis runs. The start was not placed
again; the first round measured 132.42 and 134.05 MHz on it. The engine ends at 10,023,
1,023 above the 9,000 of its allocation, so the size target is not met.

The last line is `make ooc-engine` on 8ae08f6:

```
synthesis: 7097 LUT4, 1463 CCU2C (10023 LUT4 in all), 5387 FF, 34 MULT18X18D, 32 DP16KD
build/engine/ooc/seed1/pnr.log: 125.90 MHz against 120 MHz, 10777 of 83640 TRELLIS_COMB
build/engine/ooc/seed2/pnr.log: 123.09 MHz against 120 MHz, 10777 of 83640 TRELLIS_COMB
3 passed, 0 failed
```

## Wide LUTs

| Commit | Setting | LUT4 | CCU2C | LUT4 + 2 x CCU2C | PFUMX | L6MUX21 | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| a9ebfc9 | `-nowidelut` | 9,642 | 1,363 | 12,368 | 0 | 0 | 13,244 | not run | not run |
| a9ebfc9 | wide LUTs | 10,032 | 1,370 | 12,772 | 1,319 | 121 | 13,654 | not run | not run |
| 8ae08f6 | `-nowidelut` | 7,097 | 1,463 | 10,023 | 0 | 0 | 10,777 | 125.90 MHz | 123.09 MHz |
| 8ae08f6 | wide LUTs | 7,057 | 1,464 | 9,985 | 681 | 6 | 10,741 | 123.46 MHz | 120.69 MHz |

At the start `-nowidelut` packed 410 cells smaller. After the selects became AND-OR terms
the wide setting packs 36 cells (0.3%) smaller, but loses 2.4 MHz on both seeds, and seed 2
keeps only 0.6% margin. The engine keeps `-nowidelut`, and so should the whole-image flow:
the difference in cells is within the spread between runs, and the routed image is
limited by timing, not by cells.

## Causes and fixes

The duty products took about 2,400 LUT4 in radix-4 digits on two pass lanes. A product of
a 6-bit count and a 32-bit value needs 38 bits, more than one MULT18X18D gives, so each
value is split at bit 14. The upper 18 bits go through a multiplier (one for `NU * P(V)`,
one for `NU * P(I)`), and the lower 14 bits and `NP * T` stay in fabric as two-bit partial
products. The pass now takes one leg a cycle, leg l in phase 16 + l, so each multiplier
serves all seven legs, and the link rows 15 and 14 have a predictor of their own. The pass
has no spare cycle: the columns of legs 5 and 6 are written in the cycle before their
pair is loaded into the operand register. The low 14 bits of the current prediction depend only on the low 15 bits
of the state and its last value, so they are formed a stage early, which gives leg 6 its
link sum at the end of phase 8. `T` moved from two four-place rings in the pass into the
leg rows, which also removed the `value` register of every row.

The first place-and-route of that version failed on both seeds on the link voltage select
in front of the `T` compare:

```
seed 2  Info:   clk-to-q  0.40  0.40 Source fetch_link_TRELLIS_FF_Q.Q
seed 2  Info:    routing  2.15  2.55 Net fetch_link (96,54) -> (95,20)
seed 2  Info: 3.09 ns logic, 6.62 ns routing
```

The rail is now registered with the fetched leg and the compare moved a stage later.

Each row added its two lane products and its accumulator in one three-operand sum, which
synthesis builds as a LUT compressor on every bit and one carry chain (151 LUT4 and 38
CCU2C for a row alone). The lane products now go through a carry chain of their own
first (72 LUT4 and 57 CCU2C). Synthesis merges a plain pre-add back into the three-operand
sum, and a `keep` on the wire does not stop it, so `engine_adder` builds the chain from
CCU2C cells. `read_slang` elaborates CCU2C from its simulation model unless it is read as
a black box, so the out-of-context flow passes `--blackboxed-module CCU2C
-DENGINE_CARRY_CELLS`. Without them the adder falls back to a plain add, and 8ae08f6
takes 10,793 (8,573 LUT4, 1,110 CCU2C) instead of 10,023. The two chains back to back in
the accumulate cycle met 120 MHz on both seeds. Shifting a guard bit along with the sum
gives the rounding bit without the 32:1 select, but the fallback synthesis moved from
11,390 to 11,407, so it gained nothing measurable.

The issue, the pass fetch and the read port now select from one-hot flip-flops as AND-OR
terms (204 LUT4 less). The gate counts of all 14 pins were formed in parallel at phase 9.
Only the first sample of each pin is needed for the mode decision, so the counts, the
diode samples and `NU` are now formed one leg a cycle in phases 14 + l and 15 + l, after
the commit, and the pass reads leg l's counts in phase 16 + l (356 less). The last step
formed `NP * T` from radix-4 digits with `3T` made a stage early, put the three-operand
sums of the pass on carry chains, and added the low voltage terms a stage before the
column sum, which left that sum, the worst path of the earlier runs, with two operands
(170 less).

What remains was measured on 8ae08f6 by synthesizing copies with one part removed:

| Part | LUT4 + 2 x CCU2C |
|---|---|
| 16 rows, with accumulators, state adders, saturation and initial-load select | about 2,980 (186 each, row alone) |
| Eight shifters, five levels each | 1,637 |
| State export (4:1 select of 128 bits and its control) | 454 |
| Read port | 393 |
| Edge sorting and first samples of the 14 pins | 513 |

Without the read port, which goes when its readers take the stream, the engine is 9,630.
Two further attempts gained nothing and were not kept: a plain difference instead of
the compare in the first-sample function (10,022), and the guard-bit rounding noted
above. Sharing one shifter between four rows would fit the loop, because the
accumulators hold their sums from phase 14 to 17, but the link rows, the export beats and
`state_valid` at phase 17 all need their rows by phase 16 or 17, which four groups of four
rows cannot give.

## Restart clears and enables

The clears of the modes, the leg flags, `T` and the clamp marks were `rst || restart ||
restart_busy` in LUTs driving several hundred flip-flops, the solve_clk critical path of
the routed image. They now come from three kept flip-flops set by `rst || busy_next`,
which act from the cycle after the restart pulse to the end of the load. The row enables
(shift load and clear, addend load, initial load, delta, last value, `T` clear) are
decoded a cycle ahead from the next phase, the next restart count and the next `live`,
and registered inside each row. The commit of phase 14 is a flip-flop decoded at phase
13. The clears act one cycle after the pulse instead of in it. Nothing reads the cleared
registers in that cycle, and `terminal` is written as zero while they clear, so every
output keeps its cycle, which `make engine-test` confirms on every state, `T`, export and
read port cycle. `terminal` during a restart is not compared by the testbench.

## Timing of the loop

`flow/ooc_engine/loop_timing.py` reads the synthesized netlist and the report of
`nextpnr-ecp5 --detailed-timing-report`. It fails on an ALU54B, on a multiplier input that
is not a timed endpoint, on a multiplier without its input and output registers, and on
a loop register group without timed inputs or with negative slack. `make ooc-engine`
runs it on both seeds, and `make engine-test` runs it on a timed case and four bad ones.
Seed 2 of 8ae08f6:

```
PASS no ALU54B in the netlist (0 found)
PASS 34 MULT18X18D, all 1200 wired A and B inputs are timed endpoints
PASS every multiplier registers A, B and P on CLK0
PASS operand registers: 36 timed inputs, latest arrival 5.20 ns, slack 3.14 ns
PASS row accumulators: 1280 timed inputs, latest arrival 5.98 ns, slack 2.35 ns
PASS shifter outputs: 272 timed inputs, latest arrival 6.44 ns, slack 1.89 ns
PASS row states: 1536 timed inputs, latest arrival 6.80 ns, slack 1.53 ns
PASS pass fetch: 123 timed inputs, latest arrival 5.34 ns, slack 2.99 ns
PASS column operands: 162 timed inputs, latest arrival 7.80 ns, slack 0.53 ns
PASS worst path count_upper_TRELLIS_FF_Q.Q -> drive_upper_TRELLIS_FF_Q_20.M: 8.12 ns, slack 0.21 ns at 120 MHz
10 passed, 0 failed
```

The report lists endpoints and the nets that feed them, not the nets leaving a
multiplier, so the multiplier outputs are shown timed by their register configuration
and by critical paths that start at them, as on seed 1 of the same run:

```
PASS worst path voltage_mult.mult.P0 -> column_operand_TRELLIS_FF_Q_55.DI: 7.94 ns, slack 0.39 ns at 120 MHz
```

The slack of a group is the clock period less the latest arrival at its inputs, setup
not subtracted. The worst path of seed 2 is the serial count into `drive_upper`, which is
not on the loop.

## Testbench

A planted fault that dropped the half-step difference from the low 14 bits of the current
prediction passed the capacity case of `make engine-test` for 2,000 steps, because a
one-count error in a link operand rarely survives the row shift into a state. The random
cases caught it. The testbench now reads the eight leg and link operands at every
`state_valid` and compares them with the model, which reports the same fault at step 5:

```
FAIL cycle 33280: step 5: column 23 operand = -34979, model -34978
```

A corrupted operand expectation is a committed case. After the change, 24 further random
runs (seeds 21 to 26, 7/1, 6/2, 2/2 and 5/1 legs and links, 20,000 sub-steps each) and two
capacity runs of 20,000 sub-steps passed.

## Top-level testbench

`make tb-test` passed on 7a75752 and again on 9308b42 with 153 passed, 0 failed, the
count of the last record, with the six new engine ports left open (`.export_valid ()`
and so on) in a local copy of `rtl/top/dovetail_top.sv` that was not committed. On
d353d63, where the column operands carried a `public_flat_rd` attribute in every build,
the top-level testbench stopped twice after the checks of the `latency` scenario with
every thread waiting on a futex, and was ended by hand. The cause was not found. Since
9308b42 the attribute applies only to the unit testbench build (`-DENGINE_TB`). Without them the top does
not build, because Verilator stops on PINMISSING for each new port:

```
%Warning-PINMISSING: rtl/top/dovetail_top.sv:339:21: Instance has missing pin: 'export_valid'
```

## Whole image

`make synth pack` on a98ba76, whose flow reads CCU2C from its simulation model, so the
lane adders fall back to plain adds:

```
synth: LUT equivalent   52397 of  83640 ( 62.6%)
synth: MULT18X18D      138 of    156 ( 88.5%)
pack: TRELLIS_COMB     54633/  83640  65%
```

The continuous-integration record of 5da3901 had 60,514 and 63,486. With `read_slang
--blackboxed-module CCU2C -DENGINE_CARRY_CELLS` in the whole-image flow each engine would
take about 770 LUT4 less again. The image was not placed and routed.

## Not checked

The duty output is checked for range only, because the model does not report `NU`. No
hold time is reported out of context. The top level does not yet connect the export and
duty ports, so the whole design builds only once they are wired or left open there.
