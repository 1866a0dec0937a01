Plant netlists and stimulus
===========================

You describe a plant as one YAML file. It holds up to four fast subnets, one
per engine, which step every 200 ns, and one slow network, which steps every
10 us. The matrix compiler turns the file into a load image for the shadow
banks and a JSON sidecar that names and scales every state. The reference
solver reads the same file.

.. code-block:: text

   python3 -m plantc compile tests/cases/plants/coupled.yaml -o build/plants

``make plants`` compiles the test plants into ``build/plants/`` with their
stimuli, and ``make plants-full`` adds the full-size plant. ``make
compiler-test`` runs the compiler's tests. The file name must be the plant
name with ``.yaml`` added.

Values are in SI units (ohm, henry, farad, volt, ampere, hertz, second).
Phases are in degrees. Every name is a YAML string of letters, digits and
underscores. Node ``gnd`` is the ground of the subnet or network that uses it,
and the grounds of different subnets are not connected to each other.

Top level
---------

================  ==========================================================
Key               Contents
================  ==========================================================
``plant``         plant name, also the stem of the output files
``engines``       list of fast subnets (at most four)
``slow``          the slow network (optional)
``ports``         list of interface ports (optional, at most 16)
``description``   free text (optional)
================  ==========================================================

Fast subnets
------------

Each entry of ``engines`` has these keys:

================  ==========================================================
Key               Contents
================  ==========================================================
``name``          subnet name
``index``         engine number 0..3 (default: position in the list)
``elements``      list of elements
``links``         list of DC links
``legs``          list of half-bridge legs (at most 7, at most 6 on engines
                  2 and 3)
================  ==========================================================

Every element has ``name``, ``type`` and ``nodes`` (two node names). The
element types of a subnet are:

==========  ===============================================================
Type        Keys
==========  ===============================================================
``R``       ``value``
``L``       ``value``, ``r`` (series resistance, default 0),
            ``full_scale``, ``initial`` (default 0)
``C``       ``value``, ``full_scale``, ``initial`` (default 0)
``V``       ``kind`` and the keys of that kind, listed below
==========  ===============================================================

A voltage source drives ``nodes[0]`` positive with respect to ``nodes[1]``.
An inductor current flows from ``nodes[0]`` to ``nodes[1]``, and a capacitor
voltage is ``nodes[0]`` minus ``nodes[1]``.

=============  ============================================================
Kind           Keys and meaning
=============  ============================================================
``dc``         ``value``, ``full_scale``. Held as a constant state.
``ac``         ``amplitude``, ``frequency``, ``phase``. The source is
               ``amplitude * sin(2 pi frequency t + phase)``.
``external``   ``input`` (0..3), ``full_scale``, ``value`` (default 0).
               Driven by an interface port or by the source register.
=============  ============================================================

Every inductor and capacitor is a state, and so is every DC source. A DC
source is held constant by a zero matrix row, so a stiff source costs one
state. AC sources of one frequency share a pair of oscillator states (cosine
and sine), so a balanced three-phase back-EMF costs two states. A subnet has
at most 16 states and four external inputs.

The ``full_scale`` of a state is the largest magnitude you expect. The
compiler gives the state a power-of-two LSB, the smallest one that places
the full scale at or below 2^30 LSB, which leaves a factor of two before
the 32-bit state saturates. Leg currents on one DC link share the largest of
their LSBs, because the link's current column sums their products. An
oscillator pair takes the largest amplitude of its sources as full scale.

The ``initial`` value goes into the bank's initial state ``X0``. Leg
currents must start at zero, because every leg is open after a restart.

The compiler places the states in the engine rows that the data formats
fix. The current of leg l is in row l, and the voltage of link q in row
``15 - q``. The other states fill the rows from ``n_legs`` upwards in the
order of the elements, followed by the oscillator pairs. Rows between them
that no state takes stay empty, with zero coefficients and ``X0 = 0``. The
sidecar gives every state its row.

