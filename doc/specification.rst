Design specification
====================

The image is a multi-rate power-electronics plant for hardware-in-the-loop
testing on an LFE5U-85F-8BG554. Gate signals from the controller under test
are sampled every 3.33 ns and turned into per-leg conduction counts. Up to
four 16-node converter subnets use them to step every 200 ns, and the subnets
exchange interface voltages and currents with a 64-node network that steps
every 10 µs. Thirty-two scaled signals leave on an LVDS link to the analog
card, 32 probes are recorded into SDRAM behind a trigger, and the host
reaches registers, matrix banks and records over gigabit Ethernet.

The page Data formats and arithmetic is authoritative for every format and
every step of arithmetic. This specification repeats those rules in its own
words, and if the two ever differ, that page holds.

Timing units
------------

A sub-step is 200 ns long and has index ``n``. It is 60 gate samples, 30
gate_clk cycles and 18 solve_clk cycles. A slow step is 50 sub-steps (10 µs,
900 solve_clk cycles) and has index ``m``. Sub-step ``n`` belongs to slow step
``m = n div 50`` at offset ``s = n mod 50``.

In the formulas below ``>>>`` is an arithmetic shift right that rounds towards
minus infinity, ``sat_N(v)`` clamps ``v`` to the signed N-bit range, and
``rnd_sh(a, s)`` is ``(a + (1 << (s-1))) >>> s`` for ``s > 0`` and ``a`` for
``s = 0``. Intermediate sums never wrap, because the accumulator is at least
44 bits wide.

Units
-----

==========================================  ===========  ====================================
Unit                                        Clock        Capacity
==========================================  ===========  ====================================
Gate capture, deglitch, time stamp          gate_clk     52 pins (48 in use, 4 reserved)
Fast subnet engine                          solve_clk    4 engines, 16 states each
Slow network solver and interface           solve_clk    64 nodes, 128 branches, 16 ports
Scaler and probe select                     solve_clk    32 channels
Analog link frame builder and serializer    mem_clk      8 data pairs, clock and frame pairs
Scope capture and trigger                   mem_clk      32 probes at 2.5 MS/s
SDRAM controller, SECDED, arbiter           mem_clk      5 x8 devices, 40-bit bus
Ethernet MAC, register and bulk protocol    eth clocks   1000 Mb/s RGMII
Registers                                   solve_clk    20-bit word address
Supervisor and safe state                   sup_clk      trip outputs, safe-state request
==========================================  ===========  ====================================

Gate capture
~~~~~~~~~~~~

Each gate pin g (0 to 51) is sampled at 300 Msample/s by an IDDRX1F on
gate_clk, 60 samples per sub-step, numbered 0 to 59. The deglitched level
takes a new value v when the last D raw samples all equal v and v differs
from the present level. D comes from the deglitch register (1 to 15, reset
value 4). The time stamp of the change is the first of those D samples.

The record of sub-step n holds, for each pin, the level at sample 0 as
stamped, the first two edges with their sample indices (0 to 59), and an
overflow flag that is set by a third edge. Shoot-through is flagged for a leg
when both of its deglitched levels are 1 in the same sample.

Leg l of engine e (l = 0 to 5) uses pin ``12e + 2l`` for the upper gate and
``12e + 2l + 1`` for the lower gate. Leg 6 of engine 0 uses pins 48 and 49,
and leg 6 of engine 1 uses pins 50 and 51. Engines 2 and 3 have six legs.

A record crosses into solve_clk through a one-record mailbox, and each engine
step reads the newest complete record at a fixed read slot, so no backlog can
build up. The gate and engine sub-step counters start from a single pulse
after PLL A locks and are realigned whenever either domain leaves reset. The
read slot is placed for D = 15, so the record is complete at least two
solve_clk cycles before it is read at every deglitch setting.

Fast subnet engine
~~~~~~~~~~~~~~~~~~

Each engine steps a discrete state-space model ``x(n+1) = A_k x(n) +
B_k u(n)`` in delta form, so the identity part of ``A_k`` is added at full
state precision. A topology is the conduction mode of every half-bridge leg,
conducting (``COND``) or open (``OPEN``). Commutation between the upper and
lower device of a conducting leg does not change the topology. It enters as
the leg voltage input, which is the leg's duty count times its DC-link
voltage, so each edge is placed inside its sub-step by linear interpolation.

=============================================  ==================================
Capacity per engine                            Limit
=============================================  ==================================
States                                         16
Legs                                           7
Leg plus DC-link input columns                 8 (6 legs and 2 links, or 7 and 1)
External inputs (sources, interface voltages)  4
Distinct matrices per bank                     32
Leg-mode map entries per bank                  128
Banks                                          2 (active and shadow)
=============================================  ==================================

The leg-mode map is indexed by the 7-bit open mask, so every combination of
leg modes has an entry. Electrically equivalent combinations point at the
same matrix, so a plant may reach more than 32 combinations as long as they
need at most 32 distinct matrices. The matrix compiler refuses a plant that
needs more. A combination whose map entry is not valid is a plant fault at
run time.

The quantities of one engine are these:

======================  =====================================================
Quantity                Format
======================  =====================================================
``X_i(n)``              state i (0 to 15), signed 32 bits
``o_j``                 operand of column j, signed 18 bits
``C[k][i][j]``          coefficient of topology k, row i, column j, signed 18 bits
``sh[k][i]``            row shift, 0 to 31
``term[k][i]``          terminal-row flag
``mode_l(n)``           mode of leg l in step n, ``COND`` or ``OPEN``
``pref_l``              preferred diode of leg l, 1 for the upper diode
``T_l(n)``              terminal voltage of leg l produced with ``X(n)``
======================  =====================================================

Columns 0 to 15 are the states, with operand ``o_j = X_j >>> 14``. Column
``16 + l`` is the voltage column of leg l (l = 0 to 6) and column ``23 - q``
is the current column of DC link q. A plant has ``n_legs + n_links <= 8``, so
the two groups never overlap. Columns 24 to 27 are external inputs 0 to 3.

