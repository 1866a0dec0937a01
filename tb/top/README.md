# Top-level testbench

The testbench runs the whole image, `dovetail_top` built with `DOVETAIL_TB`, in Verilator and scores it against the bit-exact model in `model/`. A SystemVerilog harness (`tb_harness.sv`) wraps the top level and brings out a few internal signals as read-only probes. The C++ bench (`bench.cpp`) drives the clocks, the lock inputs and the 52 gate pins, decodes the ten LVDS pairs back into frames, and steps a `dovetail::Model` once for every step that the design runs. A PHY model on the RGMII pins carries every register access of every scenario through the host port (see `host/README.md` and Register access below), and the SDRAM pins go to the SDRAM model of `tb/sdram` (`sdram::Model`). Every scenario builds a fresh bench, so one scenario cannot leave state behind for the next.

You run the short scenarios with `make tb-test` (part of `make check`) and the long ones, including the full-size plant, with `make tb-full`. `make tb-direct` (also part of `make check`) runs the two register-block checks that need the timing of a single bus cycle on a second build, described under Testbench port. `make tb-coverage` runs the short scenarios with Verilator line coverage and fails below 90% of the RTL lines. `make tb-prims` and `make tb-decoder` run the primitive models and the link decoder on their own, and both are part of `tb-test`. `make tb-bad-designs` (outside CI) plants each one-line design fault of `tests/cases/resets/bad_designs.txt` in its own copy of the RTL and requires the named scenario to fail with the given text. `make tb-bad-holds` does the same for the held-write faults of `tests/cases/holds/bad_designs.txt`, and `make tb-bad-latency` for `tests/cases/latency/bad_designs.txt` and the latency and deglitch scenarios. `make tb-bad-host` (part of `make full`) does the same for the watchdog, SDRAM hook and state export faults of `tests/cases/hosttb/bad_designs.txt`. `make tb-bad-legs` (also part of `make full`) does the same for the wrong gate pins of leg 6 in `tests/cases/legs/bad_designs.txt` and the two seventh-leg scenarios. Plant images come from `make plants` (and `make plants-full` for the full-size image).

## Stimulus

The bench keeps its own time in femtoseconds and evaluates the model at every clock edge.

| Clock | Nominal | Drive |
|---|---|---|
| `tb_gate_clk` | 150 MHz | 3 units of 200/180 ns per half period |
| `tb_solve_clk` | 90 MHz | 5 units of the same, so 30 and 18 cycles make exactly one sub-step |
| `tb_mem_clk` | 100 MHz | own origin, drift and phase steps |
| `tb_eth_clk` | 125 MHz | own origin and drift |
| `tb_eth_txc_clk` | 125 MHz | 2.0 ns after `tb_eth_clk`, with the same drift and phase steps (the RGMII transmit clock at 90 degrees) |
| `tb_sup_clk` | 38.75 MHz | own origin and drift |

gate_clk and solve_clk always drift together, because they share a VCO in the device. A stopped clock stops low. Gate pins change between clock edges, and the bench records the pin word at every gate_clk edge, which gives the 300 Msample/s sample stream that the model's gate capture takes. The pin stimulus is either a stimulus file from the matrix compiler (`G` lines, shifted to the start of the plant) or pins set by the scenario.

The SDRAM model is clocked at every falling edge of mem_clk, which is the rising edge of `sdram_clk` at the pins, with the command, address and data pins of that instant. Before every evaluation the bench asks the model what it drives on DQ at that time and drives the harness's input side of the bus with it. The controller's output enable (`dut.sdram.pins.dq_enable`) is read through the hierarchy, because a two-state simulation cannot see the bus released. Every host scenario ends with a check that the model reported no timing or command fault.

## Register access

Every read and write of a scenario is a datagram from the host client through the PHY model, the MAC and the host port, so the harness ties the testbench port of the register block off. The bench follows the register bus behind the host port's arbiter (`probe_bus_*`) at every solve_clk rise and logs each request and ack in `Bench::transfers`. A host write is announced to the bench before it is sent (`Bench::expect`), and the bench hands it to the model when the register bus acks it, with the rules of the table below. A write that is answered BUSY or STALE never reaches the bus, so the model never sees it, and a write answered OK whose words did not all reach the bus is an error.

Simulated time is spent mostly on the wire. A one-word request takes about 880 ns from the host to its ack on the register bus, a second request can follow the first at the earliest 688 ns later (one datagram and the gap), and the plant images of these scenarios (9,776 words with the slow-network bank) take 647 µs to load.

