Data formats and arithmetic
===========================

This page fixes the formats that the matrix compiler, the bit-exact model, the
RTL and the testbench share. The specification repeats them in its own words;
where the two differ, this page is corrected first and every user follows.

Notation
--------

``>>>`` is an arithmetic shift right (floor). ``sat_N(v)`` clamps ``v`` to the
signed N-bit range. ``rnd_sh(a, s)`` is ``(a + (1 << (s-1))) >>> s`` for
``s > 0`` and ``a`` for ``s = 0``. All intermediate sums are exact (no
wrap-around): the accumulator is at least 44 bits wide.

A sub-step is 200 ns and has index ``n``. A slow step is 50 sub-steps and has
index ``m``; sub-step ``n`` lies in slow step ``m = n div 50`` at offset
``s = n mod 50``.

Fast subnet engine
------------------

Quantities per engine:

=========================  =====================================================
``X_i(n)``                 state i (0..15), signed 32-bit integer
``o_j``                    operand of column j, signed 18-bit
``C[k][i][j]``             coefficient of topology k, row i, column j, signed 18-bit
``sh[k][i]``               row shift of topology k, row i, 0..31
``term[k][i]``             row i of topology k is a terminal row (1 bit)
``mode_l(n)``              leg l mode in step n: ``COND`` or ``OPEN``
``pref_l``                 leg l preferred diode, 1 = upper
``T_l(n)``                 terminal voltage of leg l produced with ``X(n)``
=========================  =====================================================

Columns. Column j = 0..15 is state ``X_j``. Column ``16 + l`` is the voltage
column of leg l (l = 0..6). Column ``23 - q`` is the current column of DC link
q. A plant uses ``n_legs + n_links <= 8`` and ``n_links <= 2``. Columns 24..27 are external inputs
0..3 of the engine. State operands are ``o_j = X_j >>> 14``.

Step n computes ``X(n+1)`` and ``T(n+1)`` from ``X(n)`` with topology
``k(n)``:

.. code-block:: text

   acc_i = sum over j = 0..27 of C[k][i][j] * o_j          (exact)
   d_i   = rnd_sh(acc_i, sh[k][i])
   conducting row:  X_i(n+1) = sat_32(X_i(n) + d_i)
   terminal row:    X_i(n+1) = 0 ;  T_l(n+1) = sat_32(d_i)   (l is the leg whose
                                                              current is state i)

A terminal row of leg l lies in the row of the leg's current state. Terminal
rows never add ``X_i(n)``.

Diode clamp. A leg in ``COND`` with no gate on in record n conducts through
the diode ``du`` alone for the whole step. Its current row then cannot cross
zero: with ``du`` upper, ``X_i(n+1) = min(X_i(n+1), 0)``, with ``du`` lower,
``X_i(n+1) = max(X_i(n+1), 0)``, applied after the saturation. Rule 3 below
opens the leg in the step after next, as before, and the clamp holds its
current at zero in the step between. ``T_l`` keeps its last value while leg l's row is a
conducting row.

Half-step prediction. For a DC link voltage state v and a leg current state i,
``P(v) = sat_32(X_v(n) + ((X_v(n) - X_v(n-1)) >>> 1))`` (the difference is
exact, 33 bits).

Gate counts for leg l in step n (from gate record n, 60 samples, index 0..59):

=========  =================================================================
``U``      samples with the upper gate on
``W``      samples with the lower gate on
``F``      first sample with either gate on, 60 if none
``P0``     ``F`` if ``mode_l(n-1) = OPEN`` and ``mode_l(n) = COND`` and a gate is on in record n, else 0
``Z``      ``60 - U - W - P0``, the both-off samples that use a diode (0 if negative)
``du``     diode is upper: ``X_i(n) < 0``, or ``X_i(n) = 0`` and ``pref_l = 1``
``NU``     ``U + (du ? Z : 0)`` if ``mode_l(n) = COND``, else 0
``NP``     ``P0`` if ``mode_l(n) = COND``, else 0
=========  =================================================================

Samples where both gates are on count in both ``U`` and ``W``; the overlap is
a shoot-through fault reported by gate capture, and ``Z`` is then clamped at 0.

Leg and DC link operands:

.. code-block:: text

   o_(16+l) = sat_18((NU_l * P(V_link(l)) + NP_l * T_l(n)) >>> 20)
   o_(23-q) = sat_18((sum over legs l on link q of NU_l * P(I_l)) >>> 20)

