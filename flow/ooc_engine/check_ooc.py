#!/usr/bin/env python3
"""Check the out-of-context synthesis and place-and-route results of one fast engine."""

import argparse
import re
import sys

EXPECTED = {"MULT18X18D": 34, "DP16KD": 34}
ALLOCATION = 9000
FORBIDDEN = ("$mul", "$__MUL18X18", "ALU54B")
FREQUENCY = re.compile(r"Max frequency for clock +'([^']+)': +([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
UTILISATION = re.compile(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_RAMW):\s+(\d+)/\s*(\d+)")


def read_stat(path):
    counts = {}
    with open(path) as stat:
        for line in stat:
            match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    return counts


def allocation_luts(counts):
    # Count each CCU2C twice and each 16 x 4 LUT RAM as its four RAM and two write LUTs
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 6 * counts.get("TRELLIS_DPR16X4", 0)


def check_stat(path):
    errors = []
    counts = read_stat(path)
    if "LUT4" not in counts:
        return counts, [f"{path}: no cell counts found"]
    if allocation_luts(counts) > ALLOCATION:
        errors.append(f"{path}: {allocation_luts(counts)} LUT4 with carries and LUT RAM, "
                      f"above the allocation of {ALLOCATION}")
    for cell, number in EXPECTED.items():
        if counts.get(cell, 0) != number:
            errors.append(f"{path}: {counts.get(cell, 0)} {cell}, expected {number}")
    for cell in counts:
        if any(cell.startswith(name) for name in FORBIDDEN):
            errors.append(f"{path}: unexpected cell {cell}")
    return counts, errors


def check_log(path, target):
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"{path}: {error}"]
    found = FREQUENCY.findall(text)
    if not found:
        return None, [f"{path}: no final timing line, nextpnr did not finish"]
    clock, achieved, _, _ = found[-1]
    achieved = float(achieved)
    usage = {name: (int(used), int(total)) for name, used, total in UTILISATION.findall(text)}
    errors = []
    if achieved < target:
        errors.append(f"{path}: clock {clock} reaches {achieved:.2f} MHz, below {target:.0f} MHz")
    return (achieved, usage), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    passed = failed = 0
    counts, errors = check_stat(args.stat)
    print(f"synthesis: {counts.get('LUT4', 0)} LUT4, {counts.get('CCU2C', 0)} CCU2C, "
          f"{counts.get('TRELLIS_DPR16X4', 0)} TRELLIS_DPR16X4 ({allocation_luts(counts)} LUT4 in all, "
          f"allocation {ALLOCATION}), {counts.get('TRELLIS_FF', 0)} FF, "
          f"{counts.get('MULT18X18D', 0)} MULT18X18D, {counts.get('DP16KD', 0)} DP16KD")
    for error in errors:
        print("FAIL " + error)
    passed, failed = (passed + 1, failed) if not errors else (passed, failed + 1)

    for path in args.logs:
        result, errors = check_log(path, args.freq)
        if result:
            achieved, usage = result
            comb = usage.get("TRELLIS_COMB", (0, 0))
            print(f"{path}: {achieved:.2f} MHz against {args.freq:.0f} MHz, "
                  f"{comb[0]} of {comb[1]} TRELLIS_COMB")
        for error in errors:
            print("FAIL " + error)
        passed, failed = (passed + 1, failed) if not errors else (passed, failed + 1)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
