#!/usr/bin/env python3
"""Check the out-of-context runs of the scope: cell counts against the allocation, clocks per seed."""

import argparse
import re
import sys
from pathlib import Path

LUT_ALLOCATION = 3500
EBR_ALLOCATION = 12

# A TRELLIS_DPR16X4 takes four RAM LUTs and two RAMW LUTs of the logic cells
DPR_LUTS = 6

FREQUENCY = re.compile(r"Max frequency for clock\s+'(\w+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSSING = re.compile(r"Max delay posedge (\w+)\s+-> posedge (\w+)\s*: ([\d.]+) ns")
CELL = re.compile(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|MULT18X18D)\s*$")


def last_report(path):
    """Return the frequencies and crossings of the report after routing."""
    lines = path.read_text(errors="replace").splitlines()
    marks = [i for i, line in enumerate(lines) if "Max frequency for clock" in line]
    if not marks:
        return None, None
    start = marks[-1]
    while start > 0 and "Max frequency for clock" in lines[start - 1]:
        start -= 1
    frequencies, crossings = {}, {}
    for line in lines[start:]:
        match = FREQUENCY.search(line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
        match = CROSSING.search(line)
        if match:
            crossings[(match.group(1), match.group(2))] = float(match.group(3))
    return frequencies, crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ooc", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("targets", nargs="+", help="clock=MHz")
    args = parser.parse_args()
    targets = {item.split("=")[0]: float(item.split("=")[1]) for item in args.targets}
    root = Path(args.ooc)
    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        print(f"ooc-scope: {'PASS' if ok else 'FAIL'} {text}")
        passed += ok
        failed += not ok

    cells = {}
    stat = root / "stat.txt"
    if stat.exists():
        for line in stat.read_text().splitlines():
            match = CELL.match(line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    if "LUT4" not in cells:
        result(False, f"no cell counts in {stat}")
    else:
        luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0) + DPR_LUTS * cells.get("TRELLIS_DPR16X4", 0)
        ebr = cells.get("DP16KD", 0)
        print("ooc-scope: " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))
        result(luts <= LUT_ALLOCATION, f"{luts} LUT4 counting each CCU2C twice and each TRELLIS_DPR16X4 as"
               f" {DPR_LUTS}, allocation {LUT_ALLOCATION}")
        result(ebr <= EBR_ALLOCATION, f"{ebr} DP16KD, allocation {EBR_ALLOCATION}")

    for seed in args.seeds:
        folder = root / f"seed{seed}"
        status = folder / "status"
        log = folder / "pnr.log"
        code = status.read_text().strip() if status.exists() else "missing"
        text = log.read_text(errors="replace") if log.exists() else ""
        # nextpnr exits with 1 when a clock misses its target, after a complete routing
        if "Routing complete" not in text:
            result(False, f"seed {seed}: nextpnr did not finish routing (exit status {code})")
            continue
        frequencies, crossings = last_report(log)
        if not frequencies:
            result(False, f"seed {seed}: no timing report in {log}")
            continue
        for clock, target in targets.items():
            if clock not in frequencies:
                result(False, f"seed {seed}: no figure for {clock}")
            else:
                result(frequencies[clock] >= target, f"seed {seed}: {clock} {frequencies[clock]:.2f} MHz against {target:.0f}")
        for (source, destination), delay in sorted(crossings.items()):
            if source != destination:
                print(f"ooc-scope: seed {seed}: crossing {source} -> {destination} {delay:.2f} ns")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
