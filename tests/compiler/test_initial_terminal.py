"""Initial terminal voltages in the descriptor"""

import json
import math
import os

import pytest

from imagesim import Engine, Slow, read_image, sign32
from plantc.compiler import build
from plants import ROOT, compile_into

LSB = 2.0 ** -20
GRID = os.path.join(ROOT, "tests", "cases", "accuracy", "grid_rest.yaml")
PLANTS = ["inverter_rl", "buck_boost", "coupled", "two_bridges", "rl_check", "grid_rest"]


@pytest.fixture(scope="module")
def images(tmp_path_factory):
    directory = tmp_path_factory.mktemp("terminal")
    result = {}
    for name in PLANTS:
        print("compiling %s" % name)
        if name == "grid_rest":
            targets = build(GRID, str(directory), log=lambda line: None)
        else:
            targets, _ = compile_into(directory, name)
        with open(targets[1]) as handle:
            result[name] = (read_image(targets[0]), json.load(handle))
    return result


def initial_terminal(writes, engine):
    base = 0x10000 + 0x8000 * engine + 0x4100
    return [sign32(writes[base + 32 + l]) for l in range(7)]


def test_grid_phases_face_their_own_voltage(images):
    # Floating grid star with the link at 0 V, so each T0 is the phase voltage at t = 0
    writes, _ = images["grid_rest"]
    expected = [round(326.6 * math.sin(math.radians(phase)) / LSB) for phase in (0.0, -120.0, 120.0)]
    words = initial_terminal(writes, 0)
    print("grid_rest T0 %s, expected %s" % (words[:3], expected))
    assert words[:3] == expected
    assert words[1] < 0 < words[2] and words[0] == 0
    assert words[3:] == [0] * 4


def test_inverter_star_sits_at_half_link(images):
    writes, _ = images["inverter_rl"]
    expected = [round((400.0 + 250.0 * math.sin(math.radians(phase))) / LSB)
                for phase in (0.0, -120.0, 120.0)]
    words = initial_terminal(writes, 0)
    print("inverter_rl T0 %s, expected %s" % (words[:3], expected))
    assert words[:3] == expected


def test_charger_legs_see_the_battery(images):
    writes, _ = images["buck_boost"]
    words = initial_terminal(writes, 0)
    print("buck_boost T0 %s" % words[:2])
    assert words[:2] == [round(300.0 / LSB)] * 2
    assert words[2:] == [0] * 5


def restart_inputs(writes, meta, engine):
    """External operands after a restart: the port node's V0, or the source register."""
    slow = Slow(writes) if meta["slow"] else None
    registers = {r["channel"]: r["data"] for r in meta["source_registers"]}
    values = []
    for q in range(4):
        channel = 4 * engine + q
        if slow is not None and slow.ports[channel]["en"]:
            values.append(slow.v[slow.ports[channel]["node"]])
        else:
            values.append(sign32(registers.get(channel, 0)))
    return values


@pytest.mark.parametrize("name", PLANTS)
def test_first_open_step_agrees_with_t0(images, name):
    # The all-open matrix stepped once from X0 gives T(1), which may move only by what 200 ns brings
    writes, meta = images[name]
    for entry in meta["engines"]:
        engine = Engine(writes, entry["index"])
        legs = engine.n_legs
        if not legs:
            continue
        external = restart_inputs(writes, meta, entry["index"])
        _, t = engine.run(1, [[0] * legs], mask=(1 << legs) - 1, external=[external])[0]
        words = initial_terminal(writes, entry["index"])
        meta_words = [leg["initial_terminal"] for leg in entry["legs"]]
        print("%s engine %d: T0 %s, T(1) %s" % (name, entry["index"], words[:legs], [int(v) for v in t[:legs]]))
        assert words[:legs] == meta_words
        for l in range(legs):
            assert abs(int(t[l]) - words[l]) <= 0.5 / LSB, "leg %d moved more than 0.5 V" % l
