Design review
=============

The plan was reviewed before design work by reading concrete cases through
it and recomputing its budgets. A second reading of the plan against the
requirements added the cases R11 to R16. After the first routed image the
budget and engine sections of the plan changed, and a reading of the changed
plan against the requirements, the measured figures and the built engine
added R17 to R19. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. A row whose cover is not built or not yet run says so, and the same item
stands in the known-issues list of the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - PLL A loses lock while PLL B runs. With the safe-value switch in the
       solve_clk scaler, the link on mem_clk repeats the last healthy words
       past 10 us. On PLL B loss the card falls back to its own values.
     - high
     - Safe table and switch in the mem_clk frame builder, outside every
       reset driven by PLL A, driven by the sup_clk trip through a
       synchronizer. The table rotates to the card in the auxiliary nibble.
       On PLL B loss the supervisor disables the link outputs so that the
       card sees loss of frame.
     - Testbench scenarios ``solve_stop`` (first safe frame 1,034.6 ns, trip 424 ns after solve_clk stops) and ``pll_b`` (frames stop at once, trip 62.9 ns after the unlock), run record Top-level testbench, first runs.
   * - R2
     - 16 state, 8 leg and DC-link and 4 external columns take 14 issue
       cycles, and a 6-stage loop makes the step 19 to 20 cycles. Issuing
       the external columns early needed the topology of the next step,
       which depended on a state not yet computed.
     - high
     - Topology of step n chosen from X(n-1) and gate record n. Loop of at
       most 5 stages, 12 dependent issue cycles, external columns in the
       previous step's latency window.
     - Engine testbench: states every 18 cycles at full capacity (16 states, 8 leg and link columns, 4 externals). Top-level testbench: every step 18 cycles apart. Engine alone at 124.4 and 127.4 MHz against 120 MHz (run record Out-of-context timing of the fast subnet engine). Open-mode lag against the reference in the accuracy cases inverter_inhibit and coupled_open. The loop holds six registers, not five (known issue).
   * - R3
     - A restarted host sends sequence 1 after the image accepted 1,000.
       Every request, fault clear and restart included, is dropped as old.
       A delayed duplicate after a register-domain reset is executed again.
     - high
     - Always-accepted open-session request, modulo compare within a window,
       only open-session accepted after a register-domain reset.
     - Host protocol model, with loss, duplication, reordering, host restart and register-domain reset (run record Protocol models in Murphi). Every host case of tests/cases/protocol replayed against the host port's RTL in its unit testbench (make host-test, run record Unit testbench of the host port) and through the RGMII pins in the top-level testbench (run record Top-level testbench on the pins).
   * - R4
     - With G_p folded into G and the raw port current injected, the node
       solves (G_s + G_p) v = j - i_f, so the interface voltage is low by
       G_p / (G_s + G_p).
     - high
     - Inject i_avg - G_p v_avg, both averaged over the slow step.
     - Accuracy case coupled, interface voltage within 0.046% (run record Accuracy of the bit-exact model against the reference).
   * - R5
     - Node voltages ready 512 cycles after the boundary made the fast side
       extrapolate one to two slow steps ahead. Quadratic extrapolation over
       that horizon is stable only for -0.12 < k < 0.086, and an open
       buck-boost leg gives k = 0.33.
     - high
     - History part of G^-1 j summed before the boundary, port columns after,
       new port voltages from offset 2 of each slow step, linear
       extrapolation. The compiler checks k for every reachable topology.
     - Compiler refusals out_of_range_k and cable_resonance, stability tests of the reference, accuracy case coupled_open (buck-boost legs open), interface voltage within 0.055%.
   * - R6
     - A dual-clock FIFO of gate records, filled before the plant starts,
       never drains. Two stale records give 1,665 ns. Independent counter
       resets can make a record miss its read slot by a cycle.
     - high
     - One-record mailbox, newest record taken each step, sub-step counters
       started from one pulse and realigned when either domain leaves reset,
       at least two cycles of read-slot margin.
     - Top-level latency scenario at D = 15 after a cold start, a restart, a gate_clk reset and a solve_clk reset, each point below 1,453.2 ns (1,500 ns at the pin less the pad). Mailbox unit testbench under each reset alone and drifting phase.
   * - R7
     - 4 engines of 6 legs give 48 gates, so the 52 of the later change need
       a seventh leg, 13 issue cycles and a 19-cycle step.
     - medium
     - Up to 7 legs with leg plus DC-link columns at most 8. The 52 gates
       map as 7, 7, 6 and 6 legs.
     - Not run: the closure run of the later change. The engine testbench runs 7 legs and 1 link at full capacity. Top-level scenarios seventh_leg and seventh_leg_ungated map the 52 pins as 7, 7, 6 and 6 legs through the image, with seven-leg descriptors on engines 2 and 3 whose leg 6 stays ungated.
   * - R8
     - Distributed refresh costs about 1.4%, and turnarounds and bank
       switches push capture plus readout to 70.4 to 70.7%.
     - medium
     - Refresh in bursts of eight every 62.5 us, grants at least one row
       long, single-word host access held off while capture and readout both
       run, occupancy counting every cycle that cannot take a command.
     - Occupancy derived in the specification, 69.60% against 70% with assumed device figures. Full-rate run of the controller and arbiter with 1.28 Gb/s of capture and 900 Mb/s of readout under both arbiter modes, 10 ms each: 69.37% against 70%, no capture word lost (run record SDRAM at full rate: capture and readout together). Synthetic masters only, no host access mixed in.
   * - R9
     - Sixteen topologies cannot hold two three-phase bridges, which reach
       25 combinations at a gate inhibit.
     - medium
     - 32 matrices per bank, two DP16KD per row. The compiler enumerates the
       combinations and refuses a plant over 32.
     - Compiler test two_bridges_need_25_matrices. Accuracy case inverter_inhibit takes every leg into and out of the open mode.
   * - R10
     - Re-arming capture overwrites the record being read: the writer at
       160 MB/s overtakes a reader at 112.5 MB/s after 131 ms.
     - medium
     - Arming refused while a record is held. A read of an unwritten or
       overwritten range returns an error status.
     - Capture and readout model (arming only from idle, run record Protocol models in Murphi). Scope unit testbench: arming while held refused, unwritten, outside and overwritten ranges refused, every capture case of tests/cases/protocol (make scope-test, run record Scope unit testbench and full-depth capture). Top-level scenario host_readout_rules over the pins (run record Top-level testbench on the pins). A whole-memory record written through the SDRAM controller while port 1 reads rows behind the writer, every word equal (run record Scope full-depth capture through the SDRAM controller).
   * - R11
     - A grid converter at rest with every gate off, the link at 0 V and a
       400 V grid. The diodes must charge the link, but an open leg only
       leaves the open mode through a gate, so the link stays at 0 V. A
       zero-current opening one step after a diode turn-on also discarded
       the current that step had built.
     - high
     - The current row of an open leg computes the leg's terminal voltage,
       and the leg conducts through the upper or lower diode when that
       voltage passes a rail. The zero-current clause waits until the leg
       conducted in step n-2.
     - Accuracy case grid_rest: the link charges to 1,054.6 V within 0.021%,
       and leg a is within 0.095% of its own 1.66 A peak, since a restart
       loads each leg's initial terminal voltage (run record Accuracy:
       grid_rest).
   * - R12
     - A battery leg with its upper switch on, 50 uH, 10 uF and 10 mOhm. The
       products of duty and link voltage and of duty and leg current use
       X(n), which adds a growth rate of 200 per second to a ringing that
       decays at 100 per second.
     - high
     - Both products use the half-step prediction 1.5 X(n) - 0.5 X(n-1), in
       RTL and model. The compiler checks the eigenvalues of the complete
       switched step with that coupling.
     - Accuracy case battery_ring: the ringing decays (decay ratio 16.5%).
       Compiler refusal unstable_step.
   * - R13
     - Only the lower gate of one leg of a bridge at rest is on. The
       combination lies outside the five per bridge, so the engine raises a
       plant fault. Counting such modes gives 64 combinations for two
       bridges, over the limit of 32.
     - medium
     - The map has an entry for every one of the 2^n_legs combinations, and
       electrically equivalent combinations share one matrix. The limit of
       32 applies to distinct matrices.
     - Compiler test two_bridges_need_25_matrices (64 masks, 25 matrices),
       compiler refusal too_many_matrices.
   * - R14
     - A buck-boost leg open at 0 A turns on at sample 50. Samples 0 to 49
       applied a diode voltage although no current flowed, 10% of the pulse's
       volt-seconds.
     - medium
     - The samples before an open leg's first turn-on use its terminal
       voltage. A leg with no gate on in the record cannot take its current
       across zero, because its diode blocks.
     - Accuracy case dcm_turn_on, 0.002% of peak (2.401% before the diode
       clamp).
   * - R15
     - A swap requested 1 us before a slow-step boundary. The history sum of
       the next solution had already used the old inverse matrix, and the
       port columns came from the new one.
     - medium
     - A request at offset 20 or later of a slow step commits one slow step
       later, and the new bank serves the whole solution after the boundary,
       history sum included.
     - Sequencer unit testbench: requests on both sides of the cutoff.
       Model tests of the cutoff. Slow unit testbench: requests at offsets
       19 and 20 against the model (run record Slow unit testbench against the bit-exact model). Top-level scenario swap_cutoff with the slow network in
       the image: requests reaching offsets 19 and 20 commit at the next and
       the second boundary in the design and the model alike.
   * - R16
     - Two subnets on one slow node, each port with k = -0.7. Each port is
       in range alone, but the node sees a gain of -1.4 and diverges.
     - medium
     - The compiler checks every port jointly over the topologies of all
       connected engines, and a lifted check steps the subnets, the
       extrapolation, the averaging and the network over one slow step.
     - Stability tests two_ports_on_one_node_refused and
       two_ports_each_in_range_jointly_refused. Compiler refusal
       cable_resonance.
   * - R17
     - The 16 row accumulators moved into ALU54B slices. nextpnr-ecp5 gives
       every ALU54B port the untimed class, so the accumulator outputs into
       the shared shifters and the opcode nets appear in no report, while a
       comparable net took 3.17 ns of routing in an 8.33 ns cycle.
     - high
     - The accumulators stay in fabric. An ALU54B may replace one only with
       fabric registers on both sides, a script checking the routed nets
       against the data sheet's figures and an out-of-context run showing
       the packing. The duty products moved onto two multipliers per engine
       instead.
     - Engine out of context at 120 MHz on two seeds with the loop check,
       which lists every register-to-register path of the recurrence with its
       slack and fails on an untimed one (run records Engine size, state export and registered restart clears; Engine allocation and the T0 restart load, 132.14 and 132.03 MHz at 8,660 LUT4). No ALU54B is used.
   * - R18
     - The first allocations pack to 75.9 to 77.4% of the device, while the
       image at 75.8% routed on one seed of four.
     - high
     - Allocations cut to 59,000 LUT4, duty products on the engines'
       multipliers, the complete image at or below 75% of TRELLIS_COMB until a
       four-seed run shows that a denser image routes on two seeds.
     - CI stage budget: the packed image against 62,730 cells, with each
       unit's LUT4 beside its allocation (budget-test refuses an image one
       cell over). The complete image packs to 59,851 cells (71.6%) at
       7b6c5e8, with the slow unit, the scope and the host port still over
       their allocations (README known issues). Four-seed runs of the
       complete image at 87.8%, which placed but did not route, and at 71.6%,
       which did not legalise its placement because its flip-flops need
       74.8% of the logic tiles (run records Place and route of the complete
       image; Place and route inside the ceiling).
   * - R19
     - All 32 channels and all 32 probes on engine 0 need 48 reads per
       sub-step against 36 slots of two ports, and a pass longer than 17
       cycles mixes X(n) and X(n+1); a pass moved to the next sub-step gives
       1,623.9 ns.
     - high
     - No 16-state bus leaves an engine. Each engine streams X(n) in four
       beats once per step, and every reader (scaler, scope, register
       snapshot, port sums of the slow solver) keeps its own consistent copy;
       the slow solver streams its nodes the same way.
     - Link unit testbench with every channel on one engine's last beat and
       on nodes while node streams overlap passes (run record Scaler on the engine and node streams). Top-level scenarios
       host_one_source and export_link (every channel and probe on one
       engine, word for word) and the 961-point latency sweep on the new
       export, worst 1,449.7 ns (run record Top-level testbench on the pins).
       Every channel and probe on slow-network nodes (host_node_sources,
       export_nodes), word for word after the scaler publishes a node set
       only at the release that follows step 50m + 24.
