Ports and registers
===================

The image talks to four things outside the FPGA: the controller under test
through 52 gate inputs and two trip outputs, the analog card through ten
LVDS pairs, the host through an RGMII gigabit PHY, and five SDR SDRAMs that
hold the capture record. The host reaches the registers, the shadow matrix
banks and the capture record through the host port (Ethernet, IPv4 and UDP),
and the registers also through the JTAG bridge. Both masters share the
register bus, the host port first.

Every part of the image is built. The unit guides (Fast subnet engine, Slow
network and external channels, Gate capture, Analog link, Scope capture,
SDRAM controller, Ethernet MAC and Host port) give each unit's ports and
timing. The rules on ordering and replay of the host protocol and of capture
and readout are on the page Host protocol and capture ordering. The data
formats and arithmetic behind every register are on the page Data formats
and arithmetic.

Top-level ports
---------------

The pins, banks and I/O attributes of every port are in the Pin and bank
plan. The table below says what each port carries.

====================  =====  ====  ===========  ================================================
Port                  Dir    Bits  Clock        Function
====================  =====  ====  ===========  ================================================
``ref_clk``           in     1                  25 MHz reference of both PLLs and the watchdog
``reset_n``           in     1     async        Board reset, low active, resets every domain
``gate_in``           in     52    async        Gate signals, 1 = device on. Bits 48 to 51 are
                                                reserved for the later change (legs 6 of
                                                engines 0 and 1)
``trip_n``            out    2     sup_clk      Both low while the supervisor is tripped
``led_n``             out    4     mixed        Low active: bit 0 PLL A locked, bit 1 PLL B
                                                locked, bit 2 plant running, bit 3 tripped
``link_data``         out    8     mem_clk      LVDS data pairs 0 to 7, 200 Mb/s
``link_clk``          out    1     mem_clk      LVDS clock pair, 100 MHz, rises with bit 0
``link_frame``        out    1     mem_clk      LVDS frame pair
``rgmii_rxc``         in     1                  125 MHz receive clock from the PHY
``rgmii_rxd``         in     4     rgmii_rxc    Receive data, both edges
``rgmii_rx_ctl``      in     1     rgmii_rxc    RX_DV on the rising edge, RX_ER xor RX_DV on the
                                                falling edge
``rgmii_txc``         out    1     eth_txc_clk  125 MHz transmit clock, 90 degrees after data
``rgmii_txd``         out    4     eth_tx_clk   Transmit data, both edges
``rgmii_tx_ctl``      out    1     eth_tx_clk   TX_EN and TX_ER xor TX_EN
``mdc``               out    1                  PHY management clock, at most 2.5 MHz
``mdio``              inout  1     mdc          PHY management data
``phy_reset_n``       out    1                  PHY reset, low active
``sdram_clk``         out    1     mem_clk      100 MHz SDRAM clock, inverted mem_clk
``sdram_cke``         out    1     mem_clk      Clock enable
``sdram_cs_n``        out    1     mem_clk      Chip select, shared by all five devices
``sdram_ras_n``       out    1     mem_clk      Command
``sdram_cas_n``       out    1     mem_clk      Command
``sdram_we_n``        out    1     mem_clk      Command
``sdram_dqm``         out    1     mem_clk      Data mask, shared by all five devices
``sdram_ba``          out    2     mem_clk      Bank address
``sdram_a``           out    13    mem_clk      Row and column address
``sdram_dq``          inout  40    mem_clk      Data bits 0 to 31 and SECDED check bits 32 to 39
====================  =====  ====  ===========  ================================================

While its domain is in reset, the MAC sends no frame with ``rgmii_txc``
running and holds the PHY in reset for its reset time. The SDRAM sees
``sdram_clk`` running, CKE low and the devices deselected until the
controller's initialization, and ``sdram_dq`` is driven only during writes.

The LVDS pairs are released to high impedance while the supervisor's
``link_disable`` is set. It is set while a loss of PLL B or a stopped mem_clk
is latched, and after a board reset until PLL B is armed, as Faults after a
reset describes. During a mem_clk reset the data and frame pairs send 0 and
the clock pair stands still.

Register bus
------------

