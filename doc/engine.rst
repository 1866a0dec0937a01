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
``i + 8``. A guard bit is shifted along with the sum and lands on the rounding bit, which
enters the state adder as a carry. During a restart the shifters pass the initial values
from the descriptor memory instead, so the rows load ``X0`` and ``T0`` through their own
state adders and need no load multiplexer. The state adder saturates to 32 bits, zeroes
terminal rows and applies the diode clamp of the data formats page. Rows 0 to 6 hold the
leg currents, so only they carry the clamp marks, and each of them also keeps ``T`` of its
leg. ``T`` is loaded from the saturated sum when the row is a terminal row of a used leg
and holds otherwise.

The leg and link pass runs between two steps and forms the operands of columns 16 to 23.
It reads the leg rows one a cycle, leg ``l`` in phase ``16 + l``, and the link rows 15 and
14 directly. For each used leg it forms the half-step prediction of the current, the
diode choice and ``NU`` and ``NP``. The products ``NU * P(V_link)`` and ``NU * P(I_l)`` are
split at bit 14 of the 32-bit value. The upper 18 bits go through two MULT18X18D of the
engine's own (voltage and current), and the lower 14 bits and ``NP * T`` are formed in
fabric from two-bit partial products. Each link keeps the upper and lower sums of its
leg currents apart until the column is written, which is exact because the lower sum is
never negative and the final shift is a floor.

The topology map of both banks (256 x 6) sits in one DP16KD, and descriptor words 16 to
47 of both banks (``X0`` and ``T0``) in another, used as 512 x 36. Both are written through
port B like the coefficient memories and read synchronously, so the map address comes
straight from the mode decision and the memory registers it. The other descriptor fields
are kept in registers. Host writes go to the shadow bank only, so a read never meets a
write on one word, and the memories are marked so that synthesis adds no collision logic.

Several selects are built from flip-flops that clear when their source is not selected,
followed by an OR: the four beats of the state export, the edges and flags that the serial
gate count takes one leg a cycle, and in the pass fetch the last current value, ``T``, the
counts and the leg flags of the seven legs. The clear uses the flip-flop's own synchronous
reset, so a 4:1 or 7:1 select costs one or two LUT4 per bit. The fetched current itself
still goes through an AND-OR select, because its zero test follows in the next stage.

Step schedule
-------------

A step takes exactly 18 cycles whatever the plant uses. The phase counter is reset by
``substep_tick``, which must arrive at phase 8 of the previous step, so step ``t`` issues
its first word 10 cycles after tick ``t``. Phase ``p`` below is the value of the engine's
phase counter, in which the tick arrives at phase 8 and the first word of a step is
loaded in phase 17.

=========  ===========================================================================
Phase      Action
=========  ===========================================================================
17 to 6    Issue words 0 to 7 (state columns ``2w`` and ``2w+1``)
7 to 10    Issue words 8 to 11 (leg and DC-link columns)
8          Tick of the next step: record, ``E(t+1)`` and ``bank`` are captured
9 to 13    Count the gate samples, decide the next leg modes, read the topology map
12         Latch ``sh`` and ``term`` of every row from word 14
14         Shift rows 0 to 7, commit the modes of the next step
15         Shift rows 8 to 15, add rows 0 to 7, issue word 12 (columns 24, 25)
16         Add rows 8 to 15, issue word 13 (columns 26, 27)
16 to 4    Pass fetches legs 0 to 6
3 to 9     Pass writes the leg columns, the link columns at phase 9
=========  ===========================================================================

The loop holds six registers: operand, multiplier input, multiplier output, accumulator,
shifter and state. Word 11 reaches the accumulator at the end of phase 13, and rows 0 and
1 are added in phase 15, one cycle before word 0 of the next step could use them. A
five-register loop would need the 40-bit five-level shifter and the 35-bit state adder in
one cycle, which does not fit 120 MHz on this device, so the shifter takes the spare cycle.