Here ``V_link(l)`` is the voltage state of leg l's DC link and ``I_l`` the
leg's current state. The compiler folds the factor 64/60 into the
coefficients. Legs and links not used by the plant give operand 0.

Leg modes for step n, decided before the step's first issue from record n,
``X(n-1)``, ``X(n-2)`` of the leg current and ``T(n-1)``, in this order:

1. a gate of leg l is on in record n: ``mode_l(n) = COND``; if
   ``mode_l(n-1) = OPEN``, ``pref_l`` becomes 1 when the first gate on is the
   lower one (the current after the pulse flows in the upper diode), else 0.
2. else if ``mode_l(n-1) = OPEN``: ``COND`` with ``pref_l = 1`` if
   ``T_l(n-1) > X_link(n-1)``; ``COND`` with ``pref_l = 0`` if
   ``T_l(n-1) < 0``; otherwise ``OPEN``. The first of these that holds
   applies.
3. else (``COND``): ``OPEN`` when the current reached zero, that is
   ``a = I_l(n-2)``, ``b = I_l(n-1)`` and (``a > 0`` and ``b <= 0``) or
   (``a < 0`` and ``b >= 0``) or (``a = 0`` and ``b = 0`` and
   ``mode_l(n-2) = COND``); otherwise ``COND``. A leg that left ``OPEN`` in
   step n-1 still has ``a = b = 0``, so the last clause waits one step for
   the current that step n-1 builds.

If the first gate on is both gates at the same sample, pref is 0.

Topology. The open mask ``M`` has bit l set when leg l is ``OPEN``
(7 bits, legs at or above ``n_legs`` read as 0). The active bank's topology
map gives ``k(n) = map[M]``.

Plant fault. Step n is not run when ``map[M]`` lacks its valid bit or when
the descriptor of the bank that step n uses is refused (see the descriptor
below). The engine then raises its plant fault bit in ``0x00004`` in step n
and keeps ``X(n)``, ``T(n)``, its modes and its pref bits until a restart.
Every reader of its states (the scaler, the scope, the port sums and the
snapshot at ``0x00400``) takes ``X(n+1) = X(n)`` in step n and in every later
step that runs, and the engine's duty counts ``NU_l`` are 0 in those steps. A
refused bank therefore faults at the first step that runs with it, which is
step 0 after a restart into it and step ``n_s`` after a swap to it. The
restart itself still loads its ``X0`` and the ``T0`` of the legs its
``n_legs`` field counts.

After a restart: ``X(n) = X(n-1) = X(n-2) = X0`` (the active bank's initial
state), every leg ``OPEN`` with ``pref = 0``, ``T_l(n) = T_l(n-1) = T0_l``
for a used leg and 0 for the others, extrapolator histories cleared to the
source values. The mode decisions of steps 0 and 1 therefore read ``T0``, so a
diode that the initial state forward-biases conducts from step 0. The
compiler writes ``T0_l`` as the open-circuit terminal voltage of the leg at
the initial state, and a descriptor with every ``T0_l = 0`` keeps the earlier
behaviour.

Plant swap. A swap requested before the cutoff of slow step m commits at the
first sub-step of slow step m+1, index ``n_s = 50 (m+1)``. Steps
``n >= n_s`` use the new bank's coefficients, shifts, topology map and
descriptor, including the external columns issued early and the topology
map of step ``n_s``. The leg-mode decision of step ``n_s`` still reads the leg
currents, terminal voltages and link voltages through the old descriptor,
because they are gathered in the step before. It decides the legs below the
new bank's ``n_legs``, and a leg at or above it keeps its mode and pref (OPEN
with pref 0 after a restart). The state, modes,
pref bits and ``T`` carry over. The initial state and ``T0`` of the new bank
are used at the next restart only.

External inputs and extrapolation
---------------------------------

There are 16 external channels; channel ``p = 4e + q`` feeds external input q
of engine e. Each channel holds ``V(m-1)``, ``V(m)`` from the slow network, or
from its source register when the slow network does not drive it. The
operand of external input q in sub-step n is ``o_(24+q) = E_p(n) >>> 14``
with, for offset ``s`` in slow step m:

.. code-block:: text

   s = 2:       inc_p = ((V(m) - V(m-1)) * 1311) >>> 16     (exact product)
                E_p(n) = sat_32(V(m) + 2 * inc_p)
   otherwise:   E_p(n) = sat_32(E_p(n-1) + inc_p)

