Host protocol and capture ordering
==================================

The host reaches the registers, the shadow banks and the capture record
through one UDP port. Register requests run inside a session, carry a
sequence number and are executed exactly in the host's order, at most once.
Readout of the capture record goes through the SDRAM arbiter, where capture
writes and readout reads of one record meet. Both sets of rules below come
from a Murphi model of each protocol, made before the RTL. The cases in
``tests/cases/protocol`` are replayed against the host port's RTL in its unit
testbench and, through the RGMII pins, in the top-level testbench.

The frame layout, the opcodes and the status codes are given in the interface
guide (Ports and registers, section Host protocol). This page gives the rules
that decide what the port does with each frame.

Host protocol
-------------

Sessions
~~~~~~~~

A session is opened with an open-session request. It carries a 32-bit tag
and the first sequence number that you will use. The port answers with a
session number from its own 16-bit counter and sets the expected sequence
to the first sequence. An open-session request is always accepted, with one
exception: a request whose tag equals the tag of the open session is a copy,
and the port sends the stored open answer again without opening anything.

You must pick a new tag for every new open attempt and keep it for the
copies you resend. This is how the port tells a restarted host from a
duplicate, so a host that restarts must never reuse the tag of the session
it had before (a random 32-bit value is enough).

Every other request carries the session number. A request for a session
that is not the open one, or any request while no session is open, is
answered STALE and is not executed. STALE answers are not stored. When you
get STALE for your own session, your session has ended, and you must open a
new one.

A new session ends the previous one at once, even when the previous host is
still alive. Note that requests which the previous host sent before the new
session opened can still execute. A restarted host must therefore open its
session before it assumes that the requests of its predecessor are gone.

A delayed copy of an older open-session request (a different tag) opens a
session again and ends yours. You will see STALE on your next request and
must open once more. With at most one copy in flight this happens at most
once.

Sequence window
~~~~~~~~~~~~~~~

Sequence numbers are 16 bits and are compared modulo 2^16. The window W is 4.
For a request of the open session with sequence q and the expected sequence
E, the port takes ``d = (q - E) mod 2^16`` and acts as follows:

