Scope capture and trigger
=========================

The scope records 32 probes of 16 bits every 400 ns into the SDRAM. Probe
selection, the trigger and the registers run on solve_clk. The sample words
cross into mem_clk through a dual-clock FIFO, and the capture writer stores
them as whole rows through arbiter port 0, in a ring over the whole memory.
The record table on mem_clk answers the readout engine's range checks. The
RTL is in ``rtl/scope/``, and each domain uses the synchronous, active-high
reset of its own clock.

Units
-----

=====================  =========  ==========================================================
Module                 Clock      Function
=====================  =========  ==========================================================
``scope``              both       The units below, the reset crossings and three mailboxes
``scope_select``       solve_clk  Source RAMs, snapshots and the probe pass
``scope_control``      solve_clk  Registers, probe table, trigger, record control and the FIFO writes
``scope_fifo``         both       2,048 x 36 dual-clock FIFO in four DP16KD
``capture_writer``     mem_clk    Row commands on arbiter port 0, record table, range check
=====================  =========  ==========================================================

``scope`` also uses ``cdc_sync`` and ``cdc_mailbox`` from ``rtl/timing``. The
parameter ``ADDR_BITS`` (default 25) sets the memory to 2^ADDR_BITS words.
The unit testbench uses 14 to make the ring wrap quickly.

Ports of scope
--------------

============================  ====  ==========  ================================================
Port                          Dir   Clock       Description
============================  ====  ==========  ================================================
``solve_clk``                 in                90 MHz
``solve_rst``                 in    solve_clk   Reset of the solve_clk domain
``substep_phase[4:0]``        in    solve_clk   Phase 0 to 17 from ``substep_timer``
``step_valid``                in    solve_clk   A step runs in this sub-step (sequencer)
``step_index[31:0]``          in    solve_clk   Its index n (sequencer)
``step_restart``              in    solve_clk   It is the first step after a restart
``slow_offset[5:0]``          in    solve_clk   n mod 50
``export_valid[3:0]``         in    solve_clk   Engine state stream, one bit per engine
``export_beat[4][1:0]``       in    solve_clk   Beat b carries rows 4b to 4b+3
``export_word[4][4][31:0]``   in    solve_clk   ``[e][j]`` is X_(4b+j) of engine e
``export_duty[4][7][5:0]``    in    solve_clk   ``[e][l]`` is NU of leg l in the step, with beat 0
``node_valid``                in    solve_clk   Node stream word on ``node_value``
``node_index[5:0]``           in    solve_clk   Node r, 0 to 63 in order
``node_value[31:0]``          in    solve_clk   V_r(m)
``node_step[31:0]``           in    solve_clk   m, with every word (bits 15 to 0 are used)
``ext_value[16][31:0]``       in    solve_clk   E_p(n) of the extrapolator
``gate_record[52][13:0]``     in    solve_clk   Gate record of the sub-step (gate capture unit)
``fault_status[17:0]``        in    solve_clk   Latched faults, as in register 0x00004
``bus_req``                   in    solve_clk   Register bus request, one cycle
``bus_we``                    in    solve_clk   Write when 1
``bus_addr[19:0]``            in    solve_clk   Word address
``bus_wdata[31:0]``           in    solve_clk   Write data
``bus_ack``                   out   solve_clk   For addresses of this unit, see below
``bus_rdata[31:0]``           out   solve_clk   Read data with ``bus_ack``, 0 otherwise
``mem_clk``                   in                100 MHz
``mem_rst``                   in    mem_clk     Reset of the mem_clk domain
``cmd_valid``                 out   mem_clk     Arbiter port 0 command
``cmd_ready``                 in    mem_clk     Command taken
``cmd_write``                 out   mem_clk     Always 1
``cmd_addr[24:0]``            out   mem_clk     First word address
``cmd_words[10:0]``           out   mem_clk     1 to 1,024 words, never across a row
``wr_valid``                  out   mem_clk     Write data word
``wr_ready``                  in    mem_clk     Word taken
``wr_data[31:0]``             out   mem_clk     Word, probe 2w in bits 15 to 0, probe 2w+1 in 31 to 16
``check_valid``               in    mem_clk     Range check request, one cycle
``check_record[15:0]``        in    mem_clk     Record number
``check_offset[24:0]``        in    mem_clk     First word, counted from offset 0 of the record
``check_words[10:0]``         in    mem_clk     Words in the range
``check_done``                out   mem_clk     Answer, three cycles after ``check_valid``
``check_ok``                  out   mem_clk     The range is readable
``check_address[24:0]``       out   mem_clk     SDRAM word address of ``check_offset``
============================  ====  ==========  ================================================

