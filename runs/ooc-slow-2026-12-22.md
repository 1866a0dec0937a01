# Out-of-context size and timing of the slow unit

`slow_unit` was synthesized with `synth_ecp5 -nowidelut -noflatten` (yosys
0.69, `read_slang`) and placed and routed with `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --freq 120 --placer static` (nextpnr 0.11)
on seeds 1 and 2, one thread each, side by side, with the same commands as
`make ooc-slow`. The allocation is 5,500 LUT4 with each CCU2C counted twice and
each TRELLIS_DPR16X4 counted six times (called weighted below), 20 DP16KD and 8
MULT18X18D. `tb/slow/check_ooc.py` now applies that weighting and the limit of
20 DP16KD, and refuses a committed stat that is within its LUT4 and carry cells
but over through its distributed RAMs:

```
check_ooc: stat over the allocation through its DPR16X4: refused: tests/cases/slow/ooc_bad_dpr_stat.txt: 5540 LUT4 with carry cells counted twice and distributed RAMs six times, allocation 5500
```

## Cause and fix

At 44e75e1 the unit was 6,694 LUT4 with carry cells and 497 DPR16X4, 9,676
weighted. The distributed RAMs were the largest single cause, and the deepest of
them also cost 4:1 read multiplexers.

The history sums and the injections into a_k and out of b_k (44 bits, two
DP16KD each), the copy of V(m) for the second branch terminal and the port
coefficients moved into six more DP16KD. The row shifts went into the unused
quarter of the initial-value DP16KD, and later the branch types into the unused
part of the port-coefficient DP16KD. A DP16KD reads synchronously and has a
clock-to-output of 4.1 ns, so the first routed run stopped on its outputs:

```
Info:   clk-to-q  4.10  4.10 Source solver.from_b.0.0.DOA3
Info:    routing  1.24  5.33 Net solver.add_base_b[3] (58,22) -> (55,21)
```

The branch update now reads the two sums a cycle before the injection and
registers the word, with the sums of the two branches before forwarded, and the
operand pass registers both words before the subtraction. Neither change moves
a stage.

The logic was then cut where the netlist showed it:

- `sat32` and `sat18` compared a 48-bit value against two constants, which
  synth_ecp5 maps to two carry chains per saturation. They now test the sign
  bits. `half()` subtracted one from the shift, also a carry chain, and now
  decodes the shift directly, a cycle ahead of its add.
- The row result and the hsh term share one rounding shifter, and the charge
  and the branch voltage another, because the branch update never overlaps the
  rows or the charges. A source and every other branch share one adder and
  saturation for the new state and the injection.
- The port sums read a zero word from a spare address of each lane memory
  instead of selecting a lane, so the lanes, the engines and the first stream
  of a slow step combine with an OR.
- A lane that is idle clears its multiplier operand through the reset of the
  operand register.
- No DP16KD of the unit has collision logic. yosys added a comparator and a
  bypass register to every block RAM whose read and write ports could meet. The
  run-time memories never use such a word, and the bank tables are read only in
  banks that no shadow write reaches (the unit page gives the argument). This
  took 343 LUT4 and 130 flip-flops.
- The extrapolator copied all 16 source registers into a snapshot at phase 12,
  and its 16:1 read multiplexer took 414 LUT4 (793 with it, 379 without). The
  snapshot is now two words per channel in a distributed RAM with a pointer and
  three flags per channel.
- The port scan shifts the enables and state indices in and publishes them with
  the last port, and the port cache is one distributed RAM.
- The injection operands of W were held in eight rotating chains of eight
  flip-flop words with a select per lane. They now share the per-lane memory
  of the charges, which are dead from the branch update to the next charge
  pass, so a lane reads one memory at the group of its row. This took 268
  LUT4 and 1,152 flip-flops.

After the shared shifter reached seed 2 at 119.02 MHz (shift and saturation in
one cycle), the shift is registered and the saturation follows in the next
cycle, inside the latency the charge and the branch operand already had.
`make ooc-slow` on d43f006 gives:

```
check_ooc: 6572 LUT4 counting carry cells twice and distributed RAMs six times (3144 LUT4, 700 CCU2C, 338 TRELLIS_DPR16X4), 20 DP16KD, 8 MULT18X18D, 6053 TRELLIS_FF
check_ooc: FAIL build/slow/ooc/stat.txt: 6572 LUT4 with carry cells counted twice and distributed RAMs six times, allocation 5500
check_ooc: build/slow/ooc/seed1/pnr.log: 126.97 MHz, 6810 TRELLIS_COMB, 338 TRELLIS_RAMW
check_ooc: build/slow/ooc/seed2/pnr.log: 136.17 MHz, 6810 TRELLIS_COMB, 338 TRELLIS_RAMW
2 passed, 1 failed
```

Two further changes, tried together on 9dea450, raised the figure by 8 and
were taken back: leaving out the 32-bit saturation of Q_p and J_c ahead of
their 18-bit rounding (which gives the same operand but widens the rounding
adders), and one adder for the pass and the hand-over in the extrapolator.

