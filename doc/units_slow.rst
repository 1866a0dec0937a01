Slow network and external channels
==================================

``slow_unit`` holds the slow-network solver (``slow_solver`` with its port
sums in ``slow_port_sums``) and the time-shared external channel extrapolator
(``channel_extrapolator``). Both run on solve_clk and follow the plan of the
plant sequencer. The solver computes V(m) once per slow step with the
arithmetic of the data formats page, and the extrapolator forms the 16
channel values E_p(n) one channel per cycle. The unit is bit exact with the
model as long as its inputs arrive in time, which the section `Hand-over
timing`_ quantifies.

Solver
------

G^-1 sits in eight DP16KD, one per column lane (lane = column mod 8), each
holding both banks at ``{bank, row, column div 8}``. Port A reads for the
multiplier lanes and port B takes the shadow writes. A row is summed by eight
MULT18X18D and a three-level adder tree, one group of eight columns per
cycle. For the history sum a group is eight consecutive columns, so a row
takes 8 cycles. For the port part a group is one port per lane: port p sits
in lane ``node_p mod 8``, and a row takes G cycles, where G is the largest
number of enabled ports that share one lane.

Each lane reads its operand at the group of the row from a 16-word operand
memory in distributed RAM. The charge pass writes the charge of the port in
slot s of the lane at s, and the operand pass writes the operand of node
8 g + lane at g. The charges are read until the last row of V(m) and the
operands until the end of the history sum, and neither pass starts before the
other's last read.

Each slow step runs the stages below. The port charges start when the port
sums of the slow step are complete, as described under `Port sums`_.

====================  ================================  =============  ========================================
Stage                 Starts                            Cycles         Work
====================  ================================  =============  ========================================
Port charges          port sums complete                P + 5          Q_p and its operand for each enabled port
Port rows             after the charges                 P G + 12       row ``node_p`` of V(m), to the extrapolator
Rows                  after the port rows               64 G + 12      every row of V(m)
Branch update         after the rows                    129 + S        Z_k and the injections into a_k and b_k
Injection operands    after the branch update           68             J_c, rounded, into the operand memories
History sum           plan of the step at offset 20     521            W(m+1) with the bank fixed at offset 20
====================  ================================  =============  ========================================

P is the number of enabled ports and S the number of sources. During the
history sum the unit also streams V(m) and reads the port table of the bank
of the next solution. The branch update passes over all 128 branch slots, so
its length does not depend on how many are used. For the full-size plant
(P = 8, G = 1, one source) the testbench traced 828 busy cycles per slow step
of 900, and the stages before the history sum ended 39 cycles before offset
20. With 16 ports and G = 2 those stages take about 413 cycles, more than the
342 up to offset 20.

The injections into a_k and b_k accumulate in two memories, so a branch takes
one cycle. The one into a_k reuses the memory of W, which is free once the
rows of V(m) have read it. Both are DP16KD and are read a cycle before the
injection, so the adder starts from a register. The sums of the two branches
before are forwarded, because the last one is not yet written and the one
before is written in the cycle of the read.

Every memory of more than 32 words is a DP16KD:

=====================================  ======  =============================================
Memory                                 DP16KD  Contents
=====================================  ======  =============================================
G^-1, one per column lane              8       ``{bank, row, column div 8}``
Branch words 0 and 2, words 1 and 3    2       ``{bank, word[1], branch}``
Initial values and row shifts          1       V0 at ``{00, bank, node}``, gsh at
                                               ``{01, bank, node}``, Z0 at ``{1, bank, branch}``
Port coefficients and branch types     1       ci and cv as the two halves of
                                               ``{0000, bank, port}``, the type at ``{1, bank, branch}``
Sine quarter                           1       1,024 words of 17 bits
V(m) and its copy                      2       node r at r, the zero word at 64
Branch states Z_k                      1       branch k at k
W and the injections into a_k          2       44 bits, node r at r
Injections out of b_k                  2       44 bits, node r at r
=====================================  ======  =============================================

A DP16KD returns no defined word when its other port writes the same address
in the same cycle. The run-time memories (V(m), its copy, Z_k and the two
sums) never use such a word: a row of V(m) clears its W a cycle after the
read, the operand pass clears the sums out of b_k a cycle after the read, the
branch update reads a branch eleven cycles before it writes it, and the
forwarding covers the injections. The bank tables are written in the shadow
bank only, and the solver reads the bank of V(m) or of V(m+1), which is the
shadow bank only while a swap waits, when the register block refuses shadow
writes. No memory of the unit therefore has collision logic, which saved 343
LUT4 and 130 flip-flops out of context. A change to the hold rule of the
shadow writes must be checked against this.

