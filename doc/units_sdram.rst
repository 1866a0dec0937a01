SDRAM controller, SECDED and arbiter
====================================

The capture record lives in five 256 Mb x8 SDR SDRAMs that share one clock,
one command bus and one data mask and together form a 40-bit data bus: 32
data bits and the 8 check bits of a (40,32) SECDED code. The controller runs
on mem_clk at 100 MHz. It serves three masters through an arbiter (the
capture writer, the readout reader and single-word host access) and gives
refresh precedence over all of them. The host reaches its mode, counters and
single-word access through the register bus on solve_clk.

The devices run with a burst length of 1, so every word is its own READ or
WRITE command. A grant of n words therefore issues n column commands on n
cycles, and the ACTIVE and PRECHARGE that open the bank of the next grant are
placed between them, each taking one cycle out of the current burst. This
keeps the command bus free of burst-terminate timing, lets a master pause its
write data at any word, and hides the row change of a stream at the cost of
one or two cycles per grant. The CAS latency is 2, which a -7E class part
allows down to a 7.5 ns clock. Against CAS latency 3 it saves one cycle per
read grant and per refresh burst, and it shortens the read-to-write
turnaround to 4 cycles.

Units
-----

=====================  =============  ==============================================================
Module                 Clock          Function
=====================  =============  ==============================================================
``sdram_subsystem``    all            Top level of the unit: ``sdram_core`` and the pins
``sdram_core``         all            Controller and registers, everything but the I/O cells
``sdram_controller``   mem_clk        Arbiter, bank state, command scheduler, refresh, SECDED
``sdram_secded``       mem_clk        Decoder of one 40-bit word, combinational
``sdram_registers``    both           Register slave, counters, crossings, host single-word port
``sdram_pins``         mem_clk        ODDRX1F on every output, tristate enables, IDDRX1F on DQ
``sdram_pkg``          none           Timing in cycles, mode word and SECDED check columns
=====================  =============  ==============================================================

The crossings use ``cdc_mailbox`` and ``cdc_sync`` from ``rtl/timing/``. The
unit file list is ``rtl/timing/cdc_sync.sv``, ``rtl/timing/cdc_mailbox.sv``
and every file in ``rtl/sdram/``, with ``sdram_pkg.sv`` first.

Ports of sdram_subsystem
------------------------

==============================  =====  ==========  ===========================================================
Port                            Dir    Clock       Description
==============================  =====  ==========  ===========================================================
``mem_clk``                     in                 100 MHz
``mem_rst``                     in     mem_clk     Reset of the mem_clk domain
``solve_clk``                   in                 90 MHz
``solve_rst``                   in     solve_clk   Reset of the solve_clk domain
``reg_req``                     in     solve_clk   Register bus request, one cycle
``reg_we``                      in     solve_clk   Write when 1
``reg_addr[19:0]``              in     solve_clk   Word address
``reg_wdata[31:0]``             in     solve_clk   Write data
``reg_ack``                     out    solve_clk   One cycle after ``reg_req``, only for 0x00040 to 0x0005F
``reg_rdata[31:0]``             out    solve_clk   Read data with ``reg_ack``, 0 otherwise
``capture_cmd_valid``           in     mem_clk     Port 0 command handshake
``capture_cmd_ready``           out    mem_clk
``capture_cmd_write``           in     mem_clk     1 write, 0 read
``capture_cmd_addr[24:0]``      in     mem_clk     First word address
``capture_cmd_words[10:0]``     in     mem_clk     1 to 1,024 words, never crossing a 1,024-word row
``capture_wr_valid``            in     mem_clk     Write data handshake, exactly ``cmd_words`` words
``capture_wr_ready``            out    mem_clk
``capture_wr_data[31:0]``       in     mem_clk
``capture_rd_valid``            out    mem_clk     Read data in order, no backpressure
``capture_rd_data[31:0]``       out    mem_clk
``capture_rd_corrected``        out    mem_clk     With ``rd_valid``: a single error was corrected
``capture_rd_uncorrectable``    out    mem_clk     With ``rd_valid``: a double error, the data is not valid
``readout_*``                   same   mem_clk     Port 1, the same twelve signals as port 0
``sdram_clk``                   out    mem_clk     mem_clk inverted by its ODDRX1F
``sdram_cke``                   out    mem_clk     Low in reset, high from the first cycle after it
``sdram_cs_n``                  out    mem_clk     Chip select, high in reset
``sdram_ras_n``                 out    mem_clk     Command
``sdram_cas_n``                 out    mem_clk     Command
``sdram_we_n``                  out    mem_clk     Command
``sdram_dqm``                   out    mem_clk     High until the mode register is set, then low
``sdram_ba[1:0]``               out    mem_clk     Bank address
``sdram_a[12:0]``               out    mem_clk     Row and column address
``sdram_dq[39:0]``              inout  mem_clk     Data bits 0 to 31, check bits 32 to 39
==============================  =====  ==========  ===========================================================