``V(m)`` is the value at the slow-step boundary ``50 m``, available to the
fast side from offset 2. After a restart ``inc_p = 0`` and ``E_p`` is the
source value.

Slow network
------------

The slow network is solved once per slow step by nodal analysis with
trapezoidal companion models. It has up to 64 nodes (ground is not a node),
128 branches and 16 interface ports. Resistors and the companion and port
conductances appear only in the conductance matrix G, which the compiler
inverts per plant. At run time the solver keeps one 32-bit state per branch
and computes ``V(m+1) = G^-1 (J(m+1) + Q(m+1))``, where ``J`` is the injection
of branch histories and sources and ``Q`` the Norton injection of the ports.

Node voltages and the external channel values ``E_p`` share one voltage LSB
``u_V``. Injections use one current LSB ``u_I``. The compiler chooses both
per plant and folds them into the tables below.

Quantities per bank:

==============================  ===============================================
``Gi[r][c]``                    entry of G^-1, row r, column c (0..63), signed 18-bit
``gsh_r``                       shift of row r, 0..31
``type_k``                      branch k (0..127): none, inductor, capacitor or source
``a_k``, ``b_k``                terminal nodes of branch k, 0..63 or ground (reads 0)
``vsh_k``                       branch voltage shift, 0..15
``g_k``                         history coefficient, signed 18-bit
``A_k``                         source amplitude, signed 18-bit
``hsh_k``                       shift applied to ``g_k`` or ``A_k`` products, 0..31
``DC_k``                        source offset, signed 32-bit
``f_k``                         source phase increment, 32-bit, modulo 2^32
``en_p``, ``node_p``, ``st_p``  port p: enable, node, index of the port current state
``ci_p``, ``cv_p``              port current and voltage coefficients, signed 18-bit
``qsh_p``                       port shift, 0..31
``V0_r``, ``Z0_k``              initial node voltages and branch states, 32-bit
==============================  ===============================================

The run-time state is ``V_r(m)`` (signed 32-bit), one word ``Z_k`` per branch
(the history current injected into node ``a_k`` for an inductor or capacitor,
the phase for a source) and the exact port sums ``SI_p`` and ``SV_p``.

Port p belongs to external channel p, so it joins node ``node_p`` to external
input ``p mod 4`` of engine ``p div 4``. Its current is state ``st_p`` of the
same engine. ``Q_p`` is positive into the node, and ``ci_p`` carries the sign
of the state (negative when the state counts current into the subnet).

Solution at boundary m+1
~~~~~~~~~~~~~~~~~~~~~~~~

The solution ``V(m+1)`` for boundary ``50 (m+1)`` is computed as follows.
All sums are exact.

.. code-block:: text

   port sums, n = 50m .. 50m+49 (X(n) is the state at the start of step n):
      SI_p = sum of X_(st_p)(n) of engine p div 4
      SV_p = sum of E_p(n)

   branch update, v_k = V_a(m) - V_b(m) (33 bits), ov_k = sat_18(rnd_sh(v_k, vsh_k)):
      inductor:   Z_k = sat_32( Z_k + rnd_sh(g_k * ov_k, hsh_k))
      capacitor:  Z_k = sat_32(-Z_k + rnd_sh(g_k * ov_k, hsh_k))
      source:     Z_k = (Z_k + f_k) mod 2^32
                  S_k = sat_32(DC_k + rnd_sh(A_k * sin_tab(Z_k >> 20), hsh_k))

   injection, Y_k = Z_k (inductor, capacitor), S_k (source), 0 (none):
      J_c = sat_32(sum of Y_k over a_k = c  -  sum of Y_k over b_k = c)

   history sum:
      W_r = sum over c = 0..63 of Gi[r][c] * sat_18(rnd_sh(J_c, 14))

   port injection, enabled ports only:
      Q_p = sat_32(rnd_sh(ci_p * (SI_p >>> 20) + cv_p * (SV_p >>> 20), qsh_p))

   solution:
      V_r(m+1) = sat_32(rnd_sh(W_r + sum over enabled p of Gi[r][node_p] * sat_18(rnd_sh(Q_p, 14)), gsh_r))

