Host port MAC, IP and UDP
=========================

The host port connects the image to the host through an RGMII gigabit PHY.
This unit is its lower half: the RGMII I/O registers, the receive and
transmit MACs, the ARP and ICMP echo replies, IPv4 and UDP, the two datagram
FIFOs, the MDIO master and the unit's registers. The register protocol and
the bulk readout sit above it and exchange UDP payloads with it on the
datagram interface described below. The RTL is in ``rtl/eth/``.

The receive MAC runs on the PHY's receive clock (eth_rx_clk) and the
transmit MAC on eth_tx_clk, one byte per cycle at 125 MHz. Received datagrams
cross into solve_clk through a dual-clock FIFO. Datagrams to send are written
on mem_clk into a dual-clock packet FIFO that the transmit MAC reads. ARP and
ICMP requests are answered inside the unit and never reach the datagram
interface.

Units
-----

=================  ===========  ==========================================================
Module             Clock        Function
=================  ===========  ==========================================================
``eth_port``       all          RGMII IDDRX1F and ODDRX1F registers and ``eth_core``
``eth_core``       all          Resets, address crossings, echo buffer, PHY reset timer
``eth_rx``         eth_rx_clk   Preamble, FCS check, length checks, frame filter, parser
``eth_tx``         eth_tx_clk   Frame builder, reply arbitration, FCS, inter-frame gap
``eth_fifo``       two          Dual-clock FIFO in EBR with commit and discard on write
``eth_rx_read``    solve_clk    Receive FIFO to the ``rx_*`` stream
``eth_tx_write``   mem_clk      ``tx_*`` stream to the transmit FIFO, length checks
``eth_regs``       solve_clk    Registers, event counters
``eth_mdio``       solve_clk    MDIO master, MDC at 2.25 MHz
``eth_pkg``        none         CRC-32 and one's complement functions, constants
=================  ===========  ==========================================================

The unit also uses ``cdc_sync`` and ``cdc_mailbox`` from ``rtl/timing/`` and
``reset_sync`` from ``rtl/top/``.

Ports of eth_port
-----------------

=======================  ====  ===========  =====================================================
Port                     Dir   Clock        Description
=======================  ====  ===========  =====================================================
``eth_tx_clk``           in                 125 MHz, PLL B CLKOP
``eth_txc_clk``          in                 125 MHz at 90 degrees, PLL B CLKOS2
``eth_reset``            in    async        Reset of the Ethernet side, for example board reset
                                            or PLL B unlocked
``solve_clk``            in                 90 MHz
``solve_rst``            in    solve_clk    Reset of the solve_clk domain
``mem_clk``              in                 100 MHz
``mem_rst``              in    mem_clk      Reset of the mem_clk domain
``rgmii_rxc``            in                 Receive clock from the PHY, also eth_rx_clk
``rgmii_rxd[3:0]``       in    rgmii_rxc    Receive data pins
``rgmii_rx_ctl``         in    rgmii_rxc    Receive control pin
``rgmii_txc``            out   eth_txc_clk  Transmit clock pin
``rgmii_txd[3:0]``       out   eth_tx_clk   Transmit data pins
``rgmii_tx_ctl``         out   eth_tx_clk   Transmit control pin
``mdc``                  out   solve_clk    Management clock, low while idle
``mdio_out``             out   solve_clk    MDIO value to drive
``mdio_oe``              out   solve_clk    Drive ``mdio`` with ``mdio_out`` while 1
``mdio_in``              in    async        Level on the ``mdio`` pin
``phy_reset_n``          out   eth_tx_clk   PHY reset, low active
``bus_req``              in    solve_clk    Register bus request, one cycle
``bus_we``               in    solve_clk    Write when 1
``bus_addr[19:0]``       in    solve_clk    Word address
``bus_wdata[31:0]``      in    solve_clk    Write data
``bus_ack``              out   solve_clk    One cycle, only for 0x00060 to 0x0007F
``bus_rdata[31:0]``      out   solve_clk    Read data with ``bus_ack``, 0 otherwise
``session_state[31:0]``  in    solve_clk    Read back at 0x00078 for the protocol engine, and the
                                               session number for the watchdog screen