The register bus runs on solve_clk with 20-bit word addresses and 32-bit
data. A master raises ``req`` for one cycle with ``we``, ``addr`` and
``wdata``. The register block acknowledges with ``ack`` for one cycle and,
for a read, ``rdata`` in the same cycle. A master issues no request until it
has the ack of the previous one. Writes to read-only addresses are ignored
and reads of unused addresses return 0.

=================================================  ======================================
Access                                             Ack after the request
=================================================  ======================================
Registers 0x00000 to 0x0001F                       2 cycles
Shadow bank write                                  2 cycles
Scaler channel write, safe value write and read    4 cycles
Word 0x00103 + 4c                                  4 cycles
SDRAM controller and Ethernet MAC registers        4 cycles
Scope register write                               4 or 5 cycles, 6 for 0x00023 and 0x00024
Scope register read                                5 cycles
State snapshot (0x00400 to 0x004BF)                5 cycles, 6 for a node read that meets its write
Scaler channel read                                5 to 22 cycles (waits for a scaler pass)
=================================================  ======================================

Every request is acknowledged within these times, whatever the state of the
plant and of the mem_clk domain. The register block passes a request to the
unit that owns the address two cycles after the request and acknowledges the
master one cycle after the unit does, so these times are the unit's own
answer time plus 3 cycles. A unit that has not answered within 31 cycles of
getting the request is answered 0, 34 cycles after the request, which no
access above comes near. Its late answer is then discarded, and the next
request to that unit is held until the late answer has come, so no request
takes the answer of an earlier one. A safe-value write during a mem_clk reset
is kept in the solve_clk copy of the table and reaches the frame table
within 2.2 µs after the reset ends. A shadow-bank write while a swap is
pending is acknowledged but refused, as Loading a shadow bank describes.

The register bus takes no request while the solve_clk domain is in reset. It
takes a request in the first cycle after that reset ends. A request that is
in flight when the reset starts gets no ack, so the master must give up on
it. A write of 0x00009 is acknowledged before the reset it requests.

The JTAG bridge is reached through the ER1 user instruction of the device's
JTAG port. You shift 54 bits, least significant first: bit 0 set to 1
starts a request, bits 32 to 1 are the write data, bits 52 to 33 the address
and bit 53 is 1 for a write. Update-DR launches the request. The next
Capture-DR returns bit 0 set when the ack has come and the read data in bits
32 to 1, while bits 53 to 33 return what the previous scan shifted in. A
request that is launched before the previous one has its ack is lost, so poll
bit 0 before you launch the next.

Registers
---------

=====================  ====  ===================================================================
Address                Acc.  Contents
=====================  ====  ===================================================================
0x00000                RO    identity 0x44564831
0x00001                RW    control, bit 0 run (the plant steps while 1), reset 0
0x00002                WO    command, self-clearing: bit 0 restart, bit 1 swap request, bit 2
                             fault clear, bit 3 clear of status bit 6
0x00003                RO    status: bit 0 running, bit 1 swap pending, bit 2 active bank, bit 3
                             safe state, bit 4 PLL A locked, bit 5 PLL B locked, bit 6 shadow
                             write refused (set until a command write with bit 3 clears it)
0x00004                RO    latched faults: bit 0 PLL A lost, bit 1 PLL B lost, bit 2 gate_clk
                             stopped, bit 3 solve_clk stopped, bit 4 mem_clk stopped, bit 5
                             host watchdog, bits 11 to 8 plant fault of engines 3 to 0, bits 15
                             to 12 shoot-through of engines 3 to 0, bit 16 gate overflow, bit
                             17 gate_clk, solve_clk or mem_clk domain in reset
0x00005                RW    deglitch D, bits 3 to 0, 1 to 15 (0 acts as 1), reset 4
0x00006                RO    sub-step count n, low 32 bits
0x00007                RO    sub-step index of the last committed swap
0x00008                RW    host watchdog timeout in microseconds, 0 disables, reset 0
0x00009                WO    domain reset: a 1 in bit 0, 1 or 2 resets the gate_clk, solve_clk
                             or mem_clk domain alone for 8 sup_clk cycles (206 ns nominal)
