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

It runs 36 stages: the model's unit tests and planted faults, lint, the planted-fault table (`make mutants`), the compiler and reference tests, a short accuracy comparison, the unit testbenches of the engine, slow unit, gate capture, link, state snapshot, scope, SDRAM controller, MAC, register block, host port (with its four-state check) and the host port's request screen, the host testbench's own self tests, the top-level testbench through the RGMII and SDRAM pins (`tb-test`), the two register-block checks that need the testbench's direct register port (`tb-direct`), the netlist flow's own checks of its inverted-pin filter and block RAM model, the pin check, the document check, synthesis of the whole image with `synth_ecp5`, `nextpnr-ecp5 --pack-only` for the LFE5U-85F-8 CABGA554, the logic budget against the 75% ceiling and the routed hold check on a register pair, with the place-and-route verdicts' own test on written log excerpts (`flow-report-test`). The stages run side by side, one job per core, each stage's output kept together. It ends with a line `N passed, 0 failed`, one for each stage. `bash .ci/run` on a clean clone of commit db5abb0 with an empty HOME passed all 36 stages in 12 minutes 27 seconds, and on 209328c in 11 minutes 44 seconds (record Continuous integration on a clean clone). Most of the growth since 75f3729 (4 minutes 41 seconds) is the planted-fault table, whose two RTL rows now each run the whole of `tb-test` on their own fault (about 3.5 minutes each, one after the other) instead of failing at once on a missing plant image (record Planted-fault rows of the RTL judged on their own fault).

Runs outside CI:

| Command | What it does |
|---|---|
| `make pnr`, `make -j4 pnr-release` | Place and route of the whole image without `--timing-allow-fail`, on the committed seed (2) alone or on seeds 1 to 4, with a report, figures, a hold estimate, a placement picture and a verdict per seed in `build/flow/seed<N>/`. A seed passes when every clock of `flow/clocks.txt` is constrained to its figure in `constraints/`, meets it (or, for the forwarded `eth_txc_clk`, has no interior path) and the hold estimate passes. The release needs the committed seed and at least one other to pass |
| `make accuracy` | Full-length comparison of the bit-exact model with the double-precision reference (about 5 minutes) |
| `make tb-full` | Long top-level runs: full-size plant, 961-point latency sweep, a 4,096-set capture read back over Ethernet, the overwritten-range case on a small scope ring |
| `make tb-coverage` | Line coverage of the RTL under the short testbench runs |
| `make tb-bad-designs`, `make tb-bad-holds`, `make tb-bad-latency`, `make tb-bad-host`, `make tb-bad-legs` | Planted faults in the reset, held-write, latency and host paths and in the gate pins of leg 6, each of which a top-level scenario must catch |
| `make ooc-engine`, `ooc-slow`, `ooc-gate`, `ooc-link`, `ooc-scope`, `ooc-sdram`, `ooc-eth`, `ooc-host` | Out-of-context timing of each unit on two seeds |
| `make sdram-fullrate`, `make scope-fulldepth-sdram`, `make scope-fulldepth`, `make sdram-refresh-long` | Capture and readout at full rate, a record over the whole address space through the controller (or a memory stub), 70 ms of refresh |
| `make slow-test-full`, `make host-full`, `make eth-test-full` | Long forms of the unit testbenches |
| `make model` | The Murphi models of the host protocol and of capture and readout ordering |
| `make fourstate` | Four-state run of the whole image under Icarus after reset, with four planted faults |
| `make netlist-smoke` | The `start` scenario of the top-level testbench on the synthesized netlist |
| `make full` | Every run above except the Murphi models |

Every result is rebuilt from committed files into `build/`. A stage is redone when the content of its inputs changes.

## Status

Figures come from the run records in `runs/`, each of which names the commit it ran on. The image inside the logic ceiling is commit 7b6c5e8 and later, the mends of the reset, pause, halt, register bus, watchdog and Ethernet faults are in from 49ed152, and the held stream of a faulted engine, the source copy during a stop and the area recovered in the host port and the register block are in from 249a5ec, and the MAC's registered header decode from 739adcc. It did not place (record Place and route inside the ceiling), so the latest placement figures are those of 1b15651 at 87.8%, and the latest routed ones those of b11cf9c.

