"""Fast subnet state-space per topology"""

import math
from dataclasses import dataclass

import numpy as np

from .expm import zero_order_hold
from .netlist import GROUND, MAX_STATES, PlantError

STEP = 200e-9
COLUMNS = 28
LEG_COLUMN = 16
EXTERNAL_COLUMN = 24
CONSTRAINT_DECAY = 2.0 ** -12


def link_column(q):
    return 23 - q


@dataclass
class State:
    name: str
    kind: str
    unit: str
    full_scale: float
    initial: float
    element: str = ""
    frequency: float = 0.0
    lsb: float = 0.0


@dataclass
class Topology:
    open_legs: frozenset
    a: np.ndarray
    b: np.ndarray
    terminal: dict
    delta: np.ndarray
    constraints: np.ndarray
    open_voltage: dict = None


def lsb_for(full_scale):
    """Smallest power of two that places full_scale at or below 2^30 LSB."""
    return 2.0 ** math.ceil(math.log2(full_scale / 2.0 ** 30))


def build_states(subnet):
    states = []
    for item in subnet.elements:
        if item.type == "L":
            states.append(State(item.name, "L", "A", item.full_scale, item.initial, item.name))
        elif item.type == "C":
            states.append(State(item.name, "C", "V", item.full_scale, item.initial, item.name))
        elif item.type == "V" and item.kind == "dc":
            states.append(State(item.name, "dc", "V", item.full_scale, item.value, item.name))

    # One cosine and sine pair per AC frequency
    frequencies = []
    for item in subnet.elements:
        if item.type == "V" and item.kind == "ac" and item.frequency not in frequencies:
            frequencies.append(item.frequency)
    for frequency in frequencies:
        reference = max(abs(e.amplitude) for e in subnet.elements
                        if e.type == "V" and e.kind == "ac" and e.frequency == frequency)
        if reference <= 0:
            raise PlantError("engine %s: AC sources at %g Hz have no amplitude"
                             % (subnet.name, frequency))
        label = "oscillator_%gHz" % frequency
        states.append(State(label.replace(".", "p") + "_cos", "cos", "V", reference,
                            reference, frequency=frequency))
        states.append(State(label.replace(".", "p") + "_sin", "sin", "V", reference,
                            0.0, frequency=frequency))

    if len(states) > MAX_STATES:
        raise PlantError("engine %s needs %d states, more than %d"
                         % (subnet.name, len(states), MAX_STATES))

    # Legs on one link share a current LSB, so their products can be summed
    for item in states:
        item.lsb = lsb_for(item.full_scale)
    index = {s.name: i for i, s in enumerate(states)}
    for q in range(len(subnet.links)):
        members = [index[leg.inductor] for leg in subnet.legs if leg.link == q]
        if members:
            shared = max(states[i].lsb for i in members)
            for i in members:
                states[i].lsb = shared

    for leg in subnet.legs:
        if states[index[leg.inductor]].initial != 0:
            raise PlantError("engine %s leg %s: the leg current must start at zero, "
                             "because every leg is open after a restart" % (subnet.name, leg.name))
    return states