0x00010 + p            RW    source register of external channel p (0 to 15)
0x00100 + 4c           RW    scaler channel c (0 to 31), bits 7 to 0 source select
0x00101 + 4c           RW    scaler channel c, bits 17 to 0 gain
0x00102 + 4c           RW    scaler channel c, bits 15 to 0 offset
0x00103 + 4c           RO    reads 0
0x00200 + c            RW    safe value of channel c, bits 15 to 0
0x00400 + 32e + i      RO    state X_i of engine e, sampled at the end of a step
0x10000 + 0x8000 e     WO    shadow coefficient of engine e, offset ``i<<10 | L<<9 | k<<4 | w``
0x14000 + 0x8000 e     WO    shadow map entry M (0 to 127) of engine e, at offset M
0x14100 + 0x8000 e     WO    shadow descriptor word (0 to 63) of engine e
0x30000 to 0x3FFFF     WO    slow-network shadow bank, in the layout of the data formats page
=====================  ====  ===================================================================

The layouts of the engine and slow-network shadow banks, the scaler, the
descriptor and the map are given on the page Data formats and arithmetic.

A write of 0x00009 resets the domain through a pulse on sup_clk, and the
specification says what each domain does in a reset of its own. A reset of
gate_clk, solve_clk or mem_clk alone halts the plant and latches fault bit
17, and the status shows the safe state until you clear the fault and
restart. Only the domain that you name is reset. After a gate_clk or mem_clk
reset the plant image is kept, so a fault clear and a restart bring the
plant back. A solve_clk reset keeps the scaler channels, the safe values and
the probe table, and every other register is back at its reset value, so you
must load the plant and the deglitch setting again before the restart.

Bit 17 is a present condition from the start of the reset until 3 sup_clk
cycles after the domain leaves it, so a fault clear that reaches the
supervisor in that time leaves the bit latched. A clear issued in the first
solve_clk cycle after the reset ends always removes it, because the clear
takes longer to cross into sup_clk than the end of the reset does. The
register bus does not show when a gate_clk or mem_clk reset ends, so write
the clear at least 0.5 µs after the write of 0x00009. With sup_clk 15% slow,
the reset ends 15 sup_clk cycles and 3 cycles of its own clock after the
ack of that write, which is 488 ns, and the clear needs at least 3 solve_clk
and 3 sup_clk cycles more to arrive. If bit 17 still reads 1 after a clear,
clear it again.

Faults after a reset
~~~~~~~~~~~~~~~~~~~~

A board reset (``reset_n`` low) and configuration latch no fault of their
own. The supervisor holds its logic in reset for 15 sup_clk cycles after
``reset_n`` rises, and then arms each PLL's loss bit separately. A PLL is
armed once it has been locked for 16 sup_clk cycles in a row, or when
2^20 sup_clk cycles have passed since the end of the hold, whichever comes
first. From then on a loss of lock latches the PLL's bit. Until a PLL is
armed, its loss bit, the stopped bits of its clocks (bits 2 and 3 for PLL A,
bit 4 for PLL B) and bit 17 for its domains are not latched, because a PLL
that is still locking leaves its clocks unsettled and its domains in reset.

With both PLLs locked before the release of ``reset_n``, the fault register
therefore reads 0 after the reset, status bits 4 and 5 read 1 and status
bit 3 shows the safe state. The trip outputs are asserted and the plant is
halted. The link is driven about 34 sup_clk cycles (0.88 µs) after the
release and sends safe frames. You restart the plant with bit 0 of the
command register, and no fault clear is needed. A restart that reaches the
supervisor before both PLLs are armed is ignored, and the trip stays.

A PLL that is not locked when the 2^20 cycles have passed latches its loss
bit at that moment, together with the stopped bits of those of its clocks
that do not run and bit 17. The link stays released as long as PLL B is not
armed. The limit is 27.1 ms at the nominal 38.75 MHz of sup_clk, and 23.5 to
31.8 ms over the assumed ±15% tolerance of the OSCG. It must exceed the PLL
lock time, which is taken as at most 15 ms (assumed, from the ECP5 and
ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing, which was not among
the documents at hand). At sup_clk 15% fast, 15 ms are 668,438 cycles, so
the limit of 1,048,576 cycles leaves 57% margin.

Loading a shadow bank
~~~~~~~~~~~~~~~~~~~~~

