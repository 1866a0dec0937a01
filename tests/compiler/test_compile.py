import json
import os
import re

import pytest

from plants import PLANTS, compile_into, plant_path
from plantc import fullsize, slow
from plantc.compiler import external_lsb, port_states
from plantc.engine import compile_engine
from plantc.netlist import load

GOOD = ["inverter_rl", "buck_boost", "coupled", "two_bridges", "seven_legs", "rl_check", "slow_ac_check"]
LINE = re.compile(r"^[0-9A-F]{5} [0-9A-F]{8}$")


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    directory = tmp_path_factory.mktemp("plants")
    result = {}
    for name in GOOD:
        print("compiling %s" % name)
        targets, lines = compile_into(directory, name)
        with open(targets[1]) as handle:
            result[name] = (targets, lines, json.load(handle))
    return result


@pytest.mark.parametrize("name", GOOD)
def test_image_lines(built, name):
    targets, _, meta = built[name]
    addresses = set()
    with open(targets[0]) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            assert LINE.match(line), line
            address = int(line[:5], 16)
            assert address not in addresses, "address %05X written twice" % address
            addresses.add(address)
    assert meta["plant"] == name
    for engine in meta["engines"]:
        for state in engine["states"]:
            assert state["lsb"] > 0 and state["lsb"] == 2.0 ** round(__import__("math").log2(state["lsb"]))


def test_two_bridges_need_25_matrices(built):
    _, lines, meta = built["two_bridges"]
    engine = meta["engines"][0]
    assert engine["matrices"] == 25
    assert len(engine["topology_map"]) == 64


def test_one_conducting_leg_shares_the_open_matrix(built):
    topology = built["two_bridges"][2]["engines"][0]["topology_map"]
    # Bridge 1 is legs 0..2; two of them open leaves the third without a current path
    for mask in (0b011, 0b101, 0b110):
        assert topology[str(mask)] == topology[str(0b111)]
    assert len({topology[str(m)] for m in (0b001, 0b010, 0b100, 0b000, 0b111)}) == 5


def test_seven_legs_take_the_reserved_pins(built):
    targets, _, meta = built["seven_legs"]
    descriptors = {}
    with open(targets[0]) as handle:
        for line in handle:
            if not line.startswith("#"):
                address, data = (int(field, 16) for field in line.split())
                descriptors[address] = data
    for engine, reserved in ((0, [48, 49]), (1, [50, 51])):
        entry = meta["engines"][engine]
        print("engine %d legs %s" % (engine, [leg["pins"] for leg in entry["legs"]]))
        assert [leg["pins"] for leg in entry["legs"]][6] == reserved
        assert entry["matrices"] == 20 and len(entry["topology_map"]) == 128
        # Descriptor word 0: seven legs on one link
        assert descriptors[0x14100 + 0x8000 * engine] == 0x17


def test_full_size_fills_every_engine():
    # The interface check of this plant takes minutes and runs in the full-size target
    plant = load(plant_path("full_size"))
    pins = []
    compiled = []
    for subnet in plant.engines:
        print("compiling engine %s" % subnet.name)
        engine = compile_engine(subnet, external_lsb(plant), log=lambda line: None)
        assert len(engine.states) == 16
        assert len(subnet.legs) == 6
        assert len(engine.matrices) == 25
        pins += [pin for leg in subnet.legs for pin in leg.pins]
        compiled.append(engine)
    assert sorted(pins) == list(range(48))
    tables = slow.build(plant, port_states(plant, compiled), log=lambda line: None)
    assert len(tables.nodes) == 64 and len(tables.branches) <= 128
    assert len(tables.ports) == 8


def test_full_size_file_matches_its_generator():
    with open(plant_path("full_size")) as handle:
        assert handle.read() == fullsize.text()


def test_coupled_ports_and_sources(built):
    _, _, meta = built["coupled"]
    channels = sorted(p["channel"] for p in meta["slow"]["ports"])
    assert channels == [0, 4]
    assert meta["source_registers"] == []
    inverter = meta["engines"][0]
    assert inverter["external"][0]["port"] == "inverter_bus"


def test_every_committed_plant_parses():
    names = [f[:-5] for f in os.listdir(PLANTS) if f.endswith(".yaml")]
    for name in names:
        assert load(plant_path(name)).name == name