``SI_p`` and ``SV_p`` fit in 38 bits, so both ``>>> 20`` operands fit in 18
bits. The port sums start again from 0 for the next slow step. The branch
voltage, injection and port operands are rounded rather than floored,
because a capacitor companion turns a constant operand bias into a constant
current through the network.

The sine table is ``sin_tab(j) = round(131071 sin(2 pi (j + 1/2) / 4096))``
for ``j = 0..4095`` (no value lies within 10^-4 of a tie). Because of the
half-sample offset a quarter-wave ROM of 1024 entries holds it exactly:
``sin_tab(j)`` is ``Q[j]``, ``Q[2047-j]``, ``-Q[j-2048]`` and ``-Q[4095-j]``
in the four quadrants. As a check, ``Q[0] = 101``, ``Q[1] = 302``,
``Q[511] = 92610``, ``Q[1023] = 131071`` and the sum of ``Q[0..1023]`` is
85445004. A DC source has ``A_k = 0``.

Hand-over to the external channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At offset 2 of slow step m, before step ``50m + 2`` computes ``E_p``, every
channel shifts its history: ``V(m-1)`` takes the old ``V(m)``, and ``V(m)``
takes ``V_(node_p)(m)`` when ``en_p`` is set in the active bank, or the source
register ``0x00010 + p`` as written before step ``50m + 2`` otherwise. The
extrapolation of the previous section then applies unchanged.

Table scaling
~~~~~~~~~~~~~

You fill the tables from the plant values as follows, rounding to nearest.
``h`` is 10 us, ``G_k`` is ``h / 2L`` for an inductor and ``2C / h`` for a
capacitor, ``u_X`` is the LSB of the port current state and ``G_p`` the port
conductance folded into G at ``node_p``.

==============  ========================================================
``Gi[r][c]``    ``(G^-1)_rc * u_I / u_V * 2^(14 + gsh_r)``
``g_k``         ``-2 G_k * u_V / u_I * 2^(vsh_k + hsh_k)`` for an inductor, ``+2 G_k ...`` for a capacitor
``A_k``         ``amplitude / u_I * 2^hsh_k / 131071``
``DC_k``        ``offset / u_I``
``ci_p``        ``+-u_X / (50 u_I) * 2^(20 + qsh_p)``, sign as above
``cv_p``        ``+G_p * u_V / (50 u_I) * 2^(20 + qsh_p)``, which cancels the folded ``G_p`` at DC
==============  ========================================================

A voltage source ``e`` with series resistance ``R_s`` is entered as a source
of ``e / R_s`` between its nodes, with ``1 / R_s`` in G. A current source is
entered directly, positive into ``a_k``.

Timing and plant swap
~~~~~~~~~~~~~~~~~~~~~

Only two points of the slow step are fixed for bit exactness: the hand-over at
offset 2 and the bank selection at offset 20. The rest of the order below is a
guide for the RTL, with a slow step of 900 solve_clk cycles on an 8-lane MAC.

======================  ======================================  ==============
Offsets of slow step m  Work                                    MAC cycles
======================  ======================================  ==============
0 .. 1                  ``Q(m)``, port-node rows of ``V(m)``    32
2                       hand-over of ``V(m)``
2 .. 19                 other rows of ``V(m)``, branch update   96 + 16
20 .. 49                history sum ``W(m+1)``                  512 (ends at cycle 872)
======================  ======================================  ==============

The bank used for ``V(m+1)`` is fixed at offset 20 of slow step m, when the
history sum starts. A swap request registered at offset ``s < 20`` of slow
step m (a write of the command register applied before step ``50m + s``)
commits at ``n_s = 50 (m+1)`` for the engines, and its bank supplies ``Gi``,
``gsh`` and the whole port table for ``V(m+1)``, history sum included. A
request registered at ``s >= 20`` is deferred by one slow step and commits at
``50 (m+2)``. The swap stays pending until it commits, and a second request
while it is pending has no effect.

The port sums and the branch update that feed ``V(m+1)`` run in slow step m
with the bank active then, because the update must be complete when the
history sum starts. At a swap the first new solution therefore uses
companion histories computed with the old plant's coefficients. ``V``,
``Z`` and the port sums carry over; ``V0`` and ``Z0`` of the new bank are
used at the next restart only.

Restart
~~~~~~~

