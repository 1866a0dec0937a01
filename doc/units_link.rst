Analog output link
==================

The link turns engine states, external channels, leg duties, slow-network
nodes and gate levels into 32 scaled 16-bit samples every sub-step and sends
them to the analog card as 80-bit frames on eight LVDS data pairs, with a
clock pair and a frame pair. The sample
arithmetic and the frame format are those of the data formats page, sections
"Scaler" and "Analog link frame". This section describes the RTL in
``rtl/link/`` and what the analog card must do with it.

The scaler runs on solve_clk. The frame builder, the safe-value table and the
output registers run on mem_clk. Two crossings join the domains, one for the
sample set and one for the safe values. Every unit uses the synchronous,
active-high reset of its own domain.

Units
-----

=====================  =========  ==================================================
Module                 Clock      Function
=====================  =========  ==================================================
``link_top``           both       Register decode and the units below
``link_scaler``        solve_clk  Stream capture, node buffers, channel configuration, two multiplier lanes
``link_set_cdc``       both       Four sets in pair RAMs, buffer number sent with a toggle handshake
``link_safe_cdc``      both       Safe-value shadow and its copy into the mem_clk table
``link_tx``            mem_clk    Frame builder and serializer
``link_frame``         mem_clk    Frames, safe-value table, CRC, status, safe switching
``link_serializer``    mem_clk    D0 and D1 of every ODDRX1F
``link_sync``          any        Two-register synchronizer for a level
=====================  =========  ==================================================

The top level instantiates ``link_top``. The I/O ring instantiates the ten
ODDRX1F and their LVDS output buffers and takes D0 and D1 from the ports
below.

Ports of link_top
-----------------

=====================  ====  ==========  ==========================================
Port                   Dir   Clock       Description
=====================  ====  ==========  ==========================================
``solve_clk``          in                90 MHz
``solve_rst``          in    solve_clk   Reset of the solve_clk domain
``mem_clk``            in                100 MHz, frequency-locked to solve_clk
``mem_rst``            in    mem_clk     Reset of the mem_clk domain
``bus_req``            in    solve_clk   Register bus request, one cycle
``bus_we``             in    solve_clk   Write when 1
``bus_addr[19:0]``     in    solve_clk   Word address
``bus_wdata[31:0]``    in    solve_clk   Write data
``bus_ack``            out   solve_clk   One cycle, only for addresses of this unit
``bus_rdata[31:0]``    out   solve_clk   Read data with ``bus_ack``, 0 otherwise
``export_valid[3:0]``  in    solve_clk   Engine e drives a beat of its state stream
``export_beat[4][2]``  in    solve_clk   Beat b of engine e, rows 4b to 4b+3
``export_word[4][4]``  in    solve_clk   ``[e][j]`` is X_(4b+j), signed 32-bit
``export_last[3:0]``   in    solve_clk   With beat 3
``leg_duty[4][7]``     in    solve_clk   ``[e][l]`` duty count NU_l (6 bits), valid with ``export_last[e]``
``node_valid``         in    solve_clk   A node word is on ``node_value``
``node_release``       in    solve_clk   Publish the newest complete node set
``node_index[5:0]``    in    solve_clk   Node r, 0 to 63 in order on consecutive cycles
``node_value[31:0]``   in    solve_clk   V_r(m), signed
``substep_tick``       in    solve_clk   Start of sub-step n, ``ext_value`` and ``gate_level`` hold E(n) and record n
``ext_value[16]``      in    solve_clk   External channels E_p, signed 32-bit
``gate_level[51:0]``   in    solve_clk   Level at sample 0 of the record of pin g (bit 12 of its record)
``safe_request``       in    async       Safe-state level from the supervisor
``data_d0[7:0]``       out   mem_clk     D0 of data pair p, sent first
``data_d1[7:0]``       out   mem_clk     D1 of data pair p
``frame_d0``           out   mem_clk     D0 of the frame pair
``frame_d1``           out   mem_clk     D1 of the frame pair
``clock_d0``           out   mem_clk     D0 of the clock pair, 1 out of reset
``clock_d1``           out   mem_clk     D1 of the clock pair, always 0
``safe_active``        out   mem_clk     The frame now being built is a safe frame
=====================  ====  ==========  ==========================================

``bus_ack`` and ``bus_rdata`` are meant to be ORed with those of the other
register slaves. The unit claims the addresses 0x00100 to 0x0017F and 0x00200
to 0x0021F. It acknowledges every request in them, returns 0 for the unused
word 0x00103 + 4c and ignores every other address.