Port sums
~~~~~~~~~

``slow_port_sums`` keeps the beats of the latest export stream of each engine
in four lane memories and adds the word ``st_p`` of each of the engine's four
ports into SI_p in the four cycles after the last beat. A stream counter per
engine, cleared by the restart, assigns each stream to its slow step, so the
stream of X0 after a restart is X(0). SV_p is summed from the values that the
extrapolator writes. Both sums are kept for two slow steps, so a new slow step
can start while the charges read the last one.

The sums of slow step m are complete when every engine has added its 50th
stream, X(50m + 49), and the extrapolator has written channel 15 of step
50m + 49, the last value of its pass. The two come in either order. While
the plant runs, E of step 50m + 49 is formed a sub-step before the stream of
step 50m + 48 arrives. If the plant stops after step 50m + 48, the stream
still comes, but E of step 50m + 49 is formed only when that step is planned
after run is set again, and the charges wait for it. A stop therefore delays
a solution without changing it.

The lane memories, the sums SI_p and their read for the charges are
distributed RAMs with spare words that are never written and stay zero. A lane
that does not hold the word of the port, an engine that does not hold the
port read for the charges, and the first stream of a slow step read a zero
word, so the lanes and the engines combine with an OR and the first stream
needs no select ahead of its adder.

Extrapolator
------------

The extrapolator reads the plan in phase 0 and passes through the channels,
channel p in phase p, so channel 15 is written by the end of phase 16. E
moves to ``ext_value`` and ``ext_operand`` at the end of phase 17 of a
sub-step that plans a step, and the engines and the scaler take it at the
tick. In a sub-step without a plan E stays where it is, so while the plant
stands still the scaler and the scope show E of the last step, as the model
does.

=========  ====================================================================
Phase      Work
=========  ====================================================================
0          plan of the next step read, channel 0 read
0..15      channel p read in phase p, E_p + inc_p saturated, or the restart value
1..16      channel p written one cycle after its read
17         ``ext_next_ready`` high, ``ext_operand_next`` holds the new operands
end of 17  E moves to ``ext_value`` and ``ext_operand`` if a step is planned
=========  ====================================================================

The hand-over multiplies by 1311 with shifts and adds in a five-cycle
pipeline, which does not fit behind the pass. It is therefore staged one
sub-step early: in phase 12 of the sub-step in which step 50m + 1 is planned
the sources are copied, and from phase 13 the stager forms V(m), inc_p and
V(m) + 2 inc_p for every channel, the source channels first and each port
channel as soon as the solver has its row. It writes the results from phase
0 of the next sub-step on, after E of step 50m + 1 has moved on, and the pass
of the sub-step that plans step 50m + 2 leaves the channels alone. A restart
pass takes V0 of the port node of an enabled port from the solver and the
copied source of any other channel.

If the plant stops after step 50m + 1, the sources can change before step
50m + 2 is planned. The stager therefore starts again in phase 12 of every
sub-step without a plan, with a fresh copy, until the next step is planned.
Its results count only when they are written in the sub-step that plans step
50m + 2: only there does V(m) replace V(m-1) as the history of the channel,
and only there is E passed to the port sums. A round written in a sub-step
without a plan is replaced by the next one, and the last round before the
plan is the one that counts. While the solver is not ready, after a reset or
a restart, no round starts and the wait ends, because the stager shares its
read and write ports with the pass of a restart step.

The copy is not a second set of registers. Each channel has two words in a
distributed RAM, a source write goes to the word that does not hold the copy,
and the copy flips the pointer of every channel written since the last copy.
Flags per channel stand for the zero that a reset puts in the source registers.

Source writes
~~~~~~~~~~~~~

A source write strobed by phase 11 of a sub-step counts for the step planned
at the end of that sub-step, both at a hand-over and at a restart, and a
later one counts from the next step. This holds whether or not the plant
stood still before that step. The register block strobes a write two
cycles after its request, so a request issued by phase 9 is taken.

Hand-over timing
----------------

The last word that V(m) needs is X(50m - 1), streamed by the engines in the
sub-step in which step 50m - 1 runs. The port charges, the port rows and the
staging must all finish before E of step 50m + 2 moves on at the end of
phase 17 two sub-steps later. The unit testbench measured the latest phase of
export beat 0 at which every word still matches the model:

===========================  ======  ==  =====================  =====================
Plant                        P       G   Passes with beat 0 at  Fails with beat 0 at
===========================  ======  ==  =====================  =====================
coupled                      2       1   0 to 12                none
full-size                    8       1   0 to 9                 10 to 12
full-size, all ports on      16      2   none tried             0 and 9
===========================  ======  ==  =====================  =====================

