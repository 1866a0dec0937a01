# Accuracy comparison on synthetic runs

import json

import numpy as np
import pytest

from hilref.cases import stimulus_text
from hilref.compare import CompareError, compare

LSB = 2.0 ** -20


def write_run(tmp_path, model_offset=0.0, zero_reference=False, link_first=False):
    states = [{"index": 0, "name": "l_out", "lsb": LSB}]
    if link_first:
        states.insert(0, {"index": 15, "name": "c_link", "lsb": LSB})
    meta = {"engines": [{"index": 0, "name": "leg", "states": states,
                         "legs": [{"index": 0, "current_state": 0}]}],
            "slow": None}
    (tmp_path / "plant.meta.json").write_text(json.dumps(meta))
    steps = np.arange(0, 101)
    current = np.zeros(101) if zero_reference else 10.0 * np.sin(steps / 10.0)
    lines = ["substep,time,leg.l_out"]
    lines += ["%d,%.12g,%.12g" % (n, n * 200e-9, value) for n, value in zip(steps, current)]
    (tmp_path / "reference.csv").write_text("\n".join(lines) + "\n")
    model = tmp_path / "model"
    model.mkdir()
    header = "n," + ",".join("e0_x%d" % i for i in range(16))
    rows = [header]
    for n in range(100):
        raw = int(round((current[n + 1] + model_offset) / LSB))
        rows.append("%d,%d" % (n, raw) + ",0" * 15)
    (model / "states.csv").write_text("\n".join(rows) + "\n")
    return str(tmp_path / "plant.meta.json"), str(model), str(tmp_path / "reference.csv")


def test_matching_run_passes(tmp_path):
    figures = compare(*write_run(tmp_path))
    assert len(figures) == 1 and figures[0].ok
    assert figures[0].percent < 1e-4


def test_leg_state_found_by_its_row(tmp_path):
    # The sidecar's state list is not indexed by row, since rows 1 to 14 are free here
    figures = compare(*write_run(tmp_path, link_first=True))
    assert [f.signal for f in figures] == ["leg.l_out"]
    assert figures[0].ok


def test_offset_over_limit_misses(tmp_path):
    figures = compare(*write_run(tmp_path, model_offset=0.11))
    assert not figures[0].ok
    assert figures[0].percent == pytest.approx(1.1, rel=1e-3)


def test_zero_reference_needs_exact_zero(tmp_path):
    figures = compare(*write_run(tmp_path, model_offset=LSB, zero_reference=True))
    assert not figures[0].ok


def test_missing_model_output_raises(tmp_path):
    meta, model, reference = write_run(tmp_path)
    (tmp_path / "model" / "states.csv").unlink()
    with pytest.raises(CompareError, match="missing"):
        compare(meta, model, reference)


def test_inhibit_window_holds_gates_off():
    case = {"case": "inhibit", "path": "inhibit.case.yaml",
            "stimulus": [{"pwm": {"pins": [0, 1], "carrier": 10000, "duty": 0.5,
                                  "dead_time": 1e-6}}],
            "inhibit": [{"start": 150e-6, "stop": 260e-6}]}
    events = [line.split() for line in stimulus_text(case, 2000).splitlines()
              if line.startswith("G")]
    inside = [e for e in events if 150e3 < float(e[1]) < 260e3]
    assert inside == []
    levels = {}
    for _, time, pin, level in events:
        if float(time) <= 150e3:
            levels[pin] = level
    assert set(levels) == {"0", "1"}
    final = [e for e in events if float(e[1]) == 150e3]
    assert {e[3] for e in final} == {"0"}
