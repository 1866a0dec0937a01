# Record mailbox with per-slice flag copies

The gate_clk critical path of the first routed image (record Place and route of the whole image with fixed state rows) ran from the mailbox's one `src_armed` flip-flop through the LUT that forms the send condition to the load enable of slice 8, 8.61 ns with 7.85 ns of routing, because the 12 slices of the holding register sit beside their pins along the whole top edge.

## Change

`cdc_mailbox` has a new parameter `SPREAD`, set only for the record mailbox of `gate_capture_unit`. Each slice then registers its own copies of `src_armed`, `src_valid` and the synchronized acknowledge, and compares its own request toggle with them one cycle after the send. The nets that cross the device are now flip-flop to flip-flop, and the send condition is formed again next to each slice. The global request toggle and `src_sent` keep their cycle, so the solve side sees the request at the same time as before, and the slices load the record one gate_clk cycle later. The record holds until the next close, which makes the late load safe. The deglitch, command and status mailboxes keep the old form, because their data may change right after the send.

The first synthesis merged the twelve copies of each flag into one flip-flop, which would have rebuilt the long net. The copies are now in a `(* keep *)` process like the request copies, and the netlist has 12 of each:

```
Counter({'request_copy': 13, 'ack_copy': 12, 'armed_copy': 12, 'valid_copy': 12})
```

## Results

`gate_capture_unit` out of context, `synth_ecp5 -nowidelut` (yosys 0.69), nextpnr-ecp5 0.11 `--out-of-context --placer static`, gate_clk at 200 MHz and solve_clk at 120 MHz:

| Version | LUT4 | CCU2C | FF | gate_clk seed 1 | gate_clk seed 2 |
|---|---|---|---|---|---|
| Before (record Gate-to-analog latency and deglitch changes) | 2,736 | | 4,149 | 213.7 MHz | 212.5 MHz |
| Copies merged by synthesis | 2,749 | 9 | 4,152 | 206.61 MHz | 226.19 MHz |
| Copies kept (committed) | 2,764 | 9 | 4,185 | 220.46 MHz | 225.73 MHz |

```
PASS gate_capture_unit seed 1: gate_clk 220.46 MHz, target 200 MHz
PASS gate_capture_unit seed 1: crossing gate_clk -> solve_clk 1.66 ns, bound 11.111 ns
PASS gate_capture_unit seed 2: gate_clk 225.73 MHz, target 200 MHz
PASS gate_capture_unit seed 2: crossing gate_clk -> solve_clk 1.87 ns, bound 11.111 ns
8 passed, 0 failed
```

The critical path of both seeds is now the gate phase counter (4.53 ns on seed 1, 0.57 ns logic), and no mailbox path is among the worst. `make gate-test` passes with the change (46 passed, 0 failed), and the mailbox bench still reads a read margin of 3 solve_clk cycles (2 while the clocks drift) and at most 343.3 ns from sample 0 to the read edge without drift, as before, so the latency figures do not move.

## Testbench check of the late load

Two planted changes of the slice decision passed the mailbox bench at first: a slice comparing its request copy with the undelayed acknowledge, and a slice loading on every valid flag without the handshake. In a zero-delay simulation the holding register changes only when a record closes, so the solve side still read whole records. The bench now also requires every change of the holding register to come at the first gate_clk edge after a request toggle, which is the rule that keeps it stable while the solve side may capture it. Both changes are rows of `tests/cases/gate_mutants.txt`, and both are caught by the solve_clk reset scenario, the only one in which a record waits for the acknowledge:

```
PASS mutant 9 in rtl/timing/cdc_mailbox.sv: caught by tb_gate_mailbox +scenario=2 +offset=0 +deglitch=15
PASS mutant 10 in rtl/timing/cdc_mailbox.sv: caught by tb_gate_mailbox +scenario=2 +offset=0 +deglitch=15
46 passed, 0 failed
```

## sup_clk at its fast corner

`constraints/clocks.lpf` now constrains sup_clk at 44.6 MHz, the nominal 38.75 MHz plus the assumed 15%. nextpnr-ecp5 0.11 also derives 38.75 MHz from the OSCG divider and prints a warning whose two figures read the wrong way round, but it keeps the user constraint. A small test design with the same OSCG and LPF line, placed and routed in full, confirms it:

```
Info: constraining clock net 'sup_clk' to 44.60 MHz
Warning:     Overriding derived constraint of 44.6 MHz on net sup_clk with user-specified constraint of 38.8 MHz.
Info: Max frequency for clock '$glbnet$sup_clk': 485.44 MHz (PASS at 44.60 MHz)
```

The out-of-context supervisor run of `make ooc-gate` already used 60 MHz, a third above 44.6 MHz, and its checker 22.4 ns, so only the LPF changed.

## Not checked

Out of context the pins are not spread along an edge, so these runs cannot show the routed path that the change removes. Only a place and route of the whole image can, and none was run for this change. The other units of `make ooc-gate` and seeds 3 and 4 were not run.
