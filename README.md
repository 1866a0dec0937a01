# dovetail-hil

dovetail-hil is a power-electronics hardware-in-the-loop image for the ECP5 LFE5U-85F-8BG554. It samples the gate signals of a controller under test at 300 Msample/s, places every edge inside a 200 ns sub-step, and steps up to four 16-state converter subnets every sub-step on a 90 MHz clock. The subnets exchange interface voltages and currents with a 64-node network that the slow-network solver steps every 10 µs. 32 scaled signals leave on an LVDS link to the analog card at 2.5 MS/s, and 32 probes are recorded at 2.5 MS/s into five SDR SDRAMs with SECDED behind a trigger. The host loads plants, reads registers and reads the capture record back over gigabit Ethernet. A supervisor on the internal oscillator puts the link into programmed safe values and asserts the trip lines when a clock, a PLL, the host link or the plant fails.

The design is described in `doc/`:

| Page | Contents |
|---|---|
| `doc/specification.rst` | The design specification: units, capacities, clock and reset plan, latency, SDRAM and record budgets |
| `doc/contract.rst` | Data formats and arithmetic shared by the compiler, the model, the RTL and the testbench |
| `doc/interface.rst` | Pins, register bus, register map, host protocol, link frame, external timing budgets, and where requests meet |
| `doc/pinout.rst` | Pin and bank plan with its arithmetic |
| `doc/engine.rst`, `doc/units_slow.rst`, `doc/units_gate.rst`, `doc/units_link.rst` | Fast subnet engine, slow-network solver and external channels, gate capture, analog link |
| `doc/units_scope.rst`, `doc/units_sdram.rst`, `doc/units_eth.rst`, `doc/units_host.rst` | Scope capture and trigger, SDRAM controller with SECDED and arbiter, Ethernet MAC, host port protocol, readout and watchdog |
| `doc/stability.rst` | Interface loop stability range and the compiler's checks |
| `doc/protocol.rst` | Host protocol and capture ordering rules from the Murphi models |
| `doc/plant_format.rst` | Plant netlist, stimulus, load image and sidecar formats |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |

## Building and testing

You need yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11 with the Trellis database, ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.11 with numpy, PyYAML, pytest and docutils. `make model` also needs the Debian package `rumur`. `bash .ci/run` installs the Python packages it is missing and checks that every tool is on the path.

The test command is:

```
make -j"$(nproc)" --output-sync=target check
```