The unit claims the addresses 0x00020 to 0x0003F and 0x00300 to 0x0033F,
acknowledges every request in them and ignores every other address, so its
``bus_ack`` and ``bus_rdata`` can be ORed with those of the other slaves.
``bus_rdata`` is 0 outside the cycle of a read's ``bus_ack``. The ack comes
this many cycles after the request:

===========================================  ======
Request                                      Cycles
===========================================  ======
Write                                        1
Read                                         2
Write of 0x00023 or 0x00024                  3
Probe write in the cycle the pass reads it   2
===========================================  ======

A read takes two cycles because the addressed register is first copied into
a register of its own. A depth or length write waits for the clamped lengths
that the next arm takes, which are worked out in three registers.
Port 0 never reads, so ``rd_valid``, ``rd_data``, ``rd_corrected`` and
``rd_uncorrectable`` of port 0 stay unconnected. Both resets must be wired,
because each side resets its part of the FIFO and the record table when the
other domain is reset.

Sample sets
-----------

A sample set holds the 32 probes of one sub-step. A sub-step forms a set
when the sub-step before it formed none and either no step runs in it or its
step index n is even. While the plant steps, every even step therefore forms
a set, 400 ns apart. While it does not step, sets still form every 400 ns,
so the record keeps its time base through a halt. The values of the set of
step n are those of the bit-exact model for step n:

