"""Fast subnet compilation"""

from dataclasses import dataclass, field

import numpy as np

from . import fixed
from .netlist import MAX_STATES, PlantError
from .subnet import COLUMNS, EXTERNAL_COLUMN, LEG_COLUMN, Circuit, build_states

MAX_MATRICES = 32
MAP_ENTRIES = 128


@dataclass
class Matrix:
    coefficients: np.ndarray
    shifts: np.ndarray
    terminal: np.ndarray
    topology: object
    masks: list = field(default_factory=list)


@dataclass
class CompiledEngine:
    subnet: object
    states: list
    column_lsb: np.ndarray
    matrices: list
    topology_map: list
    initial: list
    radius: float
    circuit: object
    rows: list = field(default_factory=list)
    initial_terminal: list = field(default_factory=list)

    def row(self, name):
        """Engine row of the state with this name."""
        return self.rows[[s.name for s in self.states].index(name)]

    def placed(self, matrix):
        """Coefficients, shifts and terminal flags of a matrix in engine row order."""
        order = np.array(self.rows)
        size = len(order)
        coefficients = np.zeros_like(matrix.coefficients)
        coefficients[order, LEG_COLUMN:] = matrix.coefficients[:size, LEG_COLUMN:]
        coefficients[np.ix_(order, order)] = matrix.coefficients[:size, :size]
        shifts = np.zeros_like(matrix.shifts)
        shifts[order] = matrix.shifts[:size]
        terminal = np.zeros_like(matrix.terminal)
        terminal[order] = matrix.terminal[:size]
        return coefficients, shifts, terminal


def state_rows(subnet, states):
    """Engine row of every state, in the order of the states.

    The data formats fix leg l's current in row l and link q's voltage in row
    15 - q, and the other states fill the rows between in their own order.
    """
    where = "engine %s" % subnet.name
    index = {s.name: i for i, s in enumerate(states)}
    rows = [None] * len(states)
    for l, leg in enumerate(subnet.legs):
        i = index[leg.inductor]
        if rows[i] is not None:
            raise PlantError("%s: legs %s and %s share the current state %s, and every leg needs "
                             "its own current row" % (where, subnet.legs[rows[i]].name, leg.name,
                                                      leg.inductor))
        rows[i] = l
    for q, link in enumerate(subnet.links):
        i = index[link.state]
        if rows[i] is not None:
            owner = ("link %s" % subnet.links[MAX_STATES - 1 - rows[i]].name
                     if rows[i] >= len(subnet.legs) else "leg %s" % subnet.legs[rows[i]].name)
            raise PlantError("%s: the voltage state %s of link %s is also the state of %s, and "
                             "every DC link needs a voltage state of its own"
                             % (where, link.state, link.name, owner))
        rows[i] = MAX_STATES - 1 - q
    free = iter(range(len(subnet.legs), MAX_STATES - len(subnet.links)))
    for i in range(len(states)):
        if rows[i] is None:
            rows[i] = next(free)
    return rows


