# Scope size and timing out of context

The scope was 22% over its allocation of 3,500 LUT4 and also held 144
TRELLIS_DPR16X4, which the budget now counts as 6 LUT4 each. Out of context
the starting RTL (scope files as on 44e75e1) came to 5,119 LUT4-equivalent.
Four RTL changes bring it to 3,233 with the function of before, and
`make ooc-scope` meets both clocks on seeds 1, 2 and 3. A fifth change
corrects the sets that form without a step (section Sets without a step)
and brings the unit to 3,247.

Every figure below is from yosys 0.69 `synth_ecp5 -nowidelut` of the whole
unit (`scope`, `ADDR_BITS` 25) as `make ooc-scope` runs it. LUT4-eq is LUT4 +
2 x CCU2C + 6 x TRELLIS_DPR16X4. The by-module figures come from the same
synthesis with each module as the top.

| Commit | Change | LUT4 | CCU2C | DPR16X4 | LUT4-eq | DP16KD | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 44e75e1 | starting point | 3,503 | 376 | 144 | 5,119 | 5 | 3,836 |
| 4d2f004 | engine states in four block RAMs | 3,266 | 376 | 16 | 4,114 | 9 | 7,627 |
| 6bc2248 | channels and leg duties in a block RAM | 2,794 | 381 | 16 | 3,652 | 10 | 7,639 |
| 56c91ff | probe table in a block RAM | 2,799 | 381 | 0 | 3,561 | 11 | 7,642 |
| 74331be | trigger pin and register reads by cleared registers | 2,481 | 381 | 0 | 3,243 | 11 | 8,629 |
| 15ca5c4 | simulation checks, shared read addresses | 2,471 | 381 | 0 | 3,233 | 11 | 8,629 |
| 1a43ff2 | engine RAM halves turn only with a step | 2,485 | 381 | 0 | 3,247 | 11 | 8,630 |

| Module | LUT4-eq before | LUT4-eq after |
|---|---|---|
| `scope_select` | 3,073 (2,213 LUT4, 46 CCU2C, 128 DPR16X4) | 1,415 (1,313 LUT4, 51 CCU2C) |
| `scope_control` | 1,008 (716 LUT4, 98 CCU2C, 16 DPR16X4) | 781 (585 LUT4, 98 CCU2C) |
| `capture_writer` | 872 (444 LUT4, 214 CCU2C) | 872, unchanged |
| `scope_fifo` | 152 (104 LUT4, 24 CCU2C) | 152, unchanged |

## Cause and fix

The engine states sat in sixteen 8 x 32 RAMs (128 DPR16X4), one per engine
and word lane, because the four engines stream four words each in the same
cycle, and a 16-way selection of 32 bits followed the read. Each engine now
has a DP16KD. Word lane j passes a line of 4j registers, so its RAM takes
one word per cycle in the 16 cycles after beat 0, and the four lane outputs
are cleared outside their write cycle and ORed. The last word is then
written up to 16 cycles later than before, so the pass runs one sub-step
later (pass start moved from phase 1 of the second to phase 1 of the third
sub-step after the snapshot). The gate levels, trigger flags and node image
are copied in the snapshot cycle of the next set, and the set's step and
gate flags now go with that copy.

Variants of `scope_select` on 4d2f004, each with one source replaced by a
constant, put the external channel selection at 451 LUT4, the leg duties
(two copies of 4 x 7 x 6 bits) at 311 and the trigger pin's record (14 of 52
x 14 bits, one-hot) at 558. The channels and the duties now go into a fifth
DP16KD with a half per set parity: the 16 channels in the 16 cycles after
the snapshot and, for a set with a step, the duties two legs a word in
cycles 19 to 32, each word from a register that is cleared outside its
cycle. The duty in the upper half of a word is moved into bits 21 to 16
after the read.

The probe table had 16 DPR16X4, two copies for its two read ports. It is now
one DP16KD with byte enables, the bus on one port and the pass on the other.
A write that lands in the cycle in which the pass reads the same probe is
held a cycle, because a DP16KD read that meets a write of the other port
returns an undefined word. A read of the table is answered a cycle later.