It runs 31 stages: the model's unit tests and planted faults, lint, the planted-fault table (`make mutants`), the compiler and reference tests, a short accuracy comparison, the unit testbenches of the engine, slow unit, gate capture, link, state snapshot, scope, SDRAM controller, MAC and host port (with its four-state check), the host testbench's own self tests, the top-level testbench through the RGMII and SDRAM pins (`tb-test`), the two register-block checks that need the testbench's direct register port (`tb-direct`), the pin check, the document check, synthesis of the whole image with `synth_ecp5`, `nextpnr-ecp5 --pack-only` for the LFE5U-85F-8 CABGA554, the logic budget against the 75% ceiling and the routed hold check on a register pair. The stages run side by side, one job per core, each stage's output kept together. It ends with a line `N passed, 0 failed`, one for each stage. `bash .ci/run` on a clean clone of commit 7b6c5e8 with an empty HOME passed all 31 stages in 10 minutes 49 seconds (record Continuous integration on a clean clone).

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr`, `make -j4 pnr-seeds` | Place and route of the whole image on the committed seed (2), or on seeds 1 to 4, with a report, figures, a hold estimate and a placement picture per seed in `build/flow/seed<N>/` |
| `make accuracy` | Full-length comparison of the bit-exact model with the double-precision reference (about 5 minutes) |
| `make tb-full` | Long top-level runs: full-size plant, 961-point latency sweep, a 4,096-set capture read back over Ethernet, the overwritten-range case on a small scope ring |
| `make tb-coverage` | Line coverage of the RTL under the short testbench runs |
| `make tb-bad-designs`, `make tb-bad-holds`, `make tb-bad-latency`, `make tb-bad-host` | Planted faults in the reset, held-write, latency and host paths, each of which a top-level scenario must catch |
| `make ooc-engine`, `ooc-slow`, `ooc-gate`, `ooc-link`, `ooc-scope`, `ooc-sdram`, `ooc-eth`, `ooc-host` | Out-of-context timing of each unit on two seeds |
| `make sdram-fullrate`, `make scope-fulldepth-sdram`, `make scope-fulldepth`, `make sdram-refresh-long` | Capture and readout at full rate, a record over the whole address space through the controller (or a memory stub), 70 ms of refresh |
| `make slow-test-full`, `make host-full`, `make eth-test-full` | Long forms of the unit testbenches |
| `make model` | The Murphi models of the host protocol and of capture and readout ordering |
| `make fourstate` | Four-state run of the whole image under Icarus after reset, with four planted faults |
| `make netlist-smoke` | The `start` scenario of the top-level testbench on the synthesized netlist |
| `make full` | Every run above except the Murphi models |

Every result is rebuilt from committed files into `build/`. A stage is redone when the content of its inputs changes.

## Status

Figures come from the run records in `runs/`, each of which names the commit it ran on. The complete image (every unit wired) is commit 1b15651 and later; the place-and-route figures are from 1b15651.

| Requirement | Figure | Record | Status |
|---|---|---|---|
| Phase currents within 1% of peak | 8 of 9 cases pass, worst 0.599%. grid_rest misses at 1.061% on one leg | Accuracy of the bit-exact model against the reference (66a167c) | open |
| Interface voltages within 2% | worst 0.085% | same | met |
| RTL equals the model word for word, with a swap mid-run | inverter, buck-boost, coupled (slow network in the RTL) and full-size plants with their swaps, swap requests reaching offsets 19 and 20 (commit one and two boundaries later, design and model alike), restart with a swap pending; every link word compared; all 32 channels and 32 probes on one engine's states, then on slow-network nodes | Top-level testbench on the pins; `tb-test` | met |
| Every probe sample of a record read back over Ethernet equals the model | 256-set record in CI, 4,096-set record in `tb-full`, 946.4 Mb/s of record data | Top-level testbench on the pins | met |
| Gate pin to analog word within 1.5 µs at the largest deglitch (D = 15) | 1,119.3 to 1,449.7 ns over 961 edge positions on the complete image (f9e3463); derived worst case 1,457.2 ns | Top-level testbench on the pins | met |
| Safe values and trip within 10 µs | solve_clk stopped: first safe frame 1,034.6 ns, trip 424.1 ns. PLL B unlocked: frames stop at once, trip 62.9 ns. Host watchdog: first safe frame 512.4 ns and trip 69.7 ns after detection, restart only on a host command | Top-level testbench, first runs; Top-level testbench on the pins | met |
| Capture plus 900 Mb/s of readout within 70% of the SDRAM bus | 69.37% under both arbiter modes, no capture word lost (synthetic masters) | SDRAM at full rate: capture and readout together | met |
| 800 ms of pre- and post-trigger record | 838.9 ms (2,097,152 sets, 421.1 ms before and 417.8 ms after the trigger) written by the capture writer through the SDRAM controller onto the SDRAM model, with the wrap, no set dropped and no timing fault | Scope full-depth capture through the SDRAM controller | met |
| Engine step in 18 cycles at full capacity | every step 18 cycles apart in the engine and top-level testbenches | Engine size, state export and registered restart clears | met |
| Engine at most 9,000 LUT4 (CCU2C counted twice) | 10,023 out of context; 9,369 to 9,515 in the whole image with the CCU2C row adders kept (1b15651) | same; Place and route of the complete image | open |
| Units alone a third above their clocks, two seeds | engine 125.90 / 123.09 MHz (120), slow unit 121.39 / 124.84 (120), gate capture 220.46 / 225.73 (200), scaler 149.50 / 149.41 (120), MAC 167.00 and up (166), SDRAM 152.04 / 148.28 (133), scope 141.4 / 145.1 (120) and 162.1 / 168.3 (133), host port 131.44 and up (120) and 141.34 and up (133) | each unit's out-of-context record | met |
| Whole image at or below 75% of TRELLIS_COMB | 73,408 packed cells, 87.77% (1b15651); 73,370 (05f25ee) | Place and route of the complete image; Continuous integration on a clean clone | open, listed miss |
| Every clock of the whole image, hold included | not routed on any of four seeds at 87.8%; placement estimates gate_clk 117.8 to 129.8 MHz, solve_clk 63.4 to 70.0 MHz | Place and route of the complete image | open |
| No unknown control output after reset (four-state run) | none in the scenarios locked, early and second_reset with every unit wired; 3 of 4 planted faults caught (see the known issues) | Place and route of the complete image (four-state section) | open |
| Pin and bank plan | 15 checks pass, 21 bad plans refused | Continuous integration on a clean clone | met |
| CI within twenty minutes | 10 min 49 s on a clean clone of 7b6c5e8, 31 stages passed side by side | Continuous integration on a clean clone | met |
| Protocol models | host protocol and capture ordering checked, 10 broken variants caught; every case replayed on the RTL | Protocol models in Murphi; Unit testbench of the host port | met |

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here with its reason.

1. **The complete image is far over the logic ceiling and does not route.** It packs to 73,408 TRELLIS_COMB (87.77%) at 1b15651 and 73,370 at 05f25ee (records Place and route of the complete image; Continuous integration on a clean clone), against the plan's 75% (62,730). The CI budget stage therefore runs against a listed miss (`flow/budget_miss.txt`): it passes only while the image stays at or below that figure, and fails once the image fits and the listing is still there. Units over their allocations (LUT4 with CCU2C counted twice, whole-image synthesis): engines 9,369 to 9,515 against 9,000 each, slow unit 6,626 against 5,500 (so `make ooc-slow`, which checks the allocation, fails), scope 4,116 against 3,500, MAC and host port 5,603 against 4,000, registers, snapshot and supervision 2,136 against 1,500. About 9,000 further cells are distributed RAM (1,208 TRELLIS_RAMW, mainly in the slow unit, the scaler, the scope and the snapshot), which the allocations do not count. None of the four seeds finished routing (record Place and route of the complete image).
2. **Whole-image timing.** The placement estimates miss gate_clk (117.8 to 129.8 MHz against 150), solve_clk (63.4 to 70.0 against 90) and on three seeds mem_clk; the routed figures of the earlier image (seed 2 of b11cf9c, 75.8%) were 116.17 and 85.15 MHz. The mailbox and restart fixes are in, but no routed figure exists for them.
3. **The engine misses its allocation.** 10,023 LUT4 out of context against 9,000: the 16 rows take about 2,980, the eight shifters 1,637, the export 454, the old read port 393 (no longer connected in the image) and edge sorting 513. The row accumulators stay in fabric by the plan's rule on ALU54B.
4. **16 interface ports do not fit the slow step.** With 16 enabled ports, or two port nodes in one lane, the hand-over at offset 2 is late and the slow step needs about 924 cycles of 900. A node set that is streamed after offset 25 would also reach the scaler a slow step late, because the scaler publishes a set only at the release of step 50m + 25 that follows its stream. Plants with up to 8 ports in distinct lanes (the full-size plant) run exactly. The unit raises `slow_late`, which the testbench treats as an error.
5. **grid_rest misses 1% on leg a.** After a restart every terminal voltage is 0, so diode conduction starts two sub-steps late, and leg a ends its 1.66 A pulse 0.0176 A low (1.061% of its own peak). Fixing it needs a change of the restart definition in the data formats, the model and the engine, which was not made.
6. **Shadow writes in a restart's drain are not compared with the model.** A restart with a swap pending commits the swap at the end of the restart's drain, and shadow-bank writes are refused (status bit 6) until then. The model applies the restart at once, so no testbench compares writes in that window.
7. **Latency derivation partly assumed.** The 4 ns pad delay is assumed and not simulated, the mailbox row's 73.3 ns bound was never reached (66.7 ns measured), and latency was measured at D = 15 only.
8. **PLL lock time assumed.** A PLL that never locks latches its loss bit 2^20 sup_clk cycles after the power-on hold, set against an assumed lock time of at most 15 ms. Lock chatter after a PLL is armed is not tested.
9. **Timing only partly analysed.** nextpnr reports no hold slack and no I/O timing; the hold estimate models no clock skew and leaves out block RAM, multiplier and I/O register inputs. The RGMII receive budget depends on an assumed clock-network delay of 2.0 ns (positive margins from 0.8 to 3.1 ns), and the SDRAM read window (data sampled on mem_clk, not mem_rd_clk, because an I/O cell takes one clock) rests on assumed device and board figures. The OSCG tolerance is assumed as ±15%.
10. **Interface checks are partial.** The stability checks try duties 0 and 1 only, the lifted check merges port models that agree to 7 digits, and it checks 2,048 frequencies. The reference cannot run a plant swap or a restart mid-run.
11. **Four-state run.** The planted fault that leaves the SDRAM controller's CKE without a reset is not caught: the pins read known from the start. The cause was not found.
12. **Host port limits.** A readout request queued behind a second readout does not restart the watchdog, so a timeout shorter than a whole readout trips. Record numbers are compared modulo 2^16 between the readout and the scope. Datagrams with an empty payload are dropped, the UDP checksum is not checked on receive, and one ARP and one echo reply can be pending at a time.
13. **Left over from the integration.** Each engine keeps its old state read port and 16-state output, which nothing in the image reads any more (synthesis removes them, but the engine's out-of-context figure still counts the 393 LUT4 of the read port). The slow unit keeps its own shadow-bank refusal, which the top level disables because the register block judges those writes, and the register block's `slow_write_ready` input is tied high.
14. **CI takes 33 minutes.** The stages run one after another, and the whole-image synthesis takes about ten of them.
15. **Release items not done.** The top-level scenarios written before the host port still drive the register bus directly through the testbench port, not through the RGMII pins. The netlist smoke test (its Verilator build did not finish at 90,502 cells), every clock met on the committed seed and one other, the bitstream pack of the full image, line coverage on the complete image, the full-length plant runs of `tb-full` on the complete image, and the closure run of the later change with four more gates.
