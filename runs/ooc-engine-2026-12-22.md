# Engine allocation and the T0 restart load

This round brought one fast subnet engine inside its allocation of 9,000 LUT4 and made a
restart load the initial terminal voltages. The allocation now counts each CCU2C twice and
each TRELLIS_DPR16X4 six times, for its four RAM LUTs and two write LUTs. Each step was
synthesized alone with the synthesis of `make ooc-engine` (yosys 0.69, `read_slang`,
`synth_ecp5 -nowidelut`), and `make engine-test` passed after each one. Place and route
used `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
--freq 120` (nextpnr 0.11) on seeds 1 and 2, one thread each, side by side.

## Before and after

| Commit | Change | LUT4 | CCU2C | DPR16X4 | Allocation figure | FF | EBR | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|---|
| 44e75e1 | Start (engine RTL of 8ae08f6) | 7,097 | 1,463 | 48 | 10,311 | 5,387 | 32 | 10,777 | 125.90 MHz | 123.09 MHz |
| 55c86d8 | State read port and 16-state output removed | 6,724 | 1,463 | 48 | 9,938 | 5,339 | 32 | not packed | not run | not run |
| 52a9517 | Map and descriptor in block RAM, T0 load, initial values through the shifters | 6,564 | 1,464 | 0 | 9,492 | 5,352 | 34 | 9,960 | 127.96 MHz | 127.53 MHz |
| c83579c | Export beats from self-clearing flops and an OR | 6,224 | 1,463 | 0 | 9,150 | 5,740 | 34 | not packed | not run | not run |
| 7b44c66 | Pin edges kept in record order, one compare per pin | 6,012 | 1,455 | 0 | 8,922 | 5,740 | 34 | not packed | not run | not run |
| 220cfa9 | Pass fetch of seven legs from self-clearing flops | 5,768 | 1,467 | 0 | 8,702 | 6,256 | 34 | 9,176 | 116.17 MHz | 119.89 MHz |
| c4299d3 | Count stage from self-clearing flops, diode count as a maximum | 5,734 | 1,463 | 0 | 8,660 | 6,487 | 34 | 9,132 | 132.14 MHz | 132.03 MHz |

The allocation figure is LUT4 + 2 x CCU2C + 6 x DPR16X4. The earlier record gave 10,023
for the start, without the LUT RAMs. The start figures of place and route are those of
8ae08f6 in that record and were not run again. The steps marked "not run" were measured
by synthesis only, and the next placed step times their logic.

Two further changes were measured and not kept. A lane adder of 37 bits instead of 40
(two 36-bit products need no more) gave 8,695 against 8,702. The operand select of the
issue built from self-clearing flops gave 8,606 against 8,660, with 468 flip-flops more
and a LUT level added in front of every multiplier input, which was not worth the risk to
timing.

## Causes and fixes

The read port (a registered 16:1 select of 32 bits) and the 16-state output had no reader
left in the image. Both ports are gone and the top level's instance lines lose three
connections. The unit testbench now compares every state through the export stream,
where it already compared every word. The top-level testbench probes the row states by
hierarchy (`core.state`), so the engine keeps that bundle as an internal signal, which
synthesis removes.

The topology map (256 x 6) and the initial states (32 x 32) were 48 LUT RAMs. The map
now sits in one DP16KD and descriptor words 16 to 47 of both banks in another, used as
512 x 36, so the engine takes the 34 DP16KD that the plan gives it. Both are inferred with
`ram_style = "block"` and `no_rw_check`, because host writes go to the shadow bank only.
Without `no_rw_check` yosys added collision logic (55 LUT4 and 94 FF on a small copy). The
synthesis log shows both mappings:

```
mapping memory fast_engine.init_memory via $__PDPW16KD_
mapping memory fast_engine.map_memory via $__DP16KD_
```

The map read is registered, so its address comes straight from the mode decision of
phase 11 and the entry is read in phase 12 as before. The descriptor read runs one cycle
ahead of the load count.

A restart now loads `T0`. Row `r` still takes `X0_r` from the descriptor memory, and leg
`l` takes `T0_l` (word 32 + l) six cycles later than the last state, or 0 for a leg the
bank does not use. The initial values reach the rows through the shifter outputs, which
pass the memory word during a restart with a zero rounding bit, and the row addend is held
at zero. The rows therefore load `X0` and `T0` through their own state adders, and the
32-bit load multiplexer of every row is gone, which more than pays for the new load. The
first pass on the initial state fetches leg `l` at least one cycle after `T0_l` is loaded,
so `ready`, the `X0` stream and the first step keep their cycles.

Three selects became flip-flops that clear when their source is not selected, followed
by an OR: the four export beats (a 4:1 select of 128 bits), the pass fetch of the last
current value, `T`, the counts and the flags of seven legs, and the edges and flags that
the serial gate count takes. The clear maps onto the flip-flop's own reset, so the select
costs one or two LUT4 per bit, and about 1,100 flip-flops were added. The fetched current
still goes through an AND-OR select, because its zero test follows at once.

The edges of each pin were sorted and then compared a second time for the first sample
on. They are now only moved to 60 when missing or at sample 0, one compare finds the first
sample, and the serial count takes the span between the edges either way round. The model
toggles the level at each edge, so the order never mattered.

