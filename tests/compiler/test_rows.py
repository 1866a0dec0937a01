import json

import numpy as np
import pytest

from imagesim import Engine, read_image
from plantc.compiler import external_lsb
from plantc.engine import compile_engine
from plantc.netlist import load
from plants import compile_into, plant_path

GOOD = ["inverter_rl", "buck_boost", "coupled", "two_bridges", "seven_legs", "rl_check", "slow_ac_check"]


@pytest.fixture(scope="module")
def images(tmp_path_factory):
    directory = tmp_path_factory.mktemp("rows")
    result = {}
    for name in GOOD:
        print("compiling %s" % name)
        targets, _ = compile_into(directory, name)
        with open(targets[1]) as handle:
            result[name] = (read_image(targets[0]), json.load(handle))
    return result


@pytest.mark.parametrize("name", GOOD)
def test_descriptor_follows_the_row_rule(images, name):
    writes, meta = images[name]
    for entry in meta["engines"]:
        engine = Engine(writes, entry["index"])
        print("%s engine %d: leg rows %s, link rows %s"
              % (name, entry["index"], engine.leg_state, engine.link_state))
        assert engine.leg_state == list(range(engine.n_legs))
        assert engine.link_state == [15 - q for q in range(engine.n_links)]
        assert [leg["current_state"] for leg in entry["legs"]] == engine.leg_state
        assert [link["voltage_state"] for link in entry["links"]] == engine.link_state


@pytest.mark.parametrize("name", GOOD)
def test_unused_rows_are_empty(images, name):
    writes, meta = images[name]
    for entry in meta["engines"]:
        engine = Engine(writes, entry["index"])
        used = [s["index"] for s in entry["states"]]
        assert len(set(used)) == len(used)
        unused = sorted(set(range(16)) - set(used))
        print("%s engine %d: unused rows %s" % (name, entry["index"], unused))
        assert not engine.c[:, unused, :].any()
        assert not engine.c[:, :, unused].any()
        assert not engine.sh[:, unused].any() and not engine.term[:, unused].any()
        assert all(engine.x0[r] == 0 for r in unused)

        # Terminal flags only in leg current rows
        assert set(np.nonzero(engine.term)[1]) <= set(range(engine.n_legs))


def test_ports_name_their_state_rows(images):
    _, meta = images["coupled"]
    by_channel = {p["channel"]: p["state"] for p in meta["slow"]["ports"]}
    for entry in meta["engines"]:
        names = {s["index"]: s["name"] for s in entry["states"]}
        channel = 4 * entry["index"]
        print("engine %s port state row %d (%s)" % (entry["name"], by_channel[channel],
                                                    names[by_channel[channel]]))
        assert names[by_channel[channel]].startswith("l_")
        assert by_channel[channel] not in [leg["current_state"] for leg in entry["legs"]]


@pytest.mark.parametrize("name", ["inverter_rl", "two_bridges"])
def test_placed_matrix_is_the_compact_one_reordered(name):
    plant = load(plant_path(name))
    compiled = compile_engine(plant.engines[0], external_lsb(plant), log=lambda line: None)
    rows = np.array(compiled.rows)
    print("%s rows %s" % (name, list(rows)))
    legs = plant.engines[0].legs
    assert [compiled.row(leg.inductor) for leg in legs] == list(range(len(legs)))
    assert compiled.row(plant.engines[0].links[0].state) == 15
    for matrix in compiled.matrices:
        coefficients, shifts, terminal = compiled.placed(matrix)
        size = len(rows)
        assert (coefficients[np.ix_(rows, rows)] == matrix.coefficients[:size, :size]).all()
        assert (coefficients[rows, 16:] == matrix.coefficients[:size, 16:]).all()
        assert (shifts[rows] == matrix.shifts[:size]).all()
        assert (terminal[rows] == matrix.terminal[:size]).all()