``request_arrived``      out   solve_clk    One cycle for each request that passes the screen
``rx_valid``             out   solve_clk    A payload word is on ``rx_data``
``rx_ready``             in    solve_clk    The reader takes the word
``rx_data[31:0]``        out   solve_clk    Payload, first byte in bits 31..24
``rx_first``             out   solve_clk    First word of a datagram
``rx_last``              out   solve_clk    Last word of a datagram
``rx_bytes[1:0]``        out   solve_clk    Valid bytes of the last word, 0 means 4
``rx_src_mac[47:0]``     out   solve_clk    Sender MAC address, held from ``rx_first`` on
``rx_src_ip[31:0]``      out   solve_clk    Sender IPv4 address, as above
``rx_src_port[15:0]``    out   solve_clk    Sender UDP port, as above
``rx_length[15:0]``      out   solve_clk    UDP payload length in bytes, as above
``tx_valid``             in    mem_clk      A payload word is on ``tx_data``
``tx_ready``             out   mem_clk      The unit takes the word
``tx_data[31:0]``        in    mem_clk      Payload, first byte in bits 31..24
``tx_first``             in    mem_clk      First word, the destination fields are valid with it
``tx_last``              in    mem_clk      Last word
``tx_bytes[1:0]``        in    mem_clk      Valid bytes of the last word, 0 means 4
``tx_dst_mac[47:0]``     in    mem_clk      Destination MAC address
``tx_dst_ip[31:0]``      in    mem_clk      Destination IPv4 address
``tx_dst_port[15:0]``    in    mem_clk      Destination UDP port
``tx_length[15:0]``      in    mem_clk      UDP payload length in bytes, 1 to 1,472
=======================  ====  ===========  =====================================================

The parameters are ``MAC_ADDRESS`` (default 02:44:56:48:00:01),
``IP_ADDRESS`` (default 192.168.1.50), ``PHY_RESET_CYCLES`` (default 2^21
eth_tx_clk cycles, 16.8 ms) and ``MDC_HALF_PERIOD`` (default 20 solve_clk
cycles). The top level replaces the placeholder I/O registers of the RGMII
pins with ``eth_port`` and drives the ``mdio`` pin as
``assign mdio = mdio_oe ? mdio_out : 1'bz`` with ``mdio_in`` taken from the
pin. The pin plan puts a pull-up on ``mdio``.

``bus_ack`` and ``bus_rdata`` are meant to be ORed with those of the other
register slaves. Every request in 0x00060 to 0x0007F is acknowledged in the
next cycle.

A word moves on either stream in a cycle in which both valid and ready are 1.
``rx_valid`` does not depend on ``rx_ready``. ``tx_ready`` does not depend on
``tx_valid``. It is low while a word with ``tx_first`` waits, for at least
five cycles, while the unit writes the metadata straight from ``tx_dst_mac``,
``tx_dst_ip``, ``tx_dst_port`` and ``tx_length``, and it is low whenever the
FIFO is full. The destination fields and ``tx_length`` must therefore stay
unchanged until the first word has been taken, as the data of any waiting
word does.

Clocks and resets
-----------------

The receive side runs on ``rgmii_rxc`` and the transmit side on
``eth_tx_clk``, each with its own reset synchronized from ``eth_reset``. The
register side runs on solve_clk and the datagram writer on mem_clk, each with
its own domain reset. A FIFO is reset from both of its sides, so a reset of
either side empties it and the pointers restart together.

``eth_core`` also holds the host port's watchdog screen (``host_screen``) at
the write side of the receive FIFO. Its only crossings are the arrival
toggle, synchronized into solve_clk, and the session number, which it reads
unsynchronized because the number changes only when the host port executes
an open request (Host port guide, Watchdog).

===================  ===========================================================================
Reset                Effect
===================  ===========================================================================
``eth_reset``        Both MACs stop at once, a frame on the wire is cut, and the PHY reset is
                     asserted and then held for ``PHY_RESET_CYCLES`` after the release. An MDIO
                     frame is cut as well. Both FIFOs are emptied and pending replies are
                     forgotten. The addresses are copied again from the registers after the
                     release.
``solve_rst``        Registers return to their reset values (addresses from the parameters),
                     counters read 0 and the receive FIFO is emptied. A frame being received
                     into it is dropped. An MDIO frame on the wire is finished. ARP and ICMP
                     are answered throughout, and the parameter addresses apply after the
                     release.
