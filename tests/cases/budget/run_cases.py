#!/usr/bin/env python3
"""Bad and good inputs of the logic budget check"""
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "unit_budget.py")
NETLIST = os.path.join(HERE, "netlist.json")
UNITS_3201 = ["--listed-units", os.path.join(HERE, "units_link_3201.txt")]
UNITS_3200 = ["--listed-units", os.path.join(HERE, "units_link_3200.txt")]
UNITS_3180 = ["--listed-units", os.path.join(HERE, "units_link_3180.txt")]


def write_netlist(folder, name, cells, netnames=None, top=True):
    """Write a flattened netlist of one module holding the given cells"""
    module = {"cells": cells}
    if top:
        module["attributes"] = {"top": "00000000000000000000000000000001"}
    if netnames:
        module["netnames"] = netnames
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump({"creator": "tests/cases/budget/run_cases.py", "modules": {"dovetail_top": module}}, handle)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # Write a netlist whose link is one LUT4 over its allocation, and its variants
    cells = {f"link.scaler.n{k}_LUT4_Z": {"type": "LUT4"} for k in range(3201)}
    over = write_netlist(args.build, "netlist_link_over.json", cells)
    ram_cells = dict(list(cells.items())[:3195])
    ram_cells["link.scaler.bank_DPR16X4"] = {"type": "TRELLIS_DPR16X4"}
    ram = write_netlist(args.build, "netlist_link_ram.json", ram_cells)
    within = write_netlist(args.build, "netlist_link_within.json", dict(list(cells.items())[:3195]))

    # Write a netlist where a cell named after a register-block net drives a link flip-flop through
    # a net without an RTL name, and another drives a net with one
    driven_cells = dict(list(cells.items())[:3200])
    driven_cells["registers.ack_LUT4_D"] = {
        "type": "LUT4", "port_directions": {"A": "input", "Z": "output"}, "connections": {"A": [2], "Z": [3]}}
    driven_cells["registers.ready_LUT4_Z"] = {
        "type": "LUT4", "port_directions": {"A": "input", "Z": "output"}, "connections": {"A": [2], "Z": [4]}}
    driven_cells["link.scaler.hold_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output", "LSR": "input"},
        "connections": {"DI": [3], "LSR": [4], "Q": [5]}}
    driven = write_netlist(args.build, "netlist_link_driven.json", driven_cells,
                           {"registers.ack": {"bits": [2]}, "registers.ack_LUT4_D_Z": {"bits": [3]},
                            "registers.ready": {"bits": [4]}, "link.scaler.hold": {"bits": [5]}})
    spare = os.path.join(args.build, "netlist_spare.json")
    with open(NETLIST) as handle:
        design = json.load(handle)
    design["modules"]["dovetail_top"]["cells"]["spare_unit.select_LUT4_Z"] = {"type": "LUT4"}
    with open(spare, "w") as handle:
        json.dump(design, handle)
    no_top = write_netlist(args.build, "netlist_no_top.json", cells, top=False)

    # label, pack log, netlist, expected exit code, text the output must contain
    cases = [
        ("image at 76% fails", "pack_76.log", NETLIST, 1, "FAIL packed TRELLIS_COMB 63567"),
        ("image one cell over the ceiling fails", "pack_over_by_one.log", NETLIST, 1, "over the ceiling of 62730"),
        ("image at the ceiling passes", "pack_75.log", NETLIST, 0, "PASS packed TRELLIS_COMB 62730"),
        ("pack log without TRELLIS_COMB fails", "pack_no_comb.log", NETLIST, 1, "found 0"),
        ("missing pack log fails", "no_such.log", NETLIST, 1, "cannot read the pack log"),
        ("missing netlist fails", "pack_75.log", os.path.join(args.build, "no_such.json"), 1,
         "cannot read the netlist"),
        ("netlist without a top module fails", "pack_75.log", no_top, 1, "expected one top module"),
        ("unit over its allocation and not listed fails", "pack_75.log", over, 1,
         "analog link and scaling 3201 LUT4 is over its allocation of 3200 and not listed"),
        ("listed unit at its figure passes", "pack_75.log", over, 0,
         "listed miss: analog link and scaling 3201 LUT4 against 3200, listed at 3201", UNITS_3201),
        ("listed unit one above its figure passes inside the synthesis variation", "pack_75.log", over, 0,
         "listed miss: analog link and scaling 3201 LUT4 against 3200, listed at 3200", UNITS_3200),
        ("listed unit beyond its figure and the variation fails", "pack_75.log", over, 1,
         "analog link and scaling 3201 LUT4 is above its listed figure 3180 by more than 20", UNITS_3180),
        ("listed unit back within its allocation fails", "pack_75.log", within, 1,
         "its listing must be removed", UNITS_3201),
        ("listing of an unknown unit fails", "pack_75.log", over, 1, "no unit named 'analog link'",
         ["--listed-units", os.path.join(HERE, "units_unknown.txt")]),
        ("malformed unit listing fails", "pack_75.log", over, 1, "expected 'unit name|figure|reason'",
         ["--listed-units", os.path.join(HERE, "units_bad.txt")]),
        ("unit listed twice fails", "pack_75.log", over, 1, "listed twice",
         ["--listed-units", os.path.join(HERE, "units_twice.txt")]),
        ("missing unit listing fails", "pack_75.log", over, 1, "cannot read the listed units",
         ["--listed-units", os.path.join(args.build, "no_such.txt")]),
        ("distributed RAM counts six LUT4 per DPR16X4", "pack_75.log", ram, 1,
         "analog link and scaling 3201 LUT4 is over its allocation of 3200"),
        ("logic without an RTL name counts in the unit it drives", "pack_75.log", driven, 1,
         "analog link and scaling 3201 LUT4 is over its allocation of 3200 and not listed"),
        ("unbuilt units are absent", "pack_75.log", NETLIST, 0, "scope capture and trigger"),
        ("unknown instance fails", "pack_75.log", spare, 1, "instance spare_unit not assigned"),
        ("listed miss at its figure passes", "pack_76.log", NETLIST, 0, "MISS (listed) packed TRELLIS_COMB 63567",
         ["--listed", os.path.join(HERE, "listed_63567.txt")]),
        ("image grown past its listed miss fails", "pack_76.log", NETLIST, 1, "over its listed figure 63000",
         ["--listed", os.path.join(HERE, "listed_63000.txt")]),
        ("listed miss left after the image fits fails", "pack_75.log", NETLIST, 1, "must be removed",
         ["--listed", os.path.join(HERE, "listed_63567.txt")]),
        ("malformed listing fails", "pack_76.log", NETLIST, 1, "expected one line",
         ["--listed", os.path.join(HERE, "listed_bad.txt")]),
    ]
    passed = failed = 0
    for label, pack, netlist, code, text, *extra in cases:
        print(f"budget-test: {label}", flush=True)
        result = subprocess.run([sys.executable, SCRIPT, "--pack", os.path.join(HERE, pack), "--netlist", netlist]
                                + (extra[0] if extra else []), capture_output=True, text=True)
        output = result.stdout + result.stderr
        ok = result.returncode == code and text in output
        if label == "logic without an RTL name counts in the unit it drives":
            ok = ok and any(line.startswith("budget: registers and supervision") and " 2       1 " in line
                            for line in output.splitlines())
        if label == "unbuilt units are absent":
            ok = ok and any(line.startswith("budget: scope capture and trigger") and line.endswith("absent")
                            for line in output.splitlines())
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {label}  exit {result.returncode}", flush=True)
        if not ok:
            print(output)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