Host single-word access is port 2 of the arbiter and is driven from the
registers, so it has no ports of its own. ``cmd_ready`` and ``wr_ready``
depend on ``cmd_valid`` and ``wr_valid`` in the same cycle, so a master must
not derive its valid from its ready. A master must also have room for the
whole of a read burst, because read data cannot be held back. The pins are
those of the top level today, and in reset they keep the tie-offs the top
level uses now: CKE low, the devices deselected, DQM high and ``sdram_dq`` not
driven.

Address map
-----------

The 25-bit word address is split so that consecutive rows of 1,024 words fall
in consecutive banks. A stream that moves row by row, as capture and readout
do, always finds its next row in another bank and can open it during the
current burst.

==============  ======  =======================
Address bits    Width   SDRAM
==============  ======  =======================
9 to 0          10      column, ``sdram_a[9:0]``
11 to 10        2       bank, ``sdram_ba``
24 to 12        13      row, ``sdram_a[12:0]``
==============  ======  =======================

Timing
------

Every device figure is an assumption, typical of a -7E class 256 Mb SDR
SDRAM, and not taken from the chosen part. The same figures are in the
behavioural model, which checks every command against them.

=============================  ================  ======================================
Figure                         Assumed value     Controller at 100 MHz
=============================  ================  ======================================
CAS latency                    2                 2 cycles, tCK of at least 7.5 ns
tRCD                           15 ns             2 cycles
tRP                            15 ns             2 cycles
tRAS                           37 ns to 120 µs   4 cycles, refresh closes every bank
tRC                            60 ns             6 cycles
tRRD                           14 ns             2 cycles
tWR                            14 ns             2 cycles after the last WRITE
tRFC                           66 ns             7 cycles
tMRD                           2 clocks          2 cycles
tAC, tOH, tLZ, tHZ at CL 2     5.4, 3.0, 1.0     Read timing
                               and 5.4 ns
Power-up wait                  100 µs            10,000 cycles with CKE high
Refresh                        8,192 in 64 ms    8 every 6,250 cycles (62.5 µs)
=============================  ================  ======================================

After a mem_clk reset the controller waits 10,000 cycles with CKE high and
NOP on the bus, issues PRECHARGE ALL, eight AUTO REFRESH commands 7 cycles
apart and LOAD MODE REGISTER with 0x020 (burst length 1, sequential, CAS
latency 2, burst writes). Register 0x00049 bit 0 reads 1 from then on, about
101 µs after the reset.

A refresh period of 6,250 cycles starts at the end of initialization. When it
ends, no new grant is decided, the grants already decided finish, and every
bank is closed with PRECHARGE ALL once its tWR and tRAS have passed. Eight
AUTO REFRESH follow tRFC apart, and the next grant opens its row tRFC after
the last one. A burst costs about 60 cycles (1.0% of the bus). A grant can
delay it by at most two rows, about 21 µs, which the 64 ms rule allows.

A WRITE is issued at least 4 cycles after a READ (CAS latency + 2), because
the devices drive the last read word until tHZ after the clock edge that
follows it. A READ may follow a WRITE in the next cycle.

Every command passes through two registers: one in the controller and one in
the ODDRX1F of its pin. A READ issued in cycle t reaches the pins at the end
of cycle t + 1, and its word is taken by the IDDRX1F at the third mem_clk
edge after that. The IDDRX1F output register, a mem_clk register, the
syndrome register and the decoder register follow, so the word is on the
master port with ``rd_valid`` in cycle t + 9.

Read timing
-----------

``sdram_clk`` rises 5.0 ns after the mem_clk edge that launches a command
from the I/O cells, and the devices return the word of a READ from tAC after
the next clock edge until tOH after the one after it. The sampling edge must
fall inside that window at the IDDRX1F, with the IDDRX1F setup and hold and
the PLL jitter inside it too. Figures marked A are assumptions.

