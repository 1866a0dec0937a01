# dovetail-hil

dovetail-hil is a power-electronics hardware-in-the-loop image for the ECP5 LFE5U-85F-8BG554. It samples the gate signals of a controller under test at 300 Msample/s, places every edge inside a 200 ns sub-step, and steps up to four 16-state converter subnets every sub-step on a 90 MHz clock. The subnets exchange interface voltages and currents with a 64-node network every 10 µs, and 32 scaled signals leave on an LVDS link to the analog card at 2.5 MS/s. A supervisor on the internal oscillator puts the link into programmed safe values and asserts the trip lines when a clock, a PLL or the plant fails.

The design is described in `doc/`:

| Page | Contents |
|---|---|
| `doc/specification.rst` | The design specification: units, capacities, clock and reset plan, latency, SDRAM and record budgets |
| `doc/contract.rst` | Data formats and arithmetic shared by the compiler, the model, the RTL and the testbench |
| `doc/interface.rst` | Pins, register bus, register map, host protocol, link frame, external timing budgets |
| `doc/pinout.rst` | Pin and bank plan with its arithmetic |
| `doc/engine.rst`, `doc/units_gate.rst`, `doc/units_link.rst` | Unit guides with ports and timing |
| `doc/stability.rst` | Interface loop stability range and the compiler's checks |
| `doc/protocol.rst` | Host protocol and capture ordering rules from the Murphi models |
| `doc/plant_format.rst` | Plant netlist, stimulus, load image and sidecar formats |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |

## Building and testing

You need yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11 with the Trellis database, ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.11 with numpy, PyYAML, pytest and docutils. `make model` also needs the Debian package `rumur`. `bash .ci/run` installs the Python packages it is missing and checks that every tool is on the path.

The test command is:

```
make check
```