An external input that no port drives takes its value from source register
``0x00010 + 4 e + q`` (engine e, input q). Every external channel shares the
slow network's voltage LSB. Without a slow network the LSB follows the
largest ``full_scale`` of the external sources. The sidecar lists the
register values, and the stimulus generator writes them before sub-step 0.

DC links
--------

==========  ===============================================================
Key         Contents
==========  ===============================================================
``name``    link name
``state``   a capacitor, or a DC source (stiff link), connected from the
            link's positive rail to ``gnd``
==========  ===============================================================

Links are numbered in list order, and link q uses current column ``23 - q``.
A subnet uses at most 8 leg and link columns together (``n_legs + n_links``).
Every link needs a state of its own, because its voltage has its own row,
so two links on one capacitor are refused.

Legs
----

==============  ===========================================================
Key             Contents
==============  ===========================================================
``name``        leg name
``positive``    positive rail node, the positive node of the link's state
``negative``    negative rail node, which must be ``gnd``
``switch``      switch node
``link``        name of the leg's DC link
``pins``        optional ``[upper, lower]``, checked against the rule below
==============  ===========================================================

The switch node must join exactly one inductor and no other element. That
inductor's current is the leg current, and its first node must be the switch
node. An inductor can carry the current of one leg only, so an inductor
between two switch nodes is refused. Leg l of engine e takes gate pins ``12 e + 2 l`` (upper) and
``12 e + 2 l + 1`` (lower). Leg 6 of engines 0 and 1 takes pins 48, 49 and
50, 51.

While a leg conducts, its switch node is a voltage source to ``gnd`` whose
value is the step-averaged switch-node voltage, and the rail node gives up
the step-averaged leg current through the link's current column. The
compiler multiplies both columns by 64/60, because the engine scales the
products by 2^-20 instead of 1/60 of a sample count.

While a leg is open, its current is zero and its current row is a terminal
row. The row gives the switch-node voltage at the end of the step, with the
LSB of the leg's link voltage, so that the mode logic can compare it with the
link state directly.

Initial terminal voltage
~~~~~~~~~~~~~~~~~~~~~~~~

Every leg is open after a restart, and the mode decisions of steps 0 and 1
read the initial terminal voltage ``T0_l`` that the compiler places in
descriptor word ``32 + l``. The compiler solves the topology with every leg
open (after the forced openings below) and takes the voltage of the far node
of the leg inductor against ``gnd`` at the initial state ``X0``. The
external inputs take the values they have after a restart, which is ``V0``
of the port node for a port-driven input and the rounded source register
value otherwise. Open legs carry no current, so the leg and link columns are
zero. The result is rounded to the LSB of the leg's link voltage, so ``T0``
is the value that the leg's terminal row would give at ``t = 0`` and uses
the same sign. A leg whose ``T0`` lies above its link voltage conducts
through the upper diode from step 0, and one whose ``T0`` is negative
through the lower diode.

The far node is the second node of the leg inductor, and a far node at
``gnd`` gives ``T0 = 0``. A ``T0`` outside the signed 32-bit range is
refused, with the leg and its voltage. A load image written before the
descriptor had these words holds ``T0 = 0`` for every leg, which gives the
earlier restart in which no leg can conduct before step 2.

As an example, ``grid_rest`` (a 326.6 V grid star behind three open legs
onto a discharged link) gets ``T0 = 0``, -282.84 V and +282.84 V for legs
a, b and c at the 2^-20 V LSB of its 1 kV link, so legs b and c conduct
from step 0. An inverter whose three-wire load floats on an 800 V link gets
400 V plus the back-EMF of each phase, which keeps every leg open.

Open legs and floating groups
-----------------------------

The compiler enumerates every open mask of the subnet's legs (``2^n_legs``
masks). For each mask it removes the inductors of open legs. If an inductor
is then the only path into a group of nodes, its current is forced to zero.
When that inductor belongs to a conducting leg, the leg is treated as open
for that mask. The compiler refuses the plant when it belongs to no leg.

A group of nodes that no longer connects to ``gnd`` has no defined common
mode. The compiler fixes it by tying the far node of every open leg inductor
in the group to the midpoint of that leg's DC link through equal, infinitely
large resistances. The sum of the far-node voltages minus the midpoints is
then zero and no current flows. A group that contains no open leg is an
error.