All array ports are packed, ``[3:0]`` for engines and ``[15:0]`` for
external channels. An engine's stream counts when its beats 0 to 3 come on
four consecutive cycles with ``export_last`` on beat 3. The last beats of the
four engines of one step must arrive within 2 cycles of each other, and a
step's last beats must come at least 16 cycles after those of the previous
step. A group of streams that is still incomplete 3 cycles after its first
complete stream is dropped, so no set is made from two different steps. Every
engine streams in every step that runs, one held in a plant fault with its
held states, so every such step completes its group. The
node stream counts when it brings nodes 0 to 63 on 64 consecutive cycles.
``node_step`` of the slow solver is not used by the link.

The parameter ``EXT_LAG`` (0 or 1, default 1) pairs the external channels
and the gate levels with the engine states. It is the number of
``substep_tick`` pulses that arrive after tick n and before the cycle in
which the last beat of step n is seen. A tick in that same cycle is not
counted. The fast engine latches E(n) and record n at tick n, and its last
beat of step n comes 27 to 30 cycles after tick n, so the image uses 1.

Registers
---------

The unit decodes its own addresses from the register map of the data formats
page.

==================  ====  ===========================================  ==============
Address             Acc.  Contents                                     Ack after
==================  ====  ===========================================  ==============
0x00100 + 4c        RW    channel c source select, bits 7..0           write 1, read 2 to 19 cycles
0x00101 + 4c        RW    channel c gain, bits 17..0                   write 1, read 2 to 19 cycles
0x00102 + 4c        RW    channel c offset, bits 15..0                 write 1, read 2 to 19 cycles
0x00103 + 4c        RO    reads 0                                      1 cycle
0x00200 + c         RW    safe value of channel c, bits 15..0          1 cycle, see below
==================  ====  ===========================================  ==============

Reads return the field zero-extended. The source select codes are those of
the data formats page, section Scaler. A code without a source (108 to 127
and 244 to 255) reads the value 0, so such a channel sends
``sat_16(offset)``. The channel
configuration lives in distributed RAM whose read port the scaler uses from
the cycle that starts a pass to its end, so a configuration read waits for
the end of the pass. A safe-value
write is acknowledged in one cycle, also while the mem_clk domain is in
reset. It goes into the solve_clk copy of the table, and the copy loop
delivers it to mem_clk after the release.

Scaler
------

Each lane keeps its own copy of every source, because each lane reads one
source per cycle. The engine rows go into distributed RAM, one 16-word memory
per engine that holds the four words of a beat side by side, written at
``{buffer, beat}`` as the beats arrive. Each engine has four buffers, and the write buffer moves on after
every complete stream, so a pass reads the buffer of the newest complete
stream while the next stream fills another one. The slow-network nodes go
into one block RAM per lane with four buffers of 64 words. A complete node
stream waits for a ``node_release`` pulse that comes after its last word, and
is then published in the first cycle that is neither a pass cycle nor the
cycle that starts a pass, so one pass never mixes two slow steps, whatever
the phase of the node stream. The top level pulses ``node_release`` at the
first sub-step tick after the tick of step 50m + 24, whether or not a step
runs at it, and at the tick of the restart step. The pass of step 50m + 24 is
therefore the first to show V(m), as the model does, also when the plant
stops after that step. A stream that ends after the pulse waits for the next
one. Node channels read 0 until the first node
stream has been published after configuration. The leg duties are held per
engine from its last complete stream.

The external channels and gate levels go into a third block RAM per lane,
one buffer of 16 words for every ``substep_tick``. Word p holds bits 31..14
of channel p and the levels of gates p, p + 16, p + 32 and p + 48. A delay
line of p + 1 registers feeds word p, so the buffer is written one word a
cycle and is complete 17 cycles after its tick. Ticks must therefore come at
least 16 cycles apart, and the pass must start at least 17 cycles after the
tick it uses. In the cycle in which the last engine of a step completes its
stream, the scaler takes the buffer chosen by ``EXT_LAG`` and starts a pass.
With the image's timing (one tick every 18 cycles, ``EXT_LAG`` = 1) both
conditions always hold.

Every memory keeps bits 31..14 of a value, which is the operand ``a`` of the
scaling. A duty count enters as ``a = 4 NU`` and a gate level as ``a = 4``,
because their values sit in bits 21..16 and bit 16.

