#!/usr/bin/env python3
"""Hold check of a routed image

nextpnr-ecp5 reports no hold slack, so this check takes the earliest arrival
that nextpnr gives for every flip-flop input (report written with
--detailed-timing-report) and subtracts the flip-flop's hold time from the
Trellis timing database of the speed grade. Clock skew is not modelled.
"""
import argparse
import json
import sys

FF_PINS = {"M": ("M0", "M1"), "DI": ("DI0", "DI1"), "CE": ("CE",), "LSR": ("LSR",)}


def fail(message):
    print("hold_check: FAIL: " + message)
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def hold_times(cells_path):
    # Take the largest hold figure of each slice flip-flop pin, in ns
    entries = load(cells_path).get("SLOGICB")
    if not entries:
        fail(f"no SLOGICB timing in {cells_path}")
    figures = {}
    for entry in entries:
        if entry.get("type") == "SetupHold" and entry["clock"] == ["posedge", "CLK"]:
            figures[entry["pin"]] = max(figures.get(entry["pin"], 0), max(entry["hold"]) / 1000.0)
    holds = {}
    for port, pins in FF_PINS.items():
        known = [figures[pin] for pin in pins if pin in figures]
        if not known:
            fail(f"no hold figure for flip-flop pin {port}")
        holds[port] = max(known)
    return holds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report file with --detailed-timing-report")
    parser.add_argument("routed", help="routed nextpnr JSON, for the cell types")
    parser.add_argument("--cells", required=True, help="Trellis timing cells.json of the speed grade")
    args = parser.parse_args()

    holds = hold_times(args.cells)
    report = load(args.report)
    nets = report.get("detailed_net_timings")
    if not nets:
        fail("report has no detailed net timings")
    modules = load(args.routed).get("modules", {})
    if not modules:
        fail("routed design has no modules")
    types = {name: cell["type"] for name, cell in next(iter(modules.values()))["cells"].items()}

    # Check every same-clock flip-flop input
    worst = {}
    checked = 0
    for net in nets:
        for end in net["endpoints"]:
            if end["event"] != net["event"] or types.get(end["cell"]) != "TRELLIS_FF":
                continue
            if end["port"] not in holds:
                fail(f"unknown flip-flop pin {end['port']} on {end['cell']}")
            slack = end["delay"][0] - holds[end["port"]]
            checked += 1
            clock = end["event"]
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, net["driver"], end["cell"], end["port"])
    if not checked:
        fail("no flip-flop inputs found")

    violations = 0
    for clock, (slack, driver, cell, port) in sorted(worst.items()):
        verdict = "PASS" if slack >= 0 else "FAIL"
        violations += slack < 0
        print(f"hold_check: {clock:28s} worst slack {slack:6.3f} ns {verdict} ({driver} -> {cell}.{port})")
    print(f"hold_check: {checked} flip-flop inputs checked, clock skew not modelled")
    if violations:
        fail(f"{violations} clock(s) with negative hold slack")


if __name__ == "__main__":
    main()