=====================================================  =============  =============
Term, from the launching mem_clk edge                  Start, ns      End, ns
=====================================================  =============  =============
Inversion of ``sdram_clk`` in its ODDRX1F              5.0            5.0
FPGA clock-to-pad, ODDRX1F, LVCMOS33 8 mA fast         4.0 A          4.0 A
Board flight of the clock to the devices               0.5 A          0.5 A
Clock edges to the output edge and the one after it    10.0           20.0
tAC at the start, tOH at the end                       5.4 A          3.0 A
Board flight of the data back to the FPGA              0.5 A          0.5 A
Input buffer to the IDDRX1F                            1.0 A          1.0 A
Data valid at the IDDRX1F                              26.4           34.0
=====================================================  =============  =============

The window is 7.6 ns wide and centred 30.2 ns after the launching edge. The
third mem_clk edge after the launch comes at 30.0 ns, 0.2 ns before the
centre, so the IDDRX1F samples on mem_clk itself. With the IDDRX1F setup of
0.2 ns (A), its hold of 0.5 ns (A) and 0.2 ns (A) of PLL jitter on each side
this leaves 30.0 - 26.4 - 0.4 = 3.2 ns of setup margin and 34.0 - 30.0 - 0.7
= 3.3 ns of hold margin. The round trip of clock and data may therefore be
3.2 ns shorter or 3.3 ns longer than assumed.