``mem_rst``          The transmit FIFO is emptied. A datagram that the transmit MAC is sending
                     is finished with its FCS inverted, so that the PHY and the host drop it.
                     The writer forgets a half-written datagram, and words of it that arrive
                     after the reset are taken and dropped until ``tx_last``.
===================  ===========================================================================

No port accepts a transfer while the logic behind it is in reset:
``rx_valid`` is 0 while the receive FIFO is in reset from either side,
``tx_ready`` is 0 while the transmit FIFO is in reset from either side, and
``bus_ack`` is 0 during ``solve_rst``. Note that the PHY reset, the PHY reset
request of 0x00063 and the MDIO master are kept out of solve_rst, because a
reset of the register domain should not drop the link and start a new
auto-negotiation.

The receive side is reset on ``rgmii_rxc``, which stops while the PHY is held
in reset, so it can leave its reset several microseconds after the transmit
side. The transmit MAC therefore sends no ARP or echo reply until the receive
side has been reset, and the request and done toggles of both replies start
from 0 on both sides. No reply answers a request from before the reset, and
after power-up no reply is sent until a request arrives.

Receive
-------

The receive MAC takes the rising-edge nibble and RX_DV and the falling-edge
nibble and RX_DV xor RX_ER from the IDDRX1F outputs. A frame starts after any
number of 0x55 bytes followed by 0xD5, and ends when RX_DV falls. The FCS is
checked by the CRC-32 residue over the whole frame. The frame length is
counted from the first byte after the SFD to the last FCS byte. Every frame
ends in exactly one of these counters, tested in this order:

==============  ==============================================================================
Counter         Frame
==============  ==============================================================================
RX_ER           RX_ER was asserted in any byte of the frame
short           Fewer than 64 bytes
long            More than 1,518 bytes
FCS error       Wrong FCS
good            Every other frame
==============  ==============================================================================

A good frame is then passed, answered or dropped by the rules below. A frame
that matches none of them is counted as dropped.

=============  =====================================================================================
Frame          Rule
=============  =====================================================================================
UDP            Destination MAC is ours, type 0x0800, IPv4 with a header of 20 bytes (version 4,
               IHL 5), header checksum good, no fragment (MF 0, offset 0), total length 28 to
               1,500, destination IP ours, protocol 17, destination port 17750, UDP length equal
               to the IP total length less 20 and greater than 8, and the frame long enough to
               hold the whole IP datagram. The payload goes to the receive FIFO. The UDP checksum
               is not checked.
ICMP echo      As for UDP up to the protocol, then protocol 1, type 8, code 0 and a good ICMP
               checksum over the whole message. The message is kept in the echo buffer and
               answered.
ARP            Destination MAC ours or broadcast, type 0x0806, hardware type 1, protocol type
               0x0800, lengths 6 and 4, operation 1 (request), target IP ours. Answered to the
               sender hardware and protocol addresses in the request.
=============  =====================================================================================

A UDP, echo or ARP frame that finds no room is counted as overflowed instead
of being passed or answered. For UDP that is a receive FIFO that fills while
the frame arrives. For ICMP and ARP it is a previous reply of the same kind
that has not been sent yet, because the unit holds one pending reply of each
kind. Padding beyond the IP datagram is ignored, and datagrams with an empty
UDP payload are dropped, because the stream cannot carry a datagram without
a word.

The receive FIFO has 1,024 words of 36 bits (two EBR), of which 1,022 are
used, because the registered room flag keeps a margin of two words. Every
datagram takes four metadata words and ``ceil(length/4)`` payload words, so a
1,472-byte datagram takes 372 words and the FIFO holds two of them with 278
words to spare. The reader on solve_clk moves up to 32 bits per cycle, about three
times the line rate, so the FIFO fills only while ``rx_ready`` is held low.
A datagram is written as it arrives and published only after its FCS has been
checked, so the reader never sees part of a datagram or a datagram from a bad
frame.

The echo buffer is one EBR of 512 words of 32 bits and holds the largest ICMP
message of 1,480 bytes (370 words). It is written only while no echo reply is
pending, so a new request never overwrites a reply being sent. With the
counter memory of the registers, the unit uses six EBR in all.