def compile_engine(subnet, external_lsb, log=print):
    states = build_states(subnet)
    placement = state_rows(subnet, states)
    circuit = Circuit(subnet, states)
    columns = fixed.column_lsb(subnet, states, external_lsb)
    where = "engine %s" % subnet.name

    # Solve each distinct effective topology once
    topologies = {}
    masks = {}
    for mask in range(1 << len(subnet.legs)):
        open_legs = circuit.effective_open(mask)
        if open_legs not in topologies:
            topologies[open_legs] = circuit.topology(open_legs)
        masks[mask] = open_legs

    # Quantize and merge identical matrices
    matrices = []
    keys = {}
    topology_map = [None] * MAP_ENTRIES
    quantized = {}
    for mask in range(1 << len(subnet.legs)):
        open_legs = masks[mask]
        if open_legs not in quantized:
            topology = topologies[open_legs]
            rows = fixed.row_lsb(subnet, states, topology)
            gains = fixed.scaled(topology.delta, columns, rows)
            label = "%s mask %s" % (where, format(mask, "0%db" % max(1, len(subnet.legs))))
            coefficients, shifts = fixed.quantize(gains, label, [s.name for s in states])
            fixed.settle_oscillators(coefficients, shifts, states)
            terminal = np.zeros(MAX_STATES, dtype=np.int64)
            for i in topology.terminal.values():
                terminal[i] = 1
            quantized[open_legs] = (coefficients, shifts, terminal, gains)
        coefficients, shifts, terminal, gains = quantized[open_legs]
        key = (coefficients.tobytes(), shifts.tobytes(), terminal.tobytes())
        if key not in keys:
            keys[key] = len(matrices)
            matrices.append(Matrix(coefficients, shifts, terminal, topologies[open_legs]))
        matrices[keys[key]].masks.append(mask)
        topology_map[mask] = keys[key]
    if len(matrices) > MAX_MATRICES:
        raise PlantError("%s needs %d distinct matrices for %d legs, more than %d"
                         % (where, len(matrices), len(subnet.legs), MAX_MATRICES))
    log("%s: %d legs, %d states, %d open masks, %d matrices"
        % (where, len(subnet.legs), len(states), 1 << len(subnet.legs), len(matrices)))

    # Check every matrix's switched step
    radius = 0.0
    for number, matrix in enumerate(matrices):
        topology = matrix.topology
        rows = fixed.row_lsb(subnet, states, topology)
        exact = fixed.scaled(topology.delta, columns, rows)
        quantized_gains = fixed.dequantize(matrix.coefficients, matrix.shifts)
        label = "%s matrix %d (mask %s)" % (where, number, format(matrix.masks[0], "b"))
        radius = max(radius, fixed.check_step(exact, quantized_gains, subnet, states,
                                              topology, label))
    log("%s: switched step stable, largest radius %.12f" % (where, radius))

    # Initial state, checked against every constraint of every topology
    initial_si = np.array([s.initial for s in states])
    for topology in topologies.values():
        if topology.constraints.size:
            error = np.abs(topology.constraints @ initial_si)
            scale = np.abs(topology.constraints) @ np.array([s.full_scale for s in states])
            if (error > 1e-9 * scale).any():
                raise PlantError("%s: initial values break a constraint of the circuit "
                                 "(an inductor cut set or a capacitor loop)" % where)
    initial = [int(round(s.initial / s.lsb)) for s in states]
    return CompiledEngine(subnet, states, columns, matrices, topology_map, initial, radius, circuit, placement)


def initial_terminal(engine, external_volts):
    """T0 of every leg in its link voltage LSB, with every leg open at X0 and the restart inputs."""
    subnet = engine.subnet
    states = engine.states
    everything = (1 << len(subnet.legs)) - 1
    topology = engine.circuit.topology(engine.circuit.effective_open(everything))
    x0 = np.array([s.initial for s in states])

    # Set the external inputs of a restart
    u0 = np.zeros(COLUMNS - LEG_COLUMN)
    for item in subnet.elements:
        if item.type == "V" and item.kind == "external":
            u0[EXTERNAL_COLUMN + item.input - LEG_COLUMN] = external_volts.get(item.input, 0.0)

    # Round the far-node voltage of each open leg inductor
    index = {s.name: i for i, s in enumerate(states)}
    values = []
    for l, leg in enumerate(subnet.legs):
        row_x, row_u = topology.open_voltage[l]
        volts = float(row_x @ x0 + row_u @ u0)
        lsb = states[index[subnet.links[leg.link].state]].lsb
        code = int(round(volts / lsb))
        if not -(1 << 31) <= code < (1 << 31):
            raise PlantError("engine %s leg %s: initial terminal voltage %.6g V does not fit "
                             "32 bits of the link voltage LSB" % (subnet.name, leg.name, volts))
        values.append(code)
    return values