Step n turns ``X(n)`` into ``X(n+1)`` and ``T(n+1)`` with topology ``k(n)``:

.. code-block:: text

   acc_i = sum over j = 0..27 of C[k][i][j] * o_j           (exact)
   d_i   = rnd_sh(acc_i, sh[k][i])
   conducting row:  X_i(n+1) = sat_32(X_i(n) + d_i)
   terminal row:    X_i(n+1) = 0,  T_l(n+1) = sat_32(d_i)

A terminal row of leg l sits in the row of the leg's current state and never
adds ``X_i(n)``. ``T_l`` keeps its last value while that row is a conducting
row.

The half-step prediction of a DC-link voltage state v or a leg current state
i is ``P(v) = sat_32(X_v(n) + ((X_v(n) - X_v(n-1)) >>> 1))``, where the
difference is formed exactly in 33 bits.

From gate record n, leg l gets these counts:

=========  ======================================================================
Count      Meaning
=========  ======================================================================
``U``      samples with the upper gate on
``W``      samples with the lower gate on
``F``      first sample with either gate on, 60 if there is none
``P0``     ``F`` when ``mode_l(n-1) = OPEN``, ``mode_l(n) = COND`` and a gate is on in
           record n, otherwise 0
``Z``      ``60 - U - W - P0``, clamped at 0, the both-off samples that use a diode
``du``     the diode is the upper one: ``X_i(n) < 0``, or ``X_i(n) = 0`` with ``pref_l = 1``
``NU``     ``U + (du ? Z : 0)`` in ``COND``, 0 in ``OPEN``
``NP``     ``P0`` in ``COND``, 0 in ``OPEN``
=========  ======================================================================

A sample with both gates on counts in both ``U`` and ``W``. Gate capture
reports it as shoot-through, and ``Z`` is then clamped at 0. The leg and link
operands are

.. code-block:: text

   o_(16+l) = sat_18((NU_l * P(V_link(l)) + NP_l * T_l(n)) >>> 20)
   o_(23-q) = sat_18((sum over legs l on link q of NU_l * P(I_l)) >>> 20)

where ``V_link(l)`` is the voltage state of the DC link of leg l and ``I_l``
its current state. The compiler folds the factor 64/60 into the
coefficients. Unused legs and links give operand 0.

The mode of each leg for step n is decided before the step's first issue,
from record n, ``X(n-1)``, ``X(n-2)`` of the leg current and ``T(n-1)``. The
first rule that applies wins:

1. If a gate of the leg is on in record n, the leg is ``COND``. If it was
   ``OPEN`` in step n-1, ``pref_l`` becomes 1 when the first gate to turn on
   is the lower one and 0 otherwise. When both turn on in the same sample,
   ``pref_l`` is 0.
2. If the leg was ``OPEN``, it becomes ``COND`` with ``pref_l = 1`` when
   ``T_l(n-1) > X_link(n-1)``, and ``COND`` with ``pref_l = 0`` when
   ``T_l(n-1) < 0``. Otherwise it stays ``OPEN``.
3. A ``COND`` leg becomes ``OPEN`` when its current reached zero. With
   ``a = I_l(n-2)`` and ``b = I_l(n-1)`` that is ``a > 0`` and ``b <= 0``,
   or ``a < 0`` and ``b >= 0``, or ``a = b = 0`` with ``mode_l(n-2) =
   COND``. Otherwise it stays ``COND``. A leg that left ``OPEN`` in step n-1
   still has ``a = b = 0``, and the mode condition makes it wait one step for
   the current that step n-1 builds.

The open mask ``M`` has bit l set for every ``OPEN`` leg, with legs at or
above ``n_legs`` read as 0, and ``k(n) = map[M]`` in the active bank. Because
the topology of step n depends only on ``X(n-1)`` and record n, every
coefficient address of the step is known before ``X(n)`` exists. The open
mode is entered one sub-step late as a result, and the bit-exact model does
the same.

After a restart ``X(n) = X(n-1) = X(n-2) = X0`` of the active bank, every leg
is ``OPEN`` with ``pref = 0``, ``T`` and its previous value of each used leg
are ``T0`` of the active bank (0 for the other legs), and the extrapolator
histories hold the source values. The compiler writes ``T0`` as each leg's
open-circuit terminal voltage at the initial state, so a diode that the
initial state forward-biases conducts from step 0.

A swap requested before the cutoff of slow step m (offset 20, see the slow
network below) commits at sub-step ``n_s = 50 (m+1)``. From step ``n_s`` on, the engine uses the new bank's
coefficients, shifts, map and descriptor, including the external columns
that are issued early. State, modes, ``pref`` and ``T`` carry over, and the
new bank's initial state is used only at the next restart.

Coefficient memory
~~~~~~~~~~~~~~~~~~

The MAC array has 16 state rows and two lanes, 32 MULT18X18D per engine.
Every row and lane has its own 1024 x 18 DP16KD addressed by
``{bank, k[4:0], w[3:0]}``. Port A serves the engine and port B serves host
loads into the shadow bank.

===============  ========================================================
Word             Contents
===============  ========================================================
w = 0 to 13      coefficient of column ``2w + L`` in lane L
w = 14, lane 0   ``{term, sh[4:0]}`` in bits 5 to 0
w = 14, lane 1   zero
w = 15           zero
===============  ========================================================

Each bank also has a 64-word descriptor of 32 bits and a 128-entry map
(bit 5 valid, bits 4 to 0 matrix index).

============  =================================================================
Descriptor    Contents
============  =================================================================
word 0        bits 2 to 0 ``n_legs``, bits 6 to 4 ``n_links``
word 1 + l    leg l: bits 3 to 0 current state index (always l), bits 6 to 4 DC link index
word 8 + q    DC link q: bits 3 to 0 voltage state index (always ``15 - q``)
word 16 + i   ``X0_i``, initial value of state i
word 32 + l   ``T0_l``, initial terminal voltage of leg l
============  =================================================================

