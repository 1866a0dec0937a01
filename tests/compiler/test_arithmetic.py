import cmath
import json
import math

import numpy as np
import pytest

from imagesim import Engine, Slow, read_image
from plants import compile_into

STEP = 200e-9
SLOW_STEP = 10e-6


@pytest.fixture(scope="module")
def images(tmp_path_factory):
    directory = tmp_path_factory.mktemp("images")
    result = {}
    for name in ("rl_check", "inverter_rl", "buck_boost", "slow_ac_check"):
        targets, _ = compile_into(directory, name)
        with open(targets[1]) as handle:
            result[name] = (read_image(targets[0]), json.load(handle))
    return result


def state(meta, name, engine=0):
    """Sidecar entry of a state, whose index is its engine row."""
    return next(s for s in meta["engines"][engine]["states"] if s["name"] == name)


def test_rl_load_matches_its_phasor(images):
    writes, meta = images["rl_check"]
    engine = Engine(writes, 0)
    index, angle, frequency = 0.8, 20.0, 200.0
    steps, settle = 50000, 25000

    # Build the NU counts of averaged sine-triangle PWM, sampled mid-step
    t = (np.arange(steps) + 0.5) * STEP
    phases = np.radians(angle - 120.0 * np.arange(3))
    duty = 0.5 * (1 + index * np.sin(2 * math.pi * frequency * t[:, None] + phases[None, :]))
    counts = np.rint(60 * duty).astype(np.int64)

    print("running %d sub-steps of the RL check plant" % steps)
    history = engine.run(steps, counts)
    leg_a = state(meta, "l_a")
    assert leg_a["index"] == 0
    current = np.array([h[0][leg_a["index"]] for h in history[settle:]]) * leg_a["lsb"]
    end = (np.arange(settle, steps) + 1) * STEP

    impedance = complex(2.0, 2 * math.pi * frequency * 2.0e-3)
    phasor = (index * 400.0 * cmath.exp(1j * math.radians(angle)) - 250.0) / impedance
    rotation = np.exp(2j * math.pi * frequency * end)
    simulated = 2j * np.mean(current * np.conj(rotation))
    error = abs(simulated - phasor) / abs(phasor)
    ripple = np.abs(current - (phasor * rotation).imag).max() / abs(phasor)
    print("peak %.3f A, fundamental error %.4f, largest deviation %.4f" % (abs(phasor), error, ripple))
    assert error < 0.005
    assert ripple < 0.02


def test_open_inverter_terminals_follow_the_link_midpoint(images):
    writes, meta = images["inverter_rl"]
    engine = Engine(writes, 0)
    history = engine.run(1, np.zeros((1, 3)), mask=0b111)
    x, t = history[0]
    c_link = state(meta, "c_link")
    assert c_link["index"] == 15
    lsb = c_link["lsb"]
    link = x[c_link["index"]] * lsb
    phase = 2 * math.pi * 50.0 * STEP
    for leg, angle in enumerate((0.0, -120.0, 120.0)):
        expected = link / 2 + 250.0 * math.sin(phase + math.radians(angle))
        print("leg %d terminal %.4f V, expected %.4f V" % (leg, t[leg] * lsb, expected))
        assert abs(t[leg] * lsb - expected) < 0.003
    assert list(x[0:3]) == [0, 0, 0]


def test_open_charger_terminals_sit_at_the_battery(images):
    writes, meta = images["buck_boost"]
    engine = Engine(writes, 0)
    _, t = engine.run(1, np.zeros((1, 2)), mask=0b11)[0]
    lsb = state(meta, "c_link")["lsb"]
    assert abs(t[0] * lsb - 300.0) < 0.05 and abs(t[1] * lsb - 300.0) < 0.05


def test_oscillator_keeps_its_amplitude(images):
    writes, meta = images["inverter_rl"]
    engine = Engine(writes, 0)
    steps = 25000
    history = engine.run(steps, np.zeros((steps, 3)), mask=0b111)
    cos = state(meta, "oscillator_50Hz_cos")
    sin = state(meta, "oscillator_50Hz_sin")
    cos, sin = (history[-1][0][cos["index"]] * cos["lsb"], history[-1][0][sin["index"]] * sin["lsb"])
    angle = 2 * math.pi * 50.0 * steps * STEP
    print("after %d sub-steps: %.4f %.4f" % (steps, cos, sin))
    assert abs(math.hypot(cos, sin) - 250.0) < 250.0 * 1e-4
    assert abs(math.atan2(sin, cos) - angle) < 1e-4


def test_slow_network_source_and_port(images):
    writes, meta = images["slow_ac_check"]
    slow = Slow(writes)
    u_v = meta["slow"]["voltage_lsb"]
    nodes = {n["name"]: n["index"] for n in meta["slow"]["nodes"]}
    port = meta["slow"]["ports"][0]
    state_lsb = next(s["lsb"] for s in meta["engines"][0]["states"] if s["index"] == port["state"])

    # Initial voltages from the declared values
    assert abs(slow.v[nodes["mains"]] * u_v - 0.9 * 325.0 * 0.5) < 0.05
    assert abs(slow.v[nodes["terminal"]] * u_v - 400.0) < 0.05

    # Draw 20 A into the subnet, voltage averaged from the last solution
    draw = int(round(20.0 / state_lsb))
    print("running 2000 slow steps")
    worst = 0.0
    for m in range(2000):
        sums = {port["channel"]: (50 * draw, 50 * slow.v[port["node"]])}
        volts = slow.solve(sums)
        expected = 0.9 * 325.0 * math.sin(2 * math.pi * 50.0 * (m + 1) * SLOW_STEP + math.radians(30.0))
        worst = max(worst, abs(volts[nodes["mains"]] * u_v - expected))
    terminal = volts[nodes["terminal"]] * u_v
    print("mains error %.4f V, terminal %.4f V" % (worst, terminal))
    assert worst < 0.4

    # The floors on J, Q and the branch voltages bias a DC node by about 0.2 V
    assert abs(terminal - (400.0 - 20.0 * 0.55)) < 0.3
