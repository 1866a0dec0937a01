Host port protocol layer
========================

The host port's protocol layer sits between the UDP datagram interface of the
MAC/IP unit and the rest of the image. On solve_clk it receives requests,
applies the session, sequence window, replay, BUSY and reset rules of the
host protocol page, and runs register reads and writes of up to 256 words as
a master of the register bus. On mem_clk it sends the answers and reads
capture records from the SDRAM for bulk readout, as data frames pushed into
the transmit FIFO of the MAC/IP unit. The stored answers sit in block RAM
that is written on solve_clk and read on mem_clk, so the answer store is also
the crossing between the two clocks. The frame layout, opcodes and status
codes are those of the interface guide, section Host port.

Units
-----

======================  =========  ===========================================================
Module                  Clock      Function
======================  =========  ===========================================================
``host_port``           both       The units below, instantiated by the top level
``host_protocol``       solve_clk  Receive, session and window checks, execution, answer slots
``register_arbiter``    solve_clk  Fixed priority between the host port and the JTAG bridge
``host_watchdog``       solve_clk  Host timeout in microseconds
``host_screen``         both       Watchdog screen at the receive FIFO, placed in ``eth_core``
``host_answer_ram``     both       Data words of the four stored answers, 1,024 x 32 bits
``host_transmit``       mem_clk    Answer and data frames into the transmit FIFO
``host_readout``        mem_clk    Record checks, SDRAM reads and the readout buffer
======================  =========  ===========================================================

``host_port`` also uses ``cdc_sync`` from ``rtl/timing``.

Ports of host_port
------------------

===========================  ====  ==========  ==================================================
Port                         Dir   Clock       Description
===========================  ====  ==========  ==================================================
``solve_clk``                in                90 MHz
``solve_rst``                in    solve_clk   Reset of the solve_clk domain, synchronous
``mem_clk``                  in                100 MHz
``mem_rst``                  in    mem_clk     Reset of the mem_clk domain, synchronous
``rx_valid``                 in    solve_clk   Receive word valid
``rx_ready``                 out   solve_clk   Receive word taken, 0 during ``solve_rst``
``rx_data[31:0]``            in    solve_clk   Payload, first byte in bits 31 to 24
``rx_first``                 in    solve_clk   First word of a datagram
``rx_last``                  in    solve_clk   Last word of a datagram
``rx_bytes[1:0]``            in    solve_clk   Not used, every valid request is whole words
``rx_src_mac[47:0]``         in    solve_clk   Sender, with ``rx_first``
``rx_src_ip[31:0]``          in    solve_clk   Sender, with ``rx_first``
``rx_src_port[15:0]``        in    solve_clk   Sender, with ``rx_first``
``rx_length[15:0]``          in    solve_clk   UDP payload bytes, with ``rx_first``
``tx_valid``                 out   mem_clk     Transmit word valid
``tx_ready``                 in    mem_clk     Transmit word taken
``tx_data[31:0]``            out   mem_clk     Payload, first byte in bits 31 to 24
``tx_first``                 out   mem_clk     First word of a frame
``tx_last``                  out   mem_clk     Last word of a frame
``tx_bytes[1:0]``            out   mem_clk     Always 0 (four bytes)
``tx_dst_mac[47:0]``         out   mem_clk     Destination, valid with ``tx_first``
``tx_dst_ip[31:0]``          out   mem_clk     Destination, valid with ``tx_first``
``tx_dst_port[15:0]``        out   mem_clk     Destination, valid with ``tx_first``
``tx_length[15:0]``          out   mem_clk     UDP payload bytes, 16 + 4 x count
``jtag_req``                 in    solve_clk   JTAG bridge request, one cycle
``jtag_we``                  in    solve_clk   JTAG bridge write, held until ``jtag_ack``
``jtag_addr[19:0]``          in    solve_clk   JTAG bridge word address, held until ``jtag_ack``
``jtag_wdata[31:0]``         in    solve_clk   JTAG bridge write data, held until ``jtag_ack``
``jtag_ack``                 out   solve_clk   Ack of the JTAG bridge's request
``jtag_rdata[31:0]``         out   solve_clk   Read data with ``jtag_ack``
``bus_req``                  out   solve_clk   Register bus request to the register block
``bus_we``                   out   solve_clk   Register bus write
``bus_addr[19:0]``           out   solve_clk   Register bus word address
``bus_wdata[31:0]``          out   solve_clk   Register bus write data
``bus_ack``                  in    solve_clk   Register bus ack
``bus_rdata[31:0]``          in    solve_clk   Register bus read data
``swap_pending``             in    solve_clk   Status bit 1 as the register block reads it
``watchdog_timeout[31:0]``   in    solve_clk   Register 0x00008, microseconds, 0 disables
``request_arrived``          in    solve_clk   One cycle for every request that passes the
                                                 screen, from ``eth_core``