Transmit
--------

The transmit MAC builds each frame from a source, sends 7 bytes of 0x55 and
the SFD, the frame, padding to 60 bytes and the FCS, and then keeps TX_EN low
for 12 byte times. TX_ER is never asserted. UDP frames take their payload
from the transmit FIFO and carry IPv4 with DF set, TTL 64, identification 0,
the header checksum, source port 17750 and a UDP checksum of 0. Echo replies
copy the request's message with type 0 and the checksum updated as in RFC
1624, equation 3. ARP replies carry operation 2 and our addresses as sender.

The source of the next frame is chosen when the gap ends, by a fixed rule:

1. A waiting datagram goes first if the previous frame was an ARP or ICMP
   reply.
2. Otherwise a pending ARP reply goes first, then a pending echo reply, then
   a waiting datagram.

A frame in progress is never interrupted. At most one reply is therefore
placed between two datagrams while datagrams wait, so bulk readout keeps at
least half of the frames while replies are pending, and a reply waits at most
one frame.

The transmit FIFO is built the same way and holds 1,022 words, which is two
datagrams of 1,472 bytes (744 words) and 278 words of a third. A datagram is
published to the transmit MAC when its last word is written, so the MAC never
starts a frame that it cannot finish. With a datagram queued behind the frame
on the wire, frames follow each other at the minimum gap. A frame of 1,472
payload bytes takes 8 + 1,514 + 4 + 12 = 1,538 byte times, so the payload
rate at line rate is 1,472 / 1,538 x 1,000 = 957.1 Mb/s. The writer on
mem_clk fills the FIFO at up to 3.2 Gb/s.

The writer refuses a datagram, and counts it as refused, when ``tx_length``
is 0 or above 1,472, or when the number of words up to ``tx_last`` and the
byte count of the last word do not match ``tx_length``. A refused datagram is
taken and dropped to its ``tx_last``, and ``tx_ready`` stays low for three
cycles after each refusal, so that refusals reach the counter at least four
mem_clk cycles apart. A ``tx_first`` inside a datagram drops the unfinished
datagram, counts it as refused and starts the new one after the pause.

Registers
---------

==================  ====  =======================================================================
Address             Acc.  Contents
==================  ====  =======================================================================
0x00060             RW    MAC address bits 47..32, in bits 15..0
0x00061             RW    MAC address bits 31..0
0x00062             RW    IPv4 address
0x00063             RW    Write bit 0 = 1: assert the PHY reset for ``PHY_RESET_CYCLES``. Read:
                          bit 0 PHY reset asserted, bit 1 MDIO transfer in progress
0x00064             RW    MDIO command, taken unless bit 16 of 0x00065 is set: bits 15..0
                          data to write, bits 20..16 register, bits 25..21 PHY address, bit 26
                          write (1) or read (0). Reads return the last command taken
0x00065             RO    MDIO result: bits 15..0 data of the last read, bit 16 busy from the
                          command until the end of its frame
0x00066             WO    Bit 0 = 1 clears every counter
0x00068             RO    Good frames
0x00069             RO    Frames with an FCS error
0x0006A             RO    Short frames
0x0006B             RO    Long frames
0x0006C             RO    Frames with RX_ER
0x0006D             RO    Good frames dropped by the filter
0x0006E             RO    Frames overflowed (no room in the FIFO, or a reply still pending)
0x0006F             RO    UDP datagrams passed to the receive stream
0x00070             RO    ARP replies sent
0x00071             RO    ICMP echo replies sent
0x00072             RO    UDP datagrams sent
0x00073             RO    Datagrams refused by the transmit FIFO writer
0x00078             RO    ``session_state`` input, for the protocol engine
others              RO    0
==================  ====  =======================================================================

Counters are 32 bits and wrap. A new MAC or IPv4 address applies to the
receive filter and to transmitted frames about 0.2 µs after the write, and a
frame in progress can see the old or the new address but never a mix,
because each side holds a whole copy taken through a handshake mailbox.

Each counted event leaves its own domain as a toggle, is synchronized into
solve_clk and waits until its counter is updated. The counters are one EBR
with a single read port. An update reads the counter, holds the word for a
cycle and writes it back plus its waiting events through a shared adder, so
the port serves a different counter every cycle and the same counter every
third cycle. A bus read of a counter takes the port in its own cycle, and its
data leaves the EBR output in the ack cycle.

