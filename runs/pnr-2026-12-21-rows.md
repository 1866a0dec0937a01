# Place and route of the whole image with fixed state rows

The leg-current and link-voltage rows of the engines are now fixed, which took one engine from 14,771 to 12,377 LUT4 and the whole image from 73,017 to 63,405 logic cells (record Out-of-context timing of the fast subnet engine). The image was synthesized with `synth_ecp5 -nowidelut` (yosys 0.69) and placed and routed with nextpnr-ecp5 0.11 for the LFE5U-85F-8 CABGA554, one thread per run, several runs side by side. Two commits were used: c36f094 (fixed rows) and b11cf9c, whose RTL adds the held-write fixes of the register block and the link to it. `make pnr` runs with `--placer static --router router1 --timing-allow-fail`, so that a run that misses a clock still writes its figures; `scripts/flow_report.py` then fails the stage, and a release run sets `PNR_TIMING` empty.

## Result

Seed 2 of commit b11cf9c routed completely after 6,367 s of router1. It is the first routed image of the design, and seed 2 is now the committed seed of `make pnr`.

| Clock | Target | Placement estimate | Routed | Critical path |
|---|---|---|---|---|
| gate_clk | 150.0 MHz | 70.69 MHz | 116.17 MHz FAIL | 8.61 ns, 0.75 logic, 7.85 routing |
| solve_clk | 90.0 MHz | 56.06 MHz | 85.15 MHz FAIL | 11.74 ns, 1.22 logic, 10.52 routing |
| mem_clk | 100.0 MHz | 140.75 MHz | 132.42 MHz | 7.55 ns, 1.84 logic, 5.72 routing |
| sup_clk | 38.75 MHz | 117.21 MHz | 148.24 MHz | 6.75 ns, 1.40 logic, 5.34 routing |
| jtag.jtck | 12 MHz | 308.55 MHz | 387.00 MHz | 2.58 ns |

eth_tx_clk and the SDRAM read clock have no logic yet, since the Ethernet port and the SDRAM controller are not built, so nextpnr reports no figure for them.

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 63,405 | 83,640 | 75.8% |
| TRELLIS_FF | 36,747 | 83,640 | 43.9% |
| DP16KD | 128 | 208 | 61.5% |
| MULT18X18D | 130 | 156 | 83.3% |
| TRELLIS_RAMW | 254 | 10,455 | 2.4% |
| TRELLIS_IO | 147 | 365 | 40.3% |
| EHXPLLL | 2 | 4 | |

![Placement of seed 2](pnr-2026-12-21-rows-placement.png)

The picture (`scripts/placement_png.py`) shows engine 0 in red, split between the bottom left and a strip along the upper left, engine 1 in green at the upper left, engine 2 in blue at the upper right, engine 3 in orange at the lower right, gate capture in purple along the top pins, the extrapolator in pink in the middle and the link in cyan scattered between the engines.

## Causes of the two missed clocks

Both misses are routing, not logic: the critical paths have one to four LUT levels and cross large parts of the device.

gate_clk. The record mailbox loads its holding register in slices, each next to the gate pins whose records it holds, and the pins span the whole top edge. Every slice's enable is formed from one `src_armed` flip-flop, one record-valid flip-flop and one synchronized acknowledge, so the enable of slice 8 crosses the device twice:

```
Info:   clk-to-q  0.40  0.40 Source gates.record_mailbox.src_armed_TRELLIS_FF_Q.Q
Info:    routing  1.41  1.80 Net gates.record_mailbox.src_armed (3,6) -> (26,6)
Info:    routing  4.05  6.04 Net gates.record_pending_LUT4_D_Z[2] (26,6) -> (116,13)
Info:    routing  2.39  8.61 Net gates.record_mailbox.g_slice[8].slice_sent (116,13) -> (69,7)
Info: 0.75 ns logic, 7.85 ns routing
```

The fix is a registered copy of the armed and valid flags per slice, with the request toggle and the acknowledge compared in each slice a cycle later than now; gate capture alone does not show the path because out of context its pins are not spread along an edge.

solve_clk. The engine's `restart` input is the OR of the sequencer's restart pulse and a start flag, formed once per engine at the top level and used as a synchronous reset of several hundred flip-flops. Engine 0 was placed in two separate areas, so the path runs from the sequencer to the upper left and back to the bottom:

```
Info:   clk-to-q  0.40  0.40 Source sequencer.engine_restart_TRELLIS_FF_Q.Q
Info:    routing  3.24  4.30 Net engine_[0].core.restart (45,67) -> (81,32)
Info:    routing  4.10  8.58 Net engine_[0].core.first_valid_LUT4_B_Z_LUT4_D_1_Z[1] (81,32) -> (36,75)
Info:    routing  2.69 11.46 Net engine_[0].core.restart_busy_LUT4_C_Z[1] (36,75) -> (36,17)
Info: 1.22 ns logic, 10.52 ns routing
```

The fix is a registered restart per engine, taken from the sequencer's next state so that it keeps its cycle (commit 1caa93a, testbenches pass, not yet placed and routed), and next the reset conditions of each engine (`rst || restart || restart_busy`) decoded into registers a cycle ahead. Engine 0 split in two is the placer's answer to the density around the multiplier rows (see congestion below).