``host_alive``               out   solve_clk   ``request_arrived``, to the watchdog and the
                                                 testbench
``host_timeout``             out   solve_clk   Level, to the supervisor's ``host_timeout``
``session_open``             out   solve_clk   A session is open
``session_number[15:0]``     out   solve_clk   Number of the open session
``session_expected[15:0]``   out   solve_clk   Expected sequence of the open session
``check_valid``              out   mem_clk     Range check, one cycle
``check_record[31:0]``       out   mem_clk     Record number of the readout request
``check_offset[24:0]``       out   mem_clk     First word offset of the range
``check_words[10:0]``        out   mem_clk     Words in the range, 1 to 364
``check_done``               in    mem_clk     Answer of the record manager, one cycle
``check_ok``                 in    mem_clk     The range is readable, with ``check_done``
``check_base[24:0]``         in    mem_clk     SDRAM word address of offset 0 of the record,
                                                 with ``check_done``
``cmd_valid``                out   mem_clk     Arbiter port 1 command
``cmd_ready``                in    mem_clk     Command taken
``cmd_write``                out   mem_clk     Always 0
``cmd_addr[24:0]``           out   mem_clk     First word address
``cmd_words[10:0]``          out   mem_clk     1 to 1,024, never across a 1,024-word row
``wr_valid``                 out   mem_clk     Always 0
``wr_ready``                 in    mem_clk     Not used
``wr_data[31:0]``            out   mem_clk     Always 0
``rd_valid``                 in    mem_clk     Read word
``rd_data[31:0]``            in    mem_clk     Read data
``rd_corrected``             in    mem_clk     Not used, the controller counts corrected words
``rd_uncorrectable``         in    mem_clk     Double error in this word
===========================  ====  ==========  ==================================================

The parameter ``CYCLES_PER_US`` (default 90) is the number of solve_clk
cycles in a microsecond for the watchdog.

Wiring in the image
-------------------

The top level connects ``jtag_bridge`` to the ``jtag_*`` ports and the
``bus_*`` ports to the master side of ``register_block``, so every register
request passes the arbiter. The arbiter keeps no copy of a JTAG request and
issues ``jtag_we``, ``jtag_addr`` and ``jtag_wdata`` from the ports, so the
bridge must hold them from ``jtag_req`` until ``jtag_ack``, as
``jtag_bridge`` does. ``swap_pending`` must be ``bank_write_hold`` of
the plant sequencer (a pending swap or a swap request on its way), which is
what status bit 1 reads, because the register block shows the pending swap
from the request on. ``watchdog_timeout`` comes from the register block and
``host_timeout`` goes to the supervisor in place of the constant 0.
``eth_core`` places ``host_screen`` at the write side of its receive FIFO,
gives it the session number of ``session_state`` and passes its pulse out as
``request_arrived``. The
three session outputs are for the session read-back registers in the host
port's range 0x00060 to 0x0007F, which the MAC/IP unit decodes.

Clocks and resets
-----------------

``host_protocol``, ``register_arbiter`` and ``host_watchdog`` run on
solve_clk and are reset by ``solve_rst``. ``host_transmit`` and
``host_readout`` run on mem_clk and are reset by ``mem_rst``. The answer
descriptor is the main crossing. Its fields are the registers of the
request being answered (header, sender, slot words and session), which the
protocol engine leaves unchanged while it waits, because it executes no
request then. The solve side raises ``desc_req`` and waits for ``desc_ack``
through a two-register synchronizer. The mem side sees ``desc_req`` through
its own synchronizer, sends the answer from the held fields and the answer
store, raises ``desc_ack`` and drops it when ``desc_req`` has fallen. The
solve side writes the answer store only while the handshake is idle, so the
mem side never reads a slot that is being written.

The transmitter also sends two registered levels: ``range_pending``, high
while a readout range waits to start, and ``range_wait``, high while the
descriptor is a readout answer held back because a range waits behind one
that streams. The protocol engine reads both through a two-register
synchronizer (Bulk readout). A range waits only for the newest readout that was answered, so the
engine knows the slot that keeps it without a crossing.

======================================  ==============================================================
Reset                                   Effect
======================================  ==============================================================
``solve_rst``                           ``rx_ready`` is 0 and no register request is issued. The
                                        session, the expected sequence and the stored answers are
                                        gone. A request in the first cycle after the reset ends is
                                        taken, and only an open-session request is accepted. The
                                        session counter is not reset, so the next session gets a
                                        number that the previous one did not have.
