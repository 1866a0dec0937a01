Fast subnet engine
==================

The fast subnet engine (``fast_engine``) solves one 16-state converter subnet every
200 ns sub-step on ``solve_clk``. The top level instantiates four. Every step computes
``X(n+1)`` and ``T(n+1)`` from ``X(n)`` with the arithmetic of the data formats page, and
its states equal those of the bit-exact model word for word.

Structure
---------

The engine has 16 state rows of two lanes each. Lane ``L`` of row ``i`` owns one DP16KD in
1024 x 18 mode, addressed ``{bank, k[4:0], w[3:0]}``, and one MULT18X18D with its input
and output registers. Port A of the memory feeds the multiplier and port B takes host
writes into the shadow bank. Each row adds both lane products into a 40-bit fabric
accumulator, which is exact for 28 columns of 18-bit by 18-bit products.

Eight shifters apply ``rnd_sh`` to the finished sums, each one shared by rows ``i`` and
``i + 8``. The rounding bit enters the state adder as a carry, so no rounding adder is
needed. The state adder saturates to 32 bits, zeroes terminal rows and applies the diode
clamp of the data formats page. Each row keeps the saturated sum next to its state,
because a terminal row gives ``T`` from it.

The data formats page fixes the rows of the pass. The current of leg ``l`` is row ``l``,
and the voltage of DC link ``q`` is row ``15 - q``. Two pass lanes read these rows after
each step, form the half-step predictions and the leg counts ``NU`` and ``NP``, and
multiply them in fabric with radix-4 digits. Each lane takes one row in each of four
slots through a small multiplexer.

====  ======================================  ============================
Slot  Lane 0                                  Lane 1
====  ======================================  ============================
0     column 22: row 6 (leg 6) when           column 23: row 15 (link 0)
      ``n_legs = 7``, else row 14 (link 1)
1     column 16: row 0                        column 17: row 1
2     column 18: row 2                        column 19: row 3
3     column 20: row 4                        column 21: row 5
====  ======================================  ============================

Only rows 0 to 6 can hold a leg current, so only they carry the diode clamp marks.
The topology map (256 x 6) and the initial states (32 x 32) sit in distributed RAM, and
the other descriptor fields in registers.

A read port gives the register bus one state. The engine registers ``read_row``, selects
that row of ``state`` and registers it on ``read_state``, two cycles after ``read_row``.
The register block reads every state of all four engines through these ports, so 32 bits
of each engine reach it.

Step schedule
-------------

A step takes exactly 18 cycles whatever the plant uses. The phase counter is reset by
``substep_tick``, which must arrive at phase 8 of the previous step, so step ``t`` issues
its first word 10 cycles after tick ``t``. Phase ``p`` below is counted from that first
issue.

=========  ===========================================================================
Phase      Action
=========  ===========================================================================
0 to 7     Issue words 0 to 7 (state columns 2w and 2w+1)
8          Tick of the next step: record, ``E(t+1)`` and ``bank`` are captured
8 to 11    Issue words 8 to 11 (leg and DC-link columns)
9 to 13    Count the gate samples, decide the next leg modes, read the topology map
12         Latch ``sh`` and ``term`` of every row from word 14
14         Shift rows 0 to 7, commit the modes of the next step
15         Shift rows 8 to 15, add rows 0 to 7
16         Add rows 8 to 15, issue word 12 (external columns 24, 25) of the next step
17         Issue word 13 (external columns 26, 27) of the next step
17 to 2    Pass lanes fetch the leg and link rows of the next step
=========  ===========================================================================

The loop closes as follows. Word 11 is issued at phase 11 and reaches the accumulator at
the end of phase 13. Rows 0 and 1 are shifted in phase 14 and added in phase 15, so the
next step could issue its word 0 at phase 17, and 17 of the 18 cycles are used. The loop
holds six registers: operand, multiplier input, multiplier output, accumulator, shifter
and state. A five-register loop would need the 40-bit five-level shifter and the 35-bit
state adder in one cycle, which does not fit 120 MHz on this device, so the shifter takes
the spare cycle.

