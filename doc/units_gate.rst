Gate capture, timing and supervision
====================================

Five units turn the controller's gate pins into one gate record per sub-step,
count the plant's steps and choose its bank, extrapolate the external
channels, and watch the clocks and faults. Gate capture runs on gate_clk, the
timer and sequencer on solve_clk, and the supervisor on sup_clk.
Every signal that passes between these clocks goes through a synchronizer or
a handshake mailbox, as listed under `Clock crossings`_.

Sub-step timing
---------------

``substep_timer`` counts solve_clk cycles through phases 0 to 17.
``substep_tick`` is high in phase 0 and ``substep_last`` in phase 17. The
solve-side units update their outputs at the clock edge that ends phase 17,
so every output described below as "for the sub-step" is stable from the tick
for 18 cycles. After a solve_clk reset the counter starts at phase 1, and the
first tick comes 17 cycles after the reset is released.

The timer toggles ``beacon`` at the same edge. Gate capture synchronizes the
beacon and loads its own 30-cycle counter when an edge arrives at an
unexpected phase, so both counters start from one pulse and are realigned
whenever either domain leaves reset. An edge within one gate_clk cycle of the
expected phase is taken as aligned. You need no other start pulse after PLL A
locks.

======================  ===  =========  ====================================================
Port                    Dir  Clock      Meaning
======================  ===  =========  ====================================================
``solve_clk``           in              90 MHz
``solve_rst``           in   solve_clk  synchronous reset, active high
``substep_phase[4:0]``  out  solve_clk  0..17
``substep_tick``        out  solve_clk  high in phase 0
``substep_last``        out  solve_clk  high in phase 17
``beacon``              out  solve_clk  toggles at the end of phase 17, to gate capture only
======================  ===  =========  ====================================================

Gate capture
------------

``gate_capture_unit`` takes the two IDDRX1F samples of every gate pin per
gate_clk cycle (``gate_q0`` sampled first) and delivers one record per
sub-step on solve_clk. The samples pass two synchronizer flops before the
deglitch stage. A pin's deglitched level changes when D samples in a row
differ from it, and the edge is stamped with the first of those samples.
Sample 0 of a record is the ``gate_q0`` value presented two gate_clk cycles
before the cycle in which ``gate_phase`` reads 0. Because a stamp can fall in
the previous sub-step, a record is closed D - 1 samples after its last
sample.

Each pin's record has 14 bits:

=====  =================================================================================
Bits   Contents
=====  =================================================================================
13     overflow, a third edge was stamped in the record
12     ``level0``, the stamped level at sample 0 (an edge stamped at 0 is already in it)
11..6  first edge, sample index 0..59, 60 if none
5..0   second edge, 0..59, 60 if none
=====  =================================================================================

An edge stamped at sample 0 is still listed as an edge with index 0 and counts
toward the overflow. Shoot-through of leg pair k (pins 2k and 2k+1) is flagged
when both deglitched levels are 1 after the same sample. The flag uses the
levels that the deglitch stage holds, so it also sees pulses after the second
edge, which the record itself cannot show. ``gate_overflow`` is the OR of the
52 overflow bits, and ``shoot_engine`` folds the pairs onto the engines with
the leg map of the data formats page.

===========================  ===  =========  ===========================================
Port                         Dir  Clock      Meaning
===========================  ===  =========  ===========================================
``gate_clk``                 in              150 MHz
``gate_rst``                 in   gate_clk   synchronous reset, active high
``solve_clk``                in              90 MHz
``solve_rst``                in   solve_clk  synchronous reset, active high
``gate_q0[51:0]``            in   gate_clk   IDDRX1F Q0 of every gate pin
``gate_q1[51:0]``            in   gate_clk   IDDRX1F Q1
``deglitch[3:0]``            in   solve_clk  register 0x00005, 0 is taken as 1, sampled at the tick
``beacon``                   in   solve_clk  from ``substep_timer``
``substep_last``             in   solve_clk  from ``substep_timer``
``gate_record[51:0][13:0]``  out  solve_clk  record of every pin, for the sub-step
``shoot_through[25:0]``      out  solve_clk  per leg pair, for the sub-step
``gate_overflow``            out  solve_clk  any overflow in the record
``shoot_engine[3:0]``        out  solve_clk  shoot-through per engine, to the supervisor
``record_fresh``             out  solve_clk  1 when the record is new at this tick
``record_margin[4:0]``       out  solve_clk  cycles the record was ready before the read
``gate_phase[4:0]``          out  gate_clk   gate counter, for testbenches
``gate_aligned``             out  gate_clk   the counter has seen the beacon
===========================  ===  =========  ===========================================