The current of leg l is always held in state row l and the voltage of DC
link q in row ``15 - q``, so the engine fetches them from fixed rows. The
plant compiler orders the states this way, and an engine refuses a bank
whose descriptor breaks the rule, has more than two links or more than eight
leg and link columns, or puts a used leg on a link it does not have. A
refused bank gives the plant fault of an invalid map entry at the first step
that would use it.

Engine schedule
~~~~~~~~~~~~~~~

Every engine step takes exactly 18 solve_clk cycles, whatever the plant
uses. Words 0 to 7 issue the 16 state columns, words 8 to 11 the leg and
DC-link columns, and words 12 and 13 the four external columns of the next
step inside the latency window of the present one. The last dependent word
reaches the accumulator two cycles after it is issued, the shared shifter
and the state adder take one cycle each, and the next step's first word
issues in the 18th cycle, so 17 of the 18 cycles are used. The loop holds six
registers (operand, multiplier input, multiplier output, accumulator,
shifter, state) where the plan counted five, because a 40-bit shifter and a
35-bit carry chain in one cycle do not close at 120 MHz. The topology of step
``n+1`` is decided in phases 9 to 13 of step ``n`` from the record, ``X(n-1)``,
``X(n-2)`` and ``T(n-1)``, so every coefficient address is known before
``X(n+1)`` exists. The page Fast subnet engine gives the phase table, the
ports and the tick timing (``substep_tick`` at phase 8, states valid 27
cycles after the tick).

External inputs
~~~~~~~~~~~~~~~

There are 16 external channels, and channel ``p = 4e + q`` feeds external
input q of engine e. Each channel holds ``V(m-1)`` and ``V(m)`` from the slow
network, or from its source register when the network does not drive it.
``V(m)`` is the value at the boundary ``50 m`` and reaches the fast side at
offset 2. The operand of external input q in sub-step n is ``o_(24+q) =
E_p(n) >>> 14``, with

.. code-block:: text

   s = 2:       inc_p  = ((V(m) - V(m-1)) * 1311) >>> 16      (exact product)
                E_p(n) = sat_32(V(m) + 2 * inc_p)
   otherwise:   E_p(n) = sat_32(E_p(n-1) + inc_p)

After a restart ``inc_p = 0`` and ``E_p`` is the source value.

Slow network
~~~~~~~~~~~~

The slow solver runs nodal analysis with trapezoidal companion models once
per slow step, for up to 64 nodes (ground is not counted), 128 branches and
16 interface ports. Resistors and the companion and port conductances enter
only the conductance matrix G, which the compiler inverts for each plant. At
run time the solver keeps one 32-bit state per branch and computes ``V(m+1) =
G^-1 (J(m+1) + Q(m+1))``, where ``J`` is the injection of branch histories
and sources and ``Q`` the Norton injection of the ports. The inverse (64 x
64, with a shadow bank) sits in eight EBR, and an 8-lane MAC forms the
history sum in 512 cycles (64 x 64 / 8).

Node voltages and the channel values ``E_p`` share one voltage LSB ``u_V``,
and every injection uses one current LSB ``u_I``. The compiler chooses both
for each plant and folds them into the tables.

==============================  ===================================================
Quantity per bank               Format
==============================  ===================================================
``Gi[r][c]``                    entry of G^-1, row r, column c (0 to 63), signed 18 bits
``gsh_r``                       shift of row r, 0 to 31
``type_k``                      branch k (0 to 127): none, inductor, capacitor or source
``a_k``, ``b_k``                terminal nodes of branch k, 0 to 63, or ground (reads 0)
``vsh_k``                       branch voltage shift, 0 to 15
``g_k``                         history coefficient, signed 18 bits
``A_k``                         source amplitude, signed 18 bits
``hsh_k``                       shift of the ``g_k`` or ``A_k`` product, 0 to 31
``DC_k``                        source offset, signed 32 bits
``f_k``                         source phase increment, 32 bits, modulo 2^32
``en_p``, ``node_p``, ``st_p``  port p: enable, node, index of its current state
``ci_p``, ``cv_p``              port current and voltage coefficients, signed 18 bits
``qsh_p``                       port shift, 0 to 31
``V0_r``, ``Z0_k``              initial node voltages and branch states, 32 bits
==============================  ===================================================

The run-time state is the node voltages ``V_r(m)`` (signed 32 bits), one word
``Z_k`` per branch and the exact port sums ``SI_p`` and ``SV_p``. For an
inductor or capacitor ``Z_k`` is the history current injected into node
``a_k``, and for a source it is the phase.

Port p belongs to external channel p. It joins node ``node_p`` to external
input ``p mod 4`` of engine ``p div 4``, and its current is state ``st_p`` of
that engine. ``Q_p`` counts positive into the node. ``ci_p`` carries the sign
of the state and is negative when the state counts current into the subnet.
The port conductance ``G_p`` is folded into G, and ``cv_p`` adds ``G_p``
times the average port voltage back, so the two cancel at DC.

The solution for boundary ``50 (m+1)`` is formed with exact sums:

.. code-block:: text

   port sums over n = 50m .. 50m+49, X(n) being the state at the start of step n:
      SI_p = sum of X_(st_p)(n) of engine p div 4
      SV_p = sum of E_p(n)

   branch update with v_k = V_a(m) - V_b(m) (33 bits) and ov_k = sat_18(rnd_sh(v_k, vsh_k)):
      inductor:   Z_k = sat_32( Z_k + rnd_sh(g_k * ov_k, hsh_k))
      capacitor:  Z_k = sat_32(-Z_k + rnd_sh(g_k * ov_k, hsh_k))
      source:     Z_k = (Z_k + f_k) mod 2^32
                  S_k = sat_32(DC_k + rnd_sh(A_k * sin_tab(Z_k >> 20), hsh_k))

   injection with Y_k = Z_k (inductor, capacitor), S_k (source), 0 (none):
      J_c = sat_32(sum of Y_k over a_k = c  -  sum of Y_k over b_k = c)

   history sum:
      W_r = sum over c = 0..63 of Gi[r][c] * sat_18(rnd_sh(J_c, 14))

   port injection, enabled ports only:
      Q_p = sat_32(rnd_sh(ci_p * (SI_p >>> 20) + cv_p * (SV_p >>> 20), qsh_p))

   solution:
      V_r(m+1) = sat_32(rnd_sh(W_r + sum over enabled p of Gi[r][node_p] * sat_18(rnd_sh(Q_p, 14)), gsh_r))