You load a plant into the shadow banks while no swap is pending (status bit
1 reads 0) and then request the swap. A write to a shadow bank (0x10000 to
0x3FFFF) while a swap is pending is refused. It gets its ack as usual but
writes nothing, and it sets status bit 6, which stays set until you write
the command register with bit 3. A refused write is not kept for later.

After a load, read the status. If bit 6 is set, some writes of the load were
refused, so wait until bit 1 reads 0, write bit 3 of the command register
and write the load again. While the plant does not step, a pending swap
commits only at the next restart. The refused writes leave the bus free, so
you can always write that restart.

Status bit 1 is set from the cycle after the ack of the swap request until
the commit, and a shadow write is refused exactly when bit 1 is set in the
cycle in which its ack is high. The commit clears the bit in the first cycle
of the commit step's sub-step, so a write acked in that cycle or later goes
to the new shadow bank. A restart with a swap pending commits the swap at
the end of the restart's drain, 36 solve_clk cycles after the ack of the
restart command.

The first step of a restart waits until the engines have loaded X0 and the
slow unit has loaded V0 and Z0 and streamed V0, so step 0 starts about 4 us
after the ack of the restart command (3,977 ns in the top-level testbench).

Where requests meet
~~~~~~~~~~~~~~~~~~~

Several requests can meet on one register or resource. The outcome is fixed
in each of these cases:

=============================================  =========================================================
Requests                                       Outcome
=============================================  =========================================================
Shadow bank write while a swap is pending      Register bus: acked in 2 cycles, not written, and
                                               status bit 6 set. Host port: answered BUSY and not
                                               executed.
Shadow bank write against the commit           Decided by status bit 1 in the cycle of the ack:
                                               refused before the first cycle of the commit step's
                                               sub-step, written to the new shadow bank from that
                                               cycle on
Shadow bank write during a restart's drain     Refused while a swap is pending, until the drain
                                               commits it 36 cycles after the restart's ack
Refusal against a clear of status bit 6        Cannot meet, because the register bus serves one
                                               request at a time and the bit is set in the cycle
                                               of the refused write's ack
Safe value write during a mem_clk reset        Acked in 4 cycles and kept in the solve_clk copy of
                                               the table. The copy reaches the frame table within
                                               2.2 µs after the reset ends, whether the write came
                                               early in the reset or in its last cycle. A frame
                                               then carries the old or the new value of a channel,
                                               never a mix.
Swap request against the slow-step boundary    Counted at the offset s of the step in which the write
                                               is applied: s < 20 commits at 50 (m+1), s >= 20 at
                                               50 (m+2)
Second swap request while one is pending       Register bus: ignored, except in the last sub-step
                                               before the commit, where it registers a new swap.
                                               Host port: answered BUSY.
Restart with a swap pending                    The swap commits first, the restart loads the new
                                               bank, 0x00007 reads 0
Swap request after a restart request           Before the restart step, the swap joins the restart
                                               as above. The engines load the new bank's initial
                                               state again, so the restart step comes later by the
                                               time they take. From the restart step on, the swap is
                                               counted from that step and commits at 50.
Fault clear and restart in one write           The clear is applied first, then the restart
Restart against a PLL that is still locking    Ignored, and the trip stays, until both PLLs are
after a reset                                  armed (Faults after a reset)
Fault clear against a fault that is present    The bit stays latched (a clear sets each bit to its
                                               present condition)
Fault clear against a domain reset             Bit 17 stays latched if the clear reaches the
                                               supervisor during the reset or within 3 sup_clk
                                               cycles after it. A clear written 0.5 µs after the
                                               write of 0x00009 removes it.
Counter clear against an increment in the      The clear wins and the increment counts after it, so
same cycle                                     the counter reads 1 (SECDED error counts)
Source register write against the hand-over    A write applied before step 50m + 2 is taken at
at offset 2                                    offset 2 of slow step m, a later one in the next
Safe value write against a frame               The value reaches the frame table within 2.2 µs. A
                                               frame in that window carries the old or the new value,
                                               the order is free.
Run cleared during a step                      The step completes, no further step starts
Capture write and readout read of one          The status is decided at the read command. A read issued
address                                        after the write returns the new word, one issued before
                                               it the old word with the status of that cycle.