Record timing
~~~~~~~~~~~~~

The read slot is fixed for D = 15, so the latency does not depend on D. The
record is read at the edge that ends phase 17 and is held from the tick.

=========================================================  ================  =====
Step                                                       Cycles            ns
=========================================================  ================  =====
Synchronizer flops                                         2 gate_clk        13.3
Window of 60 samples                                       30 gate_clk       200.0
Close after D - 1 = 14 samples, edge and record registers  9 gate_clk        60.0
Mailbox send                                               1 gate_clk        6.7
Request synchronizer and capture                           2 to 3 solve_clk  33.3
Read margin                                                2 to 3 solve_clk  33.3
Sample 0 at the IDDR output to the read edge, at most                        346.7
=========================================================  ================  =====

The testbench measured 336.5 to 343.3 ns over five phase offsets between the
two clocks and D = 1 and 15, with a read margin of 3 solve_clk cycles (2 while the clocks
drifted), and it fails above 345 ns. The IDDRX1F adds its own cycle in front
of this. The plan's first three latency rows give 324 ns for D = 6, the
engine's duty calculation included. These units take up to 347 ns to the read
edge for any D, and the duty calculation follows.

``record_fresh`` is 0 at a tick that found no new record. The previous record
is then repeated, because it is still the newest complete one.

Deglitch changes
~~~~~~~~~~~~~~~~

The deglitch register crosses into gate_clk once a sub-step, in the cycle of
``substep_last``, and reaches gate capture in gate phase 23. Gate capture
takes it at the end of phase 27 and applies it from phase 0, where the
deglitch stage sees sample 0 of the record that is read two ticks after the
tick that sent D across. A write that reaches the register while step j runs
crosses at the tick of step j + 1, which gives the rule of the data formats
page: it takes effect from the record of step j + 3.
Four gate_clk cycles separate the arrival from phase 27, so a realignment by
one cycle after a reset does not move the change.

When the new D differs from the old one, the last sample of the sub-step is
not examined and every pin counts its level run again from sample 0. For an
odd old D that sample is the second of phase 29, whose acceptance is blocked
by clearing ``remain_two`` (through its reset) and ``length_one`` for that
cycle. For an even old D it falls into phase 0, where an even new D pairs it
with sample 0, so the restart loads D + 1 and the sample can only lengthen a
run that sample 0 continues. An odd new D pairs samples 0 and 1 and skips it.
No level is then accepted before the new window starts, so every record has
exactly the edges stamped in its own 60 samples, and you can change D while
the gates move.

Plant sequencer
---------------

``plant_sequencer`` plans each step one sub-step ahead. Suppose step n runs in
sub-step j, so ``step_index`` reads n and ``next_index`` reads n + 1. At the
end of phase 17 of sub-step j, step n + 1 becomes current and step n + 2 is
planned. A step is planned only while ``run`` is 1 and ``halt`` is 0. After a
solve_clk reset a restart is pending, so the first step is always a restart
step.

The plan is the only sample of ``run`` and ``halt``. The engines take
``step_valid`` as their ``run`` and have no halt input, and the slow unit, the
scope and the scaler follow the same plan, so every unit counts the same
steps. A halt that arrives after step n + 2 has been planned therefore lets
that step run, and the plant stops after it. ``step_index`` keeps the index
of the last step that ran. A restart command sets it to 0 at the end of the
sub-step in which the command arrives, and it stays 0 until the restart step
runs.

A swap command that arrives in sub-step j acts on the plan made at the end of
that sub-step. It counts at the offset s of step n + 2 and commits at
``50 (m+1)`` for s < 20, otherwise at ``50 (m+2)``. In the terms of the data
formats page, a write counts as applied before step k when it arrives before
the tick of the sub-step in which step k - 1 runs. While the plant is stopped,
a pending swap waits for its index or for a restart. A shadow-bank write is
held meanwhile, so you should not write a shadow bank while a swap is pending
and the plant is stopped.

