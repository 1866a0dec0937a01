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

    # Refuse a net with two drivers, which synthesis resolves to one of them with a warning only
    conflicts = re.findall(r"^Warning: ((?:multiple conflicting drivers|Driver-driver conflict) for .*)$", text, re.M)
    if conflicts:
        fail(f"{len(conflicts)} conflicting-driver warnings in synthesis, first: {conflicts[0]}")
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


def lpf_frequencies(paths):
    figures = {}
    for path in paths:
        for line in read(path).splitlines():
            match = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', line, re.IGNORECASE)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def expected_clocks(path):
    clocks = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 2 or (len(words) == 2 and words[1] != "forwarded"):
            fail(f"{path}:{number}: expected a clock name and optionally 'forwarded', found '{line.strip()}'")
        clocks[words[0]] = len(words) == 2
    if not clocks:
        fail(f"{path} names no clock")
    return clocks


def clock_name(name):
    return name[len("$glbnet$"):] if name.startswith("$glbnet$") else name


def pnr(log, report, lpf, clock_table, verdict_path, status, options):
    text = read(log)
    problems = []
    if status is not None and status != 0:
        problems.append(f"nextpnr exited with {status}")
    if "--timing-allow-fail" in options or "--lpf-allow-unconstrained" in options:
        problems.append(f"run with {options.strip()}, so it is no release figure")

    # Last figure of each clock, which is the routed one
    constrained = {}
    for match in re.finditer(r"constraining clock net '([^']+)' to ([\d.]+) MHz", text):
        constrained[clock_name(match.group(1))] = float(match.group(2))
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        clocks[clock_name(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
    idle = {clock_name(match.group(1)) for match in re.finditer(r"Clock '([^']+)' has no interior paths", text)}
    if not clocks:
        problems.append("no clock frequencies in the place and route log")

    # Every expected clock at its constraint
    figures = lpf_frequencies(lpf) if lpf else {}
    expected = expected_clocks(clock_table) if clock_table else {}
    rows = []
    for name, forwarded in expected.items():
        target = figures.get(name)
        if target is None:
            problems.append(f"{name}: no FREQUENCY constraint in {', '.join(lpf)}")
            continue
        applied = constrained.get(name)
        if applied is None or abs(applied - target) > 0.005:
            problems.append(f"{name}: the log does not constrain it to {target:.2f} MHz "
                            f"({'not constrained' if applied is None else f'{applied:.2f} MHz'})")
        if name in clocks:
            achieved, verdict, timed_at = clocks[name]
            # nextpnr times a whole picosecond period, a little above the constraint
            if timed_at < target - 0.005 or timed_at > target * 1.002:
                problems.append(f"{name}: timed at {timed_at:.2f} MHz, not at its constraint of {target:.2f} MHz")
            if verdict != "PASS" or achieved < target:
                problems.append(f"{name}: {achieved:.2f} MHz below {target:.2f} MHz")
            rows.append((name, f"{achieved:8.2f} MHz", target, verdict))
        elif name in idle and forwarded:
            rows.append((name, "no interior path", target, "forwarded"))
        elif name in idle:
            problems.append(f"{name}: no interior path, and it is not a forwarded clock")
            rows.append((name, "no interior path", target, "FAIL"))
        else:
            problems.append(f"{name}: missing from the place and route log")
            rows.append((name, "missing", target, "FAIL"))
    for name, (achieved, verdict, timed_at) in sorted(clocks.items()):
        if name not in expected:
            rows.append((name, f"{achieved:8.2f} MHz", timed_at, verdict))
            if verdict != "PASS":
                problems.append(f"{name}: {achieved:.2f} MHz below {timed_at:.2f} MHz")
    for name, achieved, target, verdict in rows:
        print(f"pnr: {name:40s} {achieved:>16s} against {target:7.2f} MHz {verdict}")

    if report:
        try:
            with open(report) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            data = {}
            problems.append(f"cannot read {report}: {error}")
        for kind, figures_used in sorted(data.get("utilization", {}).items()):
            if figures_used.get("used"):
                print(f"pnr: {kind:14s} {figures_used['used']:7d} of {figures_used['available']:7d}")
        paths = data.get("critical_paths")
        if data and not paths:
            problems.append("report has no critical paths")
        for path in paths or []:
            describe(path)
    errors = [line for line in text.splitlines() if line.startswith("ERROR") and "Max frequency" not in line]
    problems.extend(f"log: {line}" for line in errors[:5])

    for problem in problems:
        print(f"pnr: FAIL {problem}")
    if verdict_path:
        with open(verdict_path, "w") as handle:
            json.dump({"log": log, "options": options.strip(), "problems": problems,
                       "clocks": [list(row) for row in rows]}, handle, indent=1)
        print(f"pnr: verdict written to {verdict_path}")
    elif problems:
        fail(f"{len(problems)} problem(s) in {log}")
    if not problems:
        print("pnr: every clock meets its target")


def release(committed, seeds, flow, alone):
    passed = []
    for seed in seeds:
        path = f"{flow}/seed{seed}/verdict.json"
        try:
            with open(path) as handle:
                verdict = json.load(handle)
        except (OSError, ValueError) as error:
            verdict = {"problems": [f"cannot read {path}: {error}"]}
        problems = list(verdict.get("problems", []))
        try:
            with open(f"{flow}/seed{seed}/hold.status") as handle:
                hold_status = handle.read().strip()
        except OSError:
            hold_status = "missing"
        if hold_status != "0":
            problems.append(f"routed hold estimate failed or did not run (status {hold_status})")
        state = "meets every clock and hold" if not problems else f"{len(problems)} problem(s)"
        print(f"release: seed {seed}{' (committed)' if seed == committed else ''}: {state}")
        for problem in problems:
            print(f"release:   {problem}")
        if not problems:
            passed.append(seed)
    others = [seed for seed in passed if seed != committed]
    if committed not in seeds:
        fail(f"the committed seed {committed} was not run")
    if committed not in passed:
        fail(f"the committed seed {committed} misses its targets")
    if not others and not alone:
        fail("no seed besides the committed one meets every clock and hold")
    print(f"release: seed{'s' if len(passed) > 1 else ''} {', '.join(map(str, passed))} meet{'' if len(passed) > 1 else 's'} every clock and hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=["synth", "pack", "pnr", "release"])
    parser.add_argument("log", nargs="?")
    parser.add_argument("--report")
    parser.add_argument("--lpf", action="append", default=[])
    parser.add_argument("--clocks")
    parser.add_argument("--verdict")
    parser.add_argument("--status", type=int)
    parser.add_argument("--options", default="")
    parser.add_argument("--committed", type=int)
    parser.add_argument("--seeds", type=int, nargs="*", default=[])
    parser.add_argument("--flow")
    parser.add_argument("--alone", action="store_true")
    args = parser.parse_args()
    if args.stage == "release":
        if args.committed is None or not args.seeds or not args.flow:
            fail("release needs --committed, --seeds and --flow")
        release(args.committed, args.seeds, args.flow, args.alone)
    elif not args.log:
        fail(f"{args.stage} needs a log")
    elif args.stage == "synth":
        synth(args.log)
    elif args.stage == "pack":
        pack(args.log)
    else:
        if not args.clocks or not args.lpf:
            fail("pnr needs --clocks and --lpf")
        pnr(args.log, args.report, args.lpf, args.clocks, args.verdict, args.status, args.options)


if __name__ == "__main__":
    main()
