#!/usr/bin/env python3
"""Bad and good inputs of the flip-flop tile bound"""
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "ff_tiles.py")


def netlist(path, groups, per_group, top=True):
    """Write groups of flip-flops, each group on its own LSR net (net numbers from 100)"""
    cells = {}
    for group in range(groups):
        for index in range(per_group):
            cells[f"unit.word{group}_TRELLIS_FF_Q_{index}"] = {
                "type": "TRELLIS_FF",
                "connections": {"CLK": [2], "LSR": [100 + group], "CE": ["1"], "DI": [3], "Q": [4]},
                "parameters": {"SRMODE": "LSR_OVER_CE"}}
    module = {"cells": cells, "netnames": {"unit.clear": {"bits": [100 + g for g in range(groups)]}}}
    if top:
        module["attributes"] = {"top": "00000000000000000000000000000001"}
    with open(path, "w") as handle:
        json.dump({"creator": "tests/cases/fftiles/run_cases.py", "modules": {"dovetail_top": module}}, handle)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # One flip-flop per group takes a whole tile, so the group count is the bound
    small = netlist(os.path.join(args.build, "small.json"), 100, 1)
    at_ceiling = netlist(os.path.join(args.build, "at_ceiling.json"), 6273, 1)
    over = netlist(os.path.join(args.build, "over.json"), 6274, 1)
    dense = netlist(os.path.join(args.build, "dense.json"), 6273, 8)
    grown = netlist(os.path.join(args.build, "grown.json"), 6500, 1)
    no_top = netlist(os.path.join(args.build, "no_top.json"), 10, 1, top=False)
    listed_7000 = os.path.join(HERE, "listed_7000.txt")

    # label, netlist, extra arguments, expected exit code, text the output must contain
    cases = [
        ("small netlist within the ceiling passes", small, [], 0, "PASS 100 tiles"),
        ("bound at the ceiling passes", at_ceiling, [], 0, "PASS 6273 tiles"),
        ("one tile over the ceiling fails", over, [], 1, "FAIL 6274 tiles is over the ceiling of 6273"),
        ("eight flip-flops of one group share a tile", dense, [], 0, "PASS 6273 tiles"),
        ("listed miss at or above the bound passes", grown, ["--listed", listed_7000], 0, "MISS (listed) 6500"),
        ("bound grown past its listed miss fails", grown, ["--listed", os.path.join(HERE, "listed_6000.txt")], 1,
         "over its listed figure 6000"),
        ("listed miss left after the bound fits fails", small, ["--listed", listed_7000], 1, "must be removed"),
        ("malformed listing fails", grown, ["--listed", os.path.join(HERE, "listed_bad.txt")], 1,
         "expected one line"),
        ("missing netlist fails", os.path.join(args.build, "no_such.json"), [], 1, "cannot read the netlist"),
        ("netlist without a top module fails", no_top, [], 1, "expected one top module"),
    ]
    passed = failed = 0
    for label, path, extra, code, text in cases:
        print(f"fftiles-test: {label}", flush=True)
        result = subprocess.run([sys.executable, SCRIPT, path, "--ceiling", "60"] + extra,
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        ok = result.returncode == code and text in output
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {label}  exit {result.returncode}", flush=True)
        if not ok:
            print(output)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