``SI_p`` and ``SV_p`` fit in 38 bits, so both operands shifted by 20 fit in
18 bits. The port sums restart from 0 for the next slow step.

The sine table is ``sin_tab(j) = round(131071 sin(2 pi (j + 1/2) / 4096))``
for j = 0 to 4095, and no value lies within 10^-4 of a tie. The half-sample
offset lets a quarter-wave ROM ``Q`` of 1024 entries hold it exactly, with
``sin_tab(j)`` equal to ``Q[j]``, ``Q[2047-j]``, ``-Q[j-2048]`` and
``-Q[4095-j]`` in the four quadrants. You can check a ROM against ``Q[0] =
101``, ``Q[1] = 302``, ``Q[511] = 92610``, ``Q[1023] = 131071`` and a sum of
85445004 over ``Q[0..1023]``. A DC source has ``A_k = 0``.

At offset 2 of slow step m, before step ``50m + 2`` computes ``E_p``, every
channel shifts its history. ``V(m-1)`` takes the old ``V(m)``, and ``V(m)``
takes ``V_(node_p)(m)`` when ``en_p`` is set in the active bank, or otherwise
the source register ``0x00010 + p`` as written before step ``50m + 2``. The
extrapolation above then applies unchanged.

The compiler fills the tables from the plant values, rounding to nearest.
Here ``h`` is 10 µs, ``G_k`` is ``h / 2L`` for an inductor and ``2C / h`` for
a capacitor, ``u_X`` is the LSB of the port current state and ``G_p`` is the
port conductance folded into G at ``node_p``.

==============  ===================================================================
Entry           Value
==============  ===================================================================
``Gi[r][c]``    ``(G^-1)_rc * u_I / u_V * 2^(14 + gsh_r)``
``g_k``         ``-2 G_k * u_V / u_I * 2^(vsh_k + hsh_k)`` for an inductor, the same
                with a plus sign for a capacitor
``A_k``         ``amplitude / u_I * 2^hsh_k / 131071``
``DC_k``        ``offset / u_I``
``ci_p``        ``+-u_X / (50 u_I) * 2^(20 + qsh_p)``, with the sign of the state
``cv_p``        ``+G_p * u_V / (50 u_I) * 2^(20 + qsh_p)``
==============  ===================================================================

A voltage source ``e`` with series resistance ``R_s`` is entered as a source
of ``e / R_s`` between its nodes, with ``1 / R_s`` in G. A current source is
entered as it is, positive into ``a_k``.

Only two points of the slow step are fixed for bit exactness, the hand-over
at offset 2 and the bank selection at offset 20. The rest of this order is a
guide for the RTL:

======================  ======================================  =======================
Offsets of slow step m  Work                                    MAC cycles
======================  ======================================  =======================
0 to 1                  ``Q(m)``, port-node rows of ``V(m)``    32
2                       hand-over of ``V(m)``
2 to 19                 other rows of ``V(m)``, branch update   96 + 16
20 to 49                history sum ``W(m+1)``                  512 (ends at cycle 872)
======================  ======================================  =======================

The bank used for ``V(m+1)`` is fixed at offset 20 of slow step m, when the
history sum starts, and offset 20 is the swap cutoff. A swap request
registered at an offset below 20 (a command register write applied before
step ``50m + s``) commits at ``n_s = 50 (m+1)`` for the engines, and its bank
supplies ``Gi``, ``gsh`` and the whole port table for ``V(m+1)``, history sum
included. A request registered at offset 20 or later commits one slow step
later, at ``50 (m+2)``, and the swap stays pending until then. The port sums
and the branch update that feed ``V(m+1)`` run in slow step m with the bank
that is active then, because the update must be complete when the history
sum starts. The first solution after a swap therefore uses companion
histories computed with the old plant's coefficients. ``V``, ``Z`` and the
port sums carry over, and ``V0`` and ``Z0`` of the new bank are used only at
the next restart.

A restart sets ``n = 0``, so slow step 0 starts with it. It loads ``V = V0``
and ``Z = Z0`` from the active bank and clears the port sums. ``V(0)`` is
``V0`` and the first computed solution is ``V(1)``. Every channel's history
is set to its source value, which is ``V0_(node_p)`` for an enabled port and
the source register otherwise. A restart with a swap pending commits the swap
first, so the restart loads the new bank and ``0x00007`` reads 0.

The network is linear and fixed between swaps. It has no switches, nonlinear
elements, controlled sources or mutual inductance, and an ideal voltage
source needs a series resistance. The trapezoidal rule adds no damping, so a
stiff LC pair can ring at half the slow-step rate. The port current is
averaged from the states at the start of each sub-step, which lags the
interval by 100 ns. The sine phase has 4096 steps, which gives an amplitude
error of at most 0.08% of the peak. The bit-exact model gives values per
sub-step and slow step and leaves out the cycle timing inside them.

Interface stability range
~~~~~~~~~~~~~~~~~~~~~~~~~

With the linear extrapolation above, new values from offset 2 and the
averaged Norton injection, a single port is stable for
``-0.5499 < k < 1``, with ``k = (G_p - G_f) / (G_s + G_p)``. The 100 ns lag of
the port-current sum moves the lower limit to between -0.588 and -0.644.
Ports that share a node or are coupled through the network are checked
together: a conductance check over the joint topologies of all connected
engines, and a lifted check that steps the quantized subnet models, the
extrapolation, the averaging and the trapezoidal network over one slow step
and requires a spectral radius below 1. The lifted check refuses the coupled
plant without its cable damper (radius 1.0122 at 6.2 kHz), which the
conductance check passes. The page Interface loop stability gives the
characteristic polynomial, the Jury conditions and both checks.

Scaler
~~~~~~