A pass takes 16 cycles and handles channels t and 16 + t in cycle t, lane 0
taking channels 0 to 15 and lane 1 channels 16 to 31, one on each
MULT18X18D. The source select of each channel is read from the
configuration one cycle ahead, which addresses the node and external RAMs
in time. Each lane then has four pipeline stages: the candidate words, their
merge, the product, and the shift, offset and saturation. The first stage
registers every word the source could name (the 16 words of the four state
memories at the chosen beat, the 28 duties, the node and external RAM outputs
and the gate level) and clears every register but the one of the source.
The clears use the registers' reset inputs, so the second stage merges the
candidates with an OR and no selection is built in logic. Each result is written into the crossing
as it leaves the lane, and one cycle after the last result ``set_done``
publishes the set.

===========================================  =========================
Event                                        Cycle
===========================================  =========================
Last beat of the last engine of step n       0
Source select of channels 0 and 1 read       0
First pass cycle (channels 0 and 1)          1
Last pass cycle (channels 30 and 31)         16
Last result written into the crossing        19 (end)
``set_done``, set handed to the crossing     20
===========================================  =========================

The scaler adds no cycle to the path: it counts from the last beat exactly as
it counted from the old state strobe. The stream itself moves that beat up to
3 cycles (33.3 ns) later, which the specification's latency derivation
carries as its own row.

Two engines whose streams are skewed by up to 2 cycles stay consistent: a
pass reads the buffers chosen when it started, and the leg duty of an engine
that completes its next stream during a pass changes only after the pass has
read it. A set is made only for a step whose four engines deliver complete
streams, so while the plant is halted the link keeps sending the last set,
and a configuration change shows with the next step. A solve_clk reset
abandons a pass in progress, and its set is never sent. The channel
configuration, the copies and the published node buffer are not cleared.

Sample set crossing
-------------------

``link_set_cdc`` keeps four sets in eight distributed RAMs, one per data
pair, each holding the four words of its pair for every set. The RAMs are
written on solve_clk as the results leave the lanes and read on mem_clk.
When ``set_done`` comes and the previous set has been taken, the solve side
publishes the buffer it has just filled and toggles the request. The mem
side sees the toggle through a synchronizer, takes the published buffer
number as its live buffer in one cycle and toggles the acknowledge back.
The frame builder therefore always reads a complete set, the newest one that
has arrived. The round trip takes about 6 solve_clk cycles, well inside the
18-cycle step, so no set is refused in normal operation.

The solve side fills the buffer after the last one published, so it never
writes the live buffer nor the one in flight. A pass that starts 16 cycles
after the previous one writes its first result in the cycle of the publish,
and that result already goes to the next buffer. A refused set is
overwritten by the next pass.

The two toggles and the buffer numbers have no reset. A reset of either side
leaves the handshake where it was, so a reset can neither show a half-written
set nor take one twice. While the mem side is in reset or its clock is
stopped, the published buffer stays in flight and newer sets are refused.
After the reset ends, that buffer is taken first, so words that start within
600 ns after a mem_clk reset ends can carry a set from before the reset. The
supervisor latches a fault on PLL B loss, so in practice those frames are
safe frames.

Safe-value crossing
-------------------

Register writes go to a 32-word shadow on solve_clk, which also answers
reads. A copier sends one shadow entry at a time, in turn, over a toggle
handshake to the table on mem_clk, and starts again after entry 31. A round
of 32 entries takes about 2.1 µs, so a written value is in the mem_clk table
within 2.2 µs. Register reads take the shadow read port first and the copier
waits one cycle. Neither the shadow nor the table has a reset. The table
keeps the programmed values through any reset and through a loss of PLL A.

Frame builder and serializer
----------------------------

A frame takes 40 mem_clk cycles at two bits a cycle. A position counter runs
from 0 to 39, and each data pair has a 16-bit shift register that sends bit
15 on D0 and bit 14 on D1. The shift register is loaded at the positions
below and otherwise shifts by two. The CRC register takes the same two bits
every cycle up to position 35.

=========  ==========================================================
Position   Load at the end of this cycle
=========  ==========================================================
39         word 0 of the next frame, safe state of the next frame, CRC cleared
7, 15, 23  words 1, 2, 3
31         status byte (safe flag, frame count [2:0], auxiliary nibble)
35         CRC of bits 0 to 71
=========  ==========================================================

Each word is taken from the live buffer of its pair RAM, or from the
safe-value table in a safe frame, at the edge that ends its load position,
which is the start of the word. ``safe_request`` passes a two-register synchronizer and is sampled once
per frame at position 39. A frame is therefore either all live with the safe
flag 0 or all safe with the flag 1. The frame count is 0 for the first frame
after a mem_clk reset.

