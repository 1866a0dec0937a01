# Out-of-context timing of the slow unit

`slow_unit` (the solver and the extrapolator) was synthesized with
`synth_ecp5 -nowidelut -noflatten` (yosys 0.69, `read_slang`) and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--freq 120 --placer static` (nextpnr 0.11) on seeds 1 and 2, one thread each,
side by side. `make ooc-slow` repeats the runs and checks them against 120 MHz
and the allocation of 5,500 LUT4 (carry cells counted twice), 14 DP16KD and 8
MULT18X18D. The extrapolator alone was synthesized the same way for its own
figures.

## Cause and fix

The first routed run (seed 1 of 347a801) reached 62.45 MHz. Its critical path
ran from the enabled-port list through the port cache, both distributed RAM,
into the read address of the history memory and on through the injection
adder:

```
Info:      logic  0.18  1.47 Source solver.enabled_list.1.0$DPRAM_COMB1.F
Info:      logic  0.18  3.83 Source solver.cache_node.0.0$DPRAM_COMB3.F
Info:      logic  0.18  6.96 Source solver.history_read_addr_LUT4_Z.F
Info:      logic  0.18  9.89 Source solver.history_read_LUT4_Z_8.F
```

The row, its group and its port are now registered before any memory read,
the port rows take their node from a list written by the scan, the injections
into the two node memories are added a cycle after the read with the previous
write forwarded, the operand pass registers its reads, and the branch update
registers its rounding and the signed previous state. The stager of the
extrapolator registers its pick and sees a port row in the cycle of its write,
so its latency stayed the same. With these (b5bd219) both seeds reached 83.0
and 85.0 MHz. The path then ran from a matrix DP16KD through the three
operand muxes of lane 0 into the multiplier:

```
solver.g_gi[0].memory.0.0.DOB17
solver.mult_a_LUT4_Z_16_D_LUT4_Z_D_LUT4_Z.F
solver.mult_a_MULT18X18D_A9.P33
solver.product[0]_TRELLIS_FF_Q_113.M
```

The operands are now registered ahead of every multiplier (d30149f). The two
cycles that this adds to the port charges and the port rows were taken back
by closing the port sums of an engine at its last enabled port, so the
hand-over margin of the unit testbench did not change.

From there each run named the next path, and each was cut by moving a
decision or a read into the cycle before:

- the port-table scan (a distributed-RAM read, the lane count and the group
  count in one cycle) now reads in one cycle and sorts in the next, and the
  port sums take the state index of their next port from a register;
- the row shift is read a cycle before the row sum is final, and the
  extrapolator selects its read channel and the channel's enable from
  flip-flops instead of from the OR of its pending bits;
- the counted stages end on one equality with a limit register loaded at
  stage entry, replacing six comparators and an adder ahead of `stage_done`,
  the port readiness is set a cycle before the voltage is written, and the
  branch type is held in a register;
- the forwarding select of the injection update is registered, the lane
  counts are cleared by a plain decode at the start of a scan, and a flag
  marks the last row issued.

- a ground terminal of a branch reads a zero word at address 64 of the
  voltage DP16KD instead of passing a select between the DP16KD output and
  the subtract, and the last group and the last row of a stage are
  registers loaded at stage entry.

None of these changed a result of the unit testbench or its hand-over
margin. On 29efc76 both seeds pass:

```
Info: Max frequency for clock 'solve_clk': 121.39 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'solve_clk': 124.84 MHz (PASS at 120.00 MHz)
```

The worst paths left are a read of the enabled-port list into the voltage
address (seed 1, 2.02 ns logic and 6.22 ns routing) and the stage decode into
the history read address (seed 2, 1.48 ns logic and 6.53 ns routing), both
mostly routing.

## Before and after

| Commit | Change | Seed 1 | Seed 2 | LUT4 + 2 CCU2C | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| 347a801 | first routed version | 62.45 MHz | not run | 6,838 | 463 | 15 |
| b5bd219 | registered reads, V(m) in one DP16KD | 82.99 MHz | 85.03 MHz | 6,842 | 497 | 14 |
| 37158a0 | registered multiplier operands | 95.40 MHz | 95.17 MHz | 6,713 | 497 | 14 |
| 0c46e52 | scan in two cycles, port-sum index ahead | 103.33 MHz | 99.50 MHz | 6,734 | 497 | 14 |
| a03be1a | row shift early, extrapolator read select | 104.67 MHz | 105.91 MHz | 6,776 | 497 | 14 |
| 3901dd9 | stage limit register, readiness, branch type | 109.23 MHz | 109.77 MHz | 6,762 | 497 | 14 |
| 30ff868 | forwarding select, scan reset, rows-done flag | 118.91 MHz | 113.49 MHz | 6,757 | 497 | 14 |
| 29efc76 | zero word for ground, group and row limits | 121.39 MHz | 124.84 MHz | 6,694 | 497 | 14 |

The last run packed into 9,968 TRELLIS_COMB and 497 TRELLIS_RAMW. By part:

| Part | LUT4 | CCU2C | LUT4 + 2 CCU2C | DPR16X4 | DP16KD | MULT18X18D | FF |
|---|---|---|---|---|---|---|---|
| Solver (unit minus extrapolator) | 4,323 | 683 | 5,689 | 474 | 14 | 8 | 5,363 |
| Extrapolator alone | 793 | 106 | 1,005 | 23 | 0 | 0 | 2,493 |
| Unit | 5,116 | 789 | 6,694 | 497 | 14 | 8 | 7,856 |

`make ooc-slow` therefore still fails, on the allocation alone:

```
check_ooc: FAIL build/slow/ooc/stat.txt: 6694 LUT4 with carry cells counted twice, allocation 5500
```

## Not checked

- The runs time solve_clk only inside the unit. Its ports are left
  unconstrained, so the paths from the sequencer and the engines' export
  streams are not in these figures.
- The allocation in LUT4 leaves out the distributed RAM, which packs into
  logic cells as well (TRELLIS_COMB in the table below).