Channel c (0 to 31) has an 8-bit source select, an 18-bit signed gain and a
16-bit signed offset. A source is an engine state, an external channel
``E_p``, a leg duty count, a slow-network node or a gate level, as the data
formats page lists. With ``a = value >>> 14`` (18 bits) the output is

.. code-block:: text

   y = sat_16(((a * gain) >>> 16) + offset)

Sub-step n produces ``y_c(n)`` from ``X(n+1)`` of that step and ``E(n)``. Two
multipliers handle the 32 channels in 16 solve_clk cycles, from copies of the
engines' state streams and the slow solver's node stream.

Analog link
~~~~~~~~~~~

Each data pair p (0 to 7) sends an 80-bit frame every 400 ns at 200 Mb/s, bit
0 first, from an ODDRX1F on mem_clk with D0 on the rising edge first.

==========  ======================================================================
Bits        Contents
==========  ======================================================================
0 to 15     channel 4p, MSB first, two's complement
16 to 31    channel 4p + 1
32 to 47    channel 4p + 2
48 to 63    channel 4p + 3
64 to 71    status, MSB first: bit 7 safe flag, bits 6 to 4 frame count [2:0],
            bits 3 to 0 auxiliary nibble
72 to 79    CRC-8 over bits 0 to 71, polynomial x^8 + x^2 + x + 1, initial value
            0, MSB first
==========  ======================================================================

The auxiliary nibble of frame f carries nibble ``f mod 16`` of the pair's 64
safe-value bits, from channel slot ``(f mod 16) >> 2``, bits ``15 - 4 (f mod
4)`` down to ``12 - 4 (f mod 4)``. The frame pair is high during bit 0 of
every frame, and also during bit 1 when ``f mod 16 = 0``. The clock pair
toggles with mem_clk and rises with bit 0. Each word takes the newest scaled
value at its start. In safe state every word is the channel's safe value and
the safe flag is 1. The safe-value table and the switch to it sit in the
frame builder on mem_clk, outside every reset driven by PLL A.

Capture and SDRAM
~~~~~~~~~~~~~~~~~

The scope selects 32 probes from any engine state, external input,
slow-network node or gate level, and records them at 2.5 MS/s into five
256 Mb x8 SDR SDRAMs at 100 MHz. The 40-bit bus carries 32 data bits and 8
check bits of a (40,32) SECDED code. The counts of corrected and
uncorrectable errors and the last error address are registers.

The arbiter serves refresh first, then capture writes, readout reads and
single-word host access, in an order that the host sets to fixed or
round-robin. A grant is at least one full row, and the next bank is
activated during the current burst. Refresh runs in bursts of eight every
62.5 µs. Single-word host access waits while capture and readout both run.
Arming is refused while a record is held for readout, and a read of a range
that the writer has not yet written or has already overwritten returns an
error status.

Capture and readout ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arming is accepted only from idle, and never while a record is held for
readout. The capture writer flushes its last partial row before the record
becomes held. The status of a readout read is decided when its read command
is issued and carries the record number, so a read of a range not yet
written, or overwritten, returns an error status and never stale data. A
grant is latched, and a change of arbiter mode takes effect at the next grant
decision. A mem_clk reset returns the record table to idle and
marks a held record invalid. These rules were checked in the capture and
readout model, and the page Host protocol and capture ordering lists them
with what the model leaves out.

Host port and registers
~~~~~~~~~~~~~~~~~~~~~~~

The MAC speaks RGMII at 1000 Mb/s only, with ARP, ICMP echo and IPv4/UDP.
Bulk readout streams 1,472-byte UDP payloads, at most 957 Mb/s at line rate
(1,472 of every 1,538 bytes on the wire).

The register bus runs on solve_clk with 20-bit word addresses and 32-bit
data. A request is a one-cycle ``req`` with ``we``, ``addr`` and ``wdata``,
and ``ack`` follows one or more cycles later with ``rdata``. A master issues
no request until it has its ack. Writes to read-only registers are ignored,
and reads of unused addresses return 0. A write to a shadow bank while a swap
is pending is acknowledged but refused. It writes nothing and sets status
bit 6 until the host clears it with bit 3 of the command register, so the
host knows to write it again after the commit. No write is held without ack.

=============================================  ====  =====================================================
Address                                        Acc.  Contents
=============================================  ====  =====================================================
0x00000                                        RO    identity 0x44564831
0x00001                                        RW    control: bit 0 run (the plant steps while 1)
0x00002                                        WO    command, self-clearing: bit 0 restart, bit 1 swap
                                                     request, bit 2 fault clear, bit 3 clear of status
                                                     bit 6
0x00003                                        RO    status: bit 0 running, bit 1 swap pending, bit 2
                                                     active bank, bit 3 safe state, bit 4 PLL A locked,
                                                     bit 5 PLL B locked, bit 6 shadow write refused
0x00004                                        RO    latched faults: bit 0 PLL A lost, bit 1 PLL B lost,
                                                     bit 2 gate_clk stopped, bit 3 solve_clk stopped,
                                                     bit 4 mem_clk stopped, bit 5 host watchdog,
                                                     bits 11 to 8 plant fault of engines 3 to 0,
                                                     bits 15 to 12 shoot-through of engines 3 to 0,
                                                     bit 16 gate overflow
0x00005                                        RW    deglitch D, bits 3 to 0 (1 to 15, reset value 4)
0x00006                                        RO    sub-step count n, low 32 bits
0x00007                                        RO    sub-step index of the last committed swap
0x00008                                        RW    host watchdog timeout in microseconds, 0 disables
0x00010 + p                                    RW    source register of external channel p (0 to 15)
0x00100 + 4c                                   RW    scaler channel c, bits 7 to 0 source select
0x00101 + 4c                                   RW    scaler channel c, bits 17 to 0 gain
0x00102 + 4c                                   RW    scaler channel c, bits 15 to 0 offset
0x00200 + c                                    RW    safe value of channel c, bits 15 to 0
0x00400 + 32e + i                              RO    state X_i of engine e, sampled at the end of a step
0x10000 + 0x8000 e + (i<<10|L<<9|k<<4|w)       WO    shadow coefficient of engine e
0x14000 + 0x8000 e + M                         WO    shadow map entry M (0 to 127) of engine e
0x14100 + 0x8000 e + word                      WO    shadow descriptor word (0 to 63) of engine e
=============================================  ====  =====================================================