A restart sets ``n = 0``, so slow step 0 starts with it. It sets ``V = V0``
and ``Z = Z0`` of the active bank and clears the port sums. ``V(0)`` is
``V0``; the first computed solution is ``V(1)``. Every channel's history is
set to its source value, which is ``V0_(node_p)`` for an enabled port and the
source register as written before step 0 otherwise. A restart with a swap
pending commits the swap first, so the restart loads the new bank and
``0x00007`` reads 0. A swap request written after the restart command and
before step 0 also commits with the restart. A command
write with several bits set acts in the order fault clear, swap request,
restart, so one write of bits 1 and 0 starts the plant loaded in the shadow
bank.

Halt
~~~~

A plant stops and resumes only between two steps. Whether step n runs is
decided once, from one sample of the run bit and of the supervisor's halt,
and every user counts the same steps. A step that runs is stepped by every
engine not held in a plant fault, gives a sample set when n is even, and
sets ``0x00006`` to n. A step that does not run changes none of them.

The model stops after the step that raised a fault and runs no further step.
The image stops once the supervisor's halt reaches the plan of the next
step, so it runs one or two more steps after the faulting one, and the
testbench compares only the steps that both run.

Table layout
~~~~~~~~~~~~

The slow-network shadow bank is written through the register bus (write
only). Writes are refused while a swap is pending, as for the engine banks.
18-bit fields are sign-extended from bit 17. A node field with bit 6 set is
ground. Other addresses in 0x30000 to 0x3FFFF are ignored.

================  ============================================================
Address           Contents
================  ============================================================
0x30000 + 64r+c   ``Gi[r][c]``, bits 17..0
0x31000 + r       ``gsh_r``, bits 4..0
0x31100 + 4k      branch k: bits 1..0 type (0 none, 1 inductor, 2 capacitor,
                  3 source), bits 10..4 ``a_k``, bits 18..12 ``b_k``, bits
                  23..20 ``vsh_k``, bits 28..24 ``hsh_k``
0x31101 + 4k      ``g_k`` or ``A_k``, bits 17..0
0x31102 + 4k      ``DC_k``
0x31103 + 4k      ``f_k``
0x31300 + 4p      port p: bit 0 ``en_p``, bits 13..8 ``node_p``, bits 19..16
                  ``st_p``, bits 28..24 ``qsh_p``
0x31301 + 4p      ``ci_p``, bits 17..0
0x31302 + 4p      ``cv_p``, bits 17..0
0x31400 + r       ``V0_r``
0x31500 + k       ``Z0_k`` (initial phase for a source)
================  ============================================================

Limits
~~~~~~

The network is linear and fixed between swaps. It has no switches, nonlinear
elements, controlled sources or mutual inductance, and an ideal voltage
source needs a series resistance. The trapezoidal rule adds no damping, so a
stiff LC pair can ring at half the slow-step rate. The port current is
averaged from the states at the start of each sub-step, which lags the
interval by 100 ns. The sine phase is resolved to 4096 steps, an amplitude
error of at most 0.08% of the peak. The bit-exact model gives values per
sub-step and slow step and leaves out the cycle timing inside them.

Gate record
-----------

Gate pin g (0..51) is sampled at 300 Msample/s, 60 samples per sub-step. The
deglitched level changes to v when the last D raw samples all equal v and v
differs from the current level (D = 1..15 from the deglitch register). The
edge's time stamp is the first of those D samples. A record for sub-step n
holds, per pin, the level at sample 0 (as stamped), the first two edges with
their sample index 0..59 and an overflow flag for a third edge. An edge
stamped at sample 0 is already in the level at sample 0, and it is still
listed with index 0 and counts towards the overflow. Shoot-through
is flagged per leg pair when both deglitched levels are 1 in one sample.

A write of D that reaches the register while step j runs (from the tick of
step j to the tick of step j + 1) takes effect from the record of step j + 3.
No level change is accepted at the last sample of the record of step j + 2,
and from sample 0 of the record of step j + 3 every pin counts its run of
equal samples again with the new D. Each record therefore
uses one D throughout and stays well formed, and a level change that was
under way at the boundary is stamped at sample 0 of the new record or later.
A write of the D already in use changes nothing.

Leg l of engine e uses gate pins ``12e + 2l`` (upper) and ``12e + 2l + 1``
(lower) for l = 0..5. Leg 6 of engine 0 uses pins 48 and 49, leg 6 of engine 1
pins 50 and 51. Engines 2 and 3 have six legs.

Coefficient memory and load image
---------------------------------

