#!/usr/bin/env python3
"""Check hilmodel's CSV files for the one-leg case against hand formulas."""
import csv
import math
import sys


def rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sine(j):
    return round(131071 * math.sin(2 * math.pi * (j + 0.5) / 4096))


def main():
    out = sys.argv[1]
    failures = []

    def expect(label, actual, expected):
        if actual != expected:
            failures.append(f"{label}: {actual}, expected {expected}")

    # Engine 0 state 1 takes one pulse of 30 upper samples at 16 per sample
    states = rows(f"{out}/states.csv")
    expect("states rows", len(states), 260)
    expect("x1 after step 0", int(states[0]["e0_x1"]), 480)
    expect("x1 after step 259", int(states[-1]["e0_x1"]), 480)

    events = [(int(r["n"]), r["event"], int(r["engine"]), int(r["leg"])) for r in rows(f"{out}/events.csv")]
    for wanted in [(0, "cond", 0, 0), (2, "open", 0, 0), (10, "swap_request", -1, -1), (50, "swap", -1, -1)]:
        if wanted not in events:
            failures.append(f"event {wanted} missing")

    # Slow solutions from the second bank (G^-1 = 2^13) after the swap at 50
    slow = rows(f"{out}/slow.csv")
    voltage = {0: 0}
    for m in range(1, 6):
        voltage[m] = sat(8192 * sine((1024 * m) % 4096), 32)
    expect("slow rows", [int(r["m"]) for r in slow], [1, 2, 3, 4, 5])
    for r in slow:
        expect(f"V0 at m={r['m']}", int(r["v0"]), voltage[int(r["m"])])

    # Extrapolated channel 0 and its scaled output
    channels = rows(f"{out}/channels.csv")
    outputs = rows(f"{out}/outputs.csv")
    expect("channel rows", len(channels), 260)
    expect("output rows", len(outputs), 260)
    e, increment, previous, current = 0, 0, 0, 0
    for n in range(min(260, len(channels), len(outputs))):
        m, offset = divmod(n, 50)
        if offset == 2:
            previous, current = current, voltage[m]
            increment = ((current - previous) * 1311) >> 16
            e = sat(current + 2 * increment, 32)
        else:
            e = sat(e + increment, 32)
        expect(f"E0 at n={n}", int(channels[n]["e0"]), e)
        expect(f"y0 at n={n}", int(outputs[n]["y0"]), sat(((e >> 14) * 8192 >> 16), 16))

    for failure in failures[:10]:
        print("  " + failure)
    print(f"checked {len(states)} sub-steps, {len(slow)} slow steps, {len(failures)} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
