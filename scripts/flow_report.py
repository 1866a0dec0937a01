#!/usr/bin/env python3
"""Flow report extraction"""
import argparse
import json
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def fail(message):
    print("flow_report: FAIL: " + message)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def synth(log):
    text = read(log)
    if "End of script" not in text:
        fail("synthesis log has no end of script")
    blocks = text.split("=== dovetail_top ===")
    if len(blocks) < 2:
        fail("synthesis log has no statistics of dovetail_top")
    counts = {}
    for line in blocks[-1].splitlines()[:80]:
        match = re.match(r"\s+(\d+)\s+(\$?[A-Za-z_][\w$]*)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    for cell in ("LUT4", "TRELLIS_FF", "CCU2C"):
        if cell not in counts:
            fail(f"no {cell} count in synthesis statistics")
    luts = counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts.get("TRELLIS_DPR16X4", 0)
    print(f"synth: {'LUT4':11s} {counts['LUT4']:7d}, CCU2C {counts['CCU2C']}, "
          f"TRELLIS_DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)}")
    print(f"synth: LUT equivalent {luts:7d} of {DEVICE['LUT4']:6d} ({100.0 * luts / DEVICE['LUT4']:5.1f}%)")
    for cell in ("TRELLIS_FF", "DP16KD", "MULT18X18D"):
        used = counts.get(cell, 0)
        print(f"synth: {cell:11s} {used:7d} of {DEVICE[cell]:6d} ({100.0 * used / DEVICE[cell]:5.1f}%)")
    if luts > DEVICE["LUT4"]:
        fail("LUT equivalent over device capacity")
    over = [cell for cell in ("TRELLIS_FF", "DP16KD", "MULT18X18D") if counts.get(cell, 0) > DEVICE[cell]]
    if over:
        fail("over device capacity: " + ", ".join(over))


def pack(log):
    text = read(log)
    if "ERROR" in text:
        fail("pack reported an error")
    if "Device utilisation" not in text:
        fail("pack log has no device utilisation")
    for line in text.split("Device utilisation", 1)[1].splitlines()[1:40]:
        match = re.search(r"(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if match and int(match.group(2)) > 0:
            print(f"pack: {match.group(1):14s} {match.group(2):>7s}/{match.group(3):>7s} {match.group(4):>3s}%")
    print("pack: completed without error")


def describe(path):
    steps = path.get("path")
    if not steps:
        fail(f"critical path {path.get('from')} -> {path.get('to')} has no steps")
    logic = sum(step["delay"] for step in steps if step["type"] != "routing")
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    longest = max(steps, key=lambda step: step["delay"] if step["type"] == "routing" else -1.0)
    print(f"pnr: path {path['from']} -> {path['to']}: {logic + routing:.2f} ns, "
          f"{logic:.2f} logic, {routing:.2f} routing, {len(steps)} steps")
    print(f"pnr:   from {steps[0]['from']['cell']} {tuple(steps[0]['from']['loc'])}")
    print(f"pnr:   to   {steps[-1]['to']['cell']} {tuple(steps[-1]['to']['loc'])}")
    print(f"pnr:   longest hop {longest['delay']:.2f} ns {tuple(longest['from']['loc'])} -> "
          f"{tuple(longest['to']['loc'])}")


def pnr(log, report):
    text = read(log)
    if "ERROR" in text:
        fail("place and route reported an error")
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not clocks:
        fail("no clock frequencies in the place and route log")
    failed = 0
    for name, (achieved, verdict, target) in sorted(clocks.items()):
        print(f"pnr: {name:40s} {achieved:8.2f} MHz against {target:7.2f} MHz {verdict}")
        failed += verdict == "FAIL"
    if report:
        data = json.loads(read(report))
        for kind, figures in sorted(data.get("utilization", {}).items()):
            if figures.get("used"):
                print(f"pnr: {kind:14s} {figures['used']:7d} of {figures['available']:7d}")
        paths = data.get("critical_paths")
        if not paths:
            fail("report has no critical paths")
        for path in paths:
            describe(path)
    if failed:
        fail(f"{failed} clock(s) below target")
    print("pnr: every clock meets its target")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=["synth", "pack", "pnr"])
    parser.add_argument("log")
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.stage == "synth":
        synth(args.log)
    elif args.stage == "pack":
        pack(args.log)
    else:
        pnr(args.log, args.report)


if __name__ == "__main__":
    main()
