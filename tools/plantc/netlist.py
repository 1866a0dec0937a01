"""Plant netlist reader"""

import math
import re
from dataclasses import dataclass, field

import yaml

GROUND = "gnd"
MAX_ENGINES = 4
MAX_STATES = 16
MAX_LEGS = 7
MAX_LEG_COLUMNS = 8
MAX_LINKS = 2
MAX_EXTERNAL = 4
MAX_SLOW_NODES = 64
MAX_SLOW_BRANCHES = 128
MAX_PORTS = 16

NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


class PlantError(ValueError):
    pass


@dataclass
class Element:
    name: str
    type: str
    nodes: tuple
    value: float = 0.0
    r: float = 0.0
    full_scale: float = 0.0
    initial: float = 0.0
    kind: str = ""
    amplitude: float = 0.0
    frequency: float = 0.0
    phase: float = 0.0
    input: int = -1
    voltage_full_scale: float = 0.0


@dataclass
class Link:
    name: str
    state: str


@dataclass
class Leg:
    name: str
    positive: str
    negative: str
    switch: str
    link: int
    inductor: str = ""
    pins: tuple = ()


@dataclass
class Subnet:
    name: str
    index: int
    elements: list
    links: list
    legs: list

    def element(self, name):
        for item in self.elements:
            if item.name == name:
                return item
        raise PlantError("engine %s: no element named %s" % (self.name, name))


@dataclass
class SlowNetwork:
    elements: list
    voltage_full_scale: float
    current_full_scale: float


@dataclass
class Port:
    name: str
    engine: str
    source: str
    node: str
    current: str
    conductance: float


@dataclass
class Plant:
    name: str
    engines: list
    slow: SlowNetwork = None
    ports: list = field(default_factory=list)


def gate_pins(engine, leg):
    if leg < 6:
        return (12 * engine + 2 * leg, 12 * engine + 2 * leg + 1)
    if leg == 6 and engine in (0, 1):
        return (48 + 2 * engine, 49 + 2 * engine)
    raise PlantError("engine %d has no gate pins for leg %d" % (engine, leg))


def _fail(where, text):
    raise PlantError("%s: %s" % (where, text))


def _mapping(value, where, required, optional):
    if not isinstance(value, dict):
        _fail(where, "expected a mapping, got %s" % type(value).__name__)
    unknown = set(value) - set(required) - set(optional)
    if unknown:
        _fail(where, "unknown key(s) %s" % ", ".join(sorted(map(str, unknown))))
    missing = [key for key in required if key not in value]
    if missing:
        _fail(where, "missing key(s) %s" % ", ".join(missing))
    return value


def _name(value, where):
    if not isinstance(value, str) or not NAME.match(value):
        _fail(where, "bad name %r" % (value,))
    return value


def _number(value, where, positive=False, nonnegative=False):
    # YAML 1.1 reads 1.0e6 (no exponent sign) as a string
    if isinstance(value, str) and re.match(r"^[-+]?(\d+\.?\d*|\.\d+)[eE][-+]?\d+$", value):
        value = float(value)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        _fail(where, "expected a number, got %r" % (value,))
    value = float(value)
    if not math.isfinite(value):
        _fail(where, "value is not finite")
    if positive and value <= 0:
        _fail(where, "must be greater than zero, got %g" % value)
    if nonnegative and value < 0:
        _fail(where, "must not be negative, got %g" % value)
    return value


def _nodes(value, where):
    if not isinstance(value, list) or len(value) != 2:
        _fail(where, "nodes must be a list of two names")
    a, b = (_name(node, where) for node in value)
    if a == b:
        _fail(where, "both nodes are %s" % a)
    return (a, b)


SUBNET_KEYS = {
    "R": (["value"], []),
    "L": (["value", "full_scale"], ["r", "initial"]),
    "C": (["value", "full_scale"], ["initial"]),
}
SUBNET_SOURCES = {
    "dc": (["value", "full_scale"], []),
    "ac": (["amplitude", "frequency"], ["phase"]),
    "external": (["input", "full_scale"], ["value"]),
}
SLOW_KEYS = {
    "R": (["value"], []),
    "L": (["value"], ["r", "initial", "voltage_full_scale"]),
    "C": (["value"], ["initial", "voltage_full_scale"]),
}
SLOW_SOURCES = {
    "dc": (["value", "r"], []),
    "ac": (["amplitude", "frequency", "r"], ["phase", "value"]),
}


