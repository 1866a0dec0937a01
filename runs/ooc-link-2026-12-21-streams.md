# Scaler on the engine and node streams

The scaler took a 16 x 32-bit state bus from every engine and selected each channel's operand from them with two 80-to-1 selections in logic. In the first routed image those selections and the state wires from all four engines were the next-largest source of router overuse after the engines themselves (record Place and route of the whole image with fixed state rows). The engines now stream their states in four beats of four rows, the slow solver streams its 64 nodes, and the source select has 8 bits for states, external channels, leg duties, nodes and gate levels.

## Change

Each lane writes the beats into distributed RAM, one 72-bit memory per engine that holds the four words of a beat side by side, with four buffers per engine that move on after each complete stream. A pass reads the buffers chosen when it starts. The nodes go into one block RAM per lane with four buffers, and a complete node stream is published only in a cycle that is neither a pass cycle nor the cycle that starts a pass. The source select is read from the configuration one cycle ahead, in the cycle of the last beat, which addresses the node RAM in time and takes the configuration RAM out of the first selection stage. The pipeline keeps its four stages, so the set is published 20 cycles after the last beat, as it was 20 cycles after the old strobe. The scaler adds no cycle, and the stream's own delay of up to 3 cycles is a new row in the specification's latency derivation (1,457.2 ns, 42.8 ns margin).

## Results

yosys 0.69 `synth_ecp5 -nowidelut`, `stat` of each unit alone:

| Unit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| `link_scaler` before (a9ebfc9) | 2,584 | 50 | 3,003 | 22 | 0 | 2 |
| `link_scaler` on streams, one memory per word | 1,723 | 53 | 2,341 | 182 | 2 | 2 |
| `link_scaler` on streams, one memory per engine (committed) | 1,707 | 53 | 2,341 | 166 | 2 | 2 |
| `link_top` before (a9ebfc9) | 3,552 | 56 | 4,329 | 62 | 0 | 2 |
| `link_top` on streams (committed) | 2,707 | 59 | 3,667 | 206 | 2 | 2 |
| `state_snapshot` (new) | 605 | 3 | 177 | 128 | 1 | 0 |

The link now counts 2,825 LUT4 with each CCU2C twice, within its 3,200 allocation. Packed, each distributed RAM takes six logic cells as well, and `link_top` fills 4,099 TRELLIS_COMB out of context against 4,100 before, while it now serves five kinds of source. Writing the four words of a beat into one wide memory instead of four saved 16 distributed RAMs (99 cells). The snapshot adds about 610 LUT4 and 128 distributed RAMs to registers and supervision, whose allocation of 1,500 already held 1,423 in the image of a9ebfc9, so that unit will be over its allocation once the engines' read ports and the register block's state selection are removed and the snapshot is placed in the top level.

`make ooc-link LINK_SEED=1` and `LINK_SEED=2` on the committed RTL (nextpnr-ecp5 0.11 `--out-of-context --placer static`):

| Seed | link_tx at 133 | link_scaler at 120 | link_top solve_clk at 120 | link_top mem_clk at 133 | Largest delay between clocks |
|---|---|---|---|---|---|
| 1 | 147.10 MHz | 149.50 MHz | 143.82 MHz | 138.50 MHz | 1.19 ns |
| 2 | 143.10 MHz | 149.41 MHz | 141.70 MHz | 134.39 MHz | 1.32 ns |

```
check_ooc: PASS clk: 149.50 MHz against 120 MHz
check_ooc: cells DP16KD 2, MULT18X18D 2, TRELLIS_COMB 2839, TRELLIS_FF 2341, TRELLIS_RAMW 166
check_ooc: PASS solve_clk: 143.82 MHz against 120 MHz
check_ooc: PASS mem_clk: 138.50 MHz against 133 MHz
check_ooc: cells DP16KD 2, MULT18X18D 2, TRELLIS_COMB 4099, TRELLIS_FF 3667, TRELLIS_RAMW 206
check_ooc: PASS solve_clk to mem_clk: 1.19 ns against 15.0 ns
```

The scaler reaches 149.50 and 149.41 MHz against 143.78 and 149.88 MHz before on the same seeds (record Out-of-context timing of the analog link), and `link_tx` did not change. The mem_clk side of `link_top` on seed 2 passes by 1.39 MHz, with the frame builder's RTL unchanged, so its placement rather than the scaler sets that figure. Two earlier versions of the stream scaler gave 137.68 and 151.63 MHz (buffer pointers reset by solve_rst) and 139.41 and 146.50 MHz (one memory per word) for the scaler on the same seeds.

`state_snapshot` alone at 120 MHz (the same nextpnr options, `--freq 120`, run by hand) reached 153.87 MHz on seed 1 and 150.38 MHz on seed 2 and packed into 1,385 TRELLIS_COMB. `make snapshot-test` passes 3 of 3, with 48 state snapshots, 24 node snapshots and every ack after 2 cycles. A hand-planted fault that left the stream checks running through a control write was caught (`no complete step after the request`) and removed.

## Testbenches

`make link-test` passes 21 of 21 (lint, the checker's own bad inputs, 6 scaler runs, set crossing, frame, top and the four-state run). The scaler bench drives the four streams with 0 to 2 cycles of skew and node streams at random times, some broken off, and checks 2,384 sets word for word under five source maps: random over all 256 codes, all channels on one engine, all on the last beat of one engine, all on nodes, and all on duties and gate levels. Its reference also runs with the words of each beat reversed and with the node set one step late, and both runs fail as they must:

```
PASS  scaler  tb_link_scaler: 78954 checks, 0 errors (0.1 s)
PASS  scaler reference with the words of a beat reversed  caught as expected (0.2 s)
PASS  scaler reference one node set late  caught as expected (0.2 s)
```

Two faults planted by hand in the design were caught by the same bench and then removed: publishing a node set during a pass (`set 15 channel 22 source 188: acb2, expected acb8`) and reading the engine buffer chosen before the last engine's stream completed (`set 1 channel 3 source 27: 0984, expected 7fff`). `make link-coverage` hits all 248 line points of `rtl/link/`. The end-to-end bench found that node channels read 0 after a solve_clk reset in the first version, which differs from the rule that a reset leaves the copies, and the node buffer pointers are now kept through a reset.

## Not checked

The engines and the slow solver do not drive streams yet, so the link was not run in the top-level testbench, and the whole image on this branch does not build until the top level is wired to the streams. The latency figure of 1,457.2 ns is derived, not measured. Seeds 3 and 4 were not run.