``link_serializer`` registers every output once. The frame pair sends 1 on D0
at position 0, and 1 on D1 there too when the frame count modulo 16 is 0.
The clock pair sends D0 = 1 and D1 = 0, so it rises with every even bit. The
first bit of a word is on D0 two cycles after the edge that loaded it.

In a mem_clk reset the data and frame pairs send 0 and the clock pair is
still, so the card sees loss of frame. The first frame starts two cycles
after the reset ends.

Safe state
----------

When the supervisor raises ``safe_request``, the next frame that starts at
least two mem_clk edges later is a safe frame. Its first bit leaves the
ODDRX1F at most 440 ns after the request. In a safe frame every word is the
channel's safe value and the status byte carries the safe flag. The frames
keep their timing, and the auxiliary nibble keeps rotating. The switch does
not depend on solve_clk, so it works when PLL A has lost lock.

Reset of one domain alone
-------------------------

===========  ===========================================================================
Domain       Effect on the link
===========  ===========================================================================
solve_clk    The pass in progress is abandoned and no set is sent until the next step
             after the reset. The register port takes no request. Frames continue with
             the last set taken, and the safe-value table is unchanged.
mem_clk      Data and frame pairs are 0 and the clock pair is still. The live set and the
             safe-value table keep their contents. Safe-value writes go into the solve_clk
             copy and are delivered after the release, and sets are refused. After release the held set is taken first and frames
             restart with frame count 0.
===========  ===========================================================================

Clock crossings
---------------

=========================  ===========  ==========  ==============================================
Signal                     From         To          Method and bound
=========================  ===========  ==========  ==============================================
``safe_request``           sup_clk      mem_clk     Level, ``link_sync``
Set request toggle         solve_clk    mem_clk     ``link_sync``
Set acknowledge toggle     mem_clk      solve_clk   ``link_sync``
Published buffer number    solve_clk    mem_clk     Stable from the toggle until the acknowledge
Pair RAM words             solve_clk    mem_clk     Buffer not written while live or in flight
Safe request toggle        solve_clk    mem_clk     ``link_sync``
Safe acknowledge toggle    mem_clk      solve_clk   ``link_sync``
Safe index and value       solve_clk    mem_clk     Stable from the toggle until the acknowledge
=========================  ===========  ==========  ==============================================

The mem side copies the buffer number or the safe index and value on the
second mem_clk edge after the first synchronizer register has caught the
toggle. The routed delay of those data paths must therefore stay below
15 ns, which leaves 5 ns of the two 10 ns periods for skew and the toggle's
own route. nextpnr reports the largest delay between two clocks but does not
compare it with anything, so ``make ooc-link`` checks it for the unit alone.
The top-level run must check it again on the placed image.

Analog card
-----------

The analog card keeps its own copy of the 32 safe values and must switch to
it by itself when the link fails, because a failed PLL B stops the frame
builder.

A frame is valid when the frame pair is high in its bit 0 and the CRC of
every data pair matches. The card must follow these rules:

* It uses the four samples of a valid frame and keeps the previous samples
  of a pair whose frame is not valid.
* It declares loss of frame when it has received no valid frame for 4.0 µs
  (10 frame periods) and then drives all 32 outputs to its safe values
  within 1.0 µs.
* It rebuilds each pair's safe values from the auxiliary nibbles, aligned by
  the frame pair's bit 1, and replaces a held value only after two
  consecutive complete rotations (32 valid frames, 12.8 µs) carried the same
  value. This keeps a value that changes during a rotation from being torn.
* After loss of frame, it follows the frames again only after 16 consecutive
  valid frames.

If PLL B fails, the supervisor disables the link outputs. The budget below
runs from the supervisor's detection. It assumes an LVDS receiver on the card
whose failsafe gives a steady level on an undriven pair.

=====================================================================  ========
Step                                                                   Time
=====================================================================  ========
Supervisor disables the link outputs (A: 3 sup_clk cycles and buffer)  0.2 µs
Card declares loss of frame after the last valid frame                 4.0 µs
Card drives its safe values at its outputs                             1.0 µs
Total, against 10 µs                                                   5.2 µs
=====================================================================  ========

The figure marked A assumes that sup_clk runs at 30 MHz or more.

If PLL A fails instead, mem_clk keeps running and the link sends safe frames,
which the card uses as ordinary samples.

External timing
---------------