def _element(raw, where, keys, sources):
    base = ["name", "type", "nodes"]
    if not isinstance(raw, dict) or "type" not in raw:
        _fail(where, "element needs a type")
    kind = raw.get("type")
    if kind == "V":
        if raw.get("kind") not in sources:
            _fail(where, "voltage source kind must be one of %s" % ", ".join(sources))
        required, optional = sources[raw["kind"]]
        required = base + ["kind"] + required
    elif kind in keys:
        required, optional = keys[kind]
        required = base + required
    else:
        _fail(where, "unsupported element type %r" % (kind,))
    _mapping(raw, where, required, optional)
    name = _name(raw["name"], where)
    where = "%s (%s)" % (where, name)
    item = Element(name=name, type=kind, nodes=_nodes(raw["nodes"], where))
    for key in ("value", "r", "full_scale", "initial", "amplitude", "frequency",
                "phase", "voltage_full_scale"):
        if key in raw:
            setattr(item, key, _number(raw[key], "%s %s" % (where, key)))
    if kind in ("R", "L", "C"):
        _number(item.value, where + " value", positive=True)
    if "r" in raw:
        _number(item.r, where + " r", nonnegative=True)
    if "full_scale" in raw:
        _number(item.full_scale, where + " full_scale", positive=True)
    if "voltage_full_scale" in raw:
        _number(item.voltage_full_scale, where + " voltage_full_scale", positive=True)
    if kind == "V":
        item.kind = raw["kind"]
        if item.kind == "ac":
            _number(item.frequency, where + " frequency", positive=True)
        if item.kind == "external":
            index = raw["input"]
            if not isinstance(index, int) or isinstance(index, bool) or not 0 <= index < MAX_EXTERNAL:
                _fail(where, "input must be 0..%d" % (MAX_EXTERNAL - 1))
            item.input = index
    return item


def _unique(names, where):
    seen = set()
    for name in names:
        if name in seen:
            _fail(where, "name %s used twice" % name)
        seen.add(name)


def _subnet(raw, position):
    where = "engine %d" % position
    _mapping(raw, where, ["name", "elements", "legs", "links"], ["index"])
    name = _name(raw["name"], where)
    where = "engine %s" % name
    index = raw.get("index", position)
    if not isinstance(index, int) or isinstance(index, bool) or not 0 <= index < MAX_ENGINES:
        _fail(where, "index must be 0..%d" % (MAX_ENGINES - 1))
    for key in ("elements", "legs", "links"):
        if not isinstance(raw[key], list):
            _fail(where, "%s must be a list" % key)

    elements = [_element(item, "%s element %d" % (where, i), SUBNET_KEYS, SUBNET_SOURCES)
                for i, item in enumerate(raw["elements"])]
    _unique([item.name for item in elements], where)
    subnet = Subnet(name=name, index=index, elements=elements, links=[], legs=[])

    inputs = [item.input for item in elements if item.kind == "external"]
    if len(set(inputs)) != len(inputs):
        _fail(where, "two external sources use the same input")
    nodes = {node for item in elements for node in item.nodes}
    if GROUND not in nodes:
        _fail(where, "no element connects to %s" % GROUND)

    # Links
    for i, item in enumerate(raw["links"]):
        spot = "%s link %d" % (where, i)
        _mapping(item, spot, ["name", "state"], [])
        link = Link(name=_name(item["name"], spot), state=_name(item["state"], spot))
        state = subnet.element(link.state)
        if not (state.type == "C" or (state.type == "V" and state.kind == "dc")):
            _fail(spot, "link state %s must be a capacitor or a DC source" % state.name)
        if state.nodes[1] != GROUND:
            _fail(spot, "link state %s must return to %s" % (state.name, GROUND))
        subnet.links.append(link)
    _unique([link.name for link in subnet.links], where + " links")

    # Legs
    link_names = [link.name for link in subnet.links]
    for i, item in enumerate(raw["legs"]):
        spot = "%s leg %d" % (where, i)
        _mapping(item, spot, ["name", "positive", "negative", "switch", "link"], ["pins"])
        leg = Leg(name=_name(item["name"], spot), positive=_name(item["positive"], spot),
                  negative=_name(item["negative"], spot), switch=_name(item["switch"], spot),
                  link=-1)
        spot = "%s leg %s" % (where, leg.name)
        if leg.negative != GROUND:
            _fail(spot, "negative rail %s must be the subnet ground %s" % (leg.negative, GROUND))
        if item["link"] not in link_names:
            _fail(spot, "unknown link %r" % (item["link"],))
        leg.link = link_names.index(item["link"])
        rail = subnet.element(subnet.links[leg.link].state).nodes[0]
        if leg.positive != rail:
            _fail(spot, "positive rail %s is not the positive node %s of its link" % (leg.positive, rail))
        if leg.switch in (GROUND, leg.positive):
            _fail(spot, "switch node must differ from the rails")
        touching = [e for e in elements if leg.switch in e.nodes]
        inductors = [e for e in touching if e.type == "L"]
        if len(inductors) != 1 or len(touching) != 1:
            _fail(spot, "switch node %s must join exactly one inductor and nothing else "
                  "(found %s)" % (leg.switch, ", ".join(e.name for e in touching) or "none"))
        shared = next((other for other in subnet.legs if other.inductor == inductors[0].name), None)
        if shared is not None:
            _fail(spot, "inductor %s already carries the current of leg %s, and every leg needs "
                  "a current state of its own" % (inductors[0].name, shared.name))
        if inductors[0].nodes[0] != leg.switch:
            _fail(spot, "inductor %s must start at the switch node %s" % (inductors[0].name, leg.switch))
        leg.inductor = inductors[0].name
        leg.pins = gate_pins(index, i)
        if "pins" in item and list(item["pins"]) != list(leg.pins):
            _fail(spot, "pins %s differ from the assignment %s" % (item["pins"], list(leg.pins)))
        subnet.legs.append(leg)
    _unique([leg.name for leg in subnet.legs], where + " legs")
    _unique([leg.switch for leg in subnet.legs], where + " leg switch nodes")

    if len(subnet.legs) > MAX_LEGS or (index >= 2 and len(subnet.legs) > 6):
        _fail(where, "too many legs (%d)" % len(subnet.legs))
    if len(subnet.links) > MAX_LINKS:
        _fail(where, "%d DC links exceed the engine's %d" % (len(subnet.links), MAX_LINKS))
    if len(subnet.legs) + len(subnet.links) > MAX_LEG_COLUMNS:
        _fail(where, "%d legs and %d links exceed %d columns"
              % (len(subnet.legs), len(subnet.links), MAX_LEG_COLUMNS))
    return subnet