Arming while a record is held                  Refused, the record stays held
Arbiter mode change during a grant             The grant completes its row, the new mode applies at
                                               the next grant decision
Host single-word access while capture and      Waits until one of the two stops
readout both run
JTAG bridge and host port on the register      Served one at a time in arrival order, the order
bus                                            between the two masters is free
=============================================  =========================================================

State snapshot
--------------

You read engine states and slow-network nodes from a snapshot buffer that
``state_snapshot`` fills from the engines' state streams and the slow
solver's node stream. While the buffer follows its stream, every word you
read is the newest one streamed, but two words may come from different
steps. To read a consistent set, you write 0x00400 with bit 0 set for the
states or bit 1 set for the nodes. The buffer then takes the first complete
set whose streams all begin after the cycle of the write, holds it, and sets
its status bit. A complete state set is one step of all four engines, and a
complete node set is the 64 nodes of one slow step. You poll 0x00410 until
the bit is set and then read the words. The set stays frozen until your
next write to 0x00400, which either takes a new snapshot (bit set) or lets
the buffer follow its stream again (bit clear). A state snapshot is ready
within two steps (400 ns) of the write while the plant runs, and a node
snapshot within two slow steps. After a solve_clk reset both buffers follow
their streams.

==================  ====  ==========================================================
Address             Acc.  Contents
==================  ====  ==========================================================
0x00400             W     bit 0: 1 takes a state snapshot, 0 lets the states follow
                          the stream; bit 1: the same for the nodes. A read
                          returns X_0 of engine 0
0x00400 + 32e + i   RO    X_i of engine e (i = 0 to 15)
0x00410             RO    bit 0 states frozen, bit 1 nodes frozen, bit 2 state
                          snapshot pending, bit 3 node snapshot pending
0x00411             RO    slow step m of the nodes in the buffer
0x00480 + r         RO    V_r of slow-network node r (r = 0 to 63)
==================  ====  ==========================================================

Every other word of 0x00400 to 0x004BF reads 0. Each access is acknowledged
two cycles after the request. A node read in the cycle in which the stream
writes the same node is acknowledged a cycle later and returns the new value.

Host port
---------

The MAC runs RGMII at 1000 Mb/s only, full duplex, and answers ARP for its
own IPv4 address and ICMP echo. Everything else arrives as UDP datagrams on
port 17750 (0x4556). The port answers to the source address and port of the
request. The MAC and IPv4 addresses are registers 0x00060 to 0x00062, reset
to 02:44:56:48:00:01 and 192.168.1.50 (Ethernet MAC registers below).

Every datagram starts with a 16-byte header. The header fields and the data
words that follow it are big-endian.

========  ========  ================================================================
Bytes     Field     Contents
========  ========  ================================================================
0 to 1    magic     0x4448
2         opcode    request opcode, or the opcode with bit 7 set in an answer
3         status    0 in a request, the status code in an answer
4 to 5    session   session number (0 in an open-session request)
6 to 7    sequence  request sequence number
8 to 11   argument  tag (open session), word address (read, write), record number
                    (readout), word offset (data frame)
12 to 13  count     words that follow, or words requested by a read
14 to 15  reserved  0
========  ========  ================================================================

A datagram with a wrong magic, an unknown opcode or a count that does not
match its length is dropped without an answer.

===========  ======  ==================================================================
Opcode       Value   Request and answer
===========  ======  ==================================================================
open         0x01    Opens a session. The argument is the host's tag, the sequence is
                     the first sequence the host will use. The answer carries the new
                     session number, the tag and the first sequence.
read         0x02    Reads ``count`` words (1 to 256) from consecutive addresses starting
                     at the argument. The answer carries the words.
write        0x03    Writes the ``count`` words (1 to 256) that follow to consecutive
                     addresses. This is also the block write into the shadow banks. The
                     answer has no words.
readout      0x04    Reads a range of the capture record. The argument is the record
                     number, and two words follow: the word offset and the length in
                     words. The answer acknowledges the request, and data frames follow.
data         0x85    Sent by the port only. One frame of readout data, with the session
                     and sequence of its readout request, the word offset as argument and
                     up to 364 words.
===========  ======  ==================================================================