class Circuit:
    def __init__(self, subnet, states):
        self.subnet = subnet
        self.states = states
        self.index = {s.name: i for i, s in enumerate(states)}
        self.leg_of_inductor = {leg.inductor: l for l, leg in enumerate(subnet.legs)}

    # Graph helpers
    def _edges(self, open_legs):
        edges = []
        for item in self.subnet.elements:
            if item.type == "L" and self.leg_of_inductor.get(item.name) in open_legs:
                continue
            edges.append((item.nodes[0], item.nodes[1], item.name))
        for l, leg in enumerate(self.subnet.legs):
            if l not in open_legs:
                edges.append((leg.switch, GROUND, "leg:" + leg.name))
        return edges

    @staticmethod
    def _components(edges, skip=None):
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b, name in edges:
            if name == skip:
                continue
            parent[find(a)] = find(b)
        return find

    def effective_open(self, mask):
        open_legs = {l for l in range(len(self.subnet.legs)) if mask >> l & 1}
        while True:
            edges = self._edges(open_legs)
            forced = []
            for a, b, name in edges:
                if not name.startswith("leg:") and self.subnet.element(name).type == "L":
                    find = self._components(edges, skip=name)
                    if find(a) != find(b):
                        forced.append(name)
            if not forced:
                return frozenset(open_legs)
            for name in forced:
                if name not in self.leg_of_inductor:
                    raise PlantError("engine %s: inductor %s is the only path into a group of "
                                     "nodes %s, so it carries no current"
                                     % (self.subnet.name, name, self._leg_names(open_legs)))
                open_legs.add(self.leg_of_inductor[name])

    def _leg_names(self, legs):
        if not legs:
            return "with no leg open"
        return "with legs %s open" % ", ".join(self.subnet.legs[l].name for l in sorted(legs))

    def topology(self, open_legs):
        subnet = self.subnet
        states = self.states
        nx = len(states)
        edges = self._edges(open_legs)
        find = self._components(edges)

        # Unknowns: node voltages, then branch currents
        nodes = sorted({n for a, b, _ in edges for n in (a, b)} - {GROUND})
        node_index = {n: i for i, n in enumerate(nodes)}
        currents = [e.name for e in subnet.elements if e.type in ("C", "V")]
        currents += ["leg:" + leg.name for l, leg in enumerate(subnet.legs) if l not in open_legs]
        current_index = {name: len(nodes) + i for i, name in enumerate(currents)}
        nz = len(nodes) + len(currents)
        nu = COLUMNS - LEG_COLUMN

        h_rows, f_rows, g_rows = [], [], []

        def row():
            h_rows.append(np.zeros(nz))
            f_rows.append(np.zeros(nx))
            g_rows.append(np.zeros(nu))
            return len(h_rows) - 1

        def voltage(r, node, sign):
            if node != GROUND:
                h_rows[r][node_index[node]] += sign

        # Kirchhoff current law, currents leaving each node
        kcl = {n: row() for n in nodes}

        def leave(node, sign, z=None, x=None, u=None, weight=1.0):
            if node == GROUND:
                return
            r = kcl[node]
            if z is not None:
                h_rows[r][z] += sign * weight
            if x is not None:
                f_rows[r][x] += sign * weight
            if u is not None:
                g_rows[r][u] += sign * weight

        for item in subnet.elements:
            a, b = item.nodes
            if item.type == "R":
                g = 1.0 / item.value
                for node, sign in ((a, 1.0), (b, -1.0)):
                    if node != GROUND:
                        voltage(kcl[node], a, sign * g)
                        voltage(kcl[node], b, -sign * g)
            elif item.type == "L":
                if self.leg_of_inductor.get(item.name) in open_legs:
                    continue
                leave(a, 1.0, x=self.index[item.name])
                leave(b, -1.0, x=self.index[item.name])
            else:
                leave(a, 1.0, z=current_index[item.name])
                leave(b, -1.0, z=current_index[item.name])
        for l, leg in enumerate(subnet.legs):
            if l not in open_legs:
                leave(leg.switch, 1.0, z=current_index["leg:" + leg.name])
        for q, link in enumerate(subnet.links):
            rail = subnet.element(link.state).nodes[0]
            leave(rail, 1.0, u=link_column(q) - LEG_COLUMN)

        # Branch voltage constraints
        for item in subnet.elements:
            if item.type not in ("C", "V"):
                continue
            r = row()
            voltage(r, item.nodes[0], 1.0)
            voltage(r, item.nodes[1], -1.0)
            if item.type == "C" or item.kind == "dc":
                f_rows[r][self.index[item.name]] -= 1.0
            elif item.kind == "ac":
                for state, weight in self.oscillator_weights(item):
                    f_rows[r][state] -= weight
            else:
                g_rows[r][EXTERNAL_COLUMN + item.input - LEG_COLUMN] -= 1.0
        for l, leg in enumerate(subnet.legs):
            if l not in open_legs:
                r = row()
                voltage(r, leg.switch, 1.0)
                g_rows[r][l] -= 1.0

        # Common mode of floating groups, tied to link midpoints
        far = {l: subnet.element(subnet.legs[l].inductor).nodes[1] for l in open_legs}
        grounded = find(GROUND)
        groups = {}
        for node in nodes:
            root = find(node)
            if root != grounded:
                groups.setdefault(root, []).append(node)
        for root, members in groups.items():
            legs = [l for l in sorted(open_legs) if far[l] != GROUND and find(far[l]) == root]
            if not legs:
                raise PlantError("engine %s: nodes %s have no path to %s %s"
                                 % (subnet.name, ", ".join(sorted(members)), GROUND,
                                    self._leg_names(open_legs)))
            r = row()
            for l in legs:
                voltage(r, far[l], 1.0)
                link_state = self.index[subnet.links[subnet.legs[l].link].state]
                f_rows[r][link_state] -= 0.5

        h = np.array(h_rows).reshape(-1, nz)
        f = np.array(f_rows).reshape(-1, nx)
        g = np.array(g_rows).reshape(-1, nu)

        # State derivatives: x' = P x + Q z + S u
        p = np.zeros((nx, nx))
        qm = np.zeros((nx, nz))
        s = np.zeros((nx, nu))
        for i, state in enumerate(states):
            if state.kind == "L":
                if self.leg_of_inductor.get(state.name) in open_legs:
                    continue
                item = subnet.element(state.name)
                a, b = item.nodes
                if a != GROUND:
                    qm[i, node_index[a]] += 1.0 / item.value
                if b != GROUND:
                    qm[i, node_index[b]] -= 1.0 / item.value
                p[i, i] -= item.r / item.value
            elif state.kind == "C":
                qm[i, current_index[state.name]] = 1.0 / subnet.element(state.name).value
            elif state.kind in ("cos", "sin"):
                omega = 2 * math.pi * state.frequency
                partner = i + 1 if state.kind == "cos" else i - 1
                p[i, partner] = -omega if state.kind == "cos" else omega

        zx, zu, constraints = self._solve(h, f, g, p, qm, s, nodes, open_legs)
        a = p + qm @ zx
        b = s + qm @ zu

        # Pull rounding drift back onto the constraint surface. The constrained
        # sums (three-wire currents, loop voltages) are otherwise modes at
        # exactly 1 that quantization can push above 1.
        if constraints.size:
            _, sigma, vt = np.linalg.svd(constraints)
            basis = vt[:int((sigma > 1e-9 * sigma.max()).sum())]
            a = a - CONSTRAINT_DECAY / STEP * (basis.T @ basis)
        ad, bd = zero_order_hold(a, b, STEP)

        # Delta rows, with terminal rows for the open legs
        delta = np.zeros((MAX_STATES, COLUMNS))
        delta[:nx, :nx] = ad - np.eye(nx)
        delta[:nx, LEG_COLUMN:] = bd
        terminal = {}
        open_voltage = {}
        for l in sorted(open_legs):
            i = self.index[subnet.legs[l].inductor]
            row_x = np.zeros(nx)
            row_u = np.zeros(nu)
            if far[l] != GROUND:
                row_x = zx[node_index[far[l]]]
                row_u = zu[node_index[far[l]]]
            delta[i] = 0.0
            delta[i, :nx] = row_x @ ad
            delta[i, LEG_COLUMN:] = row_x @ bd + row_u
            terminal[l] = i
            open_voltage[l] = (row_x, row_u)
        return Topology(frozenset(open_legs), a, b, terminal, delta, constraints, open_voltage)

    def oscillator_weights(self, item):
        cos = self.index[next(s.name for s in self.states
                              if s.kind == "cos" and s.frequency == item.frequency)]
        reference = self.states[cos].full_scale
        angle = math.radians(item.phase)
        scale = item.amplitude / reference
        return [(cos, scale * math.sin(angle)), (cos + 1, scale * math.cos(angle))]

    def _solve(self, h, f, g, p, qm, s, nodes, open_legs):
        nz = h.shape[1]
        where = "engine %s %s" % (self.subnet.name, self._leg_names(open_legs))

        # Normalize rows so that rank decisions see comparable numbers
        norms = np.abs(np.hstack([h, f, g])).max(axis=1)
        norms[norms == 0] = 1.0
        h, f, g = h / norms[:, None], f / norms[:, None], g / norms[:, None]

        # Constraints among the states (inductor cut sets, capacitor loops)
        u_svd, sigma, _ = np.linalg.svd(h)
        rank = int((sigma > 1e-10 * max(sigma.max(initial=0.0), 1.0)).sum())
        left = u_svd[:, rank:].T
        cx = left @ f
        cu = left @ g
        keep = np.abs(cx).max(axis=1, initial=0.0) > 1e-9
        if np.abs(cu).max(initial=0.0) > 1e-9:
            raise PlantError("%s: a capacitor loop or inductor cut set includes an input "
                             "source, which gives an input derivative" % where)
        cx = cx[keep]

        # Keep the part of the algebraic rows that holds off the constraint
        # surface too, then let the differentiated constraints fix the rest
        kept = u_svd[:, :rank].T
        h, f, g = kept @ h, kept @ f, kept @ g
        full_h = np.vstack([h, cx @ qm])
        full_r = -np.vstack([np.hstack([f, g]), np.hstack([cx @ p, cx @ s])])
        solution, _, full_rank, _ = np.linalg.lstsq(full_h, full_r, rcond=None)
        if full_rank < nz:
            _, _, vt = np.linalg.svd(full_h)
            loose = [nodes[i] for i in np.nonzero(np.abs(vt[-1][:len(nodes)]) > 1e-6)[0]]
            raise PlantError("%s: undetermined voltage at %s" % (where, ", ".join(loose) or "a source"))
        residual = full_h @ solution - full_r
        if np.abs(residual).max(initial=0.0) > 1e-6 * max(1.0, np.abs(full_r).max(initial=0.0)):
            raise PlantError("%s: inconsistent circuit equations (conflicting sources)" % where)
        nx = f.shape[1]
        return solution[:, :nx], solution[:, nx:], cx