It runs the model's unit tests and planted faults, lint, the planted-fault table (`make mutants`), the compiler and reference tests, a short accuracy comparison, the engine, gate and link unit testbenches, the top-level testbench, the pin check, the document check, synthesis of the whole image with `synth_ecp5`, `nextpnr-ecp5 --pack-only` for the LFE5U-85F-8 CABGA554 and the routed hold check on a register pair. It ends with a line `N passed, 0 failed`, one for each stage. `bash .ci/run` on a clean clone of commit 5da3901 with an empty HOME took 18 minutes 20 seconds and passed all 19 stages (record Continuous integration on a clean clone).

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr`, `make -j4 pnr-seeds` | Place and route of the whole image on the committed seed (2), or on seeds 1 to 4, with a report, figures, a hold estimate and a placement picture per seed in `build/flow/seed<N>/`; each run takes about two hours |
| `make accuracy` | Full-length comparison of the bit-exact model with the double-precision reference (about 5 minutes) |
| `make tb-full` | Long top-level testbench runs, including the full-size plant |
| `make tb-coverage` | Line coverage of the RTL under the short testbench runs |
| `make tb-bad-designs`, `make tb-bad-holds` | Planted faults in the reset, restart and held-write paths, each of which a top-level scenario must catch |
| `make ooc-engine`, `make ooc-gate`, `make ooc-link` | Out-of-context timing of each unit |
| `make model` | The Murphi models of the host protocol and of capture and readout ordering |
| `make fourstate` | Four-state run of the whole image under Icarus after reset, with three planted faults (about 12 minutes) |
| `make netlist-smoke` | The `start` scenario of the top-level testbench on the synthesized netlist |
| `make tb-bad-latency` | Planted faults in the latency and deglitch paths, each caught by its scenario |
| `make full` | Every run above except the Murphi models |

Every result is rebuilt from committed files into `build/`. A stage is redone when the content of its inputs changes.

## Status

Figures come from the run records in `runs/`, each of which names the commit it ran on. The RTL figures below are from commits between 809e6a1 and the present head; the run records say which, and the place-and-route figures are from commit b11cf9c.

| Requirement | Figure | Record | Status |
|---|---|---|---|
| Phase currents within 1% of peak | 8 of 9 cases pass, worst 0.599%. grid_rest misses at 1.061% on one leg | Accuracy of the bit-exact model against the reference (66a167c) | open |
| Interface voltages within 2% | worst 0.085% | same | met |
| RTL equals the model word for word, with a swap mid-run | inverter and buck-boost plants with a swap mid-run, the coupled plant with its external inputs from source registers, and the full-size plant (four engines) with its swap to the coupled plant, 179,928 to 335,544 words each, no difference | Top-level testbench with fixed state rows | met |
| Gate pin to analog word within 1.5 µs at the largest deglitch (D = 15) | 1,112.6 to 1,412.8 ns over 961 edge positions (every sample of a sub-step, 84 frame phases) after a cold start, a restart, a gate_clk reset and a solve_clk reset; derived worst case 1,423.9 ns | Gate-to-analog latency and deglitch changes | met |
| Safe values and trip within 10 µs | solve_clk stopped: first safe frame 1,034.6 ns, trip 424.1 ns. PLL B unlocked: frames stop at once, trip 62.9 ns. A domain reset alone trips in 199.8 to 204.8 ns. After a board reset with both PLLs locked the fault register reads 0 and safe frames start | Supervisor faults after a board reset; Top-level testbench with fixed state rows | met |
| Engine step in 18 cycles at full capacity | every step 18 cycles apart in the engine testbench at full capacity and in the top-level testbench | Top-level testbench, first runs | met |
| Engine alone at 120 MHz | 132.4 and 134.1 MHz, 12,377 LUT4 and 1,373 carry cells | Out-of-context timing of the fast subnet engine (run 9) | met |
| Gate capture alone at 200 MHz | 209.7 to 213.7 MHz on four seeds (gate capture unit) | Gate-to-analog latency and deglitch changes | met |
| Link alone at 133 MHz, scaler at 120 MHz | 143.1 and 132.4 MHz | Out-of-context timing of the analog link | met |
| Every clock of the whole image, hold included | routed on seed 2 of b11cf9c: gate_clk 116.17 MHz against 150, solve_clk 85.15 MHz against 90, mem_clk 132.42 MHz, sup_clk 148.24 MHz; hold estimate at least 0.406 ns on every clock (no skew modelled); seeds 1, 3 and 4 did not finish routing | Place and route of the whole image with fixed state rows | open |
| No unknown control output after reset (four-state run) | none in the scenarios locked, early and second_reset, fault register 0 after reset, 4 planted faults caught | Supervisor faults after a board reset | met |
| Pin and bank plan | 15 checks pass, 21 bad plans refused | Continuous integration on a clean clone | met |
| Protocol models | host protocol and capture ordering checked, 10 broken variants caught | Protocol models in Murphi | met |

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here with its reason.

1. **The whole image misses two clocks.** The first routed image (seed 2 of commit b11cf9c, 75.8% of the logic cells, 6,367 s of routing) reaches 116.17 MHz on gate_clk against 150 MHz and 85.15 MHz on solve_clk against 90 MHz (record Place and route of the whole image with fixed state rows). Both critical paths are routing across the device: on gate_clk the record mailbox forms every slice's load enable from one armed flag and one valid flag, while the slices sit next to their pins along the whole top edge; on solve_clk the engines' restart was one decode feeding the resets of all four engines, with engine 0 placed in two separate areas. The restart is now a register per engine (commit 1caa93a, not yet placed and routed); the mailbox is not changed yet. Seeds 1, 3 and 4 still had 152 to 315 arcs left after 8,000 to 12,000 s of routing, each batch taking minutes, so only one seed has routed figures, and the routers spend most of their time on the multiplier outputs and coefficient RAM outputs around the three multiplier rows.
2. **The engines are twice their estimate.** One engine takes 12,377 LUT4 and 1,373 carry cells (about 15,100 LUTs counting two per carry cell) against 6,000, down from 14,771 LUT4 before the leg-current and link-voltage rows were fixed (record Out-of-context timing of the fast subnet engine). What remains is mostly the fabric accumulators of the 16 rows, the eight shared shifters and the fabric products of NU and NP. The whole image of commit 5da3901 synthesizes to 60,514 LUTs counting carry cells (72.4%) and packs into 63,486 logic cells (record Continuous integration on a clean clone) before the slow-network solver, the scope, the SDRAM controller and the Ethernet port, which are estimated at about 15,000 LUTs.
3. **Units not built yet.** The slow-network solver RTL, the scope capture and trigger, the SDRAM controller with SECDED and arbiter, the Ethernet MAC and host protocol, and the host watchdog. Their pins keep their I/O cells with safe tie-offs: the SDRAM is deselected with CKE low and its data bus undriven, the PHY is held in reset, the transmit pins are idle. The engines' external inputs come from the 16 source registers through the extrapolator. The register bus is reached through the JTAG user register ER1 (`jtag_bridge`) and, in the testbench, directly. The JTAG bridge is simulated only in the four-state run (identity, fault register and commands around a solve_clk reset), not under the Verilator testbench.
4. **The engine loop holds six registers, not five.** A 40-bit shifter and the 35-bit state adder do not close together at 120 MHz, so the shifter takes the spare cycle. The step still takes 18 cycles, with none to spare.
5. **grid_rest misses 1% on leg a.** After a restart every terminal voltage is 0, so diode conduction starts two sub-steps late, and leg a ends its 1.66 A pulse 0.0176 A low (1.061% of its own peak, 0.02% of the 86 A peak of the other legs).
6. **Shadow writes in a restart's drain are not compared with the model.** A restart with a swap pending commits the swap 36 solve_clk cycles after the command, and shadow-bank writes are refused (status bit 6) until then. The model applies the restart at once, so no testbench compares writes in that window.
7. **Latency derivation partly assumed.** The 4 ns pad delay is assumed and not simulated, the mailbox row's 73.3 ns bound was never reached in simulation (66.7 to 68.9 ns measured), and latency was measured at D = 15 only (record Gate-to-analog latency and deglitch changes).
8. **PLL lock time assumed.** A PLL that never locks latches its loss bit 2^20 sup_clk cycles (23.5 to 31.8 ms) after the power-on hold, a limit set against a PLL lock time of at most 15 ms, which is assumed because the data sheet's PLL timing table is not among the reference documents. Lock chatter after a PLL is armed latches its loss bit, and no test covers it (record Supervisor faults after a board reset).
9. **Timing only partly analysed.** nextpnr reports no hold slack and no I/O timing. `scripts/hold_routed.py` estimates hold on the routed design from the routed arc delays and the Trellis clock-to-output and hold figures, without clock skew and without block RAM, multiplier and I/O register inputs; on the routed run of b11cf9c every clock keeps at least 0.406 ns (record Place and route of the whole image with fixed state rows). The routed clock-crossing delays (0.91 to 2.70 ns, register to first synchronizer stage) were read from the report by hand, not checked by a script. The OSCG tolerance is assumed as ±15% and sup_clk is constrained at its nominal frequency.
10. **Other units over their estimates.** The link takes about 3,700 LUTs against 3,000, gate capture 2,736 against 2,500 (record Gate-to-analog latency and deglitch changes), and the extrapolator 2,358 LUTs and 558 carry cells with no line of its own in the estimate.
11. **Interface checks are partial.** The stability checks try duties 0 and 1 only, the lifted check merges port models that agree to 7 digits, and it checks 2,048 frequencies. The reference cannot run a plant swap or a restart mid-run.
12. **Slow-network table limits.** G^-1 entries must stay below 8 u_V/u_I ohms and `current_full_scale` must cover the capacitor history currents, which pull against each other.
13. **Release items not done.** The netlist smoke test (the Verilator build of the 90,502-cell netlist did not finish: one of its four compile units took 37 minutes; record Four-state run and netlist smoke test of the whole image), every clock met on the committed seed and one of three others, the bitstream pack of the full image, the full-rate SDRAM occupancy run, and the closure run of the later change with four more gates. The four-state run covers the reset and idle state only, with no plant loaded.