The pass has no spare cycle. Leg ``l`` is fetched in phase ``16 + l``, its current
product reaches the link sum at the end of phase ``2 + l`` and its voltage column is
written at the end of phase ``3 + l``. The column pairs are loaded into the operand
register in phases 7 to 10, so the columns of legs 5 and 6 are written in the cycle
before their pair is loaded.
The low 14 bits of the current prediction depend only on the low 15 bits of the state
and its last value, so the pass forms them a cycle before the full prediction and
starts the lower product one cycle earlier. Leg 6 then reaches its link sum at the end of
phase 8 and the link columns are written at phase 9.

The external columns are issued at phases 15 and 16 with the topology, bank and ``E`` of
the step they belong to. The topology of step ``t+1`` is known at phase 11 of step
``t``, because it depends only on record ``t+1``, ``X(t)``, ``X(t-1)``, ``T(t)`` and the
modes. A missing map entry stops the step at phase 13, before it commits, and the sums of
a step that does not commit never reach the rows.

State export
~~~~~~~~~~~~

Each step that runs streams ``X(n+1)`` in four beats on consecutive cycles. Beat ``b``
carries rows ``4b`` to ``4b + 3`` on ``export_word[0]`` to ``export_word[3]``. Beat 0 comes
in phase 17, in the same cycle as ``state_valid``, and beat 3 with ``export_last`` in
phase 2, three cycles after ``state_valid``. A step that runs while a plant fault holds the
engine, the fault step included, streams the held states at the same time, so every reader
gets one stream from each engine for every step that runs.

After a restart the engine streams the initial state ``X0`` once, starting 19 cycles
after the restart pulse, when the rows have loaded it. No beat is sent while the initial
state is loading, and a restart ends a stream at once. The first stream after a restart
is therefore ``X0``, and the next one is that of step 0.

``duty[l]`` is ``NU`` of leg ``l`` in the step whose state is being streamed, a count of
0 to 60 samples, and 0 for a leg the plant does not use and for every leg while the engine
is faulted. It changes and
``duty_valid`` pulses in the cycle of beat 0. ``X0`` comes without ``duty_valid``.

You must capture the beats you need in the cycle they arrive. ``export_word`` can change
in every cycle, and only the cycles with ``export_valid`` carry a beat.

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
``restart``            in     One-cycle pulse, load ``X0`` and ``T0`` of ``bank``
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
``state_valid``        out    One cycle, the export stream of ``X(n+1)`` starts with it
``terminal``           out    ``[l][31:0]``, ``T_l(n+1)``
``step_count``         out    Steps since the last restart
``step_done``          out    Same as ``state_valid``
``ready``              out    The initial state is loaded and the first pass has run
``plant_fault``        out    Sticky, cleared by ``restart``
``tick_error``         out    Sticky, a tick arrived out of phase while stepping
``export_valid``       out    A beat is on ``export_word`` in this cycle
``export_beat``        out    Beat 0 to 3 of the stream
``export_word``        out    ``[j][31:0]``, ``X_(4b+j)``
``export_last``        out    With beat 3
``duty_valid``         out    One cycle with beat 0 of a step
``duty``               out    ``[l][5:0]``, ``NU_l`` of that step
=====================  =====  ======================================================

Every reader of the states takes them from the export stream. The row states also stay
visible inside the engine under the name ``state`` for hierarchical probes of a
testbench, and synthesis removes that bundle. ``export_word`` is the OR of four registered
terms, not a register of its own, so it reaches the consumer one LUT after a flip-flop.

Leg ``l`` of engine ``e`` takes pins ``12e + 2l`` and ``12e + 2l + 1`` for ``l < 6``, and
leg 6 of engines 0 and 1 takes pins 48/49 and 50/51. You tie the record of leg 6 of
engines 2 and 3 to ``{1'b0, 1'b0, 6'd60, 6'd60}``. An edge stamped at sample 0 is already
in ``level0``, so the engine ignores an edge index of 0, as the model does. The overflow
bit is not used by the engine.

Control
-------