Refusals come as often as every four mem_clk cycles (3.6 solve_clk cycles),
so the refusal counter is served first and keeps a count of up to 7 waiting
refusals, which one update adds at once. At most 6 can wait, during a clear
sweep. An Ethernet counter keeps one waiting event, because its events come
at least 84 byte times (60 solve_clk cycles) apart and it waits at most about
45 cycles for the port: the 17 cycles of a clear, then the refusal counter in
every third cycle, a bus read in every fourth (as the register block issues
them) and the other ten Ethernet counters. Every event is therefore counted
once.

A clear drops the events that wait at its request, as it drops an update in
flight, and the events that arrive during the sweep are counted after it.
The sweep writes the 16 words in 16 cycles, and reads in that time return 0.
While a source domain is in reset its toggles are not counted, because the
reset clears them. The toggle synchronizers keep running through
``solve_rst``, so after it each counter counts only the events that follow
the release, whatever level a toggle was left at.

MDIO and PHY reset
------------------

A transfer is 32 preamble bits, the start, operation, PHY and register
fields, the turnaround and 16 data bits, on an MDC of solve_clk / 40
(2.25 MHz, at most 2.5 MHz). MDIO changes after the falling edge of MDC, and
read data is sampled at the rising edge through a two-register synchronizer.
A transfer takes 64 MDC periods (28.4 µs), so poll bit 16 of 0x00065 before
the next command, because a command written while the bit is set is ignored.
The PHY's status (register 1) and any other register are read this way.

A clause-22 PHY has no time-out, and it would take the preamble of the next
frame as the missing bits of a cut one. The MDIO master is therefore reset
only with the Ethernet side (``eth_reset``), which asserts the PHY reset at
the same time, and a frame that has started is always finished otherwise. A
frame that is on the wire at a ``solve_rst`` belongs to no command after the
reset. Bit 16 reads 0 after the reset, a command is taken as usual, and its
frame follows the old one. Allow for a command written in the first
28.4 µs after a ``solve_rst`` to take up to twice as long. A command written
during ``solve_rst`` is not acknowledged and is not taken. A command taken
during ``eth_reset`` is sent after the release, while the PHY is still held
in reset, so it has no effect.

``phy_reset_n`` is low from ``eth_reset`` until ``PHY_RESET_CYCLES`` after
its release, and again for the same time after a write of 1 to bit 0 of
0x00063. Allow the PHY its own start-up time after the release before the
first MDIO transfer.

RGMII timing
------------

The PHY must have both internal delays switched off, as in the RGMII section
of the interface guide. The FPGA supplies the transmit shift with
eth_txc_clk and relies on the clock network delay for the receive shift.
Figures marked A are assumptions. The RGMII specification and the ECP5 I/O
timing tables are not among the reference documents, and nextpnr reports no
I/O timing.

On transmit, every data and control pin and TXC leave through an ODDRX1F of
bank 7. Data changes on the edges of eth_tx_clk and TXC rises 2.0 ns (one VCO
period of PLL B) later, in the middle of the 4.0 ns half bit.

====================================================  ==========  ==========
Transmit term                                         Setup, ns   Hold, ns
====================================================  ==========  ==========
TXC shift after data                                  2.0         2.0
ODDRX1F output skew between TXC and data              -0.3 A      -0.3 A
PLL B phase error and jitter                          -0.2 A      -0.2 A
Board skew between TXC and data                       -0.1 A      -0.1 A
PHY input setup and hold                              -1.0 A      -0.8 A
Margin                                                0.4         0.6
====================================================  ==========  ==========

On receive, the PHY sends RXC edge-aligned with the data. RXC enters on
PCLKT7_0 and reaches the IDDRX1F registers through the primary clock network,
which is assumed to take 2.0 ns longer than the data path from the pin to the
register. That places the sampling point 2.0 ns into the 4.0 ns half bit.

====================================================  ==========  ==========
Receive term                                          Setup, ns   Hold, ns
====================================================  ==========  ==========
Clock network delay minus data path delay             2.0 A       -2.0 A
Half bit                                              0           4.0
PHY output skew between RXC and data                  -0.5 A      -0.5 A
Board skew between RXC and data                       -0.1 A      -0.1 A
IDDRX1F setup and hold                                -0.2 A      -0.3 A
Margin                                                1.2         1.1
====================================================  ==========  ==========