| Requirement | Figure | Record | Status |
|---|---|---|---|
| Phase currents within 1% of peak | 9 of 9 cases pass, worst 0.599% (coupled_damped); grid_rest 0.095% with each leg's initial terminal voltage loaded at a restart | Accuracy of the bit-exact model against the reference (0659d9e) | met |
| Interface voltages within 2% | worst 0.085% | same | met |
| RTL equals the model word for word, with a swap mid-run | every top-level scenario driven through the RGMII pins: inverter, buck-boost, coupled (slow network in the RTL) and full-size plants with their swaps, swap requests reaching offsets 19 and 20 (commit one and two boundaries later, design and model alike), restart with a swap pending, a plant fault during a record (`plant_fault_record`), source writes while the plant stands after steps 50m + 0, 50m + 1 and 50m + 49 (`pause_source`), seven legs on engines 0 and 1 with leg 6 on pins 48 to 51 and seven-leg copies on engines 2 and 3 whose leg 6 has no pins (`seventh_leg`, `seventh_leg_ungated`); every link word compared; all 32 channels and 32 probes on one engine's states, then on slow-network nodes | Top-level testbench on the pins; `tb-test` | met |
| Every probe sample of a record read back over Ethernet equals the model | 256-set record in CI, 4,096-set record in `tb-full`, 946.4 Mb/s of record data | Top-level testbench on the pins | met |
| Gate pin to analog word within 1.5 µs at the largest deglitch (D = 15) | 1,119.3 to 1,448.1 ns over 961 edge positions without the pad, against the testbench's 1,453.2 ns (fcef74a and 2c7db56) | Long runs after the held-stream, source-copy and area mends | met |
| Safe values and trip within 10 µs | solve_clk stopped: first safe frame 1,034.6 ns, trip 424.1 ns. PLL B unlocked: frames stop at once, trip 62.9 ns. Host watchdog: first safe frame 512.4 ns and trip 69.7 ns after detection, restart only on a host command; every one of 24 one-cycle `host_timeout` pulses trips; requests behind a second readout or a busy engine keep the watchdog running | Top-level testbench, first runs; Top-level testbench on the pins; Register bus time-out, host watchdog and supervisor commands; Host watchdog behind a busy protocol engine | met |
| Capture plus 900 Mb/s of readout within 70% of the SDRAM bus | 69.37% under both arbiter modes, no capture word lost (synthetic masters) | SDRAM at full rate: capture and readout together | met |
| 800 ms of pre- and post-trigger record | 838.9 ms (2,097,152 sets, 421.1 ms before and 417.8 ms after the trigger) written by the capture writer through the SDRAM controller onto the SDRAM model, with the wrap, no set dropped and no timing fault | Scope full-depth capture through the SDRAM controller | met |
| Engine step in 18 cycles at full capacity | every step 18 cycles apart in the engine and top-level testbenches | Engine size, state export and registered restart clears | met |
| Engine at most 9,000 LUT4 (CCU2C counted twice, distributed RAM as six) | 8,625 out of context (record Held states of a faulted engine); 8,252 to 8,370 in the whole image (739adcc) | Held states of a faulted engine; Budget stage judges every unit | met |
| Every unit inside its allocation | engines, gate capture, link, scope (3,403), SDRAM controller, registers and supervision (1,343 against 1,500) within; slow unit 6,568 against 5,500 and MAC and host port 4,410 against 4,000, both listed misses (739adcc, judged totals) | Budget stage judges every unit (`make budget` of 739adcc) | open |
| Units alone a third above their clocks, two seeds | engine 127.86 / 129.35 MHz (120), slow unit 133.17 / 128.30 (120), gate capture 220.46 / 225.73 (200), link solve_clk 129.08 / 128.97 (120) and mem_clk 145.05 / 141.90 (133), scaler 159.92 / 144.82 (120), MAC receive 199.36 / 198.26 and transmit 186.92 / 173.01 (166) on 9ad6e9d, SDRAM 152.04 / 148.28 (133), scope 140.11 / 141.16 (120) and 164.34 / 176.12 (133), host port 154.15 / 158.35 (120) and 141.82 / 143.39 (133) on 0f85fe9 | each unit's out-of-context record (2026-12-22 for every unit but gate capture and the SDRAM controller, 2026-12-23 for the engine, the slow unit, the host port and the MAC); the host port's figures in Long runs after the held-stream, source-copy and area mends | met |
| Whole image at or below 75% of TRELLIS_COMB | 58,597 packed cells, 70.06% (739adcc) | Budget stage judges every unit (`make budget` of 739adcc) | met |
| Flip-flops' logic tiles at or below 60% (the last image that placed) | at least 7,867 of 10,455 tiles, 75.2% (739adcc), a listed miss at 7,948 | Place and route inside the ceiling; Budget stage judges every unit | open |
| Every clock of the whole image, hold included, on the committed seed and one other without `--timing-allow-fail` (`make pnr-release`) | no seed of 7b6c5e8 legalised its placement with the static or the heap placer; the flip-flops need at least 74.8% of the logic tiles under nextpnr-ecp5's one-clock, one-LSR tile rule. `make pnr-release` was not run on 49ed152 or later | Place and route inside the ceiling | open |
| No unknown control output after reset (four-state run) | none in the scenarios locked, early and second_reset; 4 of 4 planted faults caught, 7 passed (fcef74a) | Long runs after the held-stream, source-copy and area mends | met |
| Testbench covers 90% of the RTL's lines | 97.4% (fcef74a) | Long runs after the held-stream, source-copy and area mends | met |
| Smoke test passes on the synthesized netlist | `start` passes on the netlist of 946a34f (8 passed); on 7b6c5e8 it also failed with unsigned multipliers, which was not repeated | Long testbench runs after the reset and pause mends; Netlist smoke test on the current top-level harness | met on 946a34f |
| Pin and bank plan | 15 checks pass, 21 bad plans refused | Continuous integration on a clean clone | met |
| CI within twenty minutes | 4 min 41 s on a clean clone of 75f3729, 36 stages passed side by side | Continuous integration on a clean clone | met |
| Protocol models | host protocol and capture ordering checked, 10 broken variants caught; every case replayed on the RTL | Protocol models in Murphi; Unit testbench of the host port | met |