Each data bit lasts 5.0 ns at 200 Mb/s. The clock pair is edge-aligned with
the data, so the card must delay its clock by a quarter of the 10 ns period
(2.5 ns) to sample in the middle of each bit. The budget below covers one bit
at the card's sampling point. Figures marked A are assumptions that a board
or card measurement must replace.

==============================================================  =========
Term                                                            ns
==============================================================  =========
FPGA output skew between pairs, banks 2 and 7, ODDRX1F to pad   0.5 A
PLL B output jitter, peak to peak                               0.2 A
ODDRX1F and LVDS duty-cycle distortion                          0.2 A
Board pair-to-pair skew, connector included                     0.1 A
Cable pair-to-pair skew                                         0.25 A
Card clock delay tolerance                                      0.3 A
Card receiver setup plus hold                                   0.8 A
Total                                                           2.35
Margin in the 5.0 ns bit                                        2.65
==============================================================  =========

The clock pair sits in one bank, so pairs in the other bank carry the larger
part of the output skew. The board must match every pair to the clock pair
within the board figure above.

Latency
-------

The link's share of the path in the specification's latency derivation
starts at the last beat of the engine streams. The set becomes the live buffer
on mem_clk 21 solve_clk cycles (233 ns) plus at most three mem_clk edges
after that beat, which the derivation counts as 222.2 ns of scaling and
41.1 ns of crossing. Then follow the wait for the channel's next word (at
most 400 ns) and the word on the pair. A word's last bit leaves the ODDRX1F
ten mem_clk cycles (100 ns) after its load edge, assuming the ODDRX1F sends
D0 in the half cycle after the edge that captures it.

Verification
------------

``make link-test`` lints the RTL with ``verilator --lint-only -Wall`` and runs
the self-checking testbenches in ``tb/link/``. Each bench also runs once
with a planted fault in its reference or input and must fail.

===================  ==========================================================================
Testbench            What it checks
===================  ==========================================================================
``tb_link_scaler``   Every word of every set against the bench's own scaling, with saturation
                     both ways, source selects 0 to 255, and the worst mappings: all 32 channels
                     on one engine, on the last beat of one engine, on slow-network nodes while
                     node streams (some broken off) overlap the passes, and on duties and gate
                     levels. Streams skewed by 0 to 2 cycles, an engine stream without its
                     beat 1, a reset in a pass, a one-cycle reset between the streams of a step,
                     beat 0 and a write in the first cycle after reset, and configuration reads
                     during passes
``tb_link_set_cdc``  Sets written word by word as the lanes write them and read back through the
                     word select in every mem_clk cycle: delivered whole, in order and once,
                     under a drifting mem_clk phase, resets of either side and of both, a
                     stopped mem_clk, and a set written during a solve_clk reset and finished in
                     the first cycle after it, with the crossing latency
``tb_link_frame``    Every bit of every frame from the recorded inputs: words at their start,
                     status, auxiliary nibble, CRC (its reference first checked against committed
                     vectors), frame pair, clock pair, safe switching and mem_clk resets
``tb_link_top``      Register access, foreign addresses, end-to-end samples of streamed states,
                     nodes, duties and gate levels against the scaling of recent steps,
                     staleness, safe frames, the card's rebuilt safe table,
                     resets of each domain, safe-value writes during mem_clk resets and a stopped solve_clk
``tb_link_xcheck``   Icarus four-state run with no unknown output after reset
===================  ==========================================================================

``make link-coverage`` runs the same Verilator benches with line coverage.
They hit all 275 line points of ``rtl/link/``.

``make ooc-link`` places and routes out of context the frame builder with
the serializer at 133 MHz, the scaler at 120 MHz and then the whole unit with
both clocks. It fails when a clock is missed or a delay between the clocks
reaches 15 ns. The run records in ``runs/`` keep the figures.

State snapshot
--------------