Each engine row i and lane L (0, 1) has a 1024 x 18 memory addressed by
``{bank, k[4:0], w[3:0]}``. Word w (0..13) of lane L holds the coefficient of
column ``2w + L``. Word 14 of lane 0 holds ``{term, sh[4:0]}`` in bits 5..0.
Words 14 (lane 1) and 15 are zero.

The descriptor of each bank (64 words of 32 bits):

=========  ====================================================================
word 0     bits 2..0 ``n_legs``, bits 6..4 ``n_links`` (at most 2)
word 1+l   leg l: bits 3..0 current state index, bits 6..4 DC link index
word 8+q   DC link q: bits 3..0 voltage state index
word 16+i  ``X0_i``, initial state i
word 32+l  ``T0_l``, initial terminal voltage of leg l, in the scale of ``T_l``
=========  ====================================================================

The rows of the leg currents and link voltages are fixed. The current of
leg l is state l (l = 0 .. n_legs-1), and the voltage of DC link q is state
``15 - q`` (q = 0, 1). Every other state of the plant takes a row between
them. A row that no state uses has zero coefficients in every topology, shift
0, no terminal flag and ``X0 = 0``. The fields of words 1+l and 8+q are kept
and must hold exactly l and ``15 - q``.

A bank is refused, and gives the plant fault above, when its descriptor has
any of these:

- ``n_links > 2``;
- ``n_legs + n_links > 8``;
- a used leg (l < ``n_legs``) whose DC link index is above 1;
- a used leg on link 1 while ``n_legs = 7``;
- a used leg whose DC link index is ``n_links`` or above;
- a used leg whose current state index is not l;
- a used link (q < ``n_links``) whose voltage state index is not ``15 - q``.

Fields of unused legs and links are not checked.

The topology map has 128 entries per bank: bit 5 valid, bits 4..0 matrix
index.

Scaler
------

Channel c (0..31) has an 8-bit source select, an 18-bit signed gain and a
16-bit signed offset. The source select picks a signed 32-bit value:

==========  ====================================================  =================================
Select      Source                                                Value
==========  ====================================================  =================================
0..63       engine ``src >> 4``, state ``src & 15``               ``X_i``
64..79      external channel ``p = src - 64``                     ``E_p``
80..107     engine ``(src - 80) / 7``, leg ``(src - 80) % 7``     duty count ``NU_l`` (0..60) in
                                                                  bits 21..16, other bits 0
128..191    slow-network node ``r = src - 128``                   ``V_r``
192..243    gate pin ``g = src - 192``                            level at sample 0 of the record,
                                                                  0 or 0x0001_0000
others                                                            0
==========  ====================================================  =================================

With ``a = value >>> 14`` (18 bits):

.. code-block:: text

   y = sat_16(((a * gain) >>> 16) + offset)

Every sub-step n produces ``y_c(n)`` from ``X(n+1)`` and ``NU(n)`` of that
step, ``E(n)``, gate record n and the newest slow-network set ``V(m)`` whose
node stream was complete before the scaler's pass of step n began. Node
channels read 0 until the first complete node stream after configuration.
The sub-step at which a new ``V(m)`` takes over follows from the phase of the
node stream in the slow step, which the slow-network solver's guide gives.

Analog link frame
-----------------

Each data pair p (0..7) sends an 80-bit frame every 400 ns, bit 0 first, at
200 Mb/s (ODDRX1F on mem_clk, D0 on the rising edge first).