Note that a three-wire load behind three legs gives the same matrix whether
all three legs are open or one of them conducts, because one conducting leg
carries no current. Masks with identical quantized coefficients, shifts and
terminal flags share one matrix, so two three-phase bridges with three-wire
loads need 25 matrices. A plant that needs more than 32 is refused.

The consequence is seen when a floating three-wire group starts to conduct
from all legs open. The first leg whose terminal voltage leaves the rails
turns on without current, because its group is still floating. Conduction
through the right pair of legs follows within one or two sub-steps, as soon
as a second leg of the group is in conduction in the same step.

Matrices and checks
-------------------

For each topology the compiler writes the circuit as a descriptor system
with node voltages, branch currents and states, and eliminates everything but
the states. Inductor cut sets (a three-wire star) and capacitor loops give
constraints among the states, and their derivatives fix the node voltages
that the algebraic equations leave open. A constraint that involves an input
(a capacitor across an external source, for example) is refused.

The constrained sums would be modes at exactly 1, and quantization can move
them above 1. The compiler therefore adds a decay of 2^-12 per sub-step
towards the constraint surface. This changes nothing on the surface and
keeps rounding drift of a three-wire current sum below a few milliamperes.

The continuous model is discretized at 200 ns with a zero-order hold on the
step-averaged inputs and written in delta form ``[Ad - I | Bd]``. Each row
gets the largest shift (at most 31) at which its coefficients fit 18 bits.
A row that does not fit at shift 0 is refused, with the state whose full
scale you must raise. Oscillator diagonals are rounded down one LSB at a
time until the pair's radius is at most 1.

Every matrix is then checked as the engine runs it, with the state
``[X(n); X(n-1)]`` and the half-step predicted leg products, for duty 0 and
1 of every conducting leg. Source states are left out as inputs. The plant
is refused when:

- the unquantized step has a spectral radius above 1 + 1e-9;
- the quantized step has a spectral radius above 1 + 1e-9;
- the quantized step has more eigenvalues of magnitude 1 or more than the
  unquantized step has at or above 1 - 1e-12 (a damped mode stopped
  decaying).

Slow network
------------

The ``slow`` key holds a network of at most 64 nodes besides ``gnd`` and 128
branches. Its elements use the same ``name``, ``type``, ``nodes`` and
``value`` keys as a subnet.

==========  ===============================================================
Type        Keys
==========  ===============================================================
``R``       ``value``
``L``       ``value``, ``r`` (series resistance, default 0),
            ``initial`` (default 0), ``voltage_full_scale``
``C``       ``value``, ``initial`` (default 0), ``voltage_full_scale``
``V``       ``kind`` (``dc`` or ``ac``), the keys of that kind, and ``r``,
            the series resistance, which must be greater than zero
==========  ===============================================================

Inductors and capacitors use trapezoidal companion models at 10 us. An
inductor with series resistance is split into a resistor and an inductor
around an inner node (``<name>_inner``), which counts towards the 64 nodes.
A voltage source enters the nodal matrix as its Norton equivalent, so it
needs its series resistance. An ``ac`` source may add a DC offset
(``value``).

``voltage_full_scale`` and ``current_full_scale`` set the node voltage LSB
``u_V`` and the injection LSB ``u_I`` with the same rule as subnet states.
The table format bounds both:

- ``current_full_scale`` must cover every Norton source current ``e / r``,
  and also the companion history current ``2 C / h`` times the capacitor's
  voltage. The compiler names the value it needs.
- Every entry of the inverse conductance matrix must stay below
  ``8 u_V / u_I`` ohms, so a coarse current LSB limits the node impedance.

The ``voltage_full_scale`` of an inductor or capacitor is the largest
voltage across it. It defaults to the network's voltage full scale for a
branch to ground and twice that otherwise. A smaller value gives a finer
branch voltage, which matters because the solver truncates it.

The initial node voltages and branch histories come from the declared
initial capacitor voltages and inductor currents, with the sources at
``t = 0`` and the port currents at their subnets' initial values.