``state_snapshot`` is a register slave beside the link that serves the
engine states (0x00400 + 32e + i) and the slow-network nodes (0x00480 + r)
from its own copies of the two streams. It replaces the engines' old read
ports. The control, status and address rules are on the interface page,
section State snapshot. The states are kept in one 16-word distributed RAM
per engine and the nodes in one block RAM. A beat brings four words at once,
so word j of a beat passes a delay line of 4j + 1 registers and each engine
writes one word a cycle. The beats of one stream are 1 to 3 cycles apart and
those of two streams at least 13, so two delayed words never meet. While a
buffer follows its stream, every beat is taken as it arrives and lands in
the RAM 1 to 13 cycles later, and every node word is written as it arrives. A write to 0x00400 restarts the stream checks, so only a set
whose streams all begin after the write can complete. The buffer stops
taking words at the end of the first complete set after a snapshot request:
all four engines of one step, grouped as in the scaler, or nodes 0 to 63 on
consecutive cycles. The node step ``m`` is taken with node 0. The state
status bit is set 13 cycles after the last beat of the set, when its last
word has landed, and the pending bit stays set until then. A state snapshot
is therefore ready at most 36 cycles (400 ns) after the write. The state
words are read from the RAMs in the cycle of the request, so a read issued in
the cycle that the status read is acknowledged already sees the whole set.
A block RAM read that meets a write of the same word on the other port returns
an undefined word. A node read that meets the stream's write of its node is
therefore read again in the next cycle and acknowledged a cycle later.

=====================  ====  ==========  =========================================================
Port                   Dir   Clock       Description
=====================  ====  ==========  =========================================================
``clk``, ``rst``       in                solve_clk and its synchronous reset
``bus_req``            in    solve_clk   Register bus request, one cycle
``bus_we``             in    solve_clk   Write when 1
``bus_addr[19:0]``     in    solve_clk   Word address
``bus_wdata[31:0]``    in    solve_clk   Write data, bits 1..0 used
``bus_ack``            out   solve_clk   Two cycles after the request, three for a node read that meets its write, only for 0x00400 to 0x004BF
``bus_rdata[31:0]``    out   solve_clk   Read data with ``bus_ack``, 0 otherwise
``export_valid[3:0]``  in    solve_clk   Engine state streams, as for ``link_top``
``export_beat[4][2]``  in    solve_clk
``export_word[4][4]``  in    solve_clk
``export_last[3:0]``   in    solve_clk
``node_valid``         in    solve_clk   Node stream, as for ``link_top``
``node_index[5:0]``    in    solve_clk
``node_value[31:0]``   in    solve_clk
``node_step[31:0]``    in    solve_clk   Slow step m, taken with node 0
=====================  ====  ==========  =========================================================

A reset clears the control and status and lets both buffers follow their
streams, and it leaves their contents. Words still in the delay lines are
written after a reset as they would have been without it. ``make snapshot-test`` lints the unit
and runs ``tb/snapshot/tb_state_snapshot.sv``, which drives streams with a
skew of 0 to 2 cycles between engines, broken streams and node streams at
random times. It takes 48 state snapshots (half of them requested while the
previous one is frozen) and 24 node snapshots, reads each back against the
first complete set that began after the request, reads live words, unused
words and foreign addresses, and requires every ack within 4 cycles. Right
after the status bit it reads word 15 of every engine first, the last words
to land, so a status bit set two cycles early fails the bench. It also runs
once with its reference one set late and must fail.

Register block and supervisor
-----------------------------

``register_block`` keeps its ports, addresses, access and ack times as the
interface page gives them. It decodes a read of its own registers in the
request cycle. In the next cycle every readable value (the global registers,
the source copy and the answer of each slave) is loaded into its own
register, which is cleared unless it holds the answer, and ``rdata`` is the
OR of these registers. ``rdata`` is therefore valid in the cycle of ``ack``
and reads 0 in every other cycle. The external channel sources are read from
a 16-word distributed RAM copy that ``source_write`` fills, together with a
bit per channel that the reset clears, instead of from ``source_value``. The
copy equals ``source_value`` as long as the sources change only through
``source_write`` and clear with the solve_clk reset, which is how the
extrapolator holds them.

The supervisor stretches each solve_clk fault with a shift register of its
last ``STRETCH`` cycles, so a fault stays visible for ``STRETCH`` + 1
cycles as before.

Known limits
------------

Out of context the unit takes 1,311 LUT4, 31 CCU2C, 238 distributed RAMs,
four block RAMs and two multipliers, which the unit budget counts as 2,801
LUT4 against 3,200, and it packs into 2,823 logic cells. The state memories
hold each engine's rows twice, once per lane, because a distributed RAM has
one read port. The registers that replace the selections add about 1,100
flip-flops to the unit.

The external channel buffers need ticks at least 16 cycles apart and a pass
at least 17 cycles after the tick it uses, which the image meets by a wide
margin. With ``EXT_LAG`` = 0 the last beat of a step would have to come at
least 17 cycles after its own tick, so that setting no longer suits an
engine whose streams end within a sub-step of the tick.

The card's rules and the external timing figures marked A are not verified
here. The crossing data-path bound is checked only on the unit's own
out-of-context placement.