The slow-network shadow bank is written the same way (write only), and its
writes are also refused while a swap is pending. An 18-bit field is
sign-extended from bit 17, a node field with bit 6 set means ground, and
other addresses from 0x30000 to 0x3FFFF are ignored.

================  ==================================================================
Address           Contents
================  ==================================================================
0x30000 + 64r+c   ``Gi[r][c]``, bits 17 to 0
0x31000 + r       ``gsh_r``, bits 4 to 0
0x31100 + 4k      branch k: bits 1 to 0 type (0 none, 1 inductor, 2 capacitor,
                  3 source), bits 10 to 4 ``a_k``, bits 18 to 12 ``b_k``, bits 23
                  to 20 ``vsh_k``, bits 28 to 24 ``hsh_k``
0x31101 + 4k      ``g_k`` or ``A_k``, bits 17 to 0
0x31102 + 4k      ``DC_k``
0x31103 + 4k      ``f_k``
0x31300 + 4p      port p: bit 0 ``en_p``, bits 13 to 8 ``node_p``, bits 19 to 16
                  ``st_p``, bits 28 to 24 ``qsh_p``
0x31301 + 4p      ``ci_p``, bits 17 to 0
0x31302 + 4p      ``cv_p``, bits 17 to 0
0x31400 + r       ``V0_r``
0x31500 + k       ``Z0_k``, the initial phase for a source
================  ==================================================================

Host protocol
~~~~~~~~~~~~~

An open-session request is always accepted. The port assigns the session
number and the host gives each attempt a 32-bit tag, and a copy with the
current tag gets the stored answer. Sequence numbers are 16 bits, compared
modulo 2^16 within a window of 4 counted from the oldest unanswered request.
A repeated request gets its stored response and is not executed again, an
older one is dropped, and a request for an old session gets STALE. After a
reset of the register domain only open-session is accepted. A shadow-bank
write or a second swap request while a swap is pending gets BUSY and does not
advance the sequence. These rules were checked in the host protocol model
with loss, duplication, reordering, host restart and register-domain reset,
and the page Host protocol and capture ordering gives them in full.

Supervision and safe state
~~~~~~~~~~~~~~~~~~~~~~~~~~

The supervisor runs on sup_clk, so it keeps working when every PLL has lost
lock. It watches PLL lock, the activity of each clock, the host watchdog and
the engines' fault flags. On any of these it halts the plant, the frame
builder switches every channel to its safe value and sets the safe flag, and
the trip outputs assert, all within 10 µs of detection. The trip reaches the
frame builder through a synchronizer on mem_clk. A fault stays latched until
the host clears it, and the plant then restarts from its loaded initial state
on a host restart command. If PLL B fails, the supervisor makes the loss of
frame certain by stopping the link clock pair, and the analog card applies
the safe values it already holds.

A reset latches no fault of its own. After a board reset or configuration the
supervisor arms each PLL's loss bit once the PLL has held lock for 16 sup_clk
cycles, and it latches the bit at once for a PLL that is still not locked
2^20 sup_clk cycles (27.1 ms nominal) after its power-on hold, which is well
beyond the PLL lock time. Until a PLL is armed, its stopped clocks and its
domain resets are not faults either, the trip stays asserted and the link
stays released if the PLL is PLL B. The page Ports and registers gives the
rule in full with its margin.

Clocks and resets
-----------------

Both PLLs take the 25 MHz ref_clk. It enters on A2, the GPLL1 reference input
of the upper left corner, so PLL A sits in that corner and PLL B takes the
reference through the primary clock network. The phase detector runs at
25 MHz in both PLLs.

============  =========  ============  ========  =====  ==================================
Clock         Frequency  Source        Base      Div.   Used by
============  =========  ============  ========  =====  ==================================
gate_clk      150 MHz    PLL A CLKOP   450 MHz   3      gate capture (IDDRX1F)
solve_clk     90 MHz     PLL A CLKOS   450 MHz   5      engines, slow solver, interface,
                                                        registers, scaler, probe select
eth_tx_clk    125 MHz    PLL B CLKOP   500 MHz   4      MAC transmit, RGMII ODDRX1F
mem_clk       100 MHz    PLL B CLKOS   500 MHz   5      SDRAM, arbiter, capture, readout,
                                                        frame builder and serializer
eth_txc_clk   125 MHz    PLL B CLKOS2  500 MHz   4      RGMII TXC at 90 degrees (2 ns, one
                                                        VCO period)
mem_rd_clk    100 MHz    PLL B CLKOS3  500 MHz   5      unused: the SDRAM data pins sample
                                                        on mem_clk (SDRAM controller guide)
sup_clk       38.75 MHz  OSCG          310 MHz   8      supervisor, trip outputs
eth_rx_clk    125 MHz    rgmii_rxc     none      none   MAC receive
ref_clk       25 MHz     pin A2        none      none   PLL references
============  =========  ============  ========  =====  ==================================

PLL A feeds back from CLKOP with a feedback divider of 6 (25 MHz x 6 =
150 MHz, VCO 150 MHz x 3 = 450 MHz). PLL B feeds back from CLKOP with a
feedback divider of 5 (125 MHz, VCO 500 MHz). gate_clk and solve_clk share a
VCO, so a sub-step is exactly 30 and 18 of their cycles. Every path between
them still crosses through a synchronizer or the mailbox, because nextpnr
does not analyse related clocks as one domain. solve_clk and mem_clk are
frequency-locked at 9:10 with an unknown phase. A unit port on
eth_txc_clk or mem_rd_clk receives that clock at its boundary, never a clock
that it derives on its own.

Each domain has its own reset synchronizer. Its reset is asserted
asynchronously and released through two flip-flops on the domain's own clock
once all of its sources are inactive.