After ``rst`` the engine does nothing until you pulse ``restart``. The restart loads the
initial states of the bank on ``bank`` in 18 cycles and clears the modes and ``pref``.
Counting the pulse as cycle 0, row ``r`` is written with ``X0_r`` at the end of cycle
``r + 2``, and leg ``l`` with ``T0_l`` (descriptor word ``32 + l``) at the end of cycle
``18 + l``, or with 0 when the bank does not use the leg. The engine keeps one ``T`` per
leg, and the first mode decisions read it through the pass on the initial state, which
gives ``T(0) = T(-1) = T0`` of the data formats page. The pass runs at the first phase 15
after the state load, and its fetch of leg ``l`` comes at least one cycle after ``T0_l``
is written. ``ready`` then rises, and the first tick with ``run`` set starts step 0. A
restart in the middle of a step abandons that step. A restart with a swap pending loads
the new bank, because the plant sequencer changes ``bank`` in the cycle of the restart
pulse.

The clears of the modes, the leg flags and the clamp marks come from flip-flops
set a cycle after the restart pulse and held until the load ends. The enables of the
rows are decoded a cycle ahead from the next phase and the next restart count and
registered inside each row, so no wide reset or enable net leaves a LUT. Note that the
clears act one cycle later than the pulse. Nothing reads the cleared registers in that
cycle, and ``terminal`` is written as zero while the restart loads ``T``, so the outputs
are those of a clear in the pulse cycle.

A stopped engine (``run`` low at the tick) keeps its state, modes and ``T``. The decision
for the next step is remade at every tick from the newest record, so the first step after a
stop uses the record of the tick at which it runs. The engine has no halt input. You drive
``run`` with the plant sequencer's ``step_valid``, which already carries the supervisor's
halt, so that the engines run exactly the steps that the sequencer counts.

For a plant swap you change ``bank`` in the cycle of the tick of step ``n_s`` and assert
``swap_at_tick`` with it. The old bank is still read until phase 10, so ``write_ready``
is low in the tick cycle and the two cycles after it. A write presented while
``write_ready`` is low is lost, so the register block must hold it. Writes always go to
the bank that is not ``bank``.

Faults
------

``plant_fault`` is set at phase 13, and the step of that tick does not commit, when the open
mask of the step has no valid map entry, or when the descriptor of the bank of that step
is refused. The engine then holds its state, ``T``, modes and ``pref`` until a restart, as
the model does for the faulting engine. A refused bank therefore faults at step 0 after a
restart into it, or at the swap step after a swap to it. The restart itself still loads
``X0`` and ``T0``.

A held engine still counts every step whose tick has ``run`` set. That step commits
nothing, but it sends ``state_valid``, the stream of the held states and ``duty_valid``
with every duty 0, 27 cycles after its tick like any other step. The model shows the same
states and zero duties for a faulting engine.

The engine refuses a descriptor with any of these:

- ``n_links > 2``, or ``n_legs + n_links > 8``;
- a used leg on link 2 or higher, or on link 1 while ``n_legs = 7``;
- a used leg ``l`` whose current row is not ``l``;
- a used link ``q`` whose voltage row is not ``15 - q``.

Fields of unused legs and links are not checked. Only a mismatch flag of each row field
is stored, because the rows themselves are fixed.

Verification
------------

``make engine-test`` lints the simulation and synthesis views with ``verilator --lint-only
-Wall`` and runs ``tb/engine/engine_tb.cpp`` under Verilator. The testbench drives the
engine and the bit-exact model from the same host writes, gate records and external
operands, and compares all 16 states of every step through the state export and ``T``
after every step. Random coefficients cover every shift from 0 to 31, saturation and
terminal rows, random records cover edges at sample 0, zero-width pulses and shoot
through, and the random cases stop, swap and restart the plant. The capacity cases
run 7 legs with 1 link and 6 legs with 2 links, all 16 states and 4 externals, and check
that every step delivers its states 27 cycles after its tick and 18 cycles after the
previous step. After a plant fault the testbench expects the held states with zero duties
in every step that runs, then restarts the engine at a random phase of the sub-step, and a
case that corrupts one held state must fail.