==================  ==============================================================
Distance d          Action
==================  ==============================================================
0                   Execute, store the answer in the slot of q, send it, E = E + 1
1 to W-1            Ahead of a missing request: drop, no answer
2^16-W to 2^16-1    Copy of one of the last W requests: send its stored answer again,
                    or drop it when its slot is empty (before the session's first)
W to 2^16-W-1       Older copy: drop, no answer
==================  ==============================================================

A stored answer is sent again byte for byte and the request is never
executed twice. The port executes requests strictly in sequence order, so a
request that arrives after a gap waits until you resend the missing one.

You may have at most W requests outstanding, counted as a span: request q may
be sent only when every request below q - W + 1 has been answered. Counting
the unanswered requests instead is wrong. With an old request unanswered and
newer ones answered, the span grows past W, and a resent copy of the old
request can meet the expected sequence again after the wrap and execute a
second time.

The compare is safe only while a copy cannot arrive late enough to alias.
A copy of a request must never reach the port after 2^16 - W - 1 = 65,531
newer requests have executed. A request takes at least 0.672 µs on the wire
(84 bytes at 1 Gb/s), so the network between host and image must never hold
a frame for 44 ms or longer. A direct cable or a switch meets this.

Execution and answers
~~~~~~~~~~~~~~~~~~~~~

A register read or write of N words runs N register bus transfers at
consecutive addresses in one go, and its answer is stored as one slot. The
answer of a request always carries the session and sequence of that
request, so you match answers by both and ignore any answer that matches no
outstanding request of your session. Such answers are late copies and are
expected after loss and duplication.

While the solve_clk domain is in reset, the port drops every request, the
open-session request included. After the reset ends, the session is gone and
only an open-session request is accepted. A pending swap is lost with the
reset, and every register except the scaler channels, the safe values and
the probe table is back at its reset value, so after such a reset you must
reload the plant. Any request that had no OK answer before the
reset may or may not have executed.

Swap requests and shadow-bank writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A swap request is a write of bit 1 of the command register 0x00002. Its OK
answer means the request is registered. A request registered at offset
s < 20 of slow step m commits at sub-step 50 (m+1), one registered at
s >= 20 commits at 50 (m+2), and status bit 1 stays set until then. A copy of
a swap request gets the stored answer and never requests a second swap.

While a swap is pending, the port answers BUSY to a request that writes a
shadow bank (0x10000 to 0x3FFFF) or sets the swap bit. Such a request is not
executed, its answer is not stored and E does not advance, so the requests
you sent behind it are dropped as ahead of a gap. Resend it after the commit.
The register bus refuses the same write with an acknowledge and sets status
bit 6. A held write would block every later request, the restart included,
because a plant that does not step (run is 0 or the supervisor has halted
it) never commits the swap.

A swap commits only while the plant steps or at the next restart. A restart
takes effect once run is 1 and the supervisor has released its trip, which
the restart command does when no fault is latched after the clear. If you stay
BUSY for longer than two slow steps (20 µs), the plant is not stepping. Open
a new session, read the status and the latched faults, set run, clear the
faults and restart, which commits the swap, and then resend the shadow
writes. To avoid BUSY altogether, wait after a swap request until status
bit 1 reads 0 before you send the next shadow write.

The port can check the pending swap in the same cycle that it issues the
write only when it is the sole register bus master that requests swaps. Do
not load a plant through the JTAG bridge while the host port is in use.

Capture and readout ordering
----------------------------

The capture record has four states:

==========  =====================================================================
State       Meaning
==========  =====================================================================
idle        no record is being written, arming is accepted
armed       the writer fills the ring before the trigger
triggered   the writer fills the post-trigger part, readout is allowed
held        the record is complete, the writer has stopped, readout is allowed
==========  =====================================================================

Arming is accepted only in the idle state. It is refused while the record is
armed, triggered or held, so a held record can never be overwritten. Every
arm gives the record a new record number. The host releases a held record to
return to idle. A mem_clk reset returns the record table to idle and marks a
held record invalid, so every later read of it returns the error status.

Every readout request names the record number and a range. The status of
each part of the range is decided when its read command is issued to the
SDRAM, from the record table as it is in that cycle. A part is readable when
the record number is the current one, the record is triggered or held, every
word of the part has been written and none has been overwritten by the ring.
Otherwise its answer carries the error status and no data. The status must
not be taken when the request arrives or when it is queued, because the
writer moves on while the request waits. The record number must be part of
the check, or a request queued before a release and a new arm would return
the new record's data at the same addresses as valid.

The arbiter grants refresh first, and then capture writes, readout reads and
single-word host access, in fixed order or round robin as the host sets. The
rules that keep writes and reads in order are these:

* A grant is latched. A mode change takes effect at the next grant decision,
  and the grant in progress completes its row.
* The decision for the next grant is taken once the current burst command is
  issued, and the next bank is activated during that burst.
* A write burst never starts while read data is on the bus, or in the cycle
  after it (CL + 1 cycles of turnaround after a read).
* Refresh closes every bank only after write recovery and then refreshes.
* Single-word host access waits while capture and readout both run.
* Readout answers leave in the order of the requests.
* At the end of the record the writer requests a grant for the last partial
  row. Without this flush a record whose length is not a multiple of a row
  never becomes held.

Protocol models
---------------

``make model`` runs both models with rumur, outside CI. Each run must finish
within 300 s on two threads, and each model is also run with one rule
deliberately broken at a time, which must fail on its own check. A run by
name, such as ``make murphi-model-host-fault-3``, keeps the verifier and its
trace in ``build/murphi/<name>``. The target first runs the runner on the
small models in ``tests/cases/protocol/runner`` to show that a broken model,
a wrong planted failure, a model that does not parse and missing tools all
fail. The results of a run are recorded in ``runs/``.

================  ==================================================================
Planted fault     Broken rule
================  ==================================================================
host 1            a copy within the window executes again
host 2            a copy of the open request rewinds the expected sequence
host 3            copies never expire, so an old one aliases after the wrap
host 4            a shadow write during a pending swap is held, not answered BUSY
host 5            the host counts its unanswered requests instead of the span
arbiter 1         the range status is taken when the request is queued
arbiter 2         the range check leaves out the record number and state
arbiter 3         a write burst ignores read data on the bus
arbiter 4         arming is accepted while a record is held
arbiter 5         the writer waits for a full row at the end of a record
================  ==================================================================

The host model (``model/murphi/host_protocol.m``) has one host, one port, the
plant's swap and slow-step state, and a network of three messages that can
lose, copy and reorder them. A message that a state does not expect is an
error. It checks that no request executes twice, that execution follows
the issue order, that every OK answer belongs to its request and carries the
data of that execution, that swaps commit, wait or are lost to a reset, and
that from every state the host can still finish its program or use up the
model's request numbers. It is run in two scopes:

=========  ====================================================================
Scope      Events
=========  ====================================================================
network    one loss, one copy, one host restart
resets     one copy, one reset of the register domain, one plant trip
=========  ====================================================================

It uses 2-bit sequences, a window of 2, a lifetime of one newer execution,
three requests per host program (shadow write, swap, shadow write) behind a
restart, and at most 8 requests, 5 open attempts and 8 sessions. It leaves
out multi-word requests, bulk readout (which is idempotent and needs no
replay), resets of the Ethernet domains, the watchdog and the JTAG bridge.
The host resends a request only when neither the request nor its answer is
in flight, because copies in flight come from the network's copy event. The
host gives up a BUSY session only when the plant does not step, which stands
for the 20 µs timeout above.

The capture model (``model/murphi/capture_readout.m``) runs the arbiter cycle
by cycle: the record table, the grant decision with both modes and a mode
change at any cycle, bank activation, refresh, the data bus with a CAS
latency of 2 and the read and write bursts. It has two banks with one row of
two words each, a record of up to six words, a capture buffer of four words,
two queued readout requests of one row and one single-word host access. It
checks that an OK readout carries exactly the words of the requested record
and row, that a held record stays readable until its release, that the data
bus is never driven twice, and that every request is served. The safety run
allows two records and has no progress check, and the progress run allows
one record. It leaves out the real sizes and timing figures, the SECDED code,
row conflicts within a bank, mem_clk resets and the capture buffer size,
which the specification derives. The writer's source waits when the buffer
is full.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The models forced these decisions. Each one has a test case.

=============================================  ============================================  ==================================
Finding                                        Decision                                      Test case
=============================================  ============================================  ==================================
A window counted as unanswered requests let    Window counted as a span from the oldest      host_window_from_oldest
an old copy alias after the wrap               unanswered request
A copy of a request within the window would    Stored answer sent again, never executed      host_replay_not_executed
execute again
A copy of the open request rewound the         Same tag is a copy and gets the stored open   host_open_copy_keeps_session
expected sequence                              answer
A copy older than the wrap aliases a new       Network lifetime limit of 65,531 newer        host_old_copy_dropped
request                                        requests (44 ms)
A held shadow write blocked the port for       BUSY answer without execution or advance      host_busy_while_halted
good when the plant did not step
After a register domain reset the host         Only open-session accepted, STALE otherwise,  host_register_reset
did not learn that its swap was lost           swap lost
A delayed older open ended the live session    Accepted, the host opens again                host_stale_open_copy
Swap against the cutoff                        Offset below 20 commits at the next           host_swap_cutoff
                                               boundary, otherwise one later
Status taken when the request was queued       Status decided at the read command            capture_checked_at_command
Range check by address only returned the       Record number checked with the range          capture_record_generation
next record's data
Write burst during read data                   CL + 1 turnaround before a write              capture_bus_turnaround
Arming while held overwrote the record         Arming only from idle                         capture_arm_while_held
A record ending inside a row never became      Writer flushes the last partial row           capture_last_partial_row
held
Mode change during a grant                     Grant latched, mode applies at the next       capture_mode_change
                                               decision
=============================================  ============================================  ==================================

Directed test cases
-------------------

Each file in ``tests/cases/protocol`` is a scenario that a testbench can
replay. The testbench stands in for the network, so a frame that is lost is
simply not sent and a copy is sent again. Lines starting with ``#`` are
comments, and the first one names the case. Every other line is one step,
optionally followed by ``->`` and the expected outcome. A step waits for its
outcome, or for 100 µs when the outcome is ``none``, before the next step.

Host steps:

=============================================  ==================================================
Step                                           Meaning
=============================================  ==================================================
``open [name] tag=T first=Q``                  send an open-session request
``send name S seq=Q op``                       send a request of session S and name the frame
``again name``                                 send the named frame once more, unchanged
``repeat N send S seq=next op``                send N requests with consecutive sequences
``wait T us``, ``wait offset s``               let time pass, or wait for offset s of a slow step
``wait boundary``                              wait for the next slow-step boundary
``reset solve_clk``                            pulse the solve_clk domain reset
``wait reset released``                        wait for the end of that reset
=============================================  ==================================================

The operations are ``read A``, ``write A D``, ``shadow A D`` (a write to a
shadow bank) and ``command V`` (a write of V to 0x00002, so 0x2 requests a
swap and 0x5 clears the faults and restarts). Outcomes are ``open session=S`` (which names the session number
the port chose), ``ok``, ``busy``, ``stale``, ``none`` (no answer) and
``replay name`` (the stored answer of the named frame, byte for byte). An
``ok`` may carry ``data=V``, ``data>V`` or ``bitN=V`` checks. ``N2`` stands
for the data of the answer to ``r2``.

Capture steps are ``arm``, ``trigger``, ``release``, ``mode fixed`` or ``mode
round-robin``, ``readout name R line=k`` (row k of record R, also ``first``
and ``last``), ``answer name`` (the answer to an earlier readout), ``wait
held`` and ``check sdram drive conflicts = 0``. ``ok data=R:k`` means the
words of row k of record R, and ``a | b`` allows either outcome. The register
addresses for arming, triggering and releasing are not assigned yet, so these
steps are named by their function.

``make protocol-cases``, which CI runs, reads every case with
``model/murphi/check_cases.py`` and fails on a step, an operation or an
outcome that this format does not have, or on a frame, session or record
that no earlier step named. Each case in ``tests/cases/protocol/bad`` breaks
one of these rules and must be refused.
