#!/usr/bin/env python3
"""Check an out-of-context nextpnr run of the host port against its clocks and report its resources."""

import argparse
import json
import re
import sys

CROSS = re.compile(r"Max delay posedge (\S+)\s*->\s*posedge (\S+)\s*:\s*([0-9.]+) ns")
CELL = re.compile(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report file")
    parser.add_argument("targets", nargs="+", help="CLOCK=MHZ")
    parser.add_argument("--stat", help="yosys stat output, for LUT4 and CCU2C counts")
    parser.add_argument("--log", help="nextpnr log, for the delays between clocks")
    parser.add_argument("--lut-limit", type=int,
                        help="largest allowed LUT4 count with each CCU2C counted twice and each DPR16X4 six times")
    parser.add_argument("--ebr-limit", type=int, help="largest allowed DP16KD count")
    args = parser.parse_args()

    ok = True
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        for target in args.targets:
            clock, mhz = target.split("=")
            fmax = report["fmax"][clock]
            achieved, constraint = float(fmax["achieved"]), float(fmax["constraint"])
            if abs(constraint - float(mhz)) > 0.05:
                print(f"check_ooc: FAIL {clock}: constrained at {constraint:.2f} MHz, expected {mhz} MHz")
                ok = False
                continue
            verdict = "PASS" if achieved >= float(mhz) else "FAIL"
            ok = ok and verdict == "PASS"
            print(f"check_ooc: {verdict} {clock}: {achieved:.2f} MHz against {mhz} MHz")
        used = {name: entry["used"] for name, entry in report["utilization"].items() if entry["used"]}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"check_ooc: FAIL {args.report}: cannot read the report ({error})")
        return 1
    print("check_ooc: placed cells " + ", ".join(f"{name} {count}" for name, count in sorted(used.items())))

    if args.stat:
        try:
            with open(args.stat) as handle:
                cells = {name: int(count) for count, name in CELL.findall(handle.read())}
            luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0)
        except (OSError, KeyError) as error:
            print(f"check_ooc: FAIL cannot read the synthesis figures ({error})")
            return 1
        print(f"check_ooc: LUT4 {cells['LUT4']}, CCU2C {cells.get('CCU2C', 0)}, "
              f"DPR16X4 {cells.get('TRELLIS_DPR16X4', 0)}, {luts} LUT4 with each CCU2C counted twice "
              f"and each DPR16X4 six times, DP16KD {cells.get('DP16KD', 0)}, "
              f"TRELLIS_FF {cells.get('TRELLIS_FF', 0)}")
        if args.lut_limit is not None:
            verdict = "PASS" if luts <= args.lut_limit else "FAIL"
            ok = ok and verdict == "PASS"
            print(f"check_ooc: {verdict} {luts} LUT4 against the limit of {args.lut_limit}")
        if args.ebr_limit is not None:
            verdict = "PASS" if cells.get("DP16KD", 0) <= args.ebr_limit else "FAIL"
            ok = ok and verdict == "PASS"
            print(f"check_ooc: {verdict} {cells.get('DP16KD', 0)} DP16KD against the limit of {args.ebr_limit}")

    if args.log:
        try:
            with open(args.log) as handle:
                found = CROSS.findall(handle.read())
        except OSError as error:
            print(f"check_ooc: FAIL cannot read the log ({error})")
            return 1
        routed = {(source, sink): float(delay) for source, sink, delay in found}
        for (source, sink), delay in sorted(routed.items()):
            print(f"check_ooc: {source} to {sink}: {delay:.2f} ns")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