The eight leg and link operands (columns 16 to 23) are read from the engine (public to
Verilator only when ``ENGINE_TB`` is defined) at every ``state_valid`` and compared with
the model's operands of that step, because a one-count error in an operand often vanishes
in the shifted state.

The state export is compared in every cycle. Every step must start a stream in its
``state_valid`` cycle, the four beats must follow on consecutive cycles with
``export_last`` on beat 3, and every word must equal the model's ``X(n+1)``. Every
restart must stream the model's state after the restart within 36 cycles. The duty
counts are checked for range only (at most 60, and 0 for unused legs), because the model
does not report ``NU``.

A corrupted state expectation, a corrupted operand expectation, a corrupted export
expectation and a three-link descriptor must be reported. Further cases load a leg or a
link off its row, which the engine and the model must both refuse at the first step, and
swap and restart into such banks mid-run. One case fills the fields of unused legs and
links, which must not be refused. The ``terminal`` output of all seven legs, unused legs
included, is compared 7 cycles after every step only, not during a restart, and a
corrupted ``T`` expectation of an unused leg must be reported.

Every plant of the testbench carries random ``T0`` values in words 32 to 38, unused legs
included, so the first mode decisions after each restart depend on them. One random case
runs with every ``T0`` at 0, which is the behaviour before ``T0`` existed. In a planted
case the engine alone receives the complement of ``T0`` of leg 0, and the testbench must
report it.

The synthesis view (``SYNTHESIS`` defined, as ``read_slang`` does) instantiates DP16KD and
MULT18X18D for the coefficient memories and the multipliers, and the simulation view uses
behavioural models of the same latency. The primitives themselves are not simulated,
because the installed yosys cell library declares them as black boxes. The topology map
and the descriptor memory are inferred from the same code in both views, and the
synthesis log must show them mapped through ``$__DP16KD_`` and ``$__PDPW16KD_``.

Resources and timing
--------------------

``make ooc-engine`` synthesizes one engine with ``synth_ecp5 -nowidelut`` and places it
out of context with ``nextpnr-ecp5 --placer static`` at 120 MHz on seeds 1 and 2, one
core each. ``flow/ooc_engine/check_ooc.py`` fails unless the synthesis report holds
exactly 34 MULT18X18D and 34 DP16KD, the engine stays within its allocation of 9,000 LUT4
(each CCU2C counted twice and each TRELLIS_DPR16X4 six times), and both seeds reach
120 MHz.
``flow/ooc_engine/loop_timing.py`` then reads each seed's ``--detailed-timing-report`` and
fails on an ALU54B, on a multiplier input that is not a timed endpoint, on a multiplier
without its input and output registers, or on a register group of the loop without timed
inputs or with negative slack.

The last run (commit c4299d3) gave these figures with ``-nowidelut``.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
LUT4 (CCU2C counted twice)  8,660 (5,734 LUT4 and 1,463 CCU2C)
TRELLIS_COMB after packing  9,132 of 83,640 (10.9%)
TRELLIS_FF                  6,487
MULT18X18D                  34, input and output registers in the block
DP16KD                      34 (32 coefficient memories, topology map, descriptor)
Distributed RAM             none
Seed 1                      132.14 MHz against 120 MHz
Seed 2                      132.03 MHz against 120 MHz
==========================  ====================================================

The out-of-context runs do not report hold time, which the full image run checks. The
engine is 340 LUT4 inside its allocation of 9,000. The largest parts are the 16 rows with
their accumulators and state adders, the eight shared shifters and the fabric part of the
duty products. The self-clearing selects trade LUTs for flip-flops, about 1,100 of them.

The accumulators stay in fabric. The lane products of each row are added on a carry
chain of their own before the accumulator, which ``engine_adder`` builds from CCU2C
cells. You must read CCU2C as a black box and define ``ENGINE_CARRY_CELLS`` when you
synthesize the engine::

   read_slang --allow-lib-module-redef --blackboxed-module CCU2C -DENGINE_CARRY_CELLS ...

Without both, ``engine_adder`` is a plain add, which synthesis merges into a
three-operand sum with a LUT compressor on every bit. The engine then works the same but
takes about 770 LUT4 more.