On 44e75e1, with the read data replaced by a constant, `scope_control` lost
358 LUT4 and 8 DPR16X4, so the register reads, probe table included, cost
about that much. The trigger pin's record and the register reads now both
select by clearing: every candidate is copied into a register whose reset
is held unless it is selected, and the copies are ORed. The reset input
costs no LUT. This saved 215 LUT4 in `scope_select` and 92 in
`scope_control`, for 987 more flip-flops. Register reads are answered two
cycles after the request instead of one (the register block waits up to 15
cycles for a unit's ack).

## Sets without a step

While the RAM halves were reworked, a test was written for the sets that
form in the four idle sub-steps of a restart, which no test covered. The
page states that such a set shows the engine states and leg duties of the
last set with a step. On the RTL of 44e75e1, run with the unit testbench of
that commit and the new test added, one of the two idle sets showed the
states of the set two before (15 of its words differed) and, with the
probes on duties, one word differed. The halves turned with every set, so
the set whose parity differed from the last set with a step read a stale
half. On 1a43ff2 the engine RAMs turn their half only with a set that has a
step, and the duties are written into the channel RAM with every set, from
the copy of the last set with a step. `restart_gap` is now one of the
unit tests, and the planted fault `idle_state_half` brings the old halves
back and is caught by it. The top-level testbench compares only sets with
a step, so it did not see this.

## Timing

`make ooc-scope` (nextpnr-ecp5 0.11 `--out-of-context --placer static`,
solve_clk 120 MHz, mem_clk 133 MHz) ran seeds 1 and 2 side by side, and
`make ooc-scope SCOPE_SEEDS=3` ran the third seed alone:

| Commit | Seed | solve_clk | mem_clk | mem_clk to solve_clk | solve_clk to mem_clk |
|---|---|---|---|---|---|
| 74331be | 1 | 134.61 MHz | 170.88 MHz | 1.32 ns | 1.20 ns |
| 74331be | 2 | 134.83 MHz | 158.10 MHz | 1.12 ns | 1.20 ns |
| f1127e1 | 3 | 136.17 MHz | 168.80 MHz | 1.41 ns | 1.34 ns |
| 15ca5c4 | 1 | 131.13 MHz | 181.82 MHz | 1.17 ns | 1.16 ns |
| 15ca5c4 | 2 | 133.17 MHz | 175.93 MHz | 1.20 ns | 1.39 ns |
| 15ca5c4 | 3 | 130.07 MHz | 179.69 MHz | 1.19 ns | 1.24 ns |
| 1a43ff2 | 1 | 135.65 MHz | 173.16 MHz | 1.23 ns | 1.13 ns |
| 1a43ff2 | 2 | 132.89 MHz | 182.78 MHz | 1.19 ns | 1.13 ns |
| 1a43ff2 | 3 | 131.68 MHz | 184.20 MHz | 1.33 ns | 1.13 ns |

On 1a43ff2, seeds 1 and 2:

```
ooc-scope: 381 CCU2C, 11 DP16KD, 2485 LUT4, 8630 TRELLIS_FF
ooc-scope: PASS 3247 LUT4 counting each CCU2C twice and each TRELLIS_DPR16X4 as 6, allocation 3500
ooc-scope: PASS 11 DP16KD, allocation 12
ooc-scope: PASS seed 1: solve_clk 135.65 MHz against 120
ooc-scope: PASS seed 1: mem_clk 173.16 MHz against 133
ooc-scope: PASS seed 2: solve_clk 132.89 MHz against 120
ooc-scope: PASS seed 2: mem_clk 182.78 MHz against 133
6 passed, 0 failed
```

solve_clk keeps 8% to 13% over 120 MHz over the nine runs, against 18% and
21% on ed33254. Its worst path on seed 1 of 15ca5c4 and on seed 2 of
1a43ff2 starts at the probe table's block RAM output, whose clock-to-output
time is 4.26 ns of about 7.6 ns, and ends in the source decode of stage D.
Two seeds side by side took 2 min 10 s to 2 min 15 s, a third alone about
2 min.

## In the image

`make synth` of the whole image on 1a43ff2 (every other unit as on 44e75e1),
counted per instance with the function `instance_counts` of
`scripts/unit_budget.py`, gives the scope instance `capture` 2,387 LUT4 and
365 CCU2C, 3,117 LUT4-eq, and no DPR16X4. The known issues of the README
give the scope 4,116 in the image before this work, with its 144 DPR16X4
besides. On 15ca5c4 the same count was 3,110. The whole image reported:

```
synth: LUT4          46650, CCU2C 7829, TRELLIS_DPR16X4 1064
synth: LUT equivalent   66564 of  83640 ( 79.6%)
synth: TRELLIS_FF    52226 of  83640 ( 62.4%)
synth: DP16KD          166 of    208 ( 79.8%)
```

## Tests

`make scope-test` on 1a43ff2 gives 23 passed, 0 failed, and catches the
nine planted faults (9 passed, 0 failed). Four of the faults are new for
the paths above (second duty leg, lane delay, channel RAM parity, halves of
the sets without a step). Two more, the engine RAM read parity and the
table write hold removed, each stop the run through a simulation check that
a pass never reads a RAM half under write and never meets a table write.
`make lint` passed. `make tb-test` passed on f1127e1 and again on 1a43ff2
(330 passed, 0 failed, 2 min 52 s with the build), and every probe sample
of its records equals the model. `check_ooc.py` now counts DPR16X4, and the
committed case `tests/cases/scope/ooc_ram_count` (3,000 LUT4, 100 CCU2C, 60
DPR16X4) is refused at 3,560.

`make scope-fulldepth` on 1a43ff2 (stub port 0, 2^25 words) gave the same
record as on ed33254, in 5 min 49 s:

```
record 1: status 043, trigger set 1052672, 2097152 sets (421.1 ms pre, 417.8 ms post, 838.9 ms in all)
start word 19911664, 33554432 words written, trigger step 4594318, wrap yes, 0 sets dropped
read back 2097152 sets: 0 out of order, first step 2488974, trigger step matches the trigger position
fulldepth: PASS (0 errors, 52213 commands, 53466096 words on port 0)
```

## Not checked

The image was synthesized but not packed, so its TRELLIS_COMB count was not
measured. The flip-flops of the unit rose from 3,836 to 8,630, mostly the
lane lines with their outputs (3,584) and the cleared copies, and the image
has 52,226 (62.4%). No hold analysis was made, and the crossings were read
from the logs. The Verilator model of the block RAMs returns the old word
on a collision, so the undefined word of a real DP16KD is kept away by the
design and the simulation checks, not simulated.

## The count in the whole image and the probe table path

This section covers the work from 4fd927d (scope RTL as on 1a43ff2) to
8ab1345. Figures out of context are from `synth_ecp5 -nowidelut` of the
unit, as `make ooc-scope` runs it. Figures in the image are from `make
synth budget` in the worktree, which counts every cell whose name starts
with the instance `capture`.

### Cause

The image at 4fd927d gave `capture` 2,950 LUT4 and 365 CCU2C (3,680
LUT4-eq), although the same RTL comes to 3,243 alone. The netlist used here
for 4fd927d is the integration build of 7b6c5e8, whose `rtl/` is identical,
because the worktree's own first synthesis was stopped to free its core.
`make scope-image` on that netlist gives, per submodule:

```
scope-image: part                   alone   image
scope-image: (unit)                   123       0
scope-image: control                  683     681
scope-image: fifo                     209     187
scope-image: select                  1414    1919
scope-image: writer                   756     830
scope-image: total                   3243    3680
scope-image: 128 LUT4 under capture. drive a net of engine_[3] from engine_[3] alone
...
scope-image: PASS 3168 LUT4-eq without the 512 LUT4 of other instances
```

The 512 extra cells in `select` are named `capture.select.export_word_LUT4_Z*`.
Each is the four-input OR of an engine's `export_term` registers, which
`fast_engine` places in front of its `export_word` port, one per bit of the
4 x 4 x 32 export words. After flattening, each such net carries the names
`engine_[e].core.export_word`, `export_word`, `capture.export_word` and
`capture.select.export_word`, and the cell is named after the last of them.
Among names of equal rank yosys keeps the one that sorts first, and
`capture` sorts before `engine_`. The cells are therefore counted in the
scope and missing from the engines (128 each). The other direction also
occurs: cells named after the scope's own ports out of context (`wr_data`,
`check_offset`, `check_words`, `bus_we`, 123 LUT4-eq) are merged with or
named after logic of other instances in the image. Without the engines'
cells the scope was 3,168 in the image at 4fd927d, below its allocation.