The read capture cannot run on mem_rd_clk (PLL B CLKOS3). The IDDRX1F and the
ODDRX1F of a DQ pin sit in one I/O logic cell, which has one clock, and
nextpnr refuses the two on different clocks ("IOLOGIC ... has conflicting
clocks"). Moving the write data out of the I/O cells would add an unknown
routing delay to the write budget, and no mem_rd_clk phase is needed because
mem_clk already samples near the centre. mem_rd_clk is therefore not used by
the SDRAM controller. If a board measurement moves the window by more than
the margins, an input delay on the DQ inputs can move the data later, which
would be a change to ``sdram_pins``.

The write and command budget is the one on the page Ports and registers,
section External timing budgets, with the devices sampling 5.0 ns after
launch. Because nextpnr does not analyse I/O timing, these budgets are the
only check of the pins. Note that the 40 output enables of DQ are fabric
flip-flops, one per pin, which the pin trial placed outside the I/O cells. The
first WRITE after a pause therefore reaches the pins after the routing of its
enable, which the write budget does not contain. Consecutive WRITEs keep the
enable high.

Arbiter
-------

The arbiter keeps two grants: the current one, which issues its column
commands, and the following one. It decides the following grant as soon as
the current grant has issued its first column command, so the bank of the
following grant can be opened during the current burst. A grant is a whole
command of its master (1 to 1,024 words, within one row) and is never split.
The mode bit is read only at a decision, so a mode change during a grant
applies to the next decision.

=================  ======================================================================
Mode (0x00040)     Order at each decision
=================  ======================================================================
0, fixed           capture, readout, host
1, round robin     the port after the last one granted, then the others in turn
=================  ======================================================================

Refresh comes before every port. Once a refresh period has ended, no grant is
decided until the burst has run. Host single-word access is not eligible while
capture and readout both have work (a command offered or a grant held), so it
waits until one of the two stops.

The scheduler issues one command per cycle. ACTIVE or PRECHARGE comes
first, for the bank of the current grant when that bank is not open on the
grant's row, otherwise for the bank of the following grant, once the waits of
that bank have passed. In every other cycle the current grant issues its next
column command. A following grant in the bank of the current grant waits
until the current grant ends. Banks stay open after a grant, so a grant that
continues in an open row needs no ACTIVE.

The decision uses registered forms of every wait and of the row hits of both
grants, which keeps it a few logic levels deep at 133 MHz. The bank to open
or close is chosen one cycle before its command, and no two ACTIVE or
PRECHARGE commands come in consecutive cycles. A bank that took ACTIVE or
PRECHARGE in the previous cycle has stale hits, so it gets no command in the
next cycle. The following grant is not prepared in the cycle after it was
decided, and it becomes current in the cycle after the current grant has
issued its last word, which leaves one idle cycle between two grants. One
consequence is that the short waits are held twice: a column command never
comes sooner than two cycles after its ACTIVE, nor an ACTIVE sooner than two
cycles after a PRECHARGE, even with tRCD or tRP set one cycle short. The
planted tRCD fault therefore also replaces the registered hit with the live
one.

A cycle counts as occupied when initialization or a refresh burst is running,
a grant is current or decided, a READ word is still to come on the bus (CAS
latency), or a tRFC or tMRD wait runs. Waits on tRP, tRCD, tWR and the
turnaround all fall inside a grant and count with it. The window counter
counts every cycle, so the occupancy is the ratio of the two.

SECDED
------

The code is the (40,32) error detection and correction of the SDRAM data
described in "An FPGA-based implementation of high-speed on-board routing"
(in Chinese), section 3.3, Reliability design: 32 data bits and 8 check bits
on a 40-bit SDRAM, one error corrected and two detected per word. That
section fixes the size and the power of the code but not its matrix. The
matrix here is a Hsiao code: the column of every data bit has three ones,
every check bit has its own unit column, and every row has twelve ones. Check
bit r is the XOR of the data bits whose column has bit r set. The columns of
data bits 0 to 31 are, in hexadecimal:

=============  ===========================================
Data bits      Columns
=============  ===========================================
0 to 7         07, 0b, 13, 83, 0d, 15, 25, 45
8 to 15        89, 51, a1, c1, 0e, 16, 26, 2a
16 to 23       4a, 32, a2, c2, 1c, 34, 64, c4
24 to 31       38, 58, 98, 68, c8, b0, d0, e0
=============  ===========================================

On a read the syndrome is the stored check byte XOR the check byte of the
stored data. A syndrome of 0 is a clean word. A syndrome equal to a data
column flips that bit, and a syndrome of weight one is an error in a check
bit, and both are corrected. Every other syndrome (even weight, or an odd
weight that matches no column) is uncorrectable. An uncorrectable word is
passed on with ``rd_uncorrectable`` and its data must not be used.

Registers
---------

The registers sit at word addresses 0x00040 to 0x0005F. Every request is
acknowledged one solve_clk cycle after ``reg_req``. The counters, the last
error addresses and the host results live on mem_clk, and a read returns a
copy that the mem_clk side sends continuously through a mailbox, so it is at
most 1 µs old (about 10 cycles of each clock in practice). Wait 1 µs after a
clear or a host access before you read its effect.

=========  ====  ==========================================================================
Address    Acc.  Contents
=========  ====  ==========================================================================
0x00040    RW    arbiter mode, bit 0: 0 fixed, 1 round robin. Reset 0
0x00041    WO    clear, self-clearing: bit 0 error counts and last error addresses, bit 1
                 occupied cycles, window and refresh bursts
0x00042    RO    corrected words since the last clear, saturating
0x00043    RO    uncorrectable words since the last clear, saturating
0x00044    RO    last corrected word: bit 31 valid, bits 24..0 word address
0x00045    RO    last uncorrectable word: bit 31 valid, bits 24..0 word address
0x00046    RO    occupied mem_clk cycles since the last clear
0x00047    RO    mem_clk cycles since the last clear. Both stop when this one reaches
                 2^32 - 1
0x00048    RO    refresh bursts since the last clear
0x00049    RO    status, bit 0 initialization done
0x0004A    RW    host access word address, bits 24..0
0x0004B    RW    host access write data
0x0004C    WO    host access start, self-clearing: bit 0 start, bit 1 write (1) or read (0)
0x0004D    RO    host access result: bit 0 done, bit 1 corrected, bit 2 uncorrectable
0x0004E    RO    host access read data
=========  ====  ==========================================================================

Every word that any port reads counts, including host reads. For a host
access, write the address (and the data), then the start, and poll 0x0004D
until bit 0 is 1. Bit 0 reads 0 from the start until the result of that
access has reached the solve_clk copy. Two starts can wait behind a running
access, one in the request mailbox and one in the register, and they run in
the order written. A start written while two wait is ignored.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  =====================================================
Requests                                       Outcome
=============================================  =====================================================
Counter clear against an increment in the      The clear wins and the increment counts after it, so
same cycle                                     the counter reads 1. The same holds for the window and
                                               occupied counters, and a last error address written
                                               in the clear cycle is kept
Arbiter mode change during a grant             The grant completes, the new mode applies at the next
                                               decision
Host single-word access while capture and      Waits until one of the two has no work
readout both have work
Refresh period end during a grant              The current and the decided grant complete, then the
                                               burst runs
Capture write and readout read of one word     Served in grant order. A read granted after the write
                                               returns the new word
=============================================  =====================================================

Verification
------------

The unit testbench (``tb/sdram/``) runs ``sdram_subsystem`` under Verilator
with the behavioural SDRAM model on a 1 ps time base. mem_clk and solve_clk
are separate clocks, and the model drives DQ with the read window of the
table above, so a capture outside the window reads a fill pattern. The board
delay of the model can be moved against its assumed value to show the
margins. The scenarios write and read whole and
partial rows on both ports and at once, check single-word host access and its
hold-off, the grant order in both modes, single and double errors in data and
check bits in both modes with the counters and last addresses, the clear
against an increment in the same cycle, the occupancy counters against the
cycles the testbench counts, and the refresh rule over a run of a length you
choose.

``make sdram-test`` is the CI stage. It lints the RTL and refuses a bad
file, runs the model on 18 hand-made command sequences (every timing check
must fire on its own bad sequence), runs the unit scenarios with a 2 ms
refresh run, reads with the board delay at its assumed value and 3.5 ns
longer or shorter and must misread at 4.0 ns longer and 4.5 ns shorter, runs the out-of-context checker on committed reports (one good,
four that it must refuse), and builds the controller with tRCD one cycle
short, which the model must report. It takes about half a minute.

``make sdram-bad-designs`` builds each planted fault of
``tests/cases/sdram/bad_designs.txt`` and runs the unit scenarios on it. Every
one must fail with its named message: tRCD short with the live row hit, tRP
short (seen between PRECHARGE ALL and AUTO REFRESH), tRFC short, refresh every
125 µs, a read-to-write turnaround of CL + 1, read data
taken a cycle early, a check-bit error not corrected, a clear that drops the
increment of its cycle, host access not held, and round robin that stays
fixed. tRRD, tWR and tRAS have no planted fault, because the scheduler holds
each of them by its structure even with the constant one cycle short (the
model test shows that the model catches each of them).

===========================  ===========================================================================
Command                      What it does
===========================  ===========================================================================
``make sdram-test``          The CI stage above
``make sdram-fullrate``      Capture at 1.28 Gb/s and readout at 900 Mb/s under both modes, 10 ms each,
                             and a sweep of the board delay from -5 to 5 ns off its value
``make sdram-bad-designs``   Every planted fault of ``tests/cases/sdram/bad_designs.txt``
``make sdram-refresh-long``  The unit scenarios with a 70 ms refresh run, longer than the 64 ms rule
``make ooc-sdram``           Synthesis of the subsystem and place and route of the core on two seeds
``make sdram-pin-trial``     The subsystem placed on its real pins, and a copy with the IDDRX1F on a
                             second clock that nextpnr must refuse
===========================  ===========================================================================

In the full-rate run the capture writer gets 16 words every 40 cycles into a
2,048-word buffer and asks for a row once 1,024 words are buffered. The
readout reader earns 0.28125 words a cycle and asks for a row when it has
earned 1,024. The run reports the occupancy from the registers against 70%,
the words the buffer lost, its peak, the rates of both streams and the data
read back. The run records in ``runs/`` give the figures.

Behavioural SDRAM model
~~~~~~~~~~~~~~~~~~~~~~~

``tb/sdram/sdram_model.hpp`` and ``sdram_model.cpp`` hold the class
``sdram::Model`` for any Verilator testbench. It holds the 2^25 words of 40
bits in rows of 1,024 that are allocated when first written, decodes one
command at each rising edge of ``sdram_clk`` and checks every figure of
``sdram::Timing`` (the table above, plus the board delays of the read
timing budget). Violations are collected as text with the time of the edge.

==========================================  ==========================================================
Call                                        Use
==========================================  ==========================================================
``Model(timing)``                           Constructor. Every figure can be changed in ``sdram::Timing``
``clock_edge(time_ps, pins)``               Call at every rising edge of ``sdram_clk`` (the falling
                                            edge of mem_clk) with the pins of that edge in
                                            ``sdram::Pins``, ``fpga_drives`` from the FPGA's DQ enable
``dq_output(time_ps, value)``               Returns whether the devices drive DQ at the FPGA input at
                                            that time, and the 40-bit value they drive
``next_change(time_ps)``                    The next time at which ``dq_output`` changes
``peek``, ``poke``, ``written``             Stored words by bank, row and column
``flip_bits(bank, row, column, mask)``      Single or double bit upsets in any of the 40 bits
``errors()``, ``error_count()``             Violations, the first 64 kept as text with their time
``counts()``, ``initialized()``             Commands seen, and whether the mode register is set
==========================================  ==========================================================

Times are in picoseconds of simulated time, and words are 40 bits with the
check byte in bits 39 to 32. The testbench maps a word address to bank, row
and column with the address map above.

The model adds the assumed clock and data delays (4.5 ns and 1.5 ns), so the
word of a READ sampled at edge time T is valid at the FPGA from T + 21.4 ns to
T + 29.0 ns. The IDDRX1F samples at the mem_clk edge T + 25 ns, inside that
window, so a testbench that steps only on clock edges reads correctly
provided it calls ``dq_output`` at each step.