def _slow(raw):
    where = "slow"
    _mapping(raw, where, ["elements", "voltage_full_scale", "current_full_scale"], [])
    if not isinstance(raw["elements"], list):
        _fail(where, "elements must be a list")
    elements = [_element(item, "slow element %d" % i, SLOW_KEYS, SLOW_SOURCES)
                for i, item in enumerate(raw["elements"])]
    _unique([item.name for item in elements], where)
    for item in elements:
        if item.type == "V":
            _number(item.r, "slow element %s r" % item.name, positive=True)
    return SlowNetwork(elements=elements,
                       voltage_full_scale=_number(raw["voltage_full_scale"], where, positive=True),
                       current_full_scale=_number(raw["current_full_scale"], where, positive=True))


def _port(raw, position):
    where = "port %d" % position
    _mapping(raw, where, ["name", "engine", "source", "node", "current", "conductance"], [])
    port = Port(name=_name(raw["name"], where), engine=_name(raw["engine"], where),
                source=_name(raw["source"], where), node=_name(raw["node"], where),
                current=_name(raw["current"], where),
                conductance=_number(raw["conductance"], where + " conductance", positive=True))
    return port


def load(path):
    try:
        with open(path) as handle:
            raw = yaml.safe_load(handle)
    except OSError as error:
        raise PlantError("cannot read %s: %s" % (path, error))
    except yaml.YAMLError as error:
        raise PlantError("%s is not valid YAML: %s" % (path, error))
    return parse(raw)


def parse(raw):
    _mapping(raw, "plant", ["plant", "engines"], ["slow", "ports", "description"])
    name = _name(raw["plant"], "plant")
    if not isinstance(raw["engines"], list) or not 1 <= len(raw["engines"]) <= MAX_ENGINES:
        _fail("plant", "engines must be a list of 1 to %d subnets" % MAX_ENGINES)
    engines = [_subnet(item, i) for i, item in enumerate(raw["engines"])]
    _unique([e.name for e in engines], "plant engines")
    if len({e.index for e in engines}) != len(engines):
        _fail("plant", "two engines share an index")

    slow = _slow(raw["slow"]) if raw.get("slow") is not None else None
    ports = [_port(item, i) for i, item in enumerate(raw.get("ports") or [])]
    if len(ports) > MAX_PORTS:
        _fail("plant", "more than %d ports" % MAX_PORTS)
    _unique([p.name for p in ports], "plant ports")
    if ports and slow is None:
        _fail("plant", "ports need a slow network")

    # Check ports against their subnets
    slow_nodes = {n for e in slow.elements for n in e.nodes} if slow else set()
    for port in ports:
        where = "port %s" % port.name
        subnet = next((e for e in engines if e.name == port.engine), None)
        if subnet is None:
            _fail(where, "unknown engine %s" % port.engine)
        source = subnet.element(port.source)
        if source.type != "V" or source.kind != "external":
            _fail(where, "%s is not an external source" % source.name)
        if source.nodes[1] != GROUND:
            _fail(where, "external source %s must return to %s" % (source.name, GROUND))
        inductor = subnet.element(port.current)
        if inductor.type != "L" or source.nodes[0] not in inductor.nodes:
            _fail(where, "%s must be an inductor joining %s" % (port.current, source.nodes[0]))
        if port.node == GROUND or port.node not in slow_nodes:
            _fail(where, "unknown slow-network node %s" % port.node)
    _unique([(p.engine, p.source) for p in ports], "plant ports (source)")
    return Plant(name=name, engines=engines, slow=slow, ports=ports)
