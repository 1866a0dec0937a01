# Out-of-context timing of the scope

`make ooc-scope` synthesizes the whole scope (`scope`, with `ADDR_BITS` 25)
with yosys 0.69 `synth_ecp5 -nowidelut` and places and routes it with
nextpnr-ecp5 0.11 `--out-of-context --placer static` on the LFE5U-85F-8BG554,
solve_clk constrained at 120 MHz and mem_clk at 133 MHz, seeds 1 and 2 side by
side. `tb/scope/check_ooc.py` reads the cell counts and the report after
routing. Eleven runs were made, each on the commit named below.

| Run | Commit | Seed | solve_clk | mem_clk | LUT4 + 2 CCU2C |
|---|---|---|---|---|---|
| 1 | be5a368 | 1 | 49.67 MHz | 100.35 MHz | 4,364 |
| 1 | be5a368 | 2 | 52.96 MHz | 97.67 MHz | |
| 2 | ffc393b | 2 | 85.39 MHz | 102.44 MHz | |
| 3 | 3f594f5 | 1 | 93.09 MHz | 125.88 MHz | |
| 3 | 3f594f5 | 2 | 93.15 MHz | 136.15 MHz | |
| 4 | bc5218c | 1 | 107.53 MHz | 133.17 MHz | 4,252 |
| 4 | bc5218c | 2 | 105.42 MHz | 126.28 MHz | |
| 5 | cf0f04c | 1 | 102.48 MHz | 136.44 MHz | 4,231 |
| 5 | cf0f04c | 2 | 101.37 MHz | 117.99 MHz | |
| 6 | c169ad9 | 1 | 123.50 MHz | 130.80 MHz | 4,297 |
| 6 | c169ad9 | 2 | 129.74 MHz | 131.80 MHz | |
| 7 | fe4a228 | 1 | 130.68 MHz | 143.99 MHz | 4,266 |
| 7 | fe4a228 | 2 | 131.27 MHz | 133.46 MHz | |
| 8 | ca75649 | 1 | 135.87 MHz | 134.50 MHz | 4,275 |
| 8 | ca75649 | 2 | 139.37 MHz | 133.49 MHz | |
| 9 | 9fc6c7c | 1 | 127.63 MHz | 167.53 MHz | 4,275 |
| 9 | 9fc6c7c | 2 | 122.25 MHz | 166.75 MHz | |
| 10 | 29bd98d | 1 | 133.64 MHz | 161.92 MHz | 4,332 |
| 10 | 29bd98d | 2 | 137.70 MHz | 163.67 MHz | |
| 11 | ed33254 | 1 | 141.38 MHz | 162.05 MHz | 4,255 |
| 11 | ed33254 | 2 | 145.05 MHz | 168.32 MHz | |

The log of seed 1 of run 2 was overwritten by run 3 before it was read. The
commit message of bc5218c quotes the figures of seed 2 of run 3 before and
after routing as if they were two seeds. The table has the figures after
routing.

## Cause and fix

In run 1 the probe pass read the probe table, decoded the source, read the
engine RAM and selected among 16 lanes in one solve_clk cycle, and the
writer decided a command from the FIFO's synchronized pointer through a
gray-code conversion, two subtractions and a comparison. The pass now reads
the table, decodes and reads in three stages, starting two cycles earlier so
that every RAM is read in the same cycles as before. The FIFO converts the
pointer in a register of its own, and the writer decides on registered
figures after two idle cycles.

Run 2 was limited by the trigger decision, which compared the probe word with
the threshold and updated the record state in the cycle of the set's last
word, and by the block RAM output, whose 4.26 ns clock-to-output time fed the
writer's tag decode. The words are now held a cycle before the decision, and
the FIFO reads through a second register. Run 3 had the duty count in the
same cycle as its pin selections, and the writer computed the kept
pre-trigger sets, the record's start and its length in the cycle of the
trigger word. Run 4 still had the count's two carry chains after the sort,
and the wrap flag added the record length to its start before the mirror
register. Each now has a stage of its own.