``mem_rst``                             Answers and data frames stop at once, a frame being written to
                                        the transmit FIFO is cut off, and the readout in progress
                                        ends. An answer whose descriptor is waiting is sent after the
                                        reset, and one that was sent just before the reset can be sent
                                        again. You send a new readout request for the missing range.
======================================  ==============================================================

The MAC/IP unit must drop datagrams while ``solve_rst`` is set (it sees the
reset through its own synchronizer), and drop a transmit frame that is cut
off by ``mem_rst``. The descriptor ack synchronizer on solve_clk is kept out
of ``solve_rst``, because a copy cleared by the reset would let a new
descriptor replace one that mem_clk is still sending.

What the host sees
------------------

Requests and answers
~~~~~~~~~~~~~~~~~~~~

The port answers to the source MAC, IPv4 address and UDP port of the request
that it answers. A datagram is dropped without an answer when the magic is
not 0x4448, the opcode is not 1 to 4, or the count and the length disagree as
follows:

===========  ==========================  ==================
Opcode       Count                       UDP payload bytes
===========  ==========================  ==================
open         0                           16
read         1 to 256                    16
write        1 to 256                    16 + 4 x count
readout      2                           24
===========  ==========================  ==================

The word address of a read or write is bits 19 to 0 of the argument, and the
address counts on modulo 2^20 across the words of one request. The port
relies on ``rx_length`` to match the words delivered. A write datagram that
ends before its count gets no answer and does not advance the expected
sequence, and the words before its end may already have been written, as
after a reset.

=================  ==========  ====================================================  =====
Answer             Status      Session, sequence, argument                           Count
=================  ==========  ====================================================  =====
open               OK          new session (or the open one for a copy), first       0
                               sequence, tag
read               OK          request's own, words follow                           N
write              OK          request's own                                         0
readout            OK, ERROR   request's own                                         0
BUSY, STALE        1, 2        request's own                                         0
data frame         OK, ERROR,  readout request's session and sequence, word offset   words
                   UNCORR.
=================  ==========  ====================================================  =====

A readout request is answered ERROR, and streams nothing, when its length is
0 or its range ends beyond word 2^25 of the record. An ERROR data frame
carries no words, and its range runs from its offset to the offset of the
next frame (364 words, or the rest of the range for the last one).

Sequencing
~~~~~~~~~~

The rules are those of the host protocol page with W = 4, and the port keeps
them as follows. The expected sequence advances only when a request is
executed. A request with the expected sequence is executed when it is not
BUSY. A copy of one of the last four sequences gets the stored answer of its
slot (sequence mod 4) when the slot holds that sequence, and the register bus
sees no transfer for it. Every other request of the open session is dropped.
An open-session request with the tag of the open session gets the open
answer again. Any other open-session request opens a new session, empties the
four slots and sets the expected sequence to its first sequence.

A slot holds the answer header as two words in an EBR of its own (the
argument, and the opcode, error flag, bits 15 to 2 of the sequence and count)
and up to 256 data words in ``host_answer_ram``. The session is the open one,
because a new session empties the slots, and bits 1 to 0 of the sequence are
the slot number. The data words of the four slots take 1,024 words, two
DP16KD blocks, so the store holds the 4,160 bytes of four 1,040-byte
answers.

BUSY
~~~~

The port decides BUSY from ``swap_pending``, not from the register block's
refusal (status bit 6), because bit 6 is set only after the write has been
acknowledged and would leave part of a block write done. A write request with
the expected sequence is answered BUSY, and not executed, when
``swap_pending`` is 1 in the cycle of the decision and the request writes any
address from 0x10000 to 0x3FFFF or writes 0x00002 with bit 1 set. For this
check the port reads the first three data words of every write before it
issues the first transfer. A write of 0x00002 without bit 1, such as 0x5
(fault clear and restart), is executed, also inside a block that starts at
0x00001. The decision is taken once per request. A swap that the JTAG bridge
requests while a block write of the host port is running still meets the
register block's refusal, which is why the host protocol page forbids loading
through the JTAG bridge while the host port is in use.

Bulk readout
~~~~~~~~~~~~

A readout request that is executed sends its answer first. The transmitter
then starts the readout, which runs one at a time. Register requests behind a
readout are executed while its frames stream, and each answer leaves between
two data frames.