============  ==============================================
Domain        Reset sources
============  ==============================================
sup_clk       reset_n
gate_clk      reset_n, PLL A not locked
solve_clk     reset_n, PLL A not locked
mem_clk       reset_n, PLL B not locked
eth_tx_clk    reset_n, PLL B not locked (also eth_txc_clk)
eth_rx_clk    reset_n, PLL B not locked
============  ==============================================

No port accepts a transfer while the logic behind it is in reset. A sender
sees the receiver's reset through a synchronizer and holds or drops its
transfer, as the table says for each domain. A reset of one domain alone,
while the others run, does the following:

============  ================================================================================
Domain        Reset of this domain alone
============  ================================================================================
sup_clk       The trip outputs assert and the safe-state and halt requests are active while
              in reset. After release no fault is latched for a PLL that locks in time, and
              the supervisor stays tripped until both PLLs have held lock and the host
              restarts the plant. Power-up is such a reset.
gate_clk      All deglitched levels read 0 and the mailbox offers no record. An engine step
              that finds no new record before the plant halts repeats the previous record.
              On release the gate sub-step counter is realigned to the solve_clk
              counter, and the first record completed after the realignment is the first
              one used.
solve_clk     The plant stops and the registers return to their reset values (run 0, bank 0
              active, deglitch 4), except the scaler channels, the safe values and the
              probe table, which are kept. The register bus takes no request, and the Ethernet side
              drops register requests, so the host retries them. The scaled values stop.
              Coefficient memories are not cleared, but the host must
              load the plant again before a restart. After release only the open-session
              request is accepted. The host watchdog counts on solve_clk and stops, because
              its timeout register returns to 0.
mem_clk       The link holds the frame pair low and the clock pair still, so the card sees
              loss of frame. The SDRAM sees deselect commands, capture and readout take no
              transfer, any held record is marked invalid and its reads return the error
              status. A safe-value write is acknowledged at once and kept in the solve_clk
              copy of the table, which reaches the mem_clk table within 2.2 µs of the
              release. The mem_clk table is a memory and keeps its contents. On release the
              controller runs the SDRAM initialization before the first access.
eth_tx_clk    RGMII transmit goes idle and a frame in progress is cut off. Responses that
              cannot be sent are dropped and the host retries them.
eth_rx_clk    Received frames are ignored, and a frame in progress at release is dropped.
============  ================================================================================

A reset of gate_clk, solve_clk or mem_clk alone while the plant runs halts
the plant, because the analog outputs would otherwise carry a waveform that
no longer follows the gates. Each of these resets reaches the supervisor
through a synchronizer on sup_clk, and the supervisor trips as for any other
fault, with the safe state and the trip outputs following within 10 µs.
A domain reset latches fault bit 17, which a fault clear removes once the
domain has left reset.

Budgets
-------

Gate-to-analog latency
~~~~~~~~~~~~~~~~~~~~~~

A gate edge at the pin must change the analog samples leaving the FPGA within
1.5 µs. The path is counted from the pin to the end of the last bit of the
first affected word on its LVDS pair. The worst case is an edge just after the
last sample of a sub-step, because it is caught by sample 0 of the next record,
and that record closes only after the whole sub-step and the deglitch delay.
The affected channel is taken as the one whose word was loaded into the frame
builder just before the new sample set arrived.

==================================================  =========  ===========  ============================================
Step                                                Estimate   Derived      Arithmetic
==================================================  =========  ===========  ============================================
Input register, synchronizer, deglitch, record      47 ns      83.3 ns      1 sample before sample 0 (3.3 ns), 5
                                                                            gate_clk cycles (33.3 ns) and 14 samples of
                                                                            the D = 15 read slot (46.7 ns)
Rest of the sub-step                                200 ns     200.0 ns     60 samples
Mailbox to the read edge                            77 ns      73.3 ns      1 gate_clk cycle and at most 6 solve_clk
                                                                            cycles
Record read to engine states                        200 ns     300.0 ns     27 solve_clk cycles
Engine states to the last beat of the stream        0 ns       33.3 ns      at most 3 solve_clk cycles
Scaling of 32 channels and pipeline                 222 ns     222.2 ns     16 issue cycles and 4 pipeline cycles
Crossing into mem_clk                               40 ns      41.1 ns      1 solve_clk and 3 mem_clk cycles
Wait for the channel's next word                    400 ns     400.0 ns     one 80-bit frame at 5 ns a bit
Word on the pair, output registers and pad          90 ns      104.0 ns     frame builder output register and ODDRX1F
                                                                            (20 ns), 16 bits (80 ns), pad 4 ns (assumed)
Total                                               1,276 ns   1,457.2 ns   limit 1,500 ns, margin 42.8 ns
==================================================  =========  ===========  ============================================

The first column is the estimate the design started from, with a deglitch
setting of 6. Its engine row counted only the 18 cycles of the step itself.
The record is read at the tick, which reaches the engine at phase 8 of the
step before, so the step issues its first word 10 cycles after the tick and
its states are valid 17 cycles after that. The duty calculation and the
topology decision sit inside those 27 cycles, so the mailbox row holds only
the crossing and the read-slot margin. The frame builder registers each bit
before the ODDRX1F, which adds a second 10 ns output register, and an edge can
arrive up to one sample period before the sample that catches it. At D = 6 the
input row needs 53.3 ns rather than 47 ns.

The engines send their states to the scaler as a stream of four beats of four
rows, and the last beat may come up to 3 cycles after the cycle in which the
states used to be complete. The scaler counts from the cycle of the last beat
of the last engine (cycle 0), as below, so the stream adds those 3 cycles and
the scaler adds none.

=====  ======================================================================
Cycle  Scaler step
=====  ======================================================================
0      last beat written into the state memories, source select of channels
       0 and 1 read, node buffers addressed
1      pass cycle 0: operand of channels 0 and 1 selected within its bank
2      bank selected
3      product
4      shift, offset and saturation into the staging register
16     pass cycle 15: channels 30 and 31 selected within their bank
19     last result in the staging register
20     set published to the crossing
=====  ======================================================================