A beat 0 at phase 9 puts the last beat at phase 12, three cycles after
``state_valid``, the latest the engines may send it. With 16 ports the port
rows need 19 to 36 more cycles: the words match when the plant stops for two
sub-steps after each boundary and do not for one. The extrapolator raises
``slow_late`` when a channel still waits for the stager in phase 12 of the
sub-step that plans the hand-over step, and the solver raises it when a
history sum has not started by the next offset 20.

Banks, swaps and restarts
-------------------------

The unit takes every bank event from ``plant_sequencer``:

========================  ==================================================================
Signal                    Use
========================  ==================================================================
``next_valid``            a step is planned, read in phase 0
``next_offset``           offset of the planned step: 0 starts a slow step, 1 starts the
                          staging, 2 is the hand-over, 20 fixes the bank of V(m+1)
``next_restart``          the planned step is a restart step
``next_index``            with ``swap_commit_index``, decides the bank at offset 20
``bank_next``             the bank of the planned step, and the shadow bank for writes
``swap_pending``          a swap is waiting
``swap_commit_index``     the step at which it commits
``engine_restart``        the restart pulse at the end of the drain, the swap committed
========================  ==================================================================

At the plan of the step at offset 20 of slow step m the solution V(m+1) gets
``!bank_next`` when ``swap_pending`` is set and ``swap_commit_index`` equals
``next_index + 30`` (that is 50 (m+1)), else ``bank_next``. A request
registered at offset 19 therefore moves V(m+1) to the new bank, and one at
offset 20 does so a slow step later, as the engines do. ``swap_at_tick`` is
not used.

``engine_restart`` restarts the solver from ``bank_next``, which already holds
a swap committed by the restart. The solver copies V0 and Z0 into its state,
reads the port table, fills the port voltages with V0 of the port nodes and
streams V(0). This takes 230 cycles, during which ``slow_ready`` is low, so
the sequencer must plan steps only while ``slow_ready`` is high, as it does
with the engines' ready. The port sums restart with the stream of X0.

Shadow bank writes
------------------

The slave port decodes 0x30000 to 0x3FFFF in the table layout of the data
formats page and writes the bank that ``bank_next`` does not select. A
request is acknowledged in the next cycle. A write is refused exactly when
``bus_hold`` is high in the cycle of its ack, and ``bus_refused`` is then
high in that cycle for status bit 6. ``bus_hold`` is the sequencer's
``bank_write_hold``. Reads return 0.

Node export stream
------------------

V(m) is streamed once per slow step, during the history sum of slow step m,
64 words on consecutive cycles, and V(0) once after a restart.

====================  =====  ============================================
Port                  Width  Meaning
====================  =====  ============================================
``node_valid``        1      a node word is on ``node_value``
``node_index``        6      node r, 0 to 63 in order
``node_value``        32     V_r(m)
``node_step``         32     m, counted from the restart
====================  =====  ============================================

Ports
-----

All ports are on solve_clk. ``solve_rst`` is a synchronous reset, after which
the unit loads bank 0 as after a restart.

==================================  ===  =====================================================
Port                                Dir  Meaning
==================================  ===  =====================================================
``solve_clk``, ``solve_rst``        in   clock and reset
``substep_phase[4:0]``              in   from ``substep_timer``
``next_valid``                      in   from ``plant_sequencer``, as listed above
``next_index[31:0]``                in
``next_offset[5:0]``                in
``next_restart``                    in
``bank_next``                       in
``swap_pending``                    in
``swap_commit_index[31:0]``         in
``engine_restart``                  in
``slow_ready``                      out  to be ANDed into the sequencer's ``run``
``export_valid[3:0]``               in   engine state export of each engine
``export_beat[3:0][1:0]``           in
``export_word[3:0][3:0][31:0]``     in
``export_last[3:0]``                in
``source_write``                    in   write strobe of 0x00010 + p
``source_channel[3:0]``             in
``source_data[31:0]``               in
``source_value[15:0][31:0]``        out  source register read-back
``bus_req``, ``bus_we``             in   register bus slave for 0x30000 to 0x3FFFF
``bus_addr[19:0]``                  in
``bus_wdata[31:0]``                 in
``bus_hold``                        in   ``bank_write_hold`` of the sequencer
``bus_ack``                         out  one cycle after ``bus_req``
``bus_rdata[31:0]``                 out  0
``bus_refused``                     out  high with the ack of a refused write
``ext_value[15:0][31:0]``           out  E_p(n) of the current step
``ext_operand[15:0][17:0]``         out  ``E_p(n) >>> 14``, taken by the engines at the tick
``ext_operand_next[15:0][17:0]``    out  operands of the planned step, valid in phase 17
``ext_next_ready``                  out  high in phase 17
``node_valid`` .. ``node_step``     out  node export stream
``slow_late``                       out  the hand-over or the history sum came too late
==================================  ===  =====================================================