================  =====  ====================================================================
Status            Code   Meaning
================  =====  ====================================================================
OK                0      executed, or for a data frame, every word is readable
BUSY              1      not executed because a swap is pending, resend it after the commit
STALE             2      the session is not the open one, open a new session
ERROR             3      a readout range or part of it is not written, already overwritten,
                         or of another record, and the frame carries no words
UNCORRECTABLE     4      a data frame contains a word with an uncorrectable SECDED error
================  =====  ====================================================================

The read, write and readout requests are sequenced, and the port applies the
session, window, replay, BUSY and reset rules of the protocol page to each of
them. An open-session request is matched by its tag instead. The window is
W = 4, and the port stores the last four answers. A slot holds up to 1,040
bytes (the answer to a read of 256 words), 4,160 bytes in all.

A readout range is sent as data frames of 1,472-byte UDP payloads, each with
its header and 364 words (1,456 bytes), in offset order. The last frame may
be shorter. The status of each frame is decided when its words are read from
the SDRAM. The stored answer of a readout request is its acknowledgement
only, so a copy of the request gets the acknowledgement again and no data.
When frames are missing, send a new readout request for the missing ranges.
Readout requests run one at a time in sequence order, and register requests
that follow a readout are executed while its frames stream. A readout
request that comes while a range streams is answered at once, and its range
follows the streaming one. One range can wait. The answer of a third readout
request is sent when the waiting range has started, and a read or readout
four sequences after the waiting readout is executed then. A request that
arrives while either of these waits is dropped without an answer, so you
resend it after the waiting answer has come.
At line rate the frames carry at most 1,456 / 1,538 x 1,000 = 946.7 Mb/s of
record data.

The host watchdog restarts on every request that passes the session check
as it arrives, whatever the port is executing, the dropped ones included.
It counts on solve_clk, so a solve_clk reset, which also clears register
0x00008, stops it. The unit guide Host port gives its detection time.

Capture and readout
-------------------

The host arms the capture, which gives the record a new record number and starts
the writer on the pre-trigger ring. A trigger starts the post-trigger part,
and when it is written the record is held until the host releases it.
Readout is allowed while the record is triggered or held. Arming is accepted
only when no record is armed, triggered or held, so you must release a held
record before you arm again. The arbiter grants refresh first and then
capture, readout and single-word host access in fixed order or round robin.
A record holds up to 838.9 ms of 32 probes at 2.5 MS/s.

Scope registers
~~~~~~~~~~~~~~~

These rows belong in the register table above. The page Scope capture and
trigger gives every field, the record states and the range check. At its
own port the unit answers a write one cycle after the request and a read two
cycles after it, and the register block adds its own cycles. A write of
0x00023 or 0x00024 is answered after three cycles.

=====================  ====  ===================================================================
Address                Acc.  Contents
=====================  ====  ===================================================================
0x00020                WO    scope command: bit 0 arm, bit 1 trigger, bit 2 release, bit 3
                             clear of status bits 4, 7 and 8
0x00021                RO    scope status: bits 1 to 0 record state, bit 4 arming refused, bit 5
                             sets dropped, bit 6 record passes the top of memory, bit 7 node
                             stream late, bit 8 record lost to a reset
0x00022                RO    record number
0x00023                RW    pre-trigger depth in sets
0x00024                RW    record length in sets
0x00025                RW    trigger source, condition, probe and gate pin
0x00026                RW    trigger threshold
0x00027                RW    trigger fault mask
0x00028 to 0x0002D     RO    trigger position, record start, words written, trigger step, sets
                             dropped, sets in the record
0x00300 + 2p           RW    probe p source select, bits 7 to 0
0x00301 + 2p           RW    probe p shift, bits 4 to 0
=====================  ====  ===================================================================

Analog link
-----------

Each data pair p (0 to 7) sends an 80-bit frame every 400 ns at 200 Mb/s,
bit 0 first. The frames of all pairs start together.

==========  =====================================================================
Bits        Contents
==========  =====================================================================
0 to 15     channel 4p, most significant bit first, two's complement
16 to 31    channel 4p + 1
32 to 47    channel 4p + 2
48 to 63    channel 4p + 3
64 to 71    status, most significant bit first: bit 7 safe flag, bits 6 to 4
            frame count modulo 8, bits 3 to 0 auxiliary nibble