| Operation | Behaviour |
|---|---|
| `read`, `write`, `load_image`, `configure_outputs` | Blocking requests of the host client. A STALE answer after a solve_clk reset opens a new session, and the request is sent again only if it was not executed |
| `post` | Sends one request and returns at once. The access is done at its ack on the register bus, and `settle` collects the answers, going back to the first sequence that was not executed |
| `post_in_phase` | Times a posted request to be acked in a given solve_clk cycle of a sub-step, from the time it took the last request of the same size (learned at `connect` and from every posted request). The ack itself is checked, because the delay through the clock crossings varies by a cycle |

Source registers are written with their ack in phase 5, so that the snapshot of phase 12 takes them for the step planned at the end of that sub-step, and a source write acked outside phases 2 to 9 is an error. Swap requests of `swap_cutoff` are timed the same way to the sub-step of step offset - 2, and the step of the ack is checked.

The host port answers BUSY to a shadow write and a swap request while a swap is pending, so through the pins the register block's own refusal (status bit 6) is never reached. `errors` and `held_writes` check that such writes are answered BUSY, never reach the bus, and that bit 6 stays clear in the design and the model.

## Record alignment

The record that the design presents at a sub-step tick is matched to the pin samples by search, not by a design signal. Thirty copies of the model's gate capture run side by side, one for each even sample offset. With the plant stopped, the bench drives a burst of 24 pulses of 20 to 90 samples on random pins. Each design record that holds an edge or a high level is compared with the recent records of all thirty copies, and the pairs of offset and record shift that fit every such record are kept. After four informative records one pair must remain. The alignment is searched again after every gate_clk or solve_clk reset, and the pins are idle while the plant is stopped around it.

## Checks

| Check | Rule |
|---|---|
| Gate record | Every record at every tick equals the model's record of the same samples, all 52 pins and 14 bits, and is well formed (edge indices 0 to 59 in order, 60 for none, an overflow only with two edges) |
| Steps | The design's step index equals the model's at every step, and the model steps with its own record |
| Engine states | Each engine gives exactly one `state_valid` pulse per step, and its 16 states then equal the model's X(n+1) |
| Step cadence | While the plant runs, each engine's state pulses are exactly 18 solve_clk cycles apart, and `tick_error` never rises |
| Frames | Frame marker, double marker at frame count 0 mod 16, count continuity, CRC-8, clock pair toggling |
| Auxiliary nibble | Equal to the programmed safe values, from 10 µs after they were written |
| Sample words | Each word equals the model's y_c(n) for a step n in the window below, and n never decreases on a channel |
| Safe state | A frame with the safe flag carries the safe value of every channel, or its previous value until 2.2 µs after a safe-value write; the flag must be set within 10 µs of a fault that the model raises or that the scenario causes, and must not be set otherwise |
| Registers | After the plant is stopped, step index and all engine state registers equal the model, read over the host port. Status bit 6 (shadow write refused) equals the model's after each refused or taken shadow write in `errors`, `held_writes` and `direct_held_writes` |

A sample word may carry the values of a step whose tick lies between 300 ns and 700 ns before the word's first bit, or of the newest step older than that. The states of step n are valid 27 solve_clk cycles (300 ns) after its tick, the scaler publishes all 32 channels from the state export 23 cycles (255.6 ns) later, the crossing into mem_clk takes 31 to 41 ns, and the frame builder loads a word 20 ns before its first bit. The newest step can therefore reach a word from 607 ns after its tick and has reached every word that starts 617 ns after it. mem_clk has an unknown phase, so the window holds two or three steps. Words before the first compared step are counted and not checked.

Register writes reach the model at the step at which the design applies them, counted from their ack on the register bus:

| Write | Model step |
|---|---|
| Plant image, scaler, safe values, deglitch, commands while stopped | before the next step |
| Deglitch while running | the model's gate capture takes it from the record read two ticks after the tick that follows the ack |
| Run bit and source registers while running | the second step after the sub-step of the ack (the step planned at the end of that sub-step); source writes are acked in phase 5 |
| Swap request, shadow writes | the step after the sub-step of the ack |
| Restart | before the design's next restart step |

Only the `start` scenario compares the start that the data formats page gives (swap and restart in one command, then run) from step 0. The other scenarios restart once more 2 µs after that start and compare from the restart step on, so that one fault in the start does not hide the rest.

## Scenarios

