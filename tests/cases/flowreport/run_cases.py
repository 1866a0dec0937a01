#!/usr/bin/env python3
"""Bad and good inputs of the place-and-route verdicts"""
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "flow_report.py")

# Routed figures of a passing run, in MHz: (constraint, achieved)
CLOCKS = {"gate_clk": (150.0, 151.2), "solve_clk": (90.0, 92.5), "mem_clk": (100.0, 110.3),
          "eth_tx_clk": (125.0, 131.0), "rgmii_rxc": (125.0, 140.9), "sup_clk": (44.6, 150.2)}


def log_text(drop=None, slow=None, idle=None, unconstrained=None, extra=""):
    """Write the lines of a nextpnr-ecp5 log that the verdict reads"""
    lines = []
    for name, (target, _) in list(CLOCKS.items()) + [("eth_txc_clk", (125.0, None)), ("ref_clk", (25.0, None))]:
        if name not in (drop, unconstrained):
            lines.append(f"Info: constraining clock net '{name}' to {target:.2f} MHz")
    for stage in ("placed", "routed"):
        lines.append(f"Info: Timing analysis of the {stage} design")
        for name, (target, achieved) in CLOCKS.items():
            if name == drop:
                continue
            shown = f"$glbnet${name}" if name != "rgmii_rxc" else name
            if name == idle:
                lines.append(f"Info: Clock '{shown}' has no interior paths")
                continue
            timed_at = 12.0 if name == unconstrained else target + 0.01
            reached = achieved - 10.0 if name == slow else achieved
            verdict = "PASS" if reached >= timed_at else "FAIL"
            lines.append(f"Info: Max frequency for clock '{shown}': {reached:.2f} MHz ({verdict} at {timed_at:.2f} MHz)")
        lines.append("Info: Clock '$glbnet$eth_txc_clk' has no interior paths")
    lines.append(extra)
    return "\n".join(lines) + "\n"


def judged(label, arguments, code, text):
    """Run the report script, and tell whether it exits with code and prints text"""
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)
    output = result.stdout + result.stderr
    good = result.returncode == code and text in output
    print(f"flow-report-test: {'PASS' if good else 'FAIL'} {label}")
    if not good:
        print(output)
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--lpf", action="append", required=True)
    parser.add_argument("--clocks", required=True)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    lpf = [option for path in args.lpf for option in ("--lpf", path)]

    # label, log text, nextpnr status, options, text the verdict must hold (None for a pass)
    cases = [
        ("routed run meeting every clock passes", log_text(), 0, "", None),
        ("clock below its constraint fails", log_text(slow="solve_clk"), 1, "", "solve_clk: 82.50 MHz below 90.00"),
        ("clock missing from the log fails", log_text(drop="sup_clk"), 0, "", "sup_clk: missing"),
        ("constraint that missed its net fails", log_text(unconstrained="gate_clk"), 0, "",
         "gate_clk: the log does not constrain it"),
        ("clock without paths that is not forwarded fails", log_text(idle="mem_clk"), 0, "",
         "mem_clk: no interior path, and it is not a forwarded clock"),
        ("run with the allow-fail option fails", log_text(), 0, "--timing-allow-fail", "no release figure"),
        ("error in the log fails", log_text(extra="ERROR: Unable to find legal placement"), 1, "",
         "log: ERROR: Unable to find legal placement"),
    ]
    passed = failed = 0
    for number, (label, text, status, options, expected) in enumerate(cases):
        folder = os.path.join(args.build, f"seed{number + 1}")
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, "pnr.log")
        with open(log, "w") as handle:
            handle.write(text)
        verdict = os.path.join(folder, "verdict.json")
        result = subprocess.run([sys.executable, SCRIPT, "pnr", log, "--clocks", args.clocks, "--status", str(status),
                                 f"--options={options}", "--verdict", verdict] + lpf, capture_output=True, text=True)
        try:
            with open(verdict) as handle:
                problems = json.load(handle)["problems"]
        except (OSError, ValueError, KeyError):
            problems = None
        if problems is None or result.returncode != 0:
            good = False
        elif expected is None:
            good = not problems
        else:
            good = any(expected in problem for problem in problems)
        print(f"flow-report-test: {'PASS' if good else 'FAIL'} {label}")
        if not good:
            print(result.stdout + result.stderr)
        passed += good
        failed += not good

        # Hold estimate of every seed but the third
        with open(os.path.join(folder, "hold.status"), "w") as handle:
            handle.write("1\n" if number == 2 else "0\n")

    # Copy seed 1 as a second passing seed 8; seed 2 misses a clock, seed 3 fails its hold estimate
    os.makedirs(os.path.join(args.build, "seed8"), exist_ok=True)
    for name in ("verdict.json", "hold.status"):
        with open(os.path.join(args.build, "seed1", name)) as source:
            with open(os.path.join(args.build, "seed8", name), "w") as copy:
                copy.write(source.read())
    releases = [
        ("committed seed and another passing", ["--committed", "1", "--seeds", "1", "8"], 0, "seeds 1, 8 meet"),
        ("committed seed alone is no release", ["--committed", "1", "--seeds", "1"], 1, "no seed besides"),
        ("committed seed alone passes the single-seed run", ["--committed", "1", "--seeds", "1", "--alone"], 0,
         "meets every clock"),
        ("committed seed missing a clock fails", ["--committed", "2", "--seeds", "1", "2"], 1,
         "committed seed 2 misses"),
        ("seed whose hold estimate failed does not count", ["--committed", "1", "--seeds", "1", "3"], 1,
         "no seed besides"),
        ("seed that was never run does not count", ["--committed", "1", "--seeds", "1", "9"], 1, "cannot read"),
    ]
    for label, options, code, text in releases:
        good = judged(label, ["release", "--flow", args.build] + options, code, text)
        passed += good
        failed += not good

    # Synthesis logs with and without a net driven twice
    statistics = "=== dovetail_top ===\n\n     58000   LUT4\n     59900   TRELLIS_FF\n      3000   CCU2C\n"
    conflict = "Warning: multiple conflicting drivers for dovetail_top.\\ethernet.core.receiver.position [0]:\n"
    syntheses = [
        ("synthesis log without warnings passes", statistics + "End of script.\n", 0, "LUT equivalent"),
        ("synthesis log with a net driven twice fails", conflict + statistics + "End of script.\n", 1,
         "1 conflicting-driver warnings"),
        ("synthesis log with a driver resolved to a constant fails",
         "Warning: Driver-driver conflict for \\position [1] between cell a.Q and constant 1'0 in eth_rx: "
         "Resolved using constant.\n" + statistics + "End of script.\n", 1, "Driver-driver conflict"),
    ]
    for number, (label, text, code, expected) in enumerate(syntheses):
        log = os.path.join(args.build, f"synth{number + 1}.log")
        with open(log, "w") as handle:
            handle.write(text)
        good = judged(label, ["synth", log], code, expected)
        passed += good
        failed += not good

    print(f"flow-report-test: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
