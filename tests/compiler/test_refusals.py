import os

import pytest

from plants import BAD
from plantc.compiler import build
from plantc.netlist import PlantError

CASES = {
    "too_many_matrices": "needs 128 distinct matrices for 7 legs, more than 32",
    "unstable_step": "switched step is unstable",
    "out_of_range_k": "interface loop UNSTABLE",
    "cable_resonance": "UNSTABLE: worst slow-step radius 1.01",
    "unsupported_element": "unsupported element type 'D'",
    "bad_yaml": "is not valid YAML",
    "leg_without_inductor": "must join exactly one inductor",
    "negative_rail": "negative rail dc_neg must be the subnet ground",
    "floating_node": "nodes island_a, island_b have no path to gnd",
    "coefficient_overflow": "raise the full scale of state l_out",
    "series_inductor": "inductor l_series is the only path into a group of nodes",
    "leg_initial_current": "the leg current must start at zero",
    "capacitor_on_input": "includes an input source",
    "broken_loop": "initial values break a constraint",
    "wrong_pins": "pins [2, 3] differ from the assignment [0, 1]",
    "slow_impedance": "G^-1 entry does not fit 18 bits",
    "capacitor_history": "needs current_full_scale of at least 2.5e+04 A",
    "norton_current": "Norton source current 8e+04 A",
    "three_links": "3 DC links exceed the engine's 2",
    "shared_leg_current": "inductor l_bridge already carries the current of leg a",
    "shared_link_state": "every DC link needs a voltage state of its own",
    "terminal_overflow": "initial terminal voltage 3000 V does not fit 32 bits",
    "seven_legs_on_engine_2": "engine 2 has no gate pins for leg 6",
}


def test_every_bad_case_is_listed():
    files = sorted(f[:-5] for f in os.listdir(BAD) if f.endswith(".yaml"))
    assert files == sorted(CASES)


@pytest.mark.parametrize("name", sorted(CASES))
def test_refused_without_output(tmp_path, name):
    print("compiling bad case %s" % name)
    with pytest.raises(PlantError) as error:
        build(os.path.join(BAD, name + ".yaml"), str(tmp_path), log=lambda line: None)
    print("refused: %s" % error.value)
    assert CASES[name] in str(error.value)
    assert os.listdir(tmp_path) == []


def test_stale_output_is_removed(tmp_path):
    for suffix in (".load", ".meta.json"):
        (tmp_path / ("negative_rail" + suffix)).write_text("old\n")
    with pytest.raises(PlantError):
        build(os.path.join(BAD, "negative_rail.yaml"), str(tmp_path), log=lambda line: None)
    assert os.listdir(tmp_path) == []