| Scenario | What it does | CI length |
|---|---|---|
| `start` | Start of `inverter_rl` checked from step 0 | 20 sub-steps |
| `inverter` | `inverter_rl` with its PWM stimulus, `buck_boost` loaded into the shadow bank mid-run and swapped in | 600 sub-steps |
| `buck_boost` | `buck_boost` with its duty stimulus, then a swap to `inverter_rl` | 400 sub-steps |
| `coupled` | `coupled` with its external inputs driven from the source registers in both design and model | 400 sub-steps |
| `full_size` | The full-size plant on four engines, external inputs from source registers, then a swap to `coupled` (`tb-full` only) | 10,000 sub-steps |
| `latency` | Gate pin to the end of the last affected word at D = 15, after a cold start, a restart, a gate_clk reset and a solve_clk reset, each stage timed (`tb-full`: every sample of a sub-step at four frame phases and sample 0 at 80 frame phases, 961 edges) | 10 edges |
| `solve_stop` | solve_clk stopped mid-run: first safe frame and trip against 10 µs | 15 µs |
| `pll_b` | PLL B unlocked mid-run: last frame and trip against 10 µs, no frame after | 15 µs |
| `errors` | Unused and read-only addresses, a shadow write one datagram behind a swap request (answered BUSY, never on the bus), a block load of the shadow bank during the pending swap (BUSY, sent again and taken after the commit), status bit 6 clear in the design and the model, a plant fault from a map entry without its valid bit | |
| `held_writes` | A shadow write during a swap on a stopped plant, which must be answered BUSY at once so that the restart can be written. Shadow writes timed for acks from 5 cycles before to 31 cycles after the first cycle of the commit step, each answered BUSY or taken after the commit, never on the bus before it, with both outcomes seen. Eight safe values one datagram behind a mem_clk reset request, each acked within 6 cycles, in the safe frames 2.2 µs after the last ack. A request sent while PLL B is lost, which the PHY holds while the MAC keeps it in reset and which may reach the bus only after the lock | |
| `resets` | Each domain reset alone during host reads and safe-value writes (a new session after the solve_clk reset), no other domain reset, trip within 10 µs, plant halted, then a restart compared for 60 sub-steps. A fault clear one datagram behind a second reset request removes bit 17 for gate_clk and mem_clk (mem_clk with sup_clk 15% slow), and is not executed after a solve_clk reset, whose session it belonged to | |
| `restart_swap` | A swap request acked 688 ns (the shortest spacing of two datagrams) to 4.6 µs after a restart request, in steps of 200 ns and of one solve_clk cycle around the restart step, between `inverter_rl` and `coupled`, whose initial states differ. Before the restart step the swap must join the restart, after it commit at step 50 | |
| `deglitch` | Twelve changes of D, written at twelve phases of the sub-step, while `inverter_rl` runs its PWM and ten upper pins of engines 2 and 3 carry pulses of 1 to 30 samples at least 75 samples apart, so that level runs are under way at the boundaries. At each change pins 44 and 46 rise so that a run of the old D would be accepted at the last and the second-to-last sample before it. It also requires every new D to reach gate capture by gate phase 25 (`tb-full`: 240 random settings from 0 to 15) | 130 sub-steps |
| `drift` | mem_clk at +300 ppm, eth_clk at -250 ppm, sup_clk at +900 ppm, and six phase steps of mem_clk | 360 sub-steps |
| `export_link` | `inverter_rl` with channel c on state c mod 16 of engine 0, so that every beat of the state export reaches the link, every word compared with the model (`tb-full`: the full-size plant, whose engine 0 fills all 16 rows, for 2,000 sub-steps) | 400 sub-steps |
| `export_latency` | The 10 short latency points, traced as in `latency`, with channel c on state c mod 16 of engine 0. Channels 0 and 16 (leg A current) must change at every point, the earliest changed word must leave after the changed set was taken on mem_clk, and the last changed word must end before 1,453.2 ns | 10 edges |
| `export_nodes` | `coupled` with its slow-network bank and channel c on node c mod 7, every word compared with the model (`tb-full`: 4,000 sub-steps) | 400 sub-steps |
| `pause_solution` | `coupled` stopped with run cleared after step 50m + 47, 50m + 49 and 50m + 48 in turn, each time for 30 µs. A node snapshot requested at offset 25 before each stop must hold V(m + 1) equal to the model, and every step after the resume is compared | 3 stops |
| `watchdog_halt` | `inverter_rl` with the scope armed on the watchdog fault (20 of 50 sets before the trigger, probes on the states of engine 0) and a 3 µs watchdog. The last read is placed so that the trip comes in the middle of the sub-step of an odd step, between the plan of the next step and its tick. 0x00006 must name the last step whose states the engines delivered, the state registers must hold the model's states after it, the trigger step must not be later, and every set from the trigger on must equal the model's set of the last even step that ran. The register check is made first on a plain stop | 1 halt |
| `plant_fault_record` | `coupled` without its slow-network bank on constant gates, the same plant loaded into the shadow bank with the engine 0 descriptor refused (0x14100 = 0x33), probes on states 0 to 15 of engines 0 and 1, the scope armed on the rise of engine 0's plant fault (10 of 20 sets before the trigger), then a swap request. Engine 0 faults at the commit step n_s. 0x00006, the state registers and every word of the record must equal the model, which keeps stepping with the fault latched, so engine 0's words from the set of n_s on are its states after step n_s - 1. The trigger set is the first set that sees the fault in 0x00004, and an odd trigger step marks a set without a step after the halt | 1 fault |
| `pause_nodes` | `coupled` with channels 0 to 15 on nodes 0 to 3 (unit gain, offset -32768) and channels 16 to 31 on the states of engine 0, stopped after step 50m + 23, 50m + 25 and 50m + 24 in turn. Every word of the held frames from 700 ns after the last tick must equal the model's y of that step, whose node channels show V(m) from offset 24 on | 3 stops |
| `pause_source` | `coupled` without its slow-network bank, channels 0 to 15 on the states of engine 0 and 16 to 31 on E_0, stopped after step 50m + 0, 50m + 49 and 50m + 1, the last twice with a restart between. Source 0 is written while the plant stands still, and the plant then runs 20 steps and stops again. The states of every step, the E_0 words of the held frames and the state registers of engines 0 and 1 must equal the model, which takes the write at the hand-over of step 50m + 2 | 4 stops |
| `seventh_leg` | `seven_legs` with leg 6 of engines 0 and 1 on pins 48 to 51 and the bridges of the empty engines 2 and 3 switching. Channels 0 to 15 carry the seven leg currents and the link voltage of engines 0 and 1, 16 to 19 the leg 6 duty counts of every engine, 20 to 23 the levels of pins 48 to 51, 24 to 27 the leg 0 duty counts and 28 to 31 the currents of legs 5 and 6 of engines 2 and 3. Besides the word and state comparison, leg 6 of engines 0 and 1 must show nonzero duty words, each of pins 48 to 51 must be seen at both levels, and every word of legs 5 and 6 of engines 2 and 3 must be 0 (`tb-full`: 20,000 sub-steps with the inhibit) | 1,500 sub-steps |
| `seventh_leg_ungated` | `seventh_leg` with the compiled blocks of engines 0 and 1 also written to engines 2 and 3 (address plus 0x10000), an image that the compiler cannot write, so that both run a seven-leg descriptor whose leg 6 has no gate pins while pins 36/37 and 48/49 switch. The leg 6 duty and the currents of legs 5 and 6 of engines 2 and 3 must stay 0 in every word, and the states of all four engines are compared | 1,500 sub-steps |
| `direct_held_writes` | `held_writes` on the testbench port, cycle for cycle: the register block's refusal of shadow writes acked 5 cycles before to 4 after the commit, its clear, safe-value writes acked within 6 cycles all through a mem_clk reset, and a write and two reads acked while PLL B is lost (`tb-direct` only) | |
| `direct_resets` | `resets` on the testbench port: a fault clear inside the gate_clk and mem_clk reset leaves bit 17 latched, one at the first solve_clk edge after the reset or 0.5 µs after the request clears it, and requests queued during the solve_clk reset go out at the first edge after it (`tb-direct` only) | |
| `host_*` | The scenarios through the host port, listed in `host/README.md`. `host_capture` takes a record of 4,096 sets in `tb-full`, `host_old_copy_case` runs in `tb-full` only, and `host_overwritten` runs in `tb-full` on a second build whose scope ring holds 2^14 words (`build/tb/small`, the top level copied with the scope's `ADDR_BITS` changed, because Verilator takes no `defparam` two levels down) | |

The latency is measured without the model. Two benches run the same script, and in one of them pin 0 opens just after a given sample while legs A and B of engine 0 conduct. Every point starts from a restart, so that both benches hold equal states up to the edge. Every scaler channel reads the leg A current at a gain of 0x1FFFF. The first word of a channel that differs between the two runs is that channel's first affected word, and the check takes the end of the last bit of the last channel to change. Between points the bench steps mem_clk by 20 ns at a time to move the frame against the sub-step grid. The bench also times each stage from internal strobes: the gate-side record close that holds the edge (whose stamp must equal the sample), the tick that reads it, the first engine 0 state, scaled set and set taken on mem_clk that differ between the benches, and the word. A point fails if any stage is missing, if not all 32 channels change, or at or above 1,453.2 ns, the specification's limit without the pad. The host scenarios leave the slow-network bank (0x30000 and up) out of every image except in `host_node_sources`, so that both sides take the external inputs from the source registers. The scenarios of `tb_top.cpp` load it with every image that has one.

## Testbench port

`dovetail_top` keeps a testbench port of the register bus in its `DOVETAIL_TB` view. `tb_harness.sv` connects it only when `TB_DIRECT_REGISTERS` is defined and ties it off otherwise, so no scenario of `tb-test`, `tb-full` or `tb-coverage` can reach it. `make tb-direct` builds the image a second time with the define (`build/tb/direct`) and runs `direct_held_writes` and `direct_resets` on `DirectPort` (`direct_port.cpp`), which issues one request at a time with a time-out per request and never while the solve_clk reset probe is high. These checks stay on the testbench port because the pins cannot time a request to the cycle inside a domain reset that ends 330 ns after its request, while the next request arrives at the earliest 688 ns after it, and because the host port is itself held in the solve_clk reset and answers BUSY before any shadow write reaches the register block during a pending swap. `bad_designs.py` builds a row on the second build when its scenario starts with `direct_`.

## Known failures

`known_failures.txt` lists the scenarios that fail on the current design, each with the text of its first failure and a reason. The testbench exits with 0 only when every failing scenario is listed with its first failure, and it fails when a listed scenario passes, so you must take the entry out when the design is fixed. The failures of a listed scenario are still printed, and their number is given on the line before the closing line, which counts the other failures only. `tb-test` also runs `host_link` with `tests/cases/hosttb/known_but_passing.txt` as the list and requires that run to fail. Set `TB_VERBOSE=1` to print all failures rather than the first twenty of a scenario.

## Primitive models

`tb/prims/` holds behavioural models of the ECP5 primitives that the top level uses, written from their documented behaviour. `make tb-prims` checks them under Icarus with `prims_tb.sv`.

| Primitive | Model |
|---|---|
| `IDDRX1F` | Samples D on both SCLK edges and presents the pair on the next rising edge, the rising-edge sample in Q0 |
| `ODDRX1F` | Registers D0 and D1 on the rising edge and drives D0 while SCLK is high, then D1 |
| `OSCG` | 310 MHz divided by DIV, without the device spread |
| `EHXPLLL` | Measures CLKI, runs the VCO at CLKI x CLKFB_DIV x feedback divider / CLKI_DIV, divides it for each output with CPHASE in whole and FPHASE in half VCO periods, and locks after 16 steady reference periods |
| `JTAGG` | TAP controller with IDCODE, ER1 (0x32) and ER2 (0x38), with JCE, JSHIFT, JUPDATE, JRTI and JRSTN as the device decodes them |

In the `DOVETAIL_TB` build the PLLs and the oscillator are bypassed by the bench clocks, so only `IDDRX1F` and `ODDRX1F` take part in the top-level runs. The JTAG register bridge is not in that build, so the host port is the only master of the register bus.

## Lint and planted faults

`make lint` runs `verilator --lint-only -Wall` on every file of `rtl/sources.f` without a top module, so that a unit left out of the hierarchy shows up as MULTITOP, and again on the `DOVETAIL_TB` view. It fails on any warning that `lint_waivers.vlt` does not waive. Every waiver there has a reason above it, and `check_waivers.py` refuses a waiver without one.

`make mutants` plants each row of `mutations/table.json` in its own copy of the committed tree (`build/mutants/<row>/src`) and runs the checks for its kind of file, which must fail. RTL rows are checked by `tb-build` and `tb-test`, constraint rows by `pins-check`, and flow rows by `pack`. The same checks must first pass on the tree itself (`mutants` depends on `tb-test` and `pins-check`), otherwise no row can be judged. `scripts/mutate.py run` without `--shared` runs them on an unmutated copy instead. `scripts/mutate.py draw --count N` adds rows, drawing lines and operators with the table's fixed seed. `scripts/mutate.py add --file F --line TEXT --operator OP --note REASON` adds a chosen fault on the committed line whose text is TEXT, and its note gives the reason it was chosen. A row is found again by its line text in its file, then by the same text in another design file, then by the most similar line that still holds the fragment to change (line and context similarity of 0.6 at least). A row that cannot be found counts as missed, and so does a row whose checks fail on a missing file, make target or command, because such a failure says nothing of the fault. The rows' builds read the model library and the plant images of the shared build (`MODEL_BUILD` and `PLANT_DIR`), which every top-level testbench target takes its plants from.