The top-level testbench measures this path without the pad delay, so its
figures must stay below 1,453.2 ns. It times every stage of the path from
internal strobes, and its measured mailbox and crossing rows stay below
their derived bounds.

The deglitch setting moves the time at which a record is complete by
``(D - 1) x 3.33 ns``. Because the read slot is fixed and placed for the
largest setting, the latency is 1,457.2 ns for every D. The largest setting,
D = 15, therefore meets the limit with 42.8 ns to spare. A read slot that
followed the setting would give ``1,407.2 + 3.33 D`` ns, which meets the
limit up to D = 27, beyond the register's range.

SDRAM occupancy
~~~~~~~~~~~~~~~

Capture and a 900 Mb/s readout together must fit in 70% of the bus. The bus
carries 32 payload bits per cycle at 100 MHz (3.2 Gb/s). Occupancy counts
every cycle in which the bus cannot take a new command, so it includes every
wait on tRCD, tRP, tWR, tRFC and CAS latency. The device figures are typical
of a 256 Mb x8 PC133-class SDR SDRAM and are all assumed, not taken from the
chosen part:

==============  =============  ===================
Figure          Assumed value  Cycles at 100 MHz
==============  =============  ===================
CAS latency     3              3
tRCD            20 ns          2
tRP             20 ns          2
tWR             15 ns          2
tRFC            66 ns          7
Refresh         8,192 / 64 ms  one every 781 cycles
Row length      1,024 columns  1,024 bus words
Banks           4              4
==============  =============  ===================

Over one second (100,000,000 cycles) the bus is busy as follows:

=====================================  ===============  =======  ==============================================
Item                                   Cycles per s     Share    Arithmetic
=====================================  ===============  =======  ==============================================
Capture data                           40,000,000       40.000%  32 x 16 bit x 2.5 MS/s / 32 bit
Readout data                           28,125,000       28.125%  900 Mb/s / 32 bit
Refresh bursts                         1,040,000        1.040%   16,000 bursts x 65 cycles
Read-write turnarounds                 109,863          0.110%   27,466 readout grants x (CL + 1)
Bank conflicts at a grant change       329,590          0.330%   27,466 grants x 2 changes x 6 cycles
Row changes within a stream            0                0        next bank activated during the burst
Single-word host access                0                0        held off while both streams run
Total                                  69,604,453       69.60%   limit 70%, margin 0.40 points
=====================================  ===============  =======  ==============================================

A refresh burst costs tWR before the precharge, tRP, eight tRFC, tRCD to
reopen the row and the CAS latency before read data resumes (2 + 2 + 56 + 2
+ 3 = 65 cycles), once every 62.5 µs (6,250 cycles). Readout runs in grants
of one row, 28,125,000 / 1,024 = 27,466 a second. In the worst case every
readout grant sits between two capture grants, so it brings one read-to-write
and one write-to-read change, and the data bus loses CL + 1 = 4 cycles across
the pair. Each change is also taken to hit the open bank of the other stream,
which adds tWR + tRP + tRCD = 6 cycles of precharge and activate that cannot
be hidden.

The total stays below 70% only with grants of at least one row and refresh
in bursts. A single refresh every 7.8 µs would cost 16 cycles each (2.0%) and
exceed the limit. A part that runs CAS latency 2 at 100 MHz saves one cycle
per readout grant and per refresh burst (43,466 cycles a second). The
full-rate Verilator run measures the occupancy of the real arbiter.

The capture writer must buffer its words while it waits. Between two capture
grants there is at most one readout grant of one row (1,024 cycles), one
refresh burst (65) and the changes (16), 1,105 cycles in which 0.4 words a
cycle arrive. A grant starts with 1,024 words ready, so the buffer must hold
at least 1,024 + 442 = 1,466 words, and 2,048 is the smallest power of two
that fits. A readout grant longer than one row adds 0.4 words of buffer per
cycle.

Record length
~~~~~~~~~~~~~

The four data devices hold 4 x 256 Mb = 134,217,728 bytes. Capture writes
32 x 2 bytes x 2.5 MS/s = 160,000,000 bytes a second, so a record lasts
134,217,728 / 160,000,000 = 838.9 ms. That covers the 800 ms of pre- and
post-trigger record with 38.9 ms to spare, 4.6% of the memory. A record can
therefore carry no per-sample overhead above that share. Reading a full
800 ms record back at 900 Mb/s takes 1.14 s.

Bottom-bank pins
~~~~~~~~~~~~~~~~

The bottom edge bonds 27 pins, 14 in bank 4 and 13 in bank 8. Every bank 8
pin is a configuration pin. With the flash in single SPI mode, CSSPIN, MOSI
and MISO stay with the flash (CCLK is a dedicated pin), so 10 of them are free
after configuration.

=============================================  ====
Count                                          Pins
=============================================  ====
Bank 4                                         14
Bank 8 after the single-SPI flash pins         10
Available                                      24
SDRAM address (13) and bank address (2)        15
SDRAM clock, CKE, CS_N, RAS_N, CAS_N, WE_N     6
SDRAM DQM, shared by all five devices          1
Needed                                         22
Spare                                          2
=============================================  ====

A quad SPI flash would also take D2 and D3 and leave no spare, so the board
must strap the flash for single SPI mode. The 40 data and check bits do not
fit on the bottom and take banks 3 and 6 (48 pins each) at 3.3 V. The pin and
bank plan gives the full arithmetic for every bank.

Resources
~~~~~~~~~

===========================================  =====  ==========
Unit                                         EBR    MULT18X18D
===========================================  =====  ==========
Fast subnet engines (4)                      136    128
Slow network solver                          14     8
Analog output link and scaling               2      2
Scope capture and trigger                    12     0
SDRAM controller, SECDED, arbiter            4      0
Ethernet MAC and protocols                   8      0
Total                                        176    138
Device                                       208    156
===========================================  =====  ==========

Each engine uses one DP16KD per row and lane for its coefficients (16 x 2 =
32) and has two more budgeted for its maps and descriptors. The 138 multipliers (88%) and
176 EBR (85%) leave little room, so the slow solver and the scaler must stay
at the counts shown.