Every readout request writes its session and sequence into the first data
word of its slot, which its answer does not use. At the end of the answer
the transmitter takes the record number and range from the descriptor and
the destination into a waiting copy. Once no range streams, it loads the
session and sequence from the slot and starts the range. A readout request
that comes while a range streams is therefore answered at once, like a
register request, and its range waits until the streaming one has been read
(a whole record of 2^25 words takes 1.13 s at line rate). Requests behind
the second readout are executed and answered meanwhile.

One range can wait. Two cases still hold a request for as long as the range
before it streams:

* A third readout request while one range streams and one waits. Its answer
  is held until the waiting range has started.
* A read or readout request whose slot keeps the waiting range (four
  sequences after that readout). It waits in execution until the range has
  been loaded.

While a request is held in one of these ways, the engine drops every
request that arrives, without an answer, as if it had been lost, and you
resend it once the held request is answered. The screen has already counted
it for the watchdog. The engine drops these requests because a hold can
last a whole record, and the receive FIFO would fill with the resends.
Requests that arrive while the engine executes a request, or while an answer
waits only for the data frame in progress, stay in the receive FIFO and are
executed after it. A datagram that finds the receive FIFO full is lost at the
MAC/IP unit, counted as overflowed, and restarts nothing. A ``mem_rst``
forgets a waiting range, so you send its readout request again.

The reader works in commands of up to one SDRAM row (1,024 words). It asks
the record manager for the SDRAM address of offset 0 with a one-word check,
cuts the command at the row end and at the end of the range, and splits the
command into pieces at the frame ends (at most four pieces). Each piece is
checked once before the read command is issued and once after the arbiter
has taken it. A frame is OK only when every check of every piece returned
``check_ok`` with the same ``check_base``. Because a written word stays
written and an overwritten word stays overwritten until the record changes,
the two checks together give the state of the range in the cycle of the read
command. A command whose pieces all fail the first check is not issued. A
frame that is OK becomes UNCORRECTABLE when one of its words comes with
``rd_uncorrectable``.

The readout buffer holds 1,536 words in three EBR. A frame can span two
rows, so its first piece (up to 363 words) waits in the buffer until the
second row command has been checked, while that command reserves up to
1,024 words. 1,024 + 363 = 1,387 words must fit, and 1,536 is the smallest
multiple of a 512-word block that holds them. A command is issued only when
the buffer has room for all its words, because ``rd_valid`` has no
backpressure.

Watchdog
--------

The watchdog counts on solve_clk and restarts on every request that passes
the screen. ``host_screen`` sits at the write side of the receive FIFO, so it
sees each datagram as it arrives, whatever the protocol engine is executing.
It checks the magic and the opcode (1 to 4) in the first header word and,
for every opcode but open, the session in the second header word against the
session that is open at that moment. When the MAC/IP unit commits a datagram
that passed, a toggle crosses into solve_clk and ``host_alive`` is high for
one cycle. A request therefore counts once, whether it is executed, replayed,
answered BUSY, dropped by the window or dropped behind a held request. STALE
requests, datagrams with a wrong header and datagrams lost at a full receive
FIFO do not count. The screen does not compare the count with the length, so
a datagram of the open session that the engine drops as malformed still
counts. A request of the old session that arrives behind a waiting open
request counts as well, and is answered STALE.

``host_alive`` rises with the third solve_clk edge after the eth_rx_clk edge
that commits the datagram, or with the fourth when the first of those edges
falls too close to the toggle. The session number reaches the screen without
a synchronizer. It changes only when the engine executes an open request,
and a request that carries the new number can only be sent after the answer
to that open request, so no counted request meets the change.

With a timeout of T microseconds in 0x00008, the count starts from the later
of two cycles: the cycle of the last ``host_alive`` pulse, and the last cycle
in which 0x00008 read 0. ``host_timeout`` rises 90 T + 2 solve_clk cycles
after that cycle, T µs + 22.2 ns at 90 MHz. That cycle is the detection time
for the safe-value and trip limit of 10 µs. Note that the write which arms
the watchdog from 0 starts the count when the register block takes the
value, some cycles after the write's own ``host_alive``, so with no request
after it ``host_timeout`` rises more than 90 T + 2 cycles after that pulse.
Changing T from one nonzero value to another does not restart the count.

``host_timeout`` stays high until the next request that passes the session
check, so the supervisor's bit 5 can be cleared only after the host is back.
A write of 0 disables the watchdog and lowers ``host_timeout``. A solve_clk
reset returns 0x00008 to 0, so the watchdog is off until you write the
timeout again. The watchdog stops with solve_clk, and the supervisor's clock
monitor reports that case.

Where requests meet
-------------------