The count can be corrected only in `scripts/unit_budget.py`, which this
unit does not own. A LUT4 whose inputs all come from one other instance and
whose output net is also a net of that instance should be charged to that
instance. `tb/scope/image_cells.py` applies that rule for the scope.

### Fix

The scope itself was cut, so that it meets the allocation under the present
count as well. Every change keeps the function word for word, and the tests
below compare it.

| Commit | Change | LUT4 | CCU2C | LUT4-eq | In the image |
|---|---|---|---|---|---|
| 4fd927d | start | 2,481 | 381 | 3,243 | 3,680 |
| 4f141fe | active-high clears, pre-trigger count stops at the depth, FIFO counts from the next pointer | 2,352 | 377 | 3,106 | |
| 634639b | probe table word and block RAM outputs registered in the fabric | 2,351 | 377 | 3,105 | 3,502 |
| f37adc3 | writer's kept count stops at the depth, wanted node image without adder | 2,363 | 359 | 3,081 | |
| 059b1b5 | trigger pin flags through the set input, length clamp and writer count through the reset input | 2,269 | 355 | 2,979 | 3,449 |
| da82e19 | trigger figures, dropped count and slow-step counts clear through the reset input | 2,188 | 355 | 2,898 | 3,342 |
| 56d4a5e | stage E shifts by whole nibbles | 2,185 | 355 | 2,895 | |
| 91507ec | trigger figures back in the record's block (timing) | 2,231 | 355 | 2,941 | 3,454 |
| 8ab1345 | dropped bits of the shift from a table in stage E | 2,256 | 341 | 2,938 | 3,465 |