72 to 79    CRC-8 over bits 0 to 71, polynomial x^8 + x^2 + x + 1 (0x07), initial
            value 0, no final inversion, most significant bit first
==========  =====================================================================

The frame pair is high during bit 0 of every frame, and during bit 1 as well
when the frame count modulo 16 is 0. The clock pair toggles at 100 MHz and
rises at the start of every even bit. Each sample word is the newest scaled
value at the start of that word.

The auxiliary nibble rotates the pair's four safe values through 16 frames.
Frame f carries nibble ``f mod 4`` (most significant first) of the safe value
of channel ``4p + (f mod 16) div 4``. A safe value that you write reaches the
rotation within 2.2 µs. In a safe frame every word is the channel's safe
value and the safe flag is 1, and the timing and the rotation continue. The
frame count starts at 0 with the first frame after a mem_clk reset. After a
board reset the pins are driven only about 0.88 µs after reset_n rises, later
than the mem_clk release, so the first frame on the pins has a count above 0
and may be cut short.

The analog card must keep its own copy of the 32 safe values and follow
these rules:

* It uses the four samples of a valid frame, one whose frame pair is high
  in bit 0 and whose CRC matches, and keeps the previous samples of a pair
  whose frame is not valid.
* It declares loss of frame after 4.0 µs without a valid frame and then
  drives all 32 outputs to its safe values within 1.0 µs.
* It rebuilds each pair's safe values from the auxiliary nibbles, aligned by
  bit 1 of the frame pair, and replaces a held value only after two
  complete rotations in a row (32 valid frames) carried the same value.
* After loss of frame it follows the frames again only after 16 valid frames
  in a row.
* Its LVDS receivers give a steady level on an undriven pair.

When PLL B fails, the supervisor releases the link pairs and the card's own
timeout applies. The total from detection is 0.2 µs (assumed) + 4.0 µs +
1.0 µs = 5.2 µs against the 10 µs limit. When PLL A fails, the link keeps
running and sends safe frames.

External timing budgets
-----------------------

Figures marked A are assumptions, taken as typical of the part class. A
board measurement or the chosen part's data sheet must replace each of
them. nextpnr does not analyse I/O timing, so these budgets are the only
check of the pin timing.

Gate inputs
~~~~~~~~~~~

The gate inputs are asynchronous. Each pin is sampled on both edges of
gate_clk, every 3.33 ns. A level is accepted after D equal samples, and its
time stamp is the first of them, so a pulse shorter than (D - 1) x 3.33 ns is
never accepted and one of D x 3.33 ns or longer always is.

====================================================  ========
Term                                                  ns
====================================================  ========
Sample interval (quantization of every edge)          3.33
Skew between gate pins, FPGA input buffers and IDDR   0.5 A
Board skew between gate traces                        0.2 A
Isolator channel-to-channel skew                      2.0 A
Error of the time between two edges, worst case       6.03
====================================================  ========

The error of the time between two gate edges, such as the dead time of a
leg, is therefore at most 6.03 ns with these figures. The 1.5 µs gate-to-
analog latency is budgeted in the specification.

Analog link
~~~~~~~~~~~

Each bit lasts 5.0 ns. The card must delay the link clock by 2.5 ns to sample
in the middle of each bit. The link section of the unit documents lists the
skew terms, which add up to 2.35 ns (all assumed) and leave 2.65 ns of margin
in the bit. The board must match every pair to the clock pair.

RGMII
~~~~~

Data changes on both edges of the 125 MHz clock, so each half bit lasts
4.0 ns. On transmit, ``rgmii_txc`` comes from eth_txc_clk, which is 2.0 ns
(90 degrees, one VCO period) after eth_tx_clk, so the PHY must not add its
own transmit delay.

==========================================================  ==========  ==========
Transmit term                                               Setup, ns   Hold, ns
==========================================================  ==========  ==========
Clock shift after data                                      2.0         2.0
ODDRX1F output skew between TXC and TXD, TX_CTL             -0.3 A      -0.3 A
PLL B phase error and jitter                                -0.2 A      -0.2 A
Board skew between TXC and data                             -0.1 A      -0.1 A
PHY input setup and hold                                    -1.0 A      -0.8 A
Margin                                                      0.4         0.6
==========================================================  ==========  ==========