A restart command acts at once. In the next cycle ``step_valid`` and
``next_valid`` are 0, a waiting swap has committed (``bank`` and
``bank_next`` both change, and ``last_swap_index`` reads 0), and
``engine_restart`` pulses so that the engines load the initial state of the
new bank. The plan made at the end of that sub-step is the restart step,
index 0.

``bank_write_hold`` stays high from the request until ``bank`` has changed,
because the early external columns of the committing step already read the
new bank while the current step still reads the old one.

===========================  ===  ===================================================
Port                         Dir  Meaning
===========================  ===  ===================================================
``substep_last``             in   from ``substep_timer``
``run``                      in   register 0x00001 bit 0
``restart_cmd``              in   one-cycle pulse, command bit 0
``swap_cmd``                 in   one-cycle pulse, command bit 1
``halt``                     in   ``solve_halt`` from the supervisor
``step_valid``               out  a step runs in this sub-step (status bit 0)
``step_index[31:0]``         out  index n of the last step that ran (register 0x00006)
``slow_offset[5:0]``         out  s = n mod 50
``step_restart``             out  the step starts from the initial state
``bank``                     out  active bank of the step (status bit 2)
``next_valid``               out  the following sub-step runs a step
``next_index[31:0]``         out  its index
``next_offset[5:0]``         out  its offset
``next_restart``             out  it is a restart step
``bank_next``                out  its bank, for the external columns issued early
``swap_at_tick``             out  the next tick changes ``bank``
``swap_pending``             out  status bit 1
``swap_commit_index[31:0]``  out  n_s of the pending swap
``last_swap_index[31:0]``    out  register 0x00007
``bank_write_hold``          out  hold shadow-bank writes (equal to ``swap_pending``)
``running``                  out  equal to ``step_valid``
``engine_restart``           out  one cycle after a restart command, to the engines
===========================  ===  ===================================================

All ports are on solve_clk.

Extrapolator
------------

The external channels are formed by ``channel_extrapolator``, one channel
per cycle, inside the slow unit. Its phases, ports and source sampling rule
are in the guide Slow network and external channels.

Supervisor
----------

``supervisor`` runs on sup_clk from the OSCG (DIV 8, 38.75 MHz nominal), so it
keeps working when both PLLs have lost lock. Place and route constrain
sup_clk at the fast corner of the assumed 15% tolerance, 44.6 MHz, and the
out-of-context runs a third above that. It latches every fault of
register 0x00004 and trips on any of them. Bit 17 is set while the gate_clk,
solve_clk or mem_clk domain is held in reset, because the plant behind it
stops. Tripping asserts ``trip`` and
``safe_request`` and halts the plant. When PLL B is lost or mem_clk stops, it
also asserts ``link_disable``, which releases the LVDS outputs so that the
analog card sees loss of frame. A fault clear sets each latched bit to its
current condition. A restart command releases the trip only when no fault is
latched after that. Both bits of one command write travel together, and the
clear is applied first, so you can clear and restart with one write. After
configuration the unit starts tripped, with the clock faults latched until the
PLLs lock and you clear them.

An engine's plant fault stays set until the engine restarts, which happens
after the sequencer's drain, later than the command reaches sup_clk. A write
that carries both the clear and the restart therefore hides the plant faults
of all engines, and their stretch, from the supervisor, from the cycle of the
write until every engine's flag has fallen. The engines restart together. The stretched fault falls one
solve_clk cycle after the write, a cycle before the command mailbox toggles
its request, and both cross through two-register synchronizers, so the clear
finds bits 8 to 11 without a present condition, and the restart of the same
write releases the trip. A restart into a bank that faults again raises the flag
after the engine's restart, and that fault latches and trips as usual. A
restart alone, or a clear alone, hides nothing, so a restart is still
refused while any fault is latched.

Each watched clock drives a free-running divide-by-16 counter without reset,
so that a reset of its domain is not taken for a stop. Its top bit is
synchronized into sup_clk, and the clock counts as stopped when that bit has
not changed for 16 sup_clk cycles. Solve-side faults are stretched to at
least 9 solve_clk cycles and ``host_timeout`` to at least 8, which the
slowest sup_clk samples at least twice. ``host_timeout`` falls at the next
request that passes the session check, which can be a single solve_clk cycle
after it rose, and the stretch makes sure that such a pulse still trips.