No DPR16X4 is used, DP16KD stays at 11 of 12, and TRELLIS_FF rose from
8,630 to 8,905.

Synthesis put an inverter LUT in front of every flip-flop reset that was
active low (`pin_hot`, the fill slots of the channel RAM and the lane
valids), 94 LUT4 in all, so those selects are now held inverted. The flag
that clears a gate pin's register was a six-bit comparison per pin (65
LUT4). It is now the group term (pin / 8) on the data input and the member
term (pin mod 8) on the set input, so only 16 shared LUT4 decode it. Where a
register was cleared by a condition besides its reset, a LUT sat in front of
every bit, and those clears now share the reset input. Two clamps,
min(count, depth) at the trigger in the control and in the writer, were
replaced by counts that stop at the depth.

The probe table's block RAM output, with 4.26 ns clock-to-output, fed the
source decode directly. Its word now goes into fabric registers first
(stage Q) and the pass starts at phase 0 instead of 1, so the RAM reads and
the FIFO words keep their cycles. The worst path then ran from an engine
RAM output into the value OR, so all RAM outputs are registered in the
fabric in stage B, and the former spare stage E does the OR and the nibble
shift. A clock enable from the trigger decision on `trigger_step` and
`trigger_position` (da82e19) gave seed 1 only 128.16 MHz on 56d4a5e, so
91507ec puts those loads back where they were.

### Timing