Run 5 was limited on solve_clk by the clamping of the depth and length, three
carry chains between the registers and the arm, and by the FIFO's free space,
which converted the synchronized read pointer from gray code, subtracted it
and compared the result in the cycle of the write decision. The clamped
figures are now worked out in three registers, and a write of the depth or
the length is acknowledged three cycles after the request, two later than
other writes, so that an arm after it takes the new figures. The free space is counted in a register.
On mem_clk, the words to the end of the record were subtracted and compared
in the cycle of the hold decision. They are now counted in a register, and
the hold waits until the end has been known for a cycle. Run 6 met solve_clk
on both seeds and missed mem_clk on the written count of the range check, a
subtraction and a comparison of 27 bits in one cycle. It now takes two
registers, and the check is answered only from the third cycle of a
triggered record on, when both have followed the trigger.

Runs 7 to 9 met both clocks on both seeds, but with as little as 0.3% on
mem_clk (run 7, seed 2) and 1.9% on solve_clk (run 9, seed 2). The paths
were the command size, chosen and compared with the FIFO count in one
cycle, the comparison of each set's record number in the cycle of its last
word, and the trigger pin's record, selected from 52 and decoded into edges
in one cycle. Each was split by a register. Run 10 kept 11% and 15% on
solve_clk and 22% and 23% on mem_clk. Run 11 is on the last RTL commit,
which takes the leg duties from the engines instead of counting them from
the gate records, and keeps 18% and 21% on solve_clk and 22% and 27% on
mem_clk. Seed 1 of run 11 reported:

```
Info: Max frequency for clock   'mem_clk': 162.05 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'solve_clk': 141.38 MHz (PASS at 120.00 MHz)
Info: Max delay posedge mem_clk   -> posedge solve_clk: 1.17 ns
Info: Max delay posedge solve_clk -> posedge mem_clk  : 1.13 ns
Info:           TRELLIS_COMB:    5323/  83640     6%
Info:           TRELLIS_RAMW:     144/  10455     1%
ooc-scope: FAIL 4255 LUT4 counting each CCU2C twice, allocation 3500 (144 TRELLIS_DPR16X4 besides)
```

## Allocation

The unit takes 5 DP16KD of its 12. It does not meet its allocation of 3,500
LUT4 with each CCU2C counted twice: run 11 has 3,503 LUT4 and 376 CCU2C,
4,255 in all (22% over), and 144 TRELLIS_DPR16X4 besides (128 for the engine
RAMs and 16 for the probe table), which nextpnr packs with the rest into
5,323 TRELLIS_COMB and 144 TRELLIS_RAMW. By module on fe4a228,
`scope_select` took 2,217 LUT4 and 57 CCU2C, `scope_control` 716 and 98,
`capture_writer` 460 and 214, and the FIFO and the mailboxes the rest.

Synthesis of variants of `scope_select` on be5a368, each with one selection
replaced by a constant, gave the cost of the selections: the external channel
selection (16 of 32 bits) 416 LUT4, the engine lane selection after the RAMs
443, the duty count with its pin selections 347 and the probe scaling 306. On
2283e34 the 14-bit record selection of the gate trigger pin (one of 52) costs
559 LUT4. Selecting four derived bits per pin instead would save about 100,
because the derived bits then take about 6 LUT4 per pin.
The writer took 470 LUT4 and 250 CCU2C and the control 671 LUT4 and 110
CCU2C, most of the carries in the 21- to 27-bit counts of the record. The
first synthesis, with two probe lanes and the engine states in flip-flops,
took 7,894 LUT4 and 540 CCU2C. One lane over double-buffered RAMs, narrower
counts and the ring address taken from the word count brought it to the
figures above. The remaining excess is mostly the selections, which every
probe needs from 64 engine states, 16 channels, 28 legs and 52 pins, and the
record arithmetic. It stays an open finding.

## Not checked

No hold analysis was made, and the crossings were read from the logs, not
checked against a limit. The runs time the unit alone, with its ports
unconstrained.
