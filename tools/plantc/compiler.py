"""Plant compile driver"""

import json
import os

from . import image, interface, slow
from .engine import compile_engine, initial_terminal
from .interface import port_sign
from .netlist import MAX_ENGINES, PlantError, load
from .subnet import STEP, lsb_for


def external_lsb(plant):
    """Every external channel shares the slow network's voltage LSB."""
    if plant.slow is not None:
        return lsb_for(plant.slow.voltage_full_scale)
    scales = [e.full_scale for s in plant.engines for e in s.elements
              if e.type == "V" and e.kind == "external"]
    return lsb_for(max(scales)) if scales else lsb_for(1000.0)


def port_states(plant, compiled):
    """Per port: channel, state row, state LSB, sign into the node and initial current."""
    by_name = {c.subnet.name: c for c in compiled}
    result = []
    for port in plant.ports:
        engine = by_name[port.engine]
        names = [s.name for s in engine.states]
        state = engine.states[names.index(port.current)]
        sign = -port_sign(engine.subnet, port)
        channel = 4 * engine.subnet.index + engine.subnet.element(port.source).input
        result.append((channel, engine.row(port.current), state.lsb, sign, sign * state.initial))
    return result


def compile_plant(plant, log=print):
    ext_lsb = external_lsb(plant)
    compiled = [compile_engine(subnet, ext_lsb, log) for subnet in plant.engines]
    tables = None
    check = None
    if plant.slow is not None:
        tables = slow.build(plant, port_states(plant, compiled), log)
        check = interface.check(plant, compiled, tables, log)
    for engine in compiled:
        engine.initial_terminal = initial_terminal(engine, restart_inputs(engine, tables, ext_lsb))
    return compiled, tables, check, ext_lsb


def restart_inputs(engine, tables, ext_lsb):
    """Volts on each external input of an engine after a restart, as the channels load them."""
    ports = {p.channel: p for p in tables.ports} if tables else {}
    volts = {}
    for item in engine.subnet.elements:
        if item.type == "V" and item.kind == "external":
            port = ports.get(4 * engine.subnet.index + item.input)
            if port is None:
                volts[item.input] = round(item.value / ext_lsb) * ext_lsb
            else:
                volts[item.input] = tables.v0[port.node] * tables.voltage_lsb
    return volts


def source_registers(plant, compiled, ext_lsb):
    driven = {(p.engine, p.source) for p in plant.ports}
    registers = []
    for engine in compiled:
        for item in engine.subnet.elements:
            if item.type == "V" and item.kind == "external" and (engine.subnet.name, item.name) not in driven:
                channel = 4 * engine.subnet.index + item.input
                value = int(round(item.value / ext_lsb))
                registers.append({"channel": channel, "address": image.SOURCE_REGISTER + channel,
                                  "name": item.name, "engine": engine.subnet.index,
                                  "value": item.value, "data": value & 0xFFFFFFFF})
    return registers


def metadata(plant, path, compiled, tables, check, ext_lsb):
    engines = []
    driven = {(p.engine, p.source): p.name for p in plant.ports}
    for engine in compiled:
        subnet = engine.subnet
        externals = []
        for item in subnet.elements:
            if item.type == "V" and item.kind == "external":
                channel = 4 * subnet.index + item.input
                externals.append({"input": item.input, "channel": channel, "name": item.name,
                                  "lsb": ext_lsb, "port": driven.get((subnet.name, item.name)),
                                  "source_register": None if (subnet.name, item.name) in driven
                                  else image.SOURCE_REGISTER + channel})
        engines.append({
            "index": subnet.index,
            "name": subnet.name,
            "states": sorted(({"index": engine.rows[i], "name": s.name, "kind": s.kind,
                               "unit": s.unit, "lsb": s.lsb, "full_scale": s.full_scale,
                               "initial": engine.initial[i]}
                              for i, s in enumerate(engine.states)), key=lambda s: s["index"]),
            "legs": [{"index": l, "name": leg.name, "pins": list(leg.pins),
                      "current_state": engine.row(leg.inductor), "link": leg.link,
                      "voltage_column": 16 + l, "initial_terminal": engine.initial_terminal[l]}
                     for l, leg in enumerate(subnet.legs)],
            "links": [{"index": q, "name": link.name, "voltage_state": engine.row(link.state),
                       "current_column": 23 - q}
                      for q, link in enumerate(subnet.links)],
            "external": externals,
            "matrices": len(engine.matrices),
            "topology_map": {str(mask): k for mask, k in enumerate(engine.topology_map) if k is not None},
            "step_radius": engine.radius,
        })
    meta = {
        "generated_by": "python3 -m plantc compile",
        "plant": plant.name,
        "netlist": path,
        "substep_s": STEP,
        "slow_step_s": slow.SLOW_STEP,
        "external_lsb": ext_lsb,
        "engines": engines,
        "source_registers": source_registers(plant, compiled, ext_lsb),
        "slow": None,
    }
    if tables is not None:
        meta["slow"] = {
            "voltage_lsb": tables.voltage_lsb,
            "current_lsb": tables.current_lsb,
            "nodes": [{"index": i, "name": n} for i, n in enumerate(tables.nodes)],
            "branches": [{"index": k, "name": b.name, "type": ["none", "inductor", "capacitor",
                                                               "source"][b.type]}
                         for k, b in enumerate(tables.branches)],
            "ports": [{"channel": p.channel, "name": p.name, "node": p.node, "state": p.state,
                       "conductance": p.conductance} for p in tables.ports],
        }
        if check is not None:
            meta["slow"]["interface_radius"] = check.radius
    return meta


def build(path, outdir, log=print):
    """Compile one netlist. On any error nothing is left in outdir for this plant."""
    stem = os.path.splitext(os.path.basename(path))[0]
    targets = [os.path.join(outdir, stem + ".load"), os.path.join(outdir, stem + ".meta.json")]
    for target in targets:
        if os.path.exists(target):
            os.remove(target)

    plant = load(path)
    if plant.name != stem:
        raise PlantError("%s: plant name %s differs from the file name" % (path, plant.name))
    log("plant %s: %d engine(s), %d port(s)" % (plant.name, len(plant.engines), len(plant.ports)))
    compiled, tables, check, ext_lsb = compile_plant(plant, log)

    by_index = {c.subnet.index: c for c in compiled}
    writes = []
    for index in range(MAX_ENGINES):
        writes += image.engine_writes(index, by_index.get(index))
    writes += image.slow_writes(tables)
    header = ["Load image of plant %s, generated by python3 -m plantc compile from %s"
              % (plant.name, os.path.basename(path)),
              "Writes the shadow banks only; the swap request is given in the stimulus"]
    text = image.format_image(header, writes)
    meta = metadata(plant, os.path.basename(path), compiled, tables, check, ext_lsb)

    os.makedirs(outdir, exist_ok=True)
    for target, content in zip(targets, [text, json.dumps(meta, indent=1) + "\n"]):
        temporary = target + ".tmp"
        with open(temporary, "w") as handle:
            handle.write(content)
        os.replace(temporary, target)
    count = sum(1 for _, value in writes if value is not None)
    log("wrote %s (%d writes) and %s" % (targets[0], count, targets[1]))
    return targets