| Commit | Seed | solve_clk | mem_clk | Worst solve_clk path |
|---|---|---|---|---|
| 1a43ff2 | 1, 2, 3 | 135.65, 132.89, 131.68 MHz | 173.16, 182.78, 184.20 MHz | probe table RAM to source decode |
| 4f141fe and stage Q | 1 | 141.54 MHz | 184.06 MHz | engine RAM output to value OR |
| 4f141fe and stage Q | 2 | 142.63 MHz | 164.37 MHz | engine RAM output to value OR |
| 634639b | 1 | 146.24 MHz | 160.31 MHz | stage C |
| 634639b | 2 | 145.60 MHz | 156.94 MHz | trigger decision |
| 059b1b5 | 1 | 149.03 MHz | 158.55 MHz | trigger decision |
| 059b1b5 | 2 | 153.78 MHz | 153.85 MHz | trigger decision |
| 91507ec | 1 | 144.70 MHz | 171.17 MHz | trigger decision |
| 91507ec | 2 | 139.24 MHz | 175.96 MHz | stage C |
| 8ab1345 | 1 | 140.11 MHz | 164.34 MHz | trigger decision |
| 8ab1345 | 2 | 141.16 MHz | 176.12 MHz | trigger decision |

The second row pair was a working tree between 4f141fe and 634639b with
stage Q only. On 8ab1345 each seed ran alone, because the image was being
synthesized on the other core:

```
ooc-scope: PASS 2938 LUT4 counting each CCU2C twice and each TRELLIS_DPR16X4 as 6, allocation 3500
ooc-scope: PASS seed 1: solve_clk 140.11 MHz against 120
ooc-scope: PASS seed 1: mem_clk 164.34 MHz against 133
ooc-scope: PASS seed 2: solve_clk 141.16 MHz against 120
ooc-scope: PASS seed 2: mem_clk 176.12 MHz against 133
```

solve_clk keeps 17% to 18% over 120 MHz on 8ab1345, and no path from a
block RAM output is left among the worst. The worst path (7.08 to 7.14 ns)
now runs from the trigger configuration through the trigger decision into
the loads of `trigger_step`, eight LUT levels with about 5 ns of routing.
059b1b5, with the same decision logic, placed it at 6.50 to 6.71 ns, so
the spread is mostly placement.

### In the image

`make budget scope-image` on 8ab1345:

```
synth: LUT4          37919, CCU2C 7529, TRELLIS_DPR16X4 635
pack: TRELLIS_COMB     59474/  83640  71%
budget: scope capture and trigger               2773    346       0    3465    3500  within
budget: PASS packed TRELLIS_COMB 59474 of 83640 (71.11%), ceiling 62730 (75%), 3256 to spare
scope-image: select                  1225    1742
scope-image: writer                   721     845
scope-image: total                   2938    3465
scope-image: PASS 3465 LUT4-eq under capture. in the image, allocation 3500
scope-image: PASS 2950 LUT4-eq without the 515 LUT4 of other instances
```

The scope is within its allocation under the present count by only 35
LUT4-eq, and 512 of the LUT4 counted are still the engines' export OR.
Charged by the rule above, the scope is 2,950 in the image. The image as a
whole, with this worktree's other units as on 4fd927d, packs to 59,474
TRELLIS_COMB.

### Tests

On 8ab1345 `make scope-test` gives 23 passed, 0 failed, and catches the
nine planted faults (9 passed, 0 failed). The fault `lane_delay` now
replaces the text of the inverted lane clear. `make lint` passed. `make
tb-test` passed (405 passed, 0 failed, 5 min 26 s with the build), and its
listed known failure that passes still fails the run as intended.

`make scope-image` refuses the committed case
`tests/cases/scope/image_over` (5 LUT4-eq under `capture`, 2 of them an
engine's, allocation 3). `tb/scope/image_cells.py` run on the netlist of
4fd927d fails with 3,680 against 3,500, as shown above.

`make scope-fulldepth` on 8ab1345 gave the same record as on 1a43ff2, in
7 min 0 s with the build:

```
record 1: status 043, trigger set 1052672, 2097152 sets (421.1 ms pre, 417.8 ms post, 838.9 ms in all)
start word 19911664, 33554432 words written, trigger step 4594318, wrap yes, 0 sets dropped
fulldepth: PASS (0 errors, 52213 commands, 53466096 words on port 0)
```

### Not checked

The trigger cone is the worst solve_clk path and was not restructured,
because the ways found would change which set a register write reaches in
a window of one cycle.
The in-image figure moved by up to 112 LUT4-eq between commits whose
figures out of context differ by 46, so it should be read with that spread.
No hold analysis was made.
