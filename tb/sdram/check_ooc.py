#!/usr/bin/env python3
"""Check the out-of-context runs of the SDRAM core and the resources of the SDRAM subsystem."""

import argparse
import json
import re
import sys

CELL = re.compile(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|ODDRX1F|IDDRX1F)\s*$")


def read_cells(path):
    """Cell counts of the last module table in a yosys stat report."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("==="):
                cells = {}
            match = CELL.match(line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="yosys stat of the whole subsystem")
    parser.add_argument("--report", action="append", required=True, help="nextpnr report of one seed")
    parser.add_argument("--clock", action="append", required=True, help="clock=MHz")
    parser.add_argument("--lut-limit", type=int, default=2500)
    parser.add_argument("--ebr-limit", type=int, default=4)
    args = parser.parse_args()

    passed = failed = 0

    def record(ok, text):
        nonlocal passed, failed
        print(f"check_ooc: {'PASS' if ok else 'FAIL'} {text}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        cells = read_cells(args.stat)
    except OSError as error:
        cells = {}
        record(False, f"cannot read {args.stat} ({error})")
    if cells:
        luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
        ebr = cells.get("DP16KD", 0)
        record(luts <= args.lut_limit, f"{luts} LUT4 counting each CCU2C twice "
               f"({cells.get('LUT4', 0)} LUT4, {cells.get('CCU2C', 0)} CCU2C) against {args.lut_limit}")
        record(ebr <= args.ebr_limit, f"{ebr} EBR against {args.ebr_limit}")
        print(f"check_ooc: {cells.get('TRELLIS_FF', 0)} flip-flops, {cells.get('ODDRX1F', 0)} ODDRX1F, "
              f"{cells.get('IDDRX1F', 0)} IDDRX1F")
    elif not failed:
        record(False, f"no cell table in {args.stat}")

    for path in args.report:
        try:
            with open(path) as handle:
                fmax = json.load(handle)["fmax"]
        except (OSError, ValueError, KeyError) as error:
            record(False, f"cannot read {path} ({error})")
            continue
        for target in args.clock:
            clock, _, mhz = target.partition("=")
            entry = fmax.get(clock)
            if entry is None:
                record(False, f"{path}: no figure for {clock}")
                continue
            achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
            if abs(constraint - float(mhz)) > 0.05:
                record(False, f"{path}: {clock} constrained at {constraint:.2f} MHz, not {mhz}")
                continue
            record(achieved >= float(mhz), f"{path}: {clock} {achieved:.2f} MHz against {mhz} MHz")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
