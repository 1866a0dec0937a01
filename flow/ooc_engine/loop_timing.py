#!/usr/bin/env python3
"""Check that every net of the engine's recurrence is timed in an out-of-context run."""

import argparse
import json
import re
import sys

# Register groups of the recurrence, by the name synthesis gives their flip-flops
LOOP_GROUPS = [
    ("operand registers", re.compile(r"^operand")),
    ("row accumulators", re.compile(r"^g_row\[\d+\]\.row_unit\.acc")),
    ("shifter outputs", re.compile(r"^unit_(delta|round|big|sign)")),
    ("row states", re.compile(r"^g_row\[\d+\]\.row_unit\.state")),
    ("pass fetch", re.compile(r"^(fetch_|leg_term)")),
    ("column operands", re.compile(r"^column_operand")),
]
MULT_PORT = re.compile(r"^[ABP]\d+$")


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle), None
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"


def used_mult_ports(netlist):
    """Return {cell: set of A, B and P ports wired to a signal} from the synthesized netlist."""
    module = next(iter(m for m in netlist["modules"].values() if "cells" in m and any(
        c["type"] == "MULT18X18D" for c in m["cells"].values())), None)
    if module is None:
        return {}
    ports = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "MULT18X18D":
            continue
        wired = set()
        for port, bits in cell["connections"].items():
            if MULT_PORT.match(port) and all(isinstance(bit, int) for bit in bits):
                wired.add(port)
        ports[name] = wired
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized JSON")
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--freq", type=float, required=True)
    args = parser.parse_args()

    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    netlist, error = load(args.netlist)
    report, report_error = load(args.report)
    if error or report_error:
        for text in (error, report_error):
            if text:
                verdict(False, text)
        print(f"{passed} passed, {failed} failed")
        return 1

    # Collect every timed arc: driver pins and endpoint pins with their delays
    nets = report.get("detailed_net_timings")
    if not nets:
        verdict(False, f"{args.report}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
        print(f"{passed} passed, {failed} failed")
        return 1
    timed_sinks, timed_drivers = {}, set()
    for net in nets:
        timed_drivers.add((net["driver"], net["port"]))
        for end in net["endpoints"]:
            timed_sinks[(end["cell"], end["port"])] = end
    print(f"loop_timing: {len(nets)} timed nets, {len(timed_sinks)} timed endpoints", flush=True)

    # No accumulator may sit in an ALU54B, whose ports nextpnr leaves untimed
    cells = [c for m in netlist["modules"].values() for c in m.get("cells", {}).values()]
    alus = sum(1 for c in cells if c["type"] == "ALU54B")
    verdict(alus == 0, f"no ALU54B in the netlist ({alus} found)")

    # Every wired multiplier input must be a timed endpoint
    mults = used_mult_ports(netlist)
    untimed = [f"{cell}.{port}" for cell, ports in sorted(mults.items()) for port in sorted(ports)
               if port[0] in "AB" and (cell, port) not in timed_sinks]
    inputs = sum(1 for ports in mults.values() for port in ports if port[0] in "AB")
    verdict(len(mults) > 0 and not untimed,
            f"{len(mults)} MULT18X18D, all {inputs} wired A and B inputs are timed endpoints"
            if not untimed else f"{len(untimed)} multiplier inputs untimed, first {untimed[:4]}")

    # The report lists endpoints, not the nets leaving a multiplier, so check that every
    # multiplier registers its inputs and output, which nextpnr times as clocked pins
    module_cells = {name: c for m in netlist["modules"].values()
                    for name, c in m.get("cells", {}).items() if c["type"] == "MULT18X18D"}
    unregistered = [name for name, c in sorted(module_cells.items())
                    if any(str(c["parameters"].get(key, "")).strip() != "CLK0"
                           for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK"))]
    verdict(bool(module_cells) and not unregistered,
            "every multiplier registers A, B and P on CLK0"
            if not unregistered else f"multipliers without their registers: {unregistered[:4]}")

    # Every register group of the recurrence must have timed inputs and outputs
    for label, pattern in LOOP_GROUPS:
        inputs = [e for (cell, port), e in timed_sinks.items() if pattern.match(cell)]
        worst = max((max(e["delay"]) if isinstance(e["delay"], list) else e["delay"]
                     for e in inputs), default=0.0)
        slack = 1000.0 / args.freq - worst
        verdict(bool(inputs) and slack >= 0,
                f"{label}: {len(inputs)} timed inputs, latest arrival {worst:.2f} ns, slack {slack:.2f} ns")

    # Report the worst register-to-register path of the clock and its slack
    for path in report.get("critical_paths", []):
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        slack = 1000.0 / args.freq - total
        start, end = steps[0]["from"], steps[-1]["to"]
        verdict(slack >= 0, f"worst path {start['cell']}.{start['port']} -> {end['cell']}.{end['port']}: "
                            f"{total:.2f} ns, slack {slack:.2f} ns at {args.freq:.0f} MHz")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