The external columns are issued at phases 16 and 17 with the topology, bank and ``E`` of
the step they belong to. The topology of step ``t+1`` is known at phase 11 of step
``t``, because it depends only on record ``t+1``, ``X(t)``, ``X(t-1)``, ``T(t)`` and the
modes. The decision takes phases 9 to 13, and a missing map entry cancels the step at
phase 13, before its external columns are issued.

Latency
~~~~~~~

``state_valid`` rises 27 cycles (300 ns) after the tick that carried the record of the
step. ``terminal`` is updated 7 cycles after ``state_valid``. Each consecutive step at
full capacity follows 18 cycles after the previous one.

Ports
-----

All ports are on ``solve_clk``.

=====================  =====  ======================================================
Port                   Dir.   Meaning
=====================  =====  ======================================================
``clk``, ``rst``       in     ``solve_clk`` and its synchronous reset
``run``                in     Sampled at each tick, the step of that tick runs while 1
``halt``               in     Sampled at each tick, no step runs while 1
``restart``            in     One-cycle pulse, load the initial state of ``bank``
``bank``               in     Active bank, sampled at each tick for the step of that tick
``swap_at_tick``       in     Asserted with the tick of the first step in the new bank
``substep_tick``       in     One cycle every 18 cycles, at phase 8
``gate_record``        in     ``[leg][0 upper, 1 lower][13:0]``, per pin ``{overflow,
                              level0, e1[5:0], e2[5:0]}``, 60 meaning no edge
``external``           in     ``[q][17:0]``, ``E_p(t) >>> 14`` of the step of the tick
``coef_write``         in     Shadow coefficient write, offset ``i<<10 | L<<9 | k<<4 | w``
``map_write``          in     Shadow topology map write, index ``M``, data ``{valid, k}``
``desc_write``         in     Shadow descriptor write, word 0 to 63, 32-bit data
``write_ready``        out    Host writes are accepted while 1
``state_valid``        out    One cycle, ``state`` holds ``X(n+1)``
``state``              out    ``[i][31:0]``, held until the next step
``terminal``           out    ``[l][31:0]``, ``T_l(n+1)``
``step_count``         out    Steps since the last restart
``step_done``          out    Same as ``state_valid``
``ready``              out    The initial state is loaded and the first pass has run
``plant_fault``        out    Sticky, cleared by ``restart``
``tick_error``         out    Sticky, a tick arrived out of phase while stepping
``read_row``           in     State index of the read port
``read_state``         out    ``state[read_row]`` of two cycles before
=====================  =====  ======================================================

Leg ``l`` of engine ``e`` takes pins ``12e + 2l`` and ``12e + 2l + 1`` for ``l < 6``, and
leg 6 of engines 0 and 1 takes pins 48/49 and 50/51. You tie the record of leg 6 of
engines 2 and 3 to ``{1'b0, 1'b0, 6'd60, 6'd60}``. An edge stamped at sample 0 is already
in ``level0``, so the engine ignores an edge index of 0, as the model does. The overflow
bit is not used by the engine.

Control
-------

After ``rst`` the engine does nothing until you pulse ``restart``. The restart loads the
initial states of the bank on ``bank`` in 18 cycles, clears the modes, ``pref`` and
``T``, and runs one pass on the initial state at the next phase 17. ``ready`` then rises,
and the first tick with ``run`` set starts step 0. A restart in the middle of a step
abandons that step.

A stopped engine (``run`` low or ``halt`` high at the tick) keeps its state, modes and
``T``. The decision for the next step is remade at every tick from the newest record, so
the first step after a stop uses the record of the tick at which it runs.

For a plant swap you change ``bank`` in the cycle of the tick of step ``n_s`` and assert
``swap_at_tick`` with it. The old bank is still read until phase 10, so ``write_ready``
is low in the tick cycle and the two cycles after it. A write presented while
``write_ready`` is low is lost, so the register block must hold it. Writes always go to
the bank that is not ``bank``.

Faults
------

