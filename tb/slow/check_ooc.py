#!/usr/bin/env python3
"""Check the out-of-context synthesis and place-and-route results of the slow unit."""

import argparse
import re
import sys
from pathlib import Path

# Allocation of the slow solver with the extrapolator. A carry cell counts as two LUT4 and a
# distributed RAM as six, the four RAM LUTs and two RAMW LUTs it takes from the logic cells.
LUT_ALLOCATION = 5500
CARRY_WEIGHT = 2
DPR_WEIGHT = 6
EBR_ALLOCATION = 20
MULT_ALLOCATION = 8

FREQUENCY = re.compile(r"Max frequency for clock +'([^']+)': +([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
UTILISATION = re.compile(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_RAMW):\s+(\d+)/\s*(\d+)")
CELL = re.compile(r"^\s+(\d+)\s+(\S+)\s*$")


def read_stat(path):
    """Cell counts of the first module in a yosys stat report."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("=== ") and counts:
            break
        match = CELL.match(line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    return counts


def check_stat(path):
    try:
        counts = read_stat(path)
    except OSError as error:
        return None, [f"{path}: {error}"]
    if "LUT4" not in counts:
        return None, [f"{path}: no cell counts found"]
    luts = (counts.get("LUT4", 0) + CARRY_WEIGHT * counts.get("CCU2C", 0)
            + DPR_WEIGHT * counts.get("TRELLIS_DPR16X4", 0))
    errors = []
    if luts > LUT_ALLOCATION:
        errors.append(f"{path}: {luts} LUT4 with carry cells counted twice and distributed RAMs six times, "
                      f"allocation {LUT_ALLOCATION}")
    if counts.get("DP16KD", 0) > EBR_ALLOCATION:
        errors.append(f"{path}: {counts['DP16KD']} DP16KD, allocation {EBR_ALLOCATION}")
    if counts.get("MULT18X18D", 0) > MULT_ALLOCATION:
        errors.append(f"{path}: {counts['MULT18X18D']} MULT18X18D, allocation {MULT_ALLOCATION}")
    for cell in counts:
        if cell.startswith("$") or cell == "ALU54B":
            errors.append(f"{path}: unmapped or unexpected cell {cell}")
    return (counts, luts), errors


def check_log(path, target):
    try:
        text = Path(path).read_text()
    except OSError as error:
        return None, [f"{path}: {error}"]
    found = FREQUENCY.findall(text)
    if not found:
        return None, [f"{path}: no final timing line, nextpnr did not finish"]
    clock, achieved, _, _ = found[-1]
    achieved = float(achieved)
    usage = {name: int(used) for name, used, _ in UTILISATION.findall(text)}
    errors = []
    if achieved < target:
        errors.append(f"{path}: clock {clock} reaches {achieved:.2f} MHz, below {target:.0f} MHz")
    return (achieved, usage), errors


def selftest(folder):
    """Every bad case must be refused and the good case accepted."""
    folder = Path(folder)
    cases = [
        ("good stat", lambda: check_stat(folder / "ooc_good_stat.txt"), True),
        ("good log", lambda: check_log(folder / "ooc_good_log.txt", 120), True),
        ("stat over the EBR allocation", lambda: check_stat(folder / "ooc_bad_ebr_stat.txt"), False),
        ("stat over the allocation through its DPR16X4",
         lambda: check_stat(folder / "ooc_bad_dpr_stat.txt"), False),
        ("log below 120 MHz", lambda: check_log(folder / "ooc_slow_log.txt", 120), False),
        ("log without a timing line", lambda: check_log(folder / "ooc_unfinished_log.txt", 120), False),
        ("missing log", lambda: check_log(folder / "no_such_log.txt", 120), False),
    ]
    passed = failed = 0
    for name, run, expected in cases:
        _, errors = run()
        ok = (not errors) == expected
        print(f"check_ooc: {name}: {'accepted' if not errors else 'refused'}"
              f"{'' if ok else ' (wrong)'}" + (f": {errors[0]}" if errors else ""))
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat")
    parser.add_argument("--freq", type=float, default=120)
    parser.add_argument("--selftest", metavar="FOLDER")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.stat or not args.logs:
        parser.error("--stat and at least one log are needed")

    passed = failed = 0
    result, errors = check_stat(args.stat)
    if result:
        counts, luts = result
        print(f"check_ooc: {luts} LUT4 counting carry cells twice and distributed RAMs six times "
              f"({counts.get('LUT4', 0)} LUT4, {counts.get('CCU2C', 0)} CCU2C, "
              f"{counts.get('TRELLIS_DPR16X4', 0)} TRELLIS_DPR16X4), "
              f"{counts.get('DP16KD', 0)} DP16KD, {counts.get('MULT18X18D', 0)} MULT18X18D, "
              f"{counts.get('TRELLIS_FF', 0)} TRELLIS_FF")
    for error in errors:
        print("check_ooc: FAIL " + error)
    passed, failed = (passed + 1, failed) if not errors else (passed, failed + 1)

    for log in args.logs:
        result, errors = check_log(log, args.freq)
        if result:
            achieved, usage = result
            print(f"check_ooc: {log}: {achieved:.2f} MHz, {usage.get('TRELLIS_COMB', 0)} TRELLIS_COMB, "
                  f"{usage.get('TRELLIS_RAMW', 0)} TRELLIS_RAMW")
        for error in errors:
            print("check_ooc: FAIL " + error)
        passed, failed = (passed + 1, failed) if not errors else (passed, failed + 1)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