==========  ==================================================================
bits 0-15   channel 4p + 0, MSB first (two's complement)
bits 16-31  channel 4p + 1
bits 32-47  channel 4p + 2
bits 48-63  channel 4p + 3
bits 64-71  status, MSB first: bit 7 safe flag, bits 6..4 frame count[2:0], bits 3..0 auxiliary nibble
bits 72-79  CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0, MSB first, over bits 0-71
==========  ==================================================================

The auxiliary nibble of frame count f carries nibble ``f mod 16`` of the
pair's 64 safe-value bits: channel slot ``(f mod 16) >> 2``, bits
``15 - 4 (f mod 4)`` down to ``12 - 4 (f mod 4)``. The frame pair is high
during bit 0 of every frame and also during bit 1 when ``f mod 16 = 0``. The
clock pair toggles with the 100 MHz mem_clk, rising with bit 0. Each sample
word takes the newest scaled value at the start of its word. In safe state
every sample is the channel's safe value and the safe flag is 1. The safe
state is sampled once per frame, at its start. The frame count is 0 for the
first frame after a mem_clk reset.

Register bus
------------

Word addresses are 20 bits and data 32 bits, on solve_clk. A request is a
one-cycle ``req`` with ``we``, ``addr`` and ``wdata``. ``ack`` follows after
one or more cycles with ``rdata``; a master issues no request until it has
its ack. Writes to read-only registers are ignored; reads of unused
addresses return 0.

==================  ====  ===================================================
Address             Acc.  Contents
==================  ====  ===================================================
0x00000             RO    identity 0x44564831
0x00001             RW    control: bit 0 run (plant steps while 1)
0x00002             WO    command, self-clearing: bit 0 restart, bit 1 swap
                          request, bit 2 fault clear, bit 3 clears status
                          bit 6
0x00003             RO    status: bit 0 running, bit 1 swap pending, bit 2
                          active bank, bit 3 safe state, bit 4 PLL A locked,
                          bit 5 PLL B locked, bit 6 shadow write refused
0x00004             RO    latched faults: bit 0 PLL A lost, bit 1 PLL B lost
                          (each latched only after its PLL has held lock for
                          16 sup_clk cycles since a reset, or when the PLL is
                          not locked 2^20 sup_clk cycles after the
                          supervisor's 15-cycle power-on hold), bit 2
                          gate_clk stopped, bit 3 solve_clk stopped,
                          bit 4 mem_clk stopped, bit 5 host watchdog,
                          bits 11..8 plant fault of engine 3..0, bits 15..12
                          shoot-through of engine 3..0, bit 16 gate overflow,
                          bit 17 a PLL clock domain in reset
0x00005             RW    deglitch D, bits 3..0 (1..15, reset value 4)
0x00006             RO    index n of the last step run since the restart,
                          low 32 bits (0 before the first)
0x00007             RO    sub-step index of the last committed swap
0x00008             RW    host watchdog timeout in microseconds, 0 disables
0x00009             WO    domain reset: bit 0 gate_clk, bit 1 solve_clk, bit 2
                          mem_clk; a 1 resets that domain alone for 8 sup_clk
                          cycles
0x00010 + p         RW    source register of external channel p (0..15)
0x00100 + 4c        RW    scaler channel c: bits 7..0 source select
0x00101 + 4c        RW    scaler channel c: bits 17..0 gain
0x00102 + 4c        RW    scaler channel c: bits 15..0 offset
0x00200 + c         RW    safe value of channel c, bits 15..0
0x00400             W     snapshot control (a read returns X_0 of engine 0):
                          bit 0 freezes the states, bit 1
                          the slow-network nodes, of the first complete set
                          whose streams begin after the write; a 0 lets that
                          buffer follow its stream
0x00400 + 32e + i   RO    engine e state X_i (i = 0..15) from the snapshot
                          buffer, the state at the end of a step
0x00410             RO    snapshot status: bit 0 states frozen, bit 1 nodes
                          frozen, bit 2 state freeze pending, bit 3 node
                          freeze pending
0x00411             RO    slow step m of the node buffer
0x00480 + r         RO    slow-network node V_r (r = 0..63) from the snapshot
                          buffer
0x10000 + 0x8000 e  WO    engine e shadow bank, coefficient at offset
                          ``i<<10 | L<<9 | k<<4 | w``
0x14000 + 0x8000 e  WO    engine e shadow bank, topology map entry M at offset
                          M (0..127)
0x14100 + 0x8000 e  WO    engine e shadow bank, descriptor word at offset
                          word (0..63)
==================  ====  ===================================================

A write to a shadow bank (0x10000 to 0x3FFFF) while a swap is pending is
refused. It is acknowledged as usual, writes nothing and sets status bit 6,
which stays set until a command write with bit 3 clears it. Status bit 1 is
set from the cycle after the ack of the swap request until the commit, and a
write is refused exactly when bit 1 is set in the cycle in which its ack is
high. The commit clears bit 1 in the first cycle of the commit step's
sub-step. In sub-step terms, a write applied before step n is refused when the
swap commits at step n or later. A restart commits a pending swap at the end
of its drain, 36 solve_clk cycles after the ack of the restart command, and
bit 1 stays set until then. The model applies a restart at once, so this
window has no sub-step form. A refused write is never applied later, so the
master must write it again after the commit. No other write is held or
refused, and a safe-value write is acknowledged while mem_clk is in reset.