Interface ports
---------------

================  ==========================================================
Key               Contents
================  ==========================================================
``name``          port name
``engine``        subnet name
``source``        an ``external`` source of that subnet
``node``          slow-network node that drives the source
``current``       subnet inductor whose current is the port current
``conductance``   port conductance G_p in siemens
================  ==========================================================

The source's second node must be ``gnd``, and the inductor must join its
first node. Either orientation of the inductor is accepted. The port's
current coefficient takes the sign that makes the injection positive into
the slow-network node.

The compiler refuses a plant whose interface loop can grow, in two checks.
The first gives each subnet a conductance per matrix and duty extreme, the
mean port current over one slow step after a unit step of the port voltage,
and checks the loop gain ``k`` of every port alone and of every joint
topology. The second steps the quantized subnet models, the extrapolators
and the trapezoidal network together over one slow step and checks the
eigenvalues of that map. It finds cable resonances that the first check
passes. Subnet models with the same port response over three slow steps (to
seven digits) are merged before the joint topologies are enumerated. The
second check covers at most 16384 joint topologies, and the full-size plant
needs 6561 of them and about five minutes.

Stimulus file
-------------

A stimulus is a text file shared by the bit-exact model's command-line
program and the reference solver. ``#`` starts a comment, and blank lines
are ignored. Each line is one event:

===============================  ============================================
Line                             Meaning
===============================  ============================================
``G <t_ns> <pin> <level>``       gate pin ``pin`` (0..51) goes to ``level``
                                 (0 or 1) at time ``t_ns``, a decimal number
                                 of nanoseconds
``W <substep> <addr> <data>``    register write, five and eight hex digits,
                                 applied before sub-step ``substep``
``E <substeps>``                 run length in sub-steps (optional, last)
===============================  ============================================

Every pin is 0 at time 0. ``G`` lines are sorted by time, and ``W`` lines by
sub-step, with writes of one sub-step applied in file order. Sub-step n
covers ``200 n <= t_ns < 200 (n + 1)``. The runner loads the plant's image,
makes it active and restarts it before sub-step 0. To swap in a second plant
mid-run, you load its image into the shadow bank and give the swap request
(``W <n> 00002 00000002``) in the stimulus.

``python3 -m plantc stimulus`` writes a stimulus from these options, which
you can repeat:

==================  =========================================================
Option              Meaning
==================  =========================================================
``--length``        run length in seconds
``--meta``          sidecar whose source register values are written at
                    sub-step 0
``--pwm``           ``"engine=E legs=0,1,2 index=M frequency=HZ phase=DEG
                    carrier=HZ dead=S"``, sine-triangle PWM of a three-phase
                    bridge, leg k lagging by 120 k degrees
``--duty``          ``"engine=E legs=0,1 duty=D carrier=HZ dead=S"``, with
                    ``step=S duty2=D`` for a step of the duty command
``--inhibit``       ``"start=S stop=S"``, every gate off in that interval
``--write``         ``SUBSTEP:ADDR:DATA`` in hex
==================  =========================================================

The reference is sampled once per carrier period and each pulse is centred
in its period. Both turn-on edges are delayed by the dead time, and a pulse
shorter than the dead time is dropped. Legs of one ``--duty`` option are
interleaved by a fraction of the period. An inhibit cuts every pulse that
overlaps it, so the legs go open once their currents reach zero and return
when the gates resume.

Load image
----------

The load image is a text file with one register write per line, five hex
digits of address and eight of data (``AAAAA DDDDDDDD``), and ``#``
comments. It contains exactly the writes that load the plant into the shadow
banks, in the layout of the data formats page, and every address once:

1. For each engine 0..3: the 64 descriptor words, the 128 topology map
   entries and all 16 words of both lanes of every row of each matrix.
   An engine that the plant does not use gets one zero matrix, mapped from
   mask 0, so that it steps without a plant fault.
2. The slow-network bank: the whole inverse matrix, its 64 shifts, all 128
   branch entries, all 16 port entries and the initial values. A plant
   without a slow network writes zeros.

