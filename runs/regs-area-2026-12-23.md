# Registers and supervision back inside their allocation

The runs below used yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 and Verilator 5.046. The base is commit 3d39901, and the figures before the mends come from a synthesis of 4631c3d in a scratch folder with the same script.

## Cause

The budget counts a LUT in the unit whose instance name it carries, and synthesis names an unnamed LUT after a net near it. Between 4631c3d and 3d39901 the unit's count rose from 1,447 to 1,516, and the LUTs whose loads all lie in the unit rose from 1,402 to 1,482, which is the logic that the mends added. The snapshot's top-level share rose from 105 to 174 LUT4 although its source did not change. On 3d39901, 46 LUT4 of the slow solver's port and cache control and 19 of the register block's ack logic are named after snapshot nets, while the LUT4 whose loads all lie in the snapshot stayed at 531 and 530.

The snapshot also paid for the read-before-write order of its node block RAM across the two ports, which synthesis built from a delayed write and a 32-bit bypass. In the flip-flop tile bound, a flop that synthesis gives a reset net of its own takes a whole tile, and the unit had about twenty such nets: every register cleared or set by a select against constants (the register block's pulses and flags, the supervisor's trip and counts, the sequencer's swap request, the JTAG bridge's pending flag, the domain-reset counts and the snapshot's group age).

## Fix

- The node RAM takes `no_rw_check`, and a node read that meets the stream's write of its node is read again in the next cycle. The read port is cleared when it serves no read.
- The flags and pulses are terms under their domain's reset, or masked counts, instead of selects against constants.
- The sequencer plans from the swap base, which equals the plan whenever a plan is taken.
- The JTAG bridge captures only its 33 answer bits.
- The mailbox guard counts in two bits.
- The register block holds its unit decode with the request, which takes the slave request from six LUTs to four.

## Results

```
budget: registers and supervision                970     67      40    1344    1500  within
ff_tiles: at least 7928 of 10455 logic tiles (75.8%)
budget: PASS packed TRELLIS_COMB 59267 of 83640 (70.86%), ceiling 62730 (75%), 3463 to spare
```

| Figure | 4631c3d | 3d39901 | This branch |
|---|---|---|---|
| Registers and supervision, weighted LUT4 (`make budget`) | 1,447 | 1,516 | 1,344 |
| The same, LUTs whose loads are all in the unit | 1,402 | 1,482 | 1,405 |
| Ethernet MAC and protocol, weighted LUT4 (`make budget`) | 4,535 | 5,041 | 5,129 |
| Weighted LUT4 of the whole image | | 56,699 | 56,622 |
| Packed TRELLIS_COMB | | 59,348 | 59,267 |
| TRELLIS_FF | | 60,287 | 60,246 |
| Flip-flop tile bound | | 7,949 | 7,928 |

The MAC and host figure rises with no change to its RTL. About 85 LUT4 of the register arbiter's JTAG-side select were named after the JTAG bridge's nets on 3d39901 and carry host names on this branch, so the budget moved them from this unit to that one. The count by loads does not move them.

| Out-of-context run, 120 MHz on solve_clk | 3d39901 | This branch |
|---|---|---|
| `state_snapshot`, seeds 1 and 2 | 168.4, 156.2 MHz | 164.6, 167.8 MHz |
| `register_block`, seeds 1 and 2 | 189.9, 193.9 MHz | 224.0, 237.7 MHz |
| `plant_sequencer`, seeds 1 and 2 | 145.4, 137.2 MHz | 160.7, 167.6 MHz |
| `supervisor`, sup_clk at 60 MHz, seeds 1 and 2 | 235.9, 226.6 MHz | 249.3, 244.6 MHz |

The snapshot's deepest path, from the node RAM to the answer, went from three LUTs to two. `make tb-test` passed 643 checks in 39 scenarios, among them `host_scaler_reads`, `host_watchdog_pulse`, `host_clear_restart`, `watchdog_halt`, `pause_solution`, `pause_nodes` and `host_record_after_reset`. `make tb-direct` passed 48, `make registers-test` 13, `make snapshot-test` 3, `make gate-test` 48 with its planted faults, `make scope-test` 26 with its 12 planted faults (three of them in the mailbox), `make fourstate` 7 (three scenarios and four planted faults caught), and `make lint` passed. The seven rows of the held-write, reset and host-bench fault tables that plant in these files were run alone with `tb/top/bad_designs.py`, and each was caught. The first such run found that the term form of the refusal had hidden the line that two rows replace, so that line was put back on its own.

## Not checked

The JTAG bridge has no testbench in the repository. A scratch bench compared the old and new bridge over 3,000 scans, and another one aimed 20,000 node reads at the node being written. Neither bench was committed. The scope's own copy of the node stream (`scope_select`) still pays for the same read-before-write order of its node RAM, about 64 flip-flops, and was left alone. Place and route of the whole image was not run.