On receive, the PHY sends the clock edge-aligned with the data (its receive
delay switched off), and the delay of ``rgmii_rxc`` through PCLKT7_0 and the
primary clock network places the sampling point inside the data eye. That
delay is assumed to be 2.0 ns longer than the data input path. It must lie
between 1.0 and 2.6 ns, the receive delay that an edge-aligned RGMII link
needs. If the routed design shows otherwise, add a DELAYG on the data inputs
or switch on the PHY's receive delay.

==========================================================  ==========  ==========
Receive term                                                Setup, ns   Hold, ns
==========================================================  ==========  ==========
Clock network delay minus data path delay                   2.0 A       -2.0 A
Half bit                                                    0           4.0
PHY output skew between RXC and data                        -0.5 A      -0.5 A
Board skew between RXC and data                             -0.1 A      -0.1 A
IDDRX1F setup and hold                                      -0.2 A      -0.3 A
Margin                                                      1.2         1.1
==========================================================  ==========  ==========

SDRAM
~~~~~

``sdram_clk`` is mem_clk inverted by its ODDRX1F, so commands and write data
leave on a mem_clk rising edge and the devices sample them 5.0 ns later. The
device figures are those of a PC133-class part at CAS latency 3.

==========================================================  ==========  ==========
Command and write term                                      Setup, ns   Hold, ns
==========================================================  ==========  ==========
Half period between launch and sampling edge                5.0         5.0
Output skew between sdram_clk and the other outputs         -0.5 A      -0.5 A
PLL B jitter                                                -0.2 A      -0.2 A
Board skew, clock against address, command and data         -0.2 A      -0.2 A
Device input setup and hold (tIS, tIH)                      -1.5 A      -0.8 A
Margin                                                      2.6         3.3
==========================================================  ==========  ==========

Read data is sampled by the IDDRX1F of each DQ pin on mem_clk. A READ's word
is valid at the IDDRX1F from 26.4 ns to 34.0 ns after the mem_clk edge that
launches the command. sdram_clk rises 5.0 ns after that edge and reaches the
devices after 4.0 ns (A) of clock-to-pad delay and 0.5 ns (A) of board. The
devices drive the word from tAC (5.4 ns A) after the next clock edge until
tOH (3.0 ns A) after the one after it, and the word takes 0.5 ns (A) back over
the board and 1.0 ns (A) through the input buffer. The third mem_clk edge
after the launch samples it at 30.0 ns, 0.2 ns before the centre of the
window, which leaves 30.0 - 26.4 = 3.6 ns to its start and 34.0 - 30.0 =
4.0 ns to its end. The launching ODDRX1F and the IDDRX1F are on the same clock network,
so its delay is taken to be equal at both.

==========================================================  ==========  ==========
Read term                                                   Setup, ns   Hold, ns
==========================================================  ==========  ==========
Sampling edge against the window edges                      3.6         4.0
PLL B jitter                                                -0.2 A      -0.2 A
IDDRX1F setup and hold                                      -0.2 A      -0.5 A
Margin                                                      3.2         3.3
==========================================================  ==========  ==========

If the real figures move the window earlier than the hold margin allows, an
input delay (DELAYG) on the DQ inputs moves the data later against the
sampling edge. If they move it later than the setup margin allows, the
IDDRX1F must take the word one mem_clk edge later, which changes the read
latency of the controller.

SDRAM controller registers
--------------------------

The SDRAM controller answers the words 0x00040 to 0x0005F one solve_clk
cycle after the request. Reads of its counters return a copy that is at most
1 µs old, and the unit page SDRAM controller, SECDED and arbiter describes
the host single-word access and the occupancy count.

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
0x00047    RO    mem_clk cycles since the last clear, both stop at 2^32 - 1
0x00048    RO    refresh bursts since the last clear
0x00049    RO    status, bit 0 initialization done
0x0004A    RW    host access word address, bits 24..0
0x0004B    RW    host access write data
0x0004C    WO    host access start, self-clearing: bit 0 start, bit 1 write (1) or read (0)
0x0004D    RO    host access result: bit 0 done, bit 1 corrected, bit 2 uncorrectable
0x0004E    RO    host access read data
=========  ====  ==========================================================================