Coefficients are written as 18-bit two's complement in bits 17..0. A swap
request is not part of the image.

Sidecar
-------

``<plant>.meta.json`` turns the model's integers into volts and amperes.

=======================  ====================================================
Key                      Contents
=======================  ====================================================
``plant``, ``netlist``   plant name and source file
``substep_s``            2e-7
``slow_step_s``          1e-5
``external_lsb``         LSB in volts of every external channel ``E_p``
``engines``              one entry per used engine, below
``source_registers``     ``channel``, ``address``, ``name``, ``engine``,
                         ``value`` (volts) and ``data`` (register word) of
                         every external input that no port drives
``slow``                 ``voltage_lsb``, ``current_lsb``, ``nodes`` (index
                         and name), ``branches`` (index, name, type),
                         ``ports`` (channel, name, node index, row of the
                         port current state, conductance) and
                         ``interface_radius``, or null
=======================  ====================================================

Each entry of ``engines`` holds:

===================  ========================================================
Key                  Contents
===================  ========================================================
``index``, ``name``  engine number and subnet name
``states``           ``index`` (the engine row), ``name``, ``kind`` (``L``,
                     ``C``, ``dc``, ``cos``, ``sin``), ``unit``, ``lsb``,
                     ``full_scale`` and ``initial`` (integer) of each state,
                     in row order
``legs``             ``index``, ``name``, ``pins``, ``current_state`` (the
                     row, equal to the leg index), ``link``,
                     ``voltage_column`` and ``initial_terminal`` (``T0``
                     as an integer)
``links``            ``index``, ``name``, ``voltage_state`` (the row,
                     ``15 - index``) and ``current_column``
``external``         ``input``, ``channel``, ``name``, ``lsb`` and either
                     ``port`` or ``source_register``
``matrices``         number of distinct matrices
``topology_map``     matrix index of each valid open mask (keys are the
                     mask in decimal)
``step_radius``      largest radius found by the switched-step check
===================  ========================================================

A state's value is its integer times ``lsb``, and the model's column
``e<E>_x<index>`` holds that integer. A terminal voltage ``T_l`` uses the
``lsb`` of the leg's link voltage state.

Test plants
-----------

=====================  =======================================================
Plant                  Contents
=====================  =======================================================
``inverter_rl``        800 V link capacitor fed from a stiff source through
                       0.05 ohm, three legs, RL machine with 250 V back-EMF
``buck_boost``         two interleaved legs charging a 300 V battery with
                       0.5 ohm series resistance
``coupled``            both on one bus through an LC filter and a cable in
                       the slow network, with an RC damper at the cable end
``two_bridges``        two three-phase bridges on one engine (25 matrices)
``seven_legs``         engines 0 and 1 with seven legs on one link each, a
                       machine bridge and two H-bridge loads (20 matrices
                       each), leg 6 on pins 48, 49 and 50, 51
``full_size``          four engines of 16 states and six legs (pins 0..47)
                       on a 64-node feeder, written by
                       ``python3 -m plantc fullsize``
``rl_check``           stiff-link inverter with a 1 ms time constant, for
                       the phasor test
``slow_ac_check``      AC source and DC port draw, for the slow-network test
=====================  =======================================================

``make plants`` runs the inverter with 10 kHz PWM and a gate inhibit from 2.5
to 3.0 ms, the charger at 20 kHz with a duty step from 0.42 to 0.43 at 2 ms
and an inhibit from 3.0 to 3.3 ms, and the coupled plant with both, each for
4 ms. The seven-leg plant runs the inverter's PWM on the machine bridge of
engine 0 and 12 kHz PWM on that of engine 1. Each of their H-bridge legs has
a fixed duty of its own at 20 to 40 kHz, so pins 48 to 51 switch unlike pins
12/13, 24/25 and 36/37. The bridges of engines 2 and 3 get PWM at 8 to 15 kHz
although the plant leaves both engines empty, and the inverter's inhibit
from 2.5 to 3.0 ms holds all 52 pins off. The ``tests/cases/plants/bad`` folder holds one plant for each refusal.