Resources
---------

The allocation counts LUT4, each CCU2C as two and each TRELLIS_DPR16X4 as
six, because a 16 x 4 distributed RAM takes four RAM LUTs and two RAMW LUTs
of the logic cells. The unit was synthesized with ``synth_ecp5 -nowidelut``
and the extrapolator alone the same way. The solver's row is the difference.

==============  ======  =====  ========  ==============  ======  ==========  =====
Part            LUT4    CCU2C  DPR16X4   LUT4 weighted   DP16KD  MULT18X18D  FF
==============  ======  =====  ========  ==============  ======  ==========  =====
Solver          2,620   594    299       5,602           20      8           4,011
Extrapolator    513     106    39        959             0       0           2,046
Unit            3,133   700    338       6,561           20      8           6,057
Allocation                               5,500           20      8
==============  ======  =====  ========  ==============  ======  ==========  =====

Placed and routed out of context, the unit reaches 133.17 and 128.30 MHz on
seeds 1 and 2 against 120 MHz, in 6,799 TRELLIS_COMB and 338 TRELLIS_RAMW. In
the synthesis of the whole image it takes 3,067 LUT4, 682 CCU2C and 338
DPR16X4, 6,459 weighted.

The unit is 1,061 over its allocation. The distributed RAMs take 2,028 of the
weighted figure, and 1,308 of them are in the port sums: the four beat lanes
of each engine (128 DPR16X4), the sums SI_p with their read for the charges
(60) and the sums SV_p (30). These memories are written and read in the same
cycle on the path to the hand-over, so a DP16KD, whose read is registered,
would make the hand-over late. The next largest parts are the adder tree of
the row (about 310), the two rounding shifters (about 450), the lane operand
memories (40 DPR16X4) and the multiplier operand selects of lanes 0
and 1.

The plan gives the unit 14 DP16KD. It uses 20. The change that filled the six
more (and moved the row shifts into the spare quarter of the initial-value
DP16KD) took 1,338 off the weighted figure, 156 DPR16X4 and 402 LUT4.

Unit testbench
--------------

``tb/slow`` runs ``slow_unit`` with the real ``substep_timer`` and
``plant_sequencer`` under Verilator and steps the bit-exact model once for
every step that the sequencer runs. The bench feeds each engine's export
stream from the model's states, four beats from a chosen phase of the next
sub-step, and X0 20 cycles after each restart pulse. It compares E_p(n) and
the operand of every channel at every tick, E_p of the last step at every
tick without a step, and every node of every solution in the node stream
with the model's V(m). Slow-bank writes go through the
slave port, and the refusal of each one is compared with the model's.

================  ==============================================================
Scenario          What it does
================  ==============================================================
``coupled``       the coupled plant for 1,000 steps, with writes near the limits
                  of the source registers of unused channels
``full_size``     the full-size plant, 64 nodes and eight ports, 400 steps
``swap``          coupled, then a swap to the other plant requested at offset 19
                  and one back requested at offset 20, with a refused shadow
                  write during each
``restart_swap``  a swap requested at offset 30, then a restart while it waits
``ports16``       the full-size network with all 16 ports enabled (outside CI)
``pauses``        coupled, stopped after a step at each of the 50 offsets in turn,
                  for 15 sub-steps in a first round and for one in a second, with
                  a source write in the first sub-step without a plan, then a
                  restart while it stands after step 50m + 1, then the same
                  stops on the full-size plant
``slow_ac``       ``slow_ac_check``, whose slow network has a 50 Hz source, for
                  20,000 steps (``slow_ac_period``: 100,000 steps, a period)
================  ==============================================================

You run ``make slow-test`` for the CI form, which swaps with ``inverter_rl``,
runs ``pauses`` and ``slow_ac`` and then requires each planted fault of
``tests/cases/slow/bad_designs.txt`` to fail its scenario, and ``make
slow-test-full`` for the full-size plant, the swaps with it and
``slow_ac_period``. ``tb/slow/run_tests.py --beat-phase N`` moves the export
beats, and ``--hold N`` stops the plant for N sub-steps after each boundary in
the ``ports16`` scenario.

Limits
------

- The hand-over is late with more than eight ports, or when two enabled port
  nodes share a lane, as measured above.
- ``ext_operand_next`` is complete only in phase 17, where the four-lane
  extrapolator had it from phase 10.
- The unit is over its allocation, as given under `Resources`_.