220cfa9 missed 120 MHz on both seeds on the old count stage, four carry chains from the
upper count to the drive count:

```
seed 1  ERROR: Max frequency for clock 'clk': 116.17 MHz (FAIL at 120.00 MHz)
seed 1  Info:   clk-to-q  0.40  0.40 Source count_upper_TRELLIS_FF_Q.Q
seed 1  Info:      setup  0.00  8.61 Source drive_upper_TRELLIS_FF_Q_28.M
seed 2  ERROR: Max frequency for clock 'clk': 119.89 MHz (FAIL at 120.00 MHz)
```

The upper count plus the diode samples, `U + max(0, 60 - U - W - P0)`, equals
`max(U, 60 - W - P0)`. The count stage now forms `60 - W` directly (the lower count with
its level inverted), and the drive stage subtracts `P0` and takes the maximum, one chain
and one compare. Both seeds then passed:

```
synthesis: 5734 LUT4, 1463 CCU2C, 0 TRELLIS_DPR16X4 (8660 LUT4 in all, allocation 9000), 6487 FF, 34 MULT18X18D, 34 DP16KD
build/engine/ooc/seed1/pnr.log: 132.14 MHz against 120 MHz, 9132 of 83640 TRELLIS_COMB
build/engine/ooc/seed2/pnr.log: 132.03 MHz against 120 MHz, 9132 of 83640 TRELLIS_COMB
3 passed, 0 failed
```

Seed 1 now ends at the descriptor memory's output into the shifter output flops, 4.26 ns
of clock-to-output of a DP16KD without its output register and 0.77 ns of slack. That path
is used only during a restart, but it is timed like every other. Seed 2 ends at the
voltage multiplier into a column operand (0.76 ns of slack). The loop timing check passed
on both seeds, with the pass fetch group now counting the fetch flops of every leg:

```
PASS pass fetch: 1241 timed inputs, latest arrival 4.51 ns, slack 3.83 ns
PASS shifter outputs: 272 timed inputs, latest arrival 7.43 ns, slack 0.90 ns
PASS column operands: 162 timed inputs, latest arrival 7.57 ns, slack 0.76 ns
10 passed, 0 failed
```

## Whole image

`make pack` on c4299d3 (the other units as on main) and `scripts/unit_budget.py` on its
netlist put the four engines at 8,255 to 8,366 LUT4 with CCU2C counted twice, no LUT RAM,
against 9,345 to 9,530 and 48 DPR16X4 each at 05f25ee:

```
synth: DP16KD          168 of    208 ( 80.8%)
pack: TRELLIS_COMB     68138/  83640  81%
budget: fast subnet engine 0                    5480   1443       0    8366    9000  within
budget: fast subnet engine 3                    5400   1434       0    8268    9000  within
```

The image packs 5,232 cells smaller than the 73,370 of 05f25ee and stays above the 75%
ceiling. It was not placed.

## Tests

`make engine-test` gives 31 passed, 0 failed. Every plant of the unit testbench now carries
random `T0` values, unused legs included, and a random case with every `T0` at 0 passes as
before. A planted case gives the engine alone the complement of `T0` of leg 0, and the
testbench reports it at the first step:

```
FAIL cycle 33190: export beat 0 word 0 = 435, model X0 = 442
```

`T` is now compared on all seven legs, because an unused leg must read 0 after a restart
whatever its `T0`. A copy of the engine that loaded `T0` into unused legs passed the old
comparison and failed the new one at step 0 (`FAIL cycle 33197: step 0: T3 = -133978,
model 0` with three legs). That copy is not committed, and a corrupted `T` expectation of
an unused leg is the committed case.

Beyond the committed cases, 48 random runs (seeds 21 to 28, with 7/1, 6/2, 2/2, 5/1, 1/1
and 4/2 legs and links, 20,000 sub-steps each) and two capacity and two refused-swap runs
of 20,000 sub-steps passed with random `T0`.

On c4299d3 `make tb-test` passed (330 passed, 0 failed, 3 min 39 s), and so did
`make lint` and `make model-test`. The model's `T0` load at a restart is on this branch as
e37fd5b and e0eb64e, and the unit testbench compares against it. `make mutants` caught all
three rows, the engine row's `shift_clear` inversion (m02) by `tb-test` in 122 s.

The out-of-context checker now fails an engine above its allocation. Two committed stat
files, the start figures of this round and a stat with 60 LUT RAMs on top of the final
figures (9,062), are both refused.

## Not checked

Hold time is not reported out of context. The breakdown of the remaining LUTs by part was
not measured again. The netlist smoke test was not run. The four-state run (`make
fourstate`) passed its scenarios locked, early and second_reset and caught three of its
four planted faults. The fourth, CKE of the SDRAM controller left without a reset, was
not caught, which the known issues already list for the complete image, so the stage
fails. It was not run on main for comparison. The restart path from the descriptor
memory has the least slack on seed 1. The top-level plants on this branch carry `T0 = 0`,
because the compiler's `T0` commits were not taken, so `tb-test` exercises the new load
only with zeros.