=========================  =====================================================================
Source                     Value in the set of step n
=========================  =====================================================================
Engine e, state i          X_i after step n, the state the model reports for step n (the
                           engine's stream of step n)
External channel p         E_p(n), the value step n uses
Leg duty                   NU of the leg in step n, 0 to 60, as the engine exports it with
                           its stream of step n
Slow-network node r        V_r(m) from offset 24 of slow step m on, and V_r(m - 1) before it,
                           where m is the slow step of n counted from the restart. After a
                           restart the nodes show V_r(0) until offset 24 of slow step 1.
Gate pin g                 Level at sample 0 of gate record n
=========================  =====================================================================

In a sub-step without a step, the engine states and leg duties are those of
the last set that had a step, and the external channels and the gate record
are those of the sub-step. An engine held in a plant fault shows its held
states and zero duties from the set of its fault step on. The node values
come from two images, one for each parity of m, each tagged with the m of its
last complete stream. A
probe on a node whose wanted image is not complete reads 0 and sets status
bit 7. The slow solver must therefore stream V(m) before offset 24 of slow
step m, and V(0) before step 0 after a restart, as the engines do with X0.

Each probe has an 8-bit source select and a 5-bit shift s. The source
coding is the one of the scaler:

==========  =====================================  ===========================
Select      Source                                 32-bit value
==========  =====================================  ===========================
0 to 63     engine select >> 4, state select & 15  X_i
64 to 79    external channel select - 64           E_p
80 to 107   engine (select - 80) / 7,              duty count in bits 21 to 16
            leg (select - 80) mod 7
128 to 191  node select - 128                      V_r
192 to 243  gate pin select - 192                  0 or 0x0001_0000
others                                             0
==========  =====================================  ===========================

The probe word is bits 31 - s down to 16 - s of the value, that is
``sat_16(value >>> (16 - s))``. Shifts above 16 act as 16.

Timing of a set
~~~~~~~~~~~~~~~

The engine stream of step n must arrive in the sub-step after the one in
which ``step_index`` shows n, with beat 0 in phases 1 to 17 and the last beat
by phase 2 of the sub-step after that, and ``export_duty`` must hold the
step's leg duties in the cycle of beat 0. The testbench runs beat 0 at phases
1, 9, 14 and 17. The unit takes the stream only for steps that form a set.
Each engine has a block RAM of its own with two halves, and every set with a
step writes the half that the set with a step before it did not, so a set
without a step reads the states of the last set with one. The four RAMs turn
their halves together, so every engine must stream in every step that runs,
and a faulted engine does so with its held states. Word lane j of the
stream waits 4j cycles in a line of registers, so the RAM takes one word per
cycle, in the 16 cycles after beat 0, and the four engines can stream in the
same cycles. The duties are held in registers until they are written.

At phase 17 of the set's sub-step, the unit takes the external channels, the
gate levels, the fault condition and the wanted node image. A fifth block
RAM, with a half per set parity, receives the 16 external channels in
phases 1 to 16 of the next sub-step and the 28 leg duties of the last set
with a step (two legs a word) in phases 1 to 14 of the sub-step after that. The
gate levels, the trigger flags and the node image are copied once more at
phase 17 two sub-steps later, in the same cycle as the next snapshot, which
does not yet overwrite them. The pass then reads one probe per cycle from
phase 3 of the third sub-step after the set's own, 32 cycles in all, and
ends at phase 16 of the sub-step after it. The 16 words go into the FIFO
every second cycle from phase 10 of that third sub-step, and the last one,
which carries the set's flags, in phase 4 two sub-steps later.

The trigger pin's record is taken at phase 15 and used at phase 17, so the
gate record must hold from phase 15 to the end of its sub-step. The gate
capture unit holds it from phase 0.

A pass never reads a RAM half while it is written. The next set (for the
engine RAMs, the next set with a step) writes the other half, and the one
after it writes this half only from phase 1 of the sub-step after the pass
has ended.

Trigger
-------

The trigger looks at every set, armed or not, so that an edge can be found
on the first armed set. A set belongs to the record, and counts for the
trigger, only if the record was armed when the set's first word was formed,
eight cycles after its pass started. The first such set that meets the
condition is the trigger set, and its post-trigger part begins with it.

=========  =============  ===============================================================
Source     Condition c    Edges
=========  =============  ===============================================================
probe      probe >= the   between the set and the set before it
           threshold,
           both signed
gate pin   level at       any edge of that direction in the gate records since the set
           sample 0       before, the record boundary included; an overflowed record
                          counts as both directions
fault      any bit of     between the set and the set before it
           0x00004 AND
           the mask
host       none           none
=========  =============  ===============================================================

The condition code selects high (c), low (not c), rising, falling or
either edge. A host trigger command, which works with every source, marks
the first set whose last word is formed after the command.

Records
-------

A record is armed, triggered and held in turn, and the host releases it:

==========  ==================================================================
State       Meaning
==========  ==================================================================
idle        arming is accepted
armed       sets go into the ring, and the trigger is watched
triggered   the post-trigger sets go into the ring, readout is allowed
held        every set is written, the writer has stopped, readout is allowed
==========  ==================================================================

Every accepted arm gives the record a new number, counted from the device's
configuration and never from a reset. Arming is refused while a record is
armed, triggered or held, and also in the few cycles after a release until
the release is on its way to the writer. A refused arm sets status bit 4.
Release works in every state, so it also stops an armed or triggered record.
The depth P and length L are taken at arming. A depth at or above the length
acts as L - 1, and a length of 0 as 1.

The record starts with the first set written after arming. Its offset 0 is
the oldest pre-trigger set kept, which is the trigger set less P sets, or the
first set of the record when fewer than P sets came before the trigger. The
trigger position (0x00028) is the number of pre-trigger sets kept, and the
record holds that many sets plus L - P. Offset k of the record is at SDRAM
word (start + k) mod 2^25, where start is register 0x00029, so a record can
pass the top of memory (status bit 6). A record of the whole memory is
2^25 words, 2,097,152 sets or 838.9 ms.

A mem_clk reset returns the record table to idle and the record is lost
(status bit 8). A solve_clk reset does the same on the writer's side, and all
registers return to their reset values, except the probe table, which is not
reset. The status then reads 0, because bit 8 marks only a record lost to a
mem_clk reset. Write every probe before you arm after a reset. At the start of a
mem_clk reset the solve side also releases the record to the writer, and an
arm waits for that release as after any other.

Capture writer
--------------

Each set carries 64 tag bits in the spare bits of its FIFO words: the record
number, P and L - P - 1 in words 0 to 14, and the start and trigger flags in
word 15. The writer follows the record from these tags, so the start and the
trigger position are exact in the ring. It issues a command when the FIFO
holds the words up to the end of the current row, and when the solve side
has sent the FIFO position of the record's last word, it also issues the last
partial row. The record is held when that word is written.

The end position is used from the second cycle after it arrives, when the
count of words to the end has followed it. While the writer follows a record
(armed or triggered), only that record's end counts. Before it reaches a
start set any end counts, because a record shorter than the rest of the row
can only be written up to its end. The end of a released record is refused,
and so is any end that arrives in the same cycle as a release, because such
an end always belongs to a released record.

The end and the release cross into mem_clk through handshake mailboxes. A
mailbox keeps its request and acknowledge toggles through a reset of either
side, so every word it takes is delivered exactly once, after the reset when
one comes between. An end that is on its way when mem_clk is reset therefore
reaches the new writer, and the release sent at the start of the reset makes
the writer refuse it.

A set that finds fewer than 16 free words in the FIFO when its first word is
formed is dropped and counted (0x0002C). Status bit 5 then stays set for the record,
and the later sets of the record follow without a gap in the ring, so its
time base is wrong from the first dropped set on. A start or trigger flag of
a dropped set moves to the next set written.

The FIFO holds 2,048 words, 128 sets or 51.2 µs of capture. The writer needs
1,024 words before its command. The other 1,024 words (25.6 µs) cover the
wait for port 0: a readout row takes about 10.4 µs, a refresh burst about
0.6 µs and a host word less than 0.1 µs, so the FIFO keeps more than twice
the longest wait of one round-robin turn.

Range check
-----------

A check of record R, offset o and w words is answered with ``check_ok`` high
when R is the current record, the record is triggered or held, w is at least
1, the range ends within the words written so far and within the record, and
no word of it has been overwritten by the ring. The answer and
``check_address`` come with ``check_done`` three cycles after ``check_valid``.
Words count as written when their whole burst has been taken by port 0, and
as overwritten from the moment port 0 takes the command that writes their
address again. The written count follows the writes two cycles late, and a
check in the first three cycles after the trigger set is written is
refused, because the record's start is then still being worked out.

A record is never overwritten while it is current, because arming is
accepted only from idle and a record is at most one memory long. A range
checked as readable therefore stays readable until the record is released,
and you can check it when the read command is issued, as the protocol page
requires, or again after its data has come back. Overwritten ranges appear
only in a build with a smaller memory than the record length allows, which
the unit testbench uses to test the check. A release reaches the record
table within about 0.2 µs.

Registers
---------

=================  ====  ===========================================================
Address            Acc.  Contents
=================  ====  ===========================================================
0x00020            WO    command: bit 0 arm, bit 1 trigger, bit 2 release, bit 3
                         clear of status bits 4, 7 and 8
0x00021            RO    status: bits 1 to 0 state (0 idle, 1 armed, 2 triggered,
                         3 held), bit 4 arming refused, bit 5 sets dropped in this
                         record, bit 6 the record passes the top of memory, bit 7
                         node stream late, bit 8 record lost to a reset
0x00022            RO    record number, bits 15 to 0 (0 before the first arm)
0x00023            RW    pre-trigger depth P in sets, bits 20 to 0, reset 0
0x00024            RW    record length L in sets, bits 21 to 0, 1 to 2,097,152,
                         reset 2,097,152 (larger values read back as 2,097,152)
0x00025            RW    trigger select: bits 1 to 0 source (0 probe, 1 gate pin,
                         2 fault, 3 host command only), bits 6 to 4 condition (0
                         high, 1 low, 2 rising, 3 falling, 4 either, others never),
                         bits 12 to 8 probe, bits 21 to 16 gate pin, reset source 3
0x00026            RW    trigger threshold, bits 15 to 0, signed, reset 0
0x00027            RW    fault mask over the bits of 0x00004, bits 17 to 0, reset 0
0x00028            RO    trigger position, pre-trigger sets kept
0x00029            RO    record start, SDRAM word address of offset 0
0x0002A            RO    words of the record written
0x0002B            RO    step index of the trigger set
0x0002C            RO    sets dropped in this record, bits 15 to 0, saturating
0x0002D            RO    sets in the record (trigger position + L - P)
0x00300 + 2p       RW    probe p source select, bits 7 to 0 (not reset)
0x00301 + 2p       RW    probe p shift, bits 4 to 0 (not reset)
=================  ====  ===========================================================

Registers 0x00028, 0x00029, 0x0002A, 0x0002B and 0x0002D read 0 until the
record is triggered, and 0x00029, 0x0002A and 0x0002D are copies of the
writer's table that are at most about 0.2 µs old. Every other address in 0x00020 to 0x0003F reads 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  ===================================================
Requests                                       Outcome
=============================================  ===================================================
Arm while a record is armed, triggered or      Refused, status bit 4 set, the record is unchanged
held
Arm in the cycles after a release or after     Refused until the release has been sent to the
the start of a mem_clk reset                   writer (a few cycles)
Arm during a set's pass                        That set is not written, the next one starts the
                                               record
Trigger command while not armed                Ignored
Trigger condition on a dropped set             The trigger flag goes to the next set written
Release while armed or triggered               The record stops, later checks of it fail
Check of a record just released                May still pass for about 0.2 µs, while its data
                                               is unchanged
Arm, trigger and release in one write          Arm, then trigger, then release, each against the
                                               state before the write
Probe write in the cycle the pass reads that   The write is held a cycle, so the set takes the
probe                                          old value, and the ack comes a cycle later
=============================================  ===================================================

Resources and timing
--------------------

The unit uses 11 DP16KD of its 12 and no distributed RAM:

==================================  ======
Use                                 DP16KD
==================================  ======
FIFO                                4
Engine states, one per engine       4
External channels and leg duties    1
Node images                         1
Probe table                         1
==================================  ======

Its allocation is 3,500 LUT4, with each CCU2C counted twice and each
TRELLIS_DPR16X4 as 6. The run record Scope size and timing out of context
gives the figures, the clocks reached on each seed and where the logic
goes. Note that the count of the whole image also charges the scope with
the 512 LUT4 that OR the engines' export terms, because those cells are
named after the scope's input net ``export_word``.

The pass is pipelined for timing. The probe table is read at phase 0, and
its word is taken into fabric registers before the source is decoded,
because the block RAM's clock-to-output time (4.26 ns) leaves too little
of a 120 MHz cycle for the decode. The RAM reads follow at phase 3, and
their outputs are also registered in the fabric before they are ORed into
the value, which is then scaled. The control holds every word one cycle
more before its flags are decided. The reads of a set must stay in the
phases given above, so a stage added before the reads must move the start
of the pass earlier.

Three selections are made by clearing registers instead of with
multiplexers. Each gate pin's record has a register that is cleared unless
the pin is the trigger pin, and the 52 registers are ORed. The lanes of the
engine streams and the words of the channel RAM are cleared in their
registers outside their write cycle. A register read copies the addressed
register and clears the other copies. A clear uses the reset input of the
flip-flop and costs no LUT as long as it is active high, so each clear is
held in a register of that polarity. The flag that clears a gate pin's
register is built the same way: a group term (pin / 8) drives its data
input and a member term (pin mod 8) its set input.

Verification
------------

``make scope-test`` builds the Verilator testbench ``tb/scope/tb_scope.cpp``
with a memory of 2^14 words and an arbiter-port stub that takes commands
after a random delay, stalls write data in 5% of cycles and blocks the port
for 11 µs every 30 µs. The testbench keeps its own copy of every set formed
and compares every probe word of every record word for word. It runs these
tests, the capture scenarios of ``tests/cases/protocol``, a bad scenario
that must be refused, and the twelve planted faults of
``tests/cases/scope/planted_faults.txt``, each of which must fail a test.
``tb/scope/tb_mailbox.cpp`` tests ``cdc_mailbox`` alone, in the single-cycle
and the spread form, at 90 and 100 MHz in both directions, with random
valid, take and resets of 3 to 40 cycles on each side.
In simulation the RTL also stops with an error when a pass reads a RAM half
that is being written, or when the probe table is written at the probe that
the pass reads in that cycle. The tests write probes while passes run, so
the held table write is exercised in every test.

==================  ======================================================================
Test                What it checks
==================  ======================================================================
sources             Every source kind, other codes and shifts from 0 to 20
one_engine          All 32 probes on engine 2
saturation          Edge values of the shift window on every shift
beat_phases         Engine streams with beat 0 at phases 1, 9 and 17
restart_gap         Sets without a step in a restart's gap, engine states and leg duties
trigger_probe       Every condition on an even and an odd probe, the trigger set exact
trigger_gate        Every condition on gate pins 7 and 50
trigger_fault       A masked fault fires, an unmasked one does not
trigger_host        The host command, the trigger set exact
pretrigger          Full depth, fewer sets than the depth, depth above the length
arm_while_held      Refused arm, record kept and readable, new number after release
ranges              Unwritten, outside and zero-length ranges, another record, the address
overwritten         A record of 1.5 memories, overwritten ranges refused
overflow            Port 0 blocked for 120 µs, sets dropped and flagged
resets              A mem_clk reset loses the record, the next one is correct
solve_reset         The same for a solve_clk reset, the record number kept
reset_after_hold    A record held, a mem_clk reset, then a record of 120 sets written to its
                    last word, and the same after a release and a solve_clk reset
mailbox             Every accepted word delivered exactly once and in order, about 1,200
                    resets on each side per run
mailbox_spread      The same with the holding register loaded in the spread form
==================  ======================================================================

The arbiter steps of the scenarios (``mode``, ``check sdram drive
conflicts``) have no meaning without the arbiter and are logged as such. A
readout that the scenarios queue is checked when it is answered.
``make scope-fulldepth`` runs the unit over the whole memory, and the run
record Scope unit testbench and full-depth capture has its results. Not tested
here are the real arbiter and SDRAM controller and the dual-clock FIFO under
clocks that are not frequency-locked.