The receive budget stands on the 2.0 ns clock network figure, which nothing
here checks. It must lie between 0.8 and 3.1 ns for both margins to stay
positive. If the routed image or the board shows otherwise, add a DELAYG on
each data input or switch on the PHY's receive delay. On the board, the FCS
error and RX_ER counters show a bad sampling point at once, so read them
after a few seconds of traffic from the host.

Verification
------------

``tb/eth/`` holds a Verilator testbench of ``eth_port`` with C++ models of
the PHY, the register bus master and both stream partners. The PHY model
drives RGMII receive on its own clock with an offset of 0 or ±100 ppm and a
phase of up to 5.7 ns against eth_tx_clk, launches each nibble 2.0 ns before
the RXC edge, and samples the transmit pins on both edges of TXC. It answers
MDIO frames from a set of PHY registers and can stop RXC, as a PHY in reset
does. The IDDRX1F and ODDRX1F models are those of ``tb/prims``. ``make
eth-test`` lints the unit, builds the bench, runs the scenarios below and
three planted faults, and checks that a report of a slow run is refused.
``make eth-test-full`` plants all eleven faults.

==============  ===========================================================================
Scenario        Checks
==============  ===========================================================================
receive         Reset values, UDP payloads of 1 to 18, 1,471 and 1,472 bytes, 46 datagrams
                at the minimum gap, a 3-byte preamble, bad FCS, short, runt, 63-byte, 1,518-
                and 1,519-byte, jumbo and RX_ER frames, 14 kinds of frame to drop, overflow
                with the reader held, every counter and the counter clear
replies         ARP requests broadcast and unicast, echo requests of 0, 1, 56, 1,000 and
                1,472 bytes with the reply contents and checksums, an echo request while the
                previous reply is pending, every counter
transmit        Datagrams of 1 to 9 and 1,472 bytes with every header field, padding and FCS,
                seven refused datagrams back to back, 40 datagrams of 1,472 bytes at line
                rate with the payload rate and the gap measured, replies between bulk
                datagrams against the source rule, every counter
management      PHY reset after ``eth_reset`` and on request, MDIO reads and writes, MDIO
                writes cut by a solve_clk reset 3, 15, 21 and 26 µs into the frame and each
                followed at once by a read and a write, no PHY reset from a solve_clk reset
                after a request, MDC period, address registers, bus acknowledge within 4
                cycles
resets          solve_clk reset during receive, mem_clk reset during transmit, Ethernet reset,
                no transfer accepted in reset, no partial datagram, counters after the resets
stopped         Flip-flops in random states at power-up (``+verilator+rand+reset+2``) with RXC
                stopped until 20 µs after the reset, then an ARP and an echo request, two
                Ethernet resets with RXC stopped through them and 2 and 8 µs after, and no
                frame until the next request
==============  ===========================================================================

The event counters have a testbench of their own, ``tb/eth/tb_eth_regs.sv``,
which ``make eth-test`` builds with Verilator against ``eth_regs`` alone. It
sends 50 refusals four mem_clk cycles apart, then 2,000 more while every
Ethernet counter counts at once every 84 byte times and counter reads come
every other cycle, then 12 refusals through a counter clear, then three
events on every toggle after a solve_clk reset that found every toggle high,
and compares every counter with the events sent. A copy of ``eth_regs``
whose waiting refusals merge into one must fail it.

The run records Unit testbench of the host port MAC and Out-of-context
timing of the host port MAC give the results and the planted faults. The
run record Logic of the MAC and host port against their allocation gives the
present resources, and Out-of-context timing of the MAC header decode gives
the present timing on seeds 1, 2 and 3.

Out of context, the receive and transmit paths are kept short by decoding
the byte position a byte ahead into registered flags. The receiver holds the
position below 64 as two one-hot groups of eight and registers its parser
enables from the next state, and the transmitter registers the terms of the
transmit FIFO's read enable. If you add a header test, build it from these
flags rather than from a compare of the position, because a compare of six
position bits behind the parser's own enable was the critical path of
eth_rx_clk.