==================================================  ======================================================
Requests                                            Outcome
==================================================  ======================================================
Host port and JTAG bridge request in one cycle      The host port's request is issued first, the JTAG
                                                    bridge's next, each with its own ack
JTAG request while a host port request runs         Noted in the arbiter and issued after the ack
Shadow write or swap request of the host port       Answered BUSY before any transfer, status bit 6 is
while a swap is pending                             not set
Block write to 0x00001 and 0x00002 with 0x5 while   Executed, the restart commits the swap
a swap is pending
Copy of a request within the window                 Stored answer, byte for byte, no register transfer
Copy of a readout request within the window         The acknowledgement again, no data frames
Readout request while a readout streams             Executed and answered at once, streamed after the
                                                    last frame of the first range has been queued
Readout request while one range streams and one     Executed, answered when the waiting range has
waits                                               started
Read or readout into the slot of a waiting range    Waits in execution until the range has started
Request while a request is held for a range         Restarts the watchdog if it passes the session
                                                    check, and is dropped without an answer
Register request behind a readout                   Executed at once, answered between two data frames
Capture overwrite against a readout read            ERROR unless the range was readable at the read
                                                    command (checked before and after it)
Record released or re-armed during a readout        ERROR for every later frame, because the record
                                                    number or the range no longer checks
solve_clk reset during a request                    No answer, a write may be partly done
mem_clk reset during a readout                      The frames stop, the answers of later requests are
                                                    sent, you ask again for the rest of the range
==================================================  ======================================================

Resources and timing
--------------------

The out-of-context run places the unit with solve_clk at 120 MHz and mem_clk
at 133 MHz, and seed 1 passes. The run record Logic of the MAC and host port
after the readout and watchdog mends gives the figures.

==========================  ==========
Resource (yosys ``stat``)   Count
==========================  ==========
LUT4                        1,465
CCU2C                       234
TRELLIS_DPR16X4             14
TRELLIS_FF                  1,916
DP16KD                      6
==========================  ==========

Counting each CCU2C as two LUT4 and each DPR16X4 as six, the unit takes
2,017 LUT4. With the MAC/IP unit's 2,317 that is 4,334 against the shared
allocation of 4,000, and 12 EBR against 12. Two EBR hold the answer store,
three the readout buffer and one the stored answer headers. The readout
frame table (5 DPR16X4) and the transmit queue (9) are distributed RAM. The
frame table has a single read port, for the head frame, because a piece that
continues a frame merges into a register copy of the entry committed last.
``make host-budget`` checks the two units together and fails while they are
over.

Every block RAM output of the answer store and the readout buffer is
registered before any selection, because its clock-to-output time of about
4.2 ns leaves too little of the mem_clk period for the block and source
selection. The two words are cleared in their holding registers unless
chosen, so the selection is an OR. The transmitter copies each header word
into a register of its own as the word is issued and clears the others, and
the protocol engine does the same with the write data, so those selections
are ORs as well. The slot header RAM on solve_clk is
addressed from the arriving sequence word and its output is held a cycle
before the sequence compare. Its argument word goes straight into the
answer header, which mem_clk reads only while the handshake holds it still.

Testbench
---------

``make host-test`` builds the Verilator testbench in ``tb/host`` and runs the
host cases of ``tests/cases/protocol``, the cases of ``tests/cases/host`` and
a readout of 200 frames at line rate, and then requires the budget check to
refuse the stat excerpts in ``tests/cases/host/budget`` that are over the
limit or have no LUT4 line and to accept the one within it. ``make
host-full`` runs every case on three seeds and a readout of 10,000 frames.
``make host-screen-test`` runs ``host_screen`` alone against datagrams of
the open session, of another session, with a wrong header, cut short,
discarded, in a row and across both resets. ``make host-faults`` plants each fault of ``tests/cases/host/faults.txt`` in a
copy of the RTL and requires a case to fail. ``make host-fourstate`` runs the unit under Icarus from unknown
flip-flops through both resets and one open-session request, requires every
control output to be 0 or 1 once the resets end, and requires a copy without
the reset of the transmit queue count to fail.

The testbench stands in for the MAC/IP unit, the register block with the
plant's swap and restart rules, the record manager and the SDRAM arbiter.
The arbiter stand-in has the controller's assumed row-burst latency (CAS
latency 3, tRP 2, tRCD 2, tWR 2 cycles), capture rows of 1,024 words at 40%
of the bus and refresh bursts of 65 cycles every 6,250 cycles, all with
fixed priority. The transmit FIFO holds two 1,514-byte frames and is drained
at 1 Gb/s with the FCS, preamble and gap of every frame.