## Known issues

Every missed target, failing test, unbuilt part and known weakness is listed here with its reason.

1. **Two units are over their allocations.** In the whole image of 739adcc (LUT4 with each CCU2C counted twice and each distributed RAM as six, `make budget`, record Budget stage judges every unit) the slow unit takes 6,568 against 5,500 and the MAC and host port 4,410 against 4,000. `flow/unit_misses.txt` lists both, the slow unit at 6,564 and the MAC and host port at 4,535, its size before the watchdog and readout mends, and the stage fails on a listed unit more than 20 LUT4 above its figure and on any other unit over its allocation. The stage judges a total that gives a logic cell whose output has no RTL name to the units it drives, shared equally, because synthesis names such a cell after whichever named net it reaches first, and the by-name figures, printed beside the totals, moved up to 266 LUT4 between the host port and the register block in builds that changed neither. The sharing is a convention, and the totals still move by about 12 LUT4 per unit between builds that change other units (the slow unit gave 6,552 to 6,568 this round with its RTL fixed), which is why a listed unit has 20 LUT4 of margin above its figure and an allocation has none. The slow unit's port sums keep most of the rest in distributed RAM, because they are read and written in the same cycle on the hand-over path (record Out-of-context size and timing of the slow unit); a rework that brings the unit to 5,291 raises the flip-flop tile bound that stops placement (below) and was not merged. The host port's readout planner is the largest part left (record MAC and host port, second cut, and event counters that never merge). The budget script charges the scope with each engine's export OR (512 LUT4 that drive the scope's named input net), so the scope's own logic is about 512 below the 3,401 shown and each engine about 128 above its figure. The image as a whole packs inside the ceiling, and `make ooc-slow` and `make host-budget`, which check the allocations, fail.
2. **Block RAM beyond the plan.** The image uses 184 of the 208 DP16KD against the plan's 176: the slow unit 20 (plan 14), the MAC and host port 12 (plan 8), the link 4 (plan 2) and the snapshot 1 (plan none), each bought back logic cells as its record gives. The EBR rows of the plan's floorplan were not rechecked against this count.
3. **The image does not place.** Neither placer legalised 7b6c5e8 on any seed in hours (record Place and route inside the ceiling). nextpnr-ecp5 takes one clock and one LSR net per logic tile, and this round's size cuts put many registers on synchronous clears through the LSR input (the engines' row registers, the scope's and link's cleared read registers, delay lines), so the flip-flops need at least 7,816 of the 10,455 tiles (74.8% on 7b6c5e8, `scripts/ff_tiles.py`) against 59.7% for the last image that legalised. The count alone is part of the cause: the 59,908 flip-flops of 739adcc fill 7,489 tiles (71.6%) even when packed eight to a tile, so the image needs register arrays moved into block or distributed RAM (the scope's capture path holds 8,838, each engine about 6,200, the state snapshot 4,036), not only fewer clear nets. Moving those clears into logic would cost about 25,000 LUT4, so the image fits neither way as built. The budget stage bounds the flip-flop tiles at 60% and carries 7,948 tiles (76.0%) as a listed miss (`flow/ff_tiles_miss.txt`), which fails the stage if the bound grows past it; 739adcc needs 7,867 (75.2%) for its 59,908 flip-flops. A rework of the slow unit's port sums that meets its allocation raised the bound to 80.9% and was not merged. No routed figure, hold estimate, crossing delay, placement picture or bitstream exists for the image inside the ceiling, and the routed figures of the older image b11cf9c (gate_clk 116.17 MHz against 150, solve_clk 85.15 against 90) are the last routed ones.
4. **16 interface ports do not fit the slow step.** With 16 enabled ports, or two port nodes in one lane, the hand-over at offset 2 is late and the slow step needs about 924 cycles of 900. A node set that is streamed after offset 25 would also reach the scaler a slow step late, because the scaler publishes a set only at the release that follows step 50m + 24 after its stream. Plants with up to 8 ports in distinct lanes (the full-size plant) run exactly. The unit raises `slow_late`, which the testbench treats as an error. 16 ports on 16 nodes put at least two ports in one of the 8 lanes, so their columns need at least 32 issue cycles against the 21 left before the hand-over; 16 ports need the hand-over two sub-steps later (offset 4, extrapolated four sub-steps ahead), a change of the data formats, the model and the stability range that was not made.
5. **Shadow writes in a restart's drain are not compared with the model.** A restart with a swap pending commits the swap at the end of the restart's drain, and shadow-bank writes are refused until then. The model applies the restart at once, so no testbench compares writes in that window.
6. **Latency derivation partly assumed.** The 4 ns pad delay is assumed and not simulated, the mailbox row's 73.3 ns bound was never reached (66.7 ns measured), and latency was measured at D = 15 only. The worst of 961 edges is 1,448.1 ns (fcef74a), 5.1 ns inside the testbench's 1,453.2 ns, which is the specification's 1.5 µs less the 4 ns pad and the derivation's 42.8 ns margin; a cycle more anywhere on the path would miss it.
7. **PLL lock time assumed.** A PLL that never locks latches its loss bit 2^20 sup_clk cycles after the power-on hold, set against an assumed lock time of at most 15 ms. Lock chatter after a PLL is armed is not tested.
8. **Timing only partly analysed.** nextpnr reports no hold slack and no I/O timing; the hold estimate models no clock skew and leaves out block RAM, multiplier and I/O register inputs. The RGMII receive budget depends on an assumed clock-network delay of 2.0 ns (positive margins from 0.8 to 3.1 ns), and the SDRAM read window (data sampled on mem_clk, not mem_rd_clk, because an I/O cell takes one clock) rests on assumed device and board figures. The OSCG tolerance is assumed as ±15%. Some out-of-context margins are below the third that the full device takes back: the link's solve_clk 7% over 120 MHz on two seeds (the configuration-read enable into 108 reset inputs), the scope's 17 to 18% (the trigger decision) and its mem_clk 23 to 32% over 133 MHz, and the MAC's receive clock 1.4% over 166 MHz on one seed (the receive header decode).
9. **Interface checks are partial.** The stability checks try duties 0 and 1 only, the lifted check merges port models that agree to 7 digits, and it checks 2,048 frequencies. The reference cannot run a plant swap or a restart mid-run.
10. **Host port limits.** A third readout while one range streams and one waits, or a read into the waiting range's slot, is held, and the requests that arrive meanwhile are dropped without an answer (they still restart the watchdog), so the host sends them again. The watchdog screen does not compare a datagram's count with its length, so a malformed datagram of the open session restarts the watchdog, and it reads the session number across clocks without a synchronizer, which rests on the number changing only when an open request executes (no assertion covers it). Record numbers are compared modulo 2^16 between the readout and the scope. Datagrams with an empty payload are dropped, the UDP checksum is not checked on receive, and one ARP and one echo reply can be pending at a time. A counter clear also drops the events waiting to be counted at that moment, and the Ethernet counters hold one waiting event each, which assumes at most one register read every four cycles.
11. **Reliance on write rules.** The slow unit's bank tables and two of the link's block RAMs are built without read-write collision logic. They are correct only because the register block refuses shadow writes while a swap is pending and a link pass never reads the buffer being written. The host port's three readout buffers are built the same way and rely on the readout reading a word only after its frame is complete; the unit testbenches drive those rules from their own sequencers, not through the register block.
12. **Left over from the integration.** The slow unit keeps its own shadow-bank refusal, which the top level disables because the register block judges those writes, and the register block's `slow_write_ready` input is tied high.
13. **Two register-block checks stay on the direct port.** The register block's own refusal of a shadow write (status bit 6) and the acks inside a domain reset cannot be reached through the pins, because the host port answers BUSY first and a second datagram arrives 688 ns after the first. They run in the `tb-direct` build, the only one that connects the testbench's register port. The four-state bench fixes only the three top-level reset synchronizers' initial values, so a fault hidden the same way in the MAC's or the supervisor's synchronizers could still be missed.
14. **Release items not done.** Every clock met on the committed seed and one other, hold included, and the bitstream of the full image wait for a placement. `make pnr-release` judges each seed against the clocks of `flow/clocks.txt` without `--timing-allow-fail`; its verdicts were tested only on written log excerpts. `eth_txc_clk` drives only the TXC output register with constant data, so nextpnr reports no interior path for it and the release check accepts that for this clock alone. The netlist smoke test passed on the RTL of 7b6c5e8 (8 passed on the netlist, 1,313 failures with the multipliers' sign inputs ignored, record Netlist smoke test on the current top-level harness) and is repeated on the netlist of 946a34f in record Long testbench runs after the reset and pause mends; its build takes 42 minutes. The planted-fault tables of the reset, held-write, latency and host paths ran on fcef74a (record Long runs after the held-stream, source-copy and area mends), and all 21 rows were caught with their listed text. The closure run of the later change with four more gates was not made.
15. **A limit found around a pause.** The link's set crossing drops a finished set if the one before is not yet acknowledged, which a mem_clk reset can cause, and a stopped plant would then not show its newest set until it steps again.
16. **Clear and restart after a refused restart.** A write that clears and restarts hides the engines' plant faults until their own restart drops them. If the restart itself is refused (a PLL still locking), the plant fault stays hidden from the fault register until a later restart reaches the engines; the trip stays asserted meanwhile (found by reading the RTL, not simulated).
17. **A faulted engine's stream is seen at the pins only in the scope.** From its fault step on, an engine streams its held states with zero duties, so the scope, the link scaler, the slow unit's port sums and the state snapshot each get one stream per step (record Held states of a faulted engine). Only the record of `plant_fault_record` shows it through the pins, because the safe frames replace the link words before the fault step's set reaches them and the plant halts within two steps. The scaler, the port sums and the snapshot were checked by reading the RTL and in the engine testbench, and a restart in the middle of a held sub-step runs only in that testbench.
18. **A fault trigger fires one set late.** In `plant_fault_record` the plant fault of step n_s reaches the trigger in the first set after the set of step n_s (0x0002B reads n_s + 1), presumably because the fault bit reaches the scope's copy of 0x00004 after the set of its own step is formed (the path through the supervisor was not traced). The scope guide does not fix which set sees a fault, and the scenario accepts a trigger step from n_s to the last step run.
19. **The JTAG bridge has no testbench.** The bridge captures only its 33 answer bits, so bits 53 to 33 of a scan return what the scan before shifted in (Ports and registers). The change was compared with the bridge before it over 3,000 scans in a bench that is not in the repository, and `make tb-coverage` does not instantiate the bridge.
20. **Leg 6 reaches the pins through the link and the state registers only.** `seventh_leg` and `seventh_leg_ungated` put the leg 6 duty counts and the levels of pins 48 to 51 on link channels and compare every state with the model, but no scenario records them with the scope. The host scenarios probe the leg 6 duty of engine 1 and pin 51 with a plant of six legs, where both stay 0. The check that leg 6 of engines 2 and 3 never conducts holds only because the seven-leg copies leave leg 5 without a return path, and in `seventh_leg`, whose engines 2 and 3 are empty, it is met trivially (record Leg 6 of every engine at the pins).
