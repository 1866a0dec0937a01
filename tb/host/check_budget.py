#!/usr/bin/env python3
"""Add up the logic of the MAC and the host port from their yosys stat reports and check the allocation."""

import argparse
import re
import sys

CELL = re.compile(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD)\s*$", re.M)
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def read_stat(path):
    """Return the cell counts of one flattened stat report, or None when it cannot be read."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_budget: FAIL cannot read {path} ({error})")
        return None
    cells = {}
    for count, name in CELL.findall(text):
        if name in cells:
            print(f"check_budget: FAIL {path} lists {name} twice, a flattened report is needed")
            return None
        cells[name] = int(count)
    if "LUT4" not in cells:
        print(f"check_budget: FAIL {path} has no LUT4 line")
        return None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stats", nargs="+", help="yosys stat output of each unit")
    parser.add_argument("--lut-limit", type=int, required=True, help="LUT4 with CCU2C twice and DPR16X4 six times")
    parser.add_argument("--ebr-limit", type=int, required=True, help="DP16KD")
    args = parser.parse_args()

    total_luts = total_ebr = 0
    for path in args.stats:
        cells = read_stat(path)
        if cells is None:
            return 1
        luts = sum(WEIGHT[name] * cells.get(name, 0) for name in WEIGHT)
        ebr = cells.get("DP16KD", 0)
        print(f"check_budget: {path}: LUT4 {cells['LUT4']}, CCU2C {cells.get('CCU2C', 0)}, "
              f"DPR16X4 {cells.get('TRELLIS_DPR16X4', 0)}, {luts} LUT4-eq, DP16KD {ebr}")
        total_luts += luts
        total_ebr += ebr

    ok = True
    for label, value, limit in (("LUT4-eq", total_luts, args.lut_limit), ("DP16KD", total_ebr, args.ebr_limit)):
        verdict = "PASS" if value <= limit else "FAIL"
        ok = ok and verdict == "PASS"
        print(f"check_budget: {verdict} {value} {label} against {limit}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
