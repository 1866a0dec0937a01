"""Model against reference figures"""

import csv
import json
import os
from dataclasses import dataclass

import numpy as np

from hilref.run import read_csv

CURRENT_LIMIT = 1.0
VOLTAGE_LIMIT = 2.0

# Amplitude over the last tenth of the run as a percentage of the first tenth.
# Anything short of 100 decays; the limit sits just below it.
DECAY_LIMIT = 99.99


class CompareError(ValueError):
    pass


@dataclass
class Figure:
    signal: str
    kind: str
    error: float
    peak: float
    percent: float
    limit: float
    at: float

    @property
    def ok(self):
        return self.limit is None or self.percent <= self.limit


def _read_model(path):
    if not os.path.exists(path):
        raise CompareError("%s: missing" % path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        rows = [[int(value) for value in row] for row in reader]
    if not rows:
        raise CompareError("%s: no rows" % path)
    return header, np.array(rows, dtype=np.int64)


def _figure(signal, kind, model, reference, times, limit):
    if len(model) != len(reference) or not len(model):
        raise CompareError("%s: %d model samples against %d reference samples"
                           % (signal, len(model), len(reference)))
    difference = np.abs(model - reference)
    worst = int(np.argmax(difference))
    peak = float(np.abs(reference).max())
    error = float(difference[worst])

    # A signal that stays at zero in the reference must be exactly zero in the model
    if peak == 0.0:
        percent = 0.0 if error == 0.0 else np.inf
    else:
        percent = 100.0 * error / peak
    return Figure(signal, kind, error, peak, percent, limit, float(times[worst]))


def _amplitude(values):
    return 0.5 * (values.max() - values.min())


def compare(meta_path, model_dir, reference_csv, voltages=(), decay=()):
    """Figures of one case. Phase currents against 1 %, interface voltages against 2 %."""
    with open(meta_path) as handle:
        meta = json.load(handle)
    ref_header, ref = read_csv(reference_csv)
    column = {name: i for i, name in enumerate(ref_header)}
    substep = ref[:, 0].astype(np.int64)
    row_of = {int(n): i for i, n in enumerate(substep)}

    # Engine states: row n of the model holds X(n+1)
    header, states = _read_model(os.path.join(model_dir, "states.csv"))
    model_index = {name: i for i, name in enumerate(header)}
    after = states[:, 0] + 1
    keep = np.array([n in row_of for n in after])
    if not keep.any():
        raise CompareError("no common sub-steps between model and reference")
    after = after[keep]
    rows = np.array([row_of[int(n)] for n in after])
    times = ref[rows, 1]

    figures = []
    signals = {}
    for engine in meta["engines"]:
        for state in engine["states"]:
            name = "%s.%s" % (engine["name"], state["name"])
            if name not in column:
                continue
            raw = states[keep, model_index["e%d_x%d" % (engine["index"], state["index"])]]
            signals[name] = (raw * state["lsb"], ref[rows, column[name]])
        by_row = {state["index"]: state for state in engine["states"]}
        for leg in engine["legs"]:
            state = by_row[leg["current_state"]]
            name = "%s.%s" % (engine["name"], state["name"])
            if name not in signals:
                raise CompareError("leg current %s missing from the reference" % name)
            figures.append(_figure(name, "phase current", *signals[name], times, CURRENT_LIMIT))

    for name in voltages:
        if name not in signals:
            raise CompareError("voltage %s missing from model or reference" % name)
        figures.append(_figure(name, "state voltage", *signals[name], times, VOLTAGE_LIMIT))

    # Interface voltages: E_p(n) as applied, against the node voltage at the start of step n
    if meta.get("slow"):
        header, channels = _read_model(os.path.join(model_dir, "channels.csv"))
        lsb = meta["slow"]["voltage_lsb"]
        nodes = {item["index"]: item["name"] for item in meta["slow"]["nodes"]}
        present = np.array([int(n) in row_of for n in channels[:, 0]])
        steps = channels[present, 0]
        rows_e = np.array([row_of[int(n)] for n in steps])
        for port in meta["slow"]["ports"]:
            name = "slow.%s" % nodes[port["node"]]
            if name not in column:
                raise CompareError("interface node %s missing from the reference" % name)
            model = channels[present, header.index("e%d" % port["channel"])] * lsb
            figures.append(_figure("%s (E%d)" % (name, port["channel"]), "interface voltage",
                                   model, ref[rows_e, column[name]], ref[rows_e, 1],
                                   VOLTAGE_LIMIT))

        # Slow solutions V(m) at their boundary 50 m
        header, slow = _read_model(os.path.join(model_dir, "slow.csv"))
        boundary = slow[:, header.index("m")] * 50
        present = np.array([int(n) in row_of for n in boundary])
        rows_s = np.array([row_of[int(n)] for n in boundary[present]])
        for port in meta["slow"]["ports"]:
            name = "slow.%s" % nodes[port["node"]]
            model = slow[present, header.index("v%d" % port["node"])] * lsb
            figures.append(_figure("%s (V)" % name, "interface voltage", model,
                                   ref[rows_s, column[name]], ref[rows_s, 1], VOLTAGE_LIMIT))

    # Ringing must die out in the model as it does in the reference
    for name in decay:
        model, reference = signals[name]
        tenth = max(len(model) // 10, 1)
        ratio_model = _amplitude(model[-tenth:]) / _amplitude(model[:tenth])
        ratio_reference = _amplitude(reference[-tenth:]) / _amplitude(reference[:tenth])
        figures.append(Figure(name, "decay ratio", ratio_model, ratio_reference,
                              100.0 * ratio_model, DECAY_LIMIT, float(times[-1])))
    return figures


def format_figures(figures):
    lines = ["%-34s %-18s %12s %12s %9s %7s %10s  %s"
             % ("signal", "kind", "max error", "peak", "percent", "limit", "at (s)", "result")]
    for figure in figures:
        limit = "-" if figure.limit is None else "%.2f" % figure.limit
        lines.append("%-34s %-18s %12.5g %12.5g %9.3f %7s %10.6f  %s"
                     % (figure.signal, figure.kind, figure.error, figure.peak, figure.percent,
                        limit, figure.at, "pass" if figure.ok else "MISS"))
    return "\n".join(lines)
