"""Load image and sidecar writers"""

import numpy as np

from .netlist import MAX_STATES
from .slow import GROUND_FIELD

ENGINE_BANK = 0x10000
ENGINE_STRIDE = 0x8000
MAP_OFFSET = 0x4000
DESCRIPTOR_OFFSET = 0x4100
SLOW_BANK = 0x30000
SOURCE_REGISTER = 0x00010
WORDS = 16
MAP_ENTRIES = 128
DESCRIPTOR_WORDS = 64


def word18(value):
    value = int(value)
    if not -(1 << 17) <= value < (1 << 17):
        raise ValueError("%d does not fit 18 bits" % value)
    return value & 0x3FFFF


def word32(value):
    value = int(value)
    if not -(1 << 31) <= value < (1 << 32):
        raise ValueError("%d does not fit 32 bits" % value)
    return value & 0xFFFFFFFF


def engine_writes(index, compiled):
    """Register writes for one engine's shadow bank; an unused engine gets one zero matrix."""
    base = ENGINE_BANK + ENGINE_STRIDE * index
    writes = []

    # Descriptor
    descriptor = [0] * DESCRIPTOR_WORDS
    if compiled is not None:
        subnet = compiled.subnet
        descriptor[0] = len(subnet.legs) | len(subnet.links) << 4
        for l, leg in enumerate(subnet.legs):
            descriptor[1 + l] = compiled.row(leg.inductor) | leg.link << 4
        for q, link in enumerate(subnet.links):
            descriptor[8 + q] = compiled.row(link.state)
        for i, value in enumerate(compiled.initial):
            descriptor[16 + compiled.rows[i]] = word32(value)
        for l, value in enumerate(compiled.initial_terminal):
            descriptor[32 + l] = word32(value)
    writes.append(("engine %d descriptor" % index, None))
    writes += [(base + DESCRIPTOR_OFFSET + w, value) for w, value in enumerate(descriptor)]

    # Topology map
    if compiled is None:
        entries = [0] * MAP_ENTRIES
        entries[0] = 1 << 5
    else:
        entries = [0 if k is None else 1 << 5 | k for k in compiled.topology_map]
    writes.append(("engine %d topology map" % index, None))
    writes += [(base + MAP_OFFSET + mask, value) for mask, value in enumerate(entries)]

    # Coefficients, one 1024 x 18 memory per row and lane
    if compiled is None:
        matrices = [(np.zeros((MAX_STATES, 28), dtype=np.int64),
                     np.zeros(MAX_STATES, dtype=np.int64), np.zeros(MAX_STATES, dtype=np.int64))]
    else:
        matrices = [compiled.placed(m) for m in compiled.matrices]
    for k, (coefficients, shifts, terminal) in enumerate(matrices):
        writes.append(("engine %d matrix %d" % (index, k), None))
        for i in range(MAX_STATES):
            for lane in range(2):
                for w in range(WORDS):
                    if w < 14:
                        value = word18(coefficients[i, 2 * w + lane])
                    elif w == 14 and lane == 0:
                        value = int(terminal[i]) << 5 | int(shifts[i])
                    else:
                        value = 0
                    address = base + (i << 10 | lane << 9 | k << 4 | w)
                    writes.append((address, value))
    return writes


def slow_writes(tables):
    writes = [("slow network", None)]
    gi = tables.gi if tables else np.zeros((64, 64), dtype=np.int64)
    writes += [(SLOW_BANK + 64 * r + c, word18(gi[r, c])) for r in range(64) for c in range(64)]
    gsh = tables.gsh if tables else [0] * 64
    writes += [(SLOW_BANK + 0x1000 + r, int(gsh[r])) for r in range(64)]

    branches = tables.branches if tables else []
    nodes = tables.nodes if tables else []

    def field(node):
        return nodes.index(node) if node in nodes else GROUND_FIELD

    for k in range(128):
        if k < len(branches):
            b = branches[k]
            head = b.type | field(b.a) << 4 | field(b.b) << 12 | b.vsh << 20 | b.hsh << 24
            body = [head, word18(b.coefficient), word32(b.offset), word32(b.increment)]
        else:
            body = [0, 0, 0, 0]
        writes += [(SLOW_BANK + 0x1100 + 4 * k + j, value) for j, value in enumerate(body)]

    ports = {p.channel: p for p in tables.ports} if tables else {}
    for channel in range(16):
        p = ports.get(channel)
        if p is None:
            body = [0, 0, 0]
        else:
            body = [1 | p.node << 8 | p.state << 16 | p.qsh << 24, word18(p.ci), word18(p.cv)]
        writes += [(SLOW_BANK + 0x1300 + 4 * channel + j, value) for j, value in enumerate(body)]

    v0 = list(tables.v0) if tables else []
    writes += [(SLOW_BANK + 0x1400 + r, word32(v0[r]) if r < len(v0) else 0) for r in range(64)]
    writes += [(SLOW_BANK + 0x1500 + k, word32(branches[k].initial) if k < len(branches) else 0)
               for k in range(128)]
    return writes


def format_image(header, writes):
    lines = ["# %s" % line for line in header]
    for address, value in writes:
        if value is None:
            lines.append("# %s" % address)
        else:
            lines.append("%05X %08X" % (address, value))
    return "\n".join(lines) + "\n"