========================  ===  =========  =================================================
Port                      Dir  Clock      Meaning
========================  ===  =========  =================================================
``sup_clk``               in              OSCG output
``sup_reset``             in   async      board reset, active high, may be tied to 0
``gate_clk``              in              watched clock
``solve_clk``             in              watched clock
``mem_clk``               in              watched clock
``solve_rst``             in   solve_clk  reset of the solve_clk side
``pll_a_locked``          in   async      PLL A LOCK
``pll_b_locked``          in   async      PLL B LOCK
``host_timeout``          in   solve_clk  host watchdog expired, level or pulse
``plant_fault[3:0]``      in   solve_clk  per engine, pulse or level
``shoot_engine[3:0]``     in   solve_clk  from gate capture
``gate_overflow``         in   solve_clk  from gate capture
``fault_clear``           in   solve_clk  one-cycle pulse, command bit 2
``restart_cmd``           in   solve_clk  one-cycle pulse, command bit 0
``domain_in_reset[2:0]``  in   async      resets of mem_clk, solve_clk and gate_clk
``trip``                  out  sup_clk    to the trip pins, active high
``safe_request``          out  sup_clk    to the frame builder, synchronize it into mem_clk
``link_disable``          out  sup_clk    disables the LVDS output buffers when high
``solve_halt``            out  solve_clk  to the sequencer ``halt``
``fault_status[17:0]``    out  solve_clk  register 0x00004
``status_pll_a``          out  solve_clk  status bit 4
``status_pll_b``          out  solve_clk  status bit 5
``status_safe``           out  solve_clk  status bit 3
========================  ===  =========  =================================================

Detection bounds
~~~~~~~~~~~~~~~~

The bounds below run from the event at the input to ``trip``. The halt
reaches solve_clk up to 3 cycles later. They assume sup_clk at its slowest,
38.75 MHz - 15% (30.4 ns). The OSCG tolerance was not taken from the ECP5
data sheet, whose figure was not at hand, so the 15% is an assumption.
Because the bounds use 0.7 us of the 10 us, a much slower oscillator would
still fit, and no false stop is reported below a sup_clk of about 160 MHz.

======================================================  ==============================================  ==============
Fault                                                   Bound                                           Worst measured
======================================================  ==============================================  ==============
PLL A or B lock lost, a domain in reset                 4 sup_clk cycles, 122 ns                        88 ns
Host watchdog, plant fault, shoot-through, overflow     1 solve_clk and 4 sup_clk cycles, 133 ns        108 ns
gate_clk, solve_clk or mem_clk stopped                  8 watched cycles and 20 sup_clk cycles, 697 ns  597 ns
======================================================  ==============================================  ==============

The remaining 9.3 us belong to the frame builder's synchronizer, its switch to
the safe values and the analog card's reaction to loss of frame.

Resets
------

===================  ============================================================================================================================================================================================================================================================================================================================================
Reset                Effect
===================  ============================================================================================================================================================================================================================================================================================================================================
gate_rst alone       Fault bit 17 trips the supervisor. Levels return to 0, and capture waits for the next beacon edge. The solve side repeats the last record with ``record_fresh`` at 0 for 2 or 3 ticks. D is sent again without a write. A pin that is high when the reset ends shows an edge D samples later.
solve_rst alone      Fault bit 17 trips the supervisor. The timer restarts, so gate capture realigns and drops one record. The first record after the reset can be one sub-step old. The plan is cleared, a restart is pending, the bank returns to 0 and the source registers to 0. ``solve_halt`` reads 1 until the supervisor's level arrives, 3 cycles later.
power-on of sup_clk  Held for 15 cycles, then tripped with the clock faults latched.
===================  ============================================================================================================================================================================================================================================================================================================================================

Neither mailbox side takes a transfer in the first cycles after its reset. It
waits until its synchronizer holds a real sample of the other side, so a
reset on either side never tears a record.

Clock crossings
---------------