## Before and after

Weighted is LUT4 + 2 CCU2C + 6 DPR16X4. The figures of 44e75e1 are from its
synthesis, and its frequencies are those of 29efc76 in the record of
2026-12-21, which was not routed again.

| Commit | Change | Seed 1 | Seed 2 | LUT4 | CCU2C | DPR16X4 | Weighted | DP16KD | FF |
|---|---|---|---|---|---|---|---|---|---|
| 44e75e1 | start | 121.39 MHz | 124.84 MHz | 5,116 | 789 | 497 | 9,676 | 14 | 7,856 |
| 2822f1d | six memories into DP16KD, row shifts into a spare quarter | 94.32 MHz | 98.36 MHz | 4,714 | 789 | 341 | 8,338 | 20 | 7,661 |
| 98e425c | saturation on sign bits, shared shifters, OR over zero words, early sum reads | 120.05 MHz | 109.40 MHz | 4,192 | 729 | 341 | 7,696 | 20 | 7,667 |
| 60614d6 | branch types into a DP16KD, operands into the sum registers | 111.77 MHz | 112.45 MHz | 4,242 | 730 | 325 | 7,652 | 20 | 7,617 |
| ac2854c | rounding halves decoded ahead | 124.21 MHz | 122.35 MHz | 4,121 | 718 | 325 | 7,507 | 20 | 7,725 |
| 4c0d81e | no collision logic, source snapshot in distributed RAM | 131.87 MHz | 124.69 MHz | 3,501 | 718 | 341 | 6,983 | 20 | 7,147 |
| b2df0df | one branch adder, one port cache | 122.97 MHz | 119.02 MHz | 3,466 | 700 | 338 | 6,894 | 20 | 7,129 |
| 44ca96b | scan shifted in, shift registered | 134.90 MHz | 135.15 MHz | 3,400 | 700 | 338 | 6,828 | 20 | 7,205 |
| 9dea450 | injection operands in the charge memories | 130.80 MHz | 132.96 MHz | 3,132 | 700 | 338 | 6,560 | 20 | 6,053 |
| d43f006 | scan registers one word shorter (lint), `make ooc-slow` | 126.97 MHz | 136.17 MHz | 3,144 | 700 | 338 | 6,572 | 20 | 6,053 |

The extrapolator alone now takes 515 LUT4, 106 CCU2C and 39 DPR16X4 (961
weighted, 1,143 before). The six DP16KD beyond the plan's 14 bought 1,338
weighted in the step that filled them.

## In the whole image

`make synth` and `make pack` on d43f006 (yosys 7 min 50 s) and
`scripts/unit_budget.py` on its netlist give the unit, in the flattened image:

```
budget: slow network solver and interface       3070    686     338    4442    5500  within
pack: TRELLIS_COMB     70231/  83640  83%
pack: TRELLIS_RAMW      1049/  10455  10%
```

The budget script's total adds the carry cells but not the distributed RAMs.
Weighted, the unit is 3,070 + 2 x 686 + 6 x 338 = 6,470 in the image, against
6,736 + 6 x 497 = 9,718 at 05f25ee. The whole image packs to 70,231
TRELLIS_COMB (83.97%) against 73,370 at 05f25ee, with every other unit as on
main. On 44ca96b the same steps gave 6,721 weighted and 70,494 TRELLIS_COMB.

## Function

Every commit above passed the CI scenarios of the unit testbench (`coupled`,
`swap` and `restart_swap` against `inverter_rl`, `slow_ac`) and `full_size`,
`swap` and `restart_swap` against `full_size`, word for word with the model.
`make slow-test` passed with its six planted faults, one of them new (the
snapshot pointer never flips). The hand-over margin is as before: the full-size
plant passes with beat 0 at phase 9 and fails at phase 10 with the same first
failure (`step 52 E_13 is 838860800, model 838862546`), the coupled plant passes
at phase 12, and `ports16` fails with `--hold 1` and passes with `--hold 2`
(checked on d43f006).

On d43f006 `make lint` passed and `make tb-test` passed 330 checks with 0
failed in 2 min 51 s, the listed-but-passing case refused as before. The
tb-test run on 44ca96b also passed. `make lint` failed from 44ca96b to 9dea450
on the unused bit 0 of the scan shift registers, which d43f006 removes.

## Not met and not checked

- The unit is 1,072 weighted over its allocation out of context and 970 in
  the image, so `make ooc-slow` still fails on the allocation. 2,028 of the
  figure are distributed RAM, 1,308 of it in the port sums, whose memories are
  read and written in the cycle of the update on the path to the hand-over.
- The whole image was synthesized and packed, not placed and routed.
- The runs time solve_clk inside the unit only, as before.
- The argument that no shadow write meets a read of the same bank-table word
  rests on the register block refusing shadow writes while a swap waits. The
  unit testbench drives the hold from the sequencer, but the register block
  itself is not in it.