``plant_fault`` is set, and the step of that tick does not run, when the open mask of the
step has no valid map entry, or when the descriptor of the bank of that step is refused.
The engine then holds its state until a restart, as the model does for the faulting
engine. A refused bank therefore faults at step 0 after a restart into it, or at the
swap step after a swap to it. The restart itself still loads the initial state.

The engine refuses a descriptor with any of these:

- ``n_links > 2``, or ``n_legs + n_links > 8``;
- a used leg on link 2 or higher, or on link 1 while ``n_legs = 7``;
- a used leg ``l`` whose current row is not ``l``;
- a used link ``q`` whose voltage row is not ``15 - q``.

Fields of unused legs and links are not checked. Only a mismatch flag of each row field
is stored, because the rows themselves are fixed. Both banks therefore place the leg
currents and link voltages alike, and the leg-mode decision of the swap step, whose flags
the pass of the step before forms, reads them as the data formats page says.

Verification
------------

``make engine-test`` lints the simulation and synthesis views with
``verilator --lint-only -Wall`` and runs ``tb/engine/engine_tb.cpp`` under Verilator. The
testbench drives the engine and the bit-exact model from the same host writes, gate
records and external operands, and compares all 16 states after every step and ``T``
after every step. Random coefficients cover every shift from 0 to 31, saturation and
terminal rows, random records cover edges at sample 0, zero-width pulses and shoot
through, and the random cases stop, halt, swap and restart the plant. The capacity cases
run 7 legs with 1 link and 6 legs with 2 links, all 16 states and 4 externals, and check
that every step delivers its states 27 cycles after its tick and 18 cycles after the
previous step. A corrupted expectation and a three-link descriptor must be reported.

Every plant of the testbench uses the fixed rows. Further cases load a leg or a link off
its row, which the engine and the model must both refuse at the first step, and swap and
restart into such banks mid-run, where the engine must fault at the same step as the
model. One case fills the fields of unused legs and links, which must not be refused.
The read port is compared in every cycle of every case, with a random row each cycle.

The synthesis view (``SYNTHESIS`` defined, as ``read_slang`` does) instantiates DP16KD and
MULT18X18D, and the simulation view uses behavioural models of the same latency. The
primitives themselves are not simulated, because the installed yosys cell library
declares them as black boxes.

Lint waives four warnings. ``PINMISSING`` is off for the unused cascade ports of
MULT18X18D, ``UNUSEDSIGNAL`` for the overflow bit of the record and for the phases
without an event, and ``SPECIFYIGN`` for the specify blocks of the installed cell files,
which are read for their port lists only.

Resources and timing
--------------------

``make ooc-engine`` synthesizes one engine with ``synth_ecp5 -nowidelut`` and places it
out of context with ``nextpnr-ecp5 --placer static`` at 120 MHz on seeds 1 and 2, one
core each. The checker fails unless the synthesis report holds exactly 32 MULT18X18D and
32 DP16KD and both seeds reach 120 MHz.

The last run gave these figures.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
LUT4 (CCU2C counted twice)  12,377 (9,631 LUT4 and 1,373 CCU2C)
TRELLIS_COMB after packing  13,251 of 83,640 (16%)
TRELLIS_FF                  6,397
MULT18X18D                  32, input and output registers in the block
DP16KD                      32
Distributed RAM             48 TRELLIS_DPR16X4 (topology map, initial states)
Seed 1                      132.42 MHz against 120 MHz
Seed 2                      134.05 MHz against 120 MHz
==========================  ====================================================

The out-of-context runs do not report hold time, which the full image run checks.

The engine is larger than the 6,000 LUTs per engine of the requirements' estimate, so
four engines take about 49,500 of the 83,640 LUTs of the device. The largest parts are
the 16 rows with their accumulators and state adders, the 8 shared shifters and the
fabric products of ``NU`` and ``NP``. The fixed rows removed the two 16:1 fetch muxes
(2,652 LUT4 with the clamp marks), and the read port adds 408 LUT4, which the register
block saves in its own 64:1 mux. Synthesis with wide LUTs would lower the cost of every
remaining mux.