=======================================  ============================  =========  ===========================================  ==================================================
Signal                                   From                          To         Method                                       Bound
=======================================  ============================  =========  ===========================================  ==================================================
``beacon``                               solve_clk                     gate_clk   2-flop synchronizer, edge detect             detected 2 to 3 gate_clk cycles after the toggle
deglitch D                               solve_clk                     gate_clk   handshake mailbox, sent at every tick        in gate phase 23, applied from the next phase 0
gate record, 754 bits                    gate_clk                      solve_clk  handshake mailbox                            data settled 15.5 ns before any capture
clear and restart                        solve_clk                     sup_clk    handshake mailbox, 2 bits                    3 sup_clk cycles
faults, locks, trip state                sup_clk                       solve_clk  handshake mailbox, 21 bits                   4 sup_clk and 3 solve_clk cycles
halt                                     sup_clk                       solve_clk  2-flop synchronizer                          3 solve_clk cycles
host watchdog, plant and gate faults     solve_clk                     sup_clk    stretch, 2-flop synchronizer                 4 sup_clk cycles
clock activity                           gate_clk, solve_clk, mem_clk  sup_clk    divide-by-16 bit, 2-flop synchronizer        see detection bounds
PLL locks, domain resets                 asynchronous                  sup_clk    2-flop synchronizer                          3 sup_clk cycles
``trip``, ``link_disable``               sup_clk                       pins       register                                     none
``safe_request``                         sup_clk                       mem_clk    register, synchronized by the frame builder  frame builder
=======================================  ============================  =========  ===========================================  ==================================================

The mailbox holding registers are never reset, so a reset can never change
them under a capture.

The record mailbox loads its 754-bit holding register in 12 slices of 64
bits, and each slice is placed beside the pins whose records it holds, along
the whole top edge. Each slice keeps registered copies of the armed flag, the
record-valid flag and the synchronized acknowledge, and compares its own copy
of the request toggle with them one cycle after the send (parameter
``SPREAD``). Only register-to-register nets then cross the device. The
request toggle still leaves at the send, so the read margin and the latency
do not change, and the slices load the record one gate_clk cycle later. The
record holds until the next close, so the load still takes the record that
was sent, or a newer complete one if it closed in that very cycle. The
holding register is then settled at least two solve_clk cycles less one
gate_clk cycle (15.5 ns) before the solve side can capture it. The other
mailboxes, whose data may change right after the send, keep the single-cycle
form. The routed delay of every crossing must stay below one
period of the destination clock. Out of context the largest were 1.7 ns from
gate_clk to solve_clk, 1.2 ns from solve_clk to gate_clk and 1.2 ns into and
out of sup_clk. The figures must be checked again in the full image.

Verification
------------

``make gate-test`` lints every unit with ``verilator --lint-only -Wall`` and
elaborates it in Icarus, and runs the unit testbenches in tb/units_f.
``make ooc-gate`` places and routes each unit alone on four seeds, with its
clocks a third above nominal.

===================  ====================================================================================================================================================================================================================================================
Testbench            What it checks
===================  ====================================================================================================================================================================================================================================================
``tb_gate_capture``  records of 52 pins against a reference that applies the contract rule to the logged samples, D = 1, 2, 3, 4, 7, 8, 14 and 15, with a reset between lengths
``tb_gate_mailbox``  every record read equals a closed gate-side record, newest first, none skipped, read margin at least 2 and latency at most 345 ns, the holding register loaded only at the edge after a request toggle, over five clock phases and D = 1 and 15, gate reset alone, solve reset alone, both, and drift of 360 ppm each way
``tb_sequencer``     step count, offsets, swap commit index before and after the cutoff, restarts that drop the planned steps, restart with a swap pending, and E against a reference, with saturation, halts and a solve reset. At every tick the step equals the plan of the edge before, a halt raised in each of phases 1 to 17 lets the planned step run, and the step index reads 0 after a restart
``tb_supervisor``    each fault's time to trip (bit 17 included), safe request, halt and link disable, latch, clear and restart order, at sup_clk -15%, nominal and +15%
===================  ====================================================================================================================================================================================================================================================

Thirteen planted faults in tests/cases/gate_mutants.txt must each make one of
these testbenches fail, and the timing checker must reject the results in
tests/cases/gate_ooc.