The sub-step tick now also leaves the timer from a register per engine (commit d2aa844 onwards), which this run does not contain.

## Clock crossings

Every crossing path is a register to the first stage of its synchronizer. The longest is solve_clk to sup_clk with 2.70 ns (0.40 logic, 2.30 routing), against the 11.1 ns and 22.4 ns bounds used in the unit records. The routed crossing delays are printed by nextpnr and read here; no script checks them against their bounds yet.

| From | To | Delay |
|---|---|---|
| gate_clk | solve_clk | 1.63 ns |
| solve_clk | gate_clk | 1.21 ns |
| solve_clk | mem_clk | 1.44 ns |
| mem_clk | solve_clk | 0.91 ns |
| solve_clk | sup_clk | 2.70 ns |
| sup_clk | solve_clk | 1.81 ns |
| sup_clk | gate_clk | 1.89 ns |
| sup_clk | mem_clk | 2.12 ns |
| jtag.jtck | solve_clk | 1.63 ns |

## Hold

nextpnr-ecp5 reports no hold slack. `scripts/hold_routed.py` runs inside nextpnr on the routed JSON (`--run`), where the routing of the JSON is restored, and checks every register-to-register arc of one clock as the smallest clock-to-output time of a slice register (328 ps) plus the routed delay minus the largest hold time of the input pin (M and DI 232 ps, CE 116 ps, LSR 0), from the Trellis timing database for speed grade 8. Clock skew is not modelled, and arcs into block RAM, multiplier and I/O registers are not checked. A first attempt, loading the routed design into a full nextpnr flow to write a detailed timing report, failed on the global clock routes (`ERROR: cannot route global from X0/Y0/G_CLKO_LDCC2 to X0/Y0/G_ULPCLK0`).

```
$glbnet$gate_clk worst hold slack 0.406 ns PASS (gates.capture.record_shoot_TRELLIS_FF_Q_7 -> gates.record_mailbox.holding_TRELLIS_FF_Q_42.M)
$glbnet$jtag.jtck worst hold slack 0.406 ns PASS (jtag.shift_TRELLIS_FF_Q_37 -> jtag.command_TRELLIS_FF_Q_9.M)
$glbnet$mem_clk worst hold slack 0.481 ns PASS (mem_reset.chain_TRELLIS_FF_Q -> mem_reset.chain_TRELLIS_FF_Q_1.M)
$glbnet$solve_clk worst hold slack 0.406 ns PASS (sequencer.next_index_TRELLIS_FF_Q_8 -> sequencer.step_index_TRELLIS_FF_Q_7.M)
$glbnet$sup_clk worst hold slack 0.406 ns PASS (supervision.level_sync.chain_TRELLIS_FF_Q -> supervision.pll_b_synced_TRELLIS_FF_Q.M)
22369 register-to-register arcs checked, 0 unrouted register nets, clock skew not modelled
```

Every clock keeps at least 0.406 ns over the hold time on its shortest register-to-register arc. `make pnr` now runs the same script after routing and fails on a negative slack.

## Runs that decided this

| Run | Commit | Placer, router | Seeds | Outcome |
|---|---|---|---|---|
| Engine regions (pre-place script) | c36f094 | static, router1 and router2 | 1 to 3 | Each engine filled about 92% of its region; the placer had not legalised after 55 min. Regions dropped. |
| Free placement | c36f094 | static, router1 | 1 | Legal HPWL 700,415; after 12,011 s of routing still 315 arcs left, oscillating between 300 and 1,200 |
| Free placement | c36f094 | static, router2 | 2 | Overuse fell from 102,224 to 23,191 wires in 8 iterations, then stalled at 23,000; stopped |
| Free placement, congestion map | c36f094 | static, router2 | 1 | 10,779 overused wires at iteration 14, then no progress; stopped, map read |
| Free placement | b11cf9c | static, router1 | 2 | Routed in 6,367 s, figures above |
| Free placement | b11cf9c | static, router1 | 3, 4 | 197 and 152 arcs left after 8,589 and 7,987 s, with batches of 1,000 arcs taking 300 to 540 s; still running when this record was written |
| Density 0.7 | f200a28 | heap, router1 and router2 | 1, 2 | Legal HPWL 910,000 to 958,000, 40% more than the static placer, estimates worse (53 to 59 MHz on solve_clk) and routing slower; stopped |

The congestion map of router2 (iteration 7, 31,371 overuse units) put two thirds of the overuse inside the engines, and most of that on the multiplier outputs into the fabric accumulators (3,726) and the coefficient RAM outputs into the multipliers (1,419), around the three multiplier rows. The scaler's per-engine state selection (2,515) and the states wired from all four engines to it (2,166) came next.

## Not checked

No I/O timing is analysed, the hold estimate has no clock skew and leaves out block RAM, multiplier and I/O register inputs, and the routed crossing delays are read by hand. The runs on seeds 1, 3 and 4 did not finish routing in the time of this record, so only one seed has routed figures. The head of main has changed since b11cf9c (sub-step tick per engine, latency and deglitch changes in gate capture, JTAG bridge), and none of those has been placed and routed yet.
