#!/usr/bin/env python3
"""Run the fast engine testbench on its cases and report each result."""

import subprocess
import sys
import time

CHECK = "flow/ooc_engine/check_ooc.py"
LOOP = "flow/ooc_engine/loop_timing.py"
STAT = "tests/cases/engine/stat_good.txt"
CASE = "tests/cases/engine/"

# Checker cases: name, arguments, expected exit code
CHECKER_CASES = [
    ("out-of-context checker passes a good run", ["--stat", STAT, "--freq", "120", "tests/cases/engine/pnr_fast.log"], 0),
    ("out-of-context checker rejects a slow run", ["--stat", STAT, "--freq", "120", "tests/cases/engine/pnr_slow.log"], 1),
    ("out-of-context checker rejects an unfinished log", ["--stat", STAT, "--freq", "120", "tests/cases/engine/pnr_truncated.log"], 1),
    ("out-of-context checker rejects a 35th multiplier", ["--stat", "tests/cases/engine/stat_extra_mult.txt", "--freq", "120", "tests/cases/engine/pnr_fast.log"], 1),
    ("out-of-context checker rejects duty products left in fabric", ["--stat", "tests/cases/engine/stat_fabric_duty.txt", "--freq", "120", "tests/cases/engine/pnr_fast.log"], 1),
    ("out-of-context checker rejects a missing log", ["--stat", STAT, "--freq", "120", "tests/cases/engine/no_such.log"], 1),
    ("out-of-context checker rejects an engine over its allocation", ["--stat", "tests/cases/engine/stat_over_allocation.txt", "--freq", "120", "tests/cases/engine/pnr_fast.log"], 1),
    ("out-of-context checker counts LUT RAM against the allocation", ["--stat", "tests/cases/engine/stat_lut_ram.txt", "--freq", "120", "tests/cases/engine/pnr_fast.log"], 1),
]

# Loop timing checker cases: name, netlist, report, expected exit code
LOOP_CASES = [
    ("loop timing checker passes a timed loop", "loop_netlist.json", "loop_report.json", 0),
    ("loop timing checker rejects an untimed multiplier input", "loop_netlist.json", "loop_report_untimed_input.json", 1),
    ("loop timing checker rejects a report without net timings", "loop_netlist.json", "loop_report_plain.json", 1),
    ("loop timing checker rejects an ALU54B", "loop_netlist_alu.json", "loop_report.json", 1),
    ("loop timing checker rejects a multiplier without its registers", "loop_netlist_unregistered.json", "loop_report.json", 1),
]

# Testbench cases: name, arguments, expected exit code
CASES = [
    ("capacity, 7 legs and 1 link", ["--scenario", "capacity", "--legs", "7", "--links", "1", "--steps", "5000"], 0),
    ("capacity, 6 legs and 2 links", ["--scenario", "capacity", "--legs", "6", "--links", "2", "--steps", "5000", "--seed", "2"], 0),
    ("stops, swaps and restarts, 7 legs", ["--scenario", "random", "--legs", "7", "--links", "1", "--steps", "20000", "--seed", "11"], 0),
    ("stops, swaps and restarts, 3 legs and 2 links", ["--scenario", "random", "--legs", "3", "--links", "2", "--steps", "20000", "--seed", "12"], 0),
    ("stops, swaps and restarts, 6 legs and 2 links", ["--scenario", "random", "--legs", "6", "--links", "2", "--steps", "20000", "--seed", "13"], 0),
    ("missing topologies raise the plant fault", ["--scenario", "fault", "--legs", "5", "--links", "1", "--steps", "10000", "--seed", "3"], 0),
    ("a corrupted expectation is reported", ["--scenario", "capacity", "--legs", "7", "--links", "1", "--steps", "200", "--corrupt", "57"], 1),
    ("a corrupted link operand is reported", ["--scenario", "capacity", "--legs", "7", "--links", "1", "--steps", "200", "--corrupt-operand", "57"], 1),
    ("a corrupted export beat is reported", ["--scenario", "capacity", "--legs", "7", "--links", "1", "--steps", "200", "--corrupt-export", "57"], 1),
    ("a corrupted T of an unused leg is reported", ["--scenario", "capacity", "--legs", "4", "--links", "1", "--steps", "200", "--corrupt-terminal", "57"], 1),
    ("a corrupted held state of a faulted engine is reported", ["--scenario", "fault", "--legs", "5", "--links", "1", "--steps", "10000", "--seed", "3", "--corrupt-held", "3"], 1),
    ("a descriptor with three links is refused", ["--scenario", "badlinks", "--legs", "4", "--links", "3", "--steps", "50"], 0),
    ("a leg current off its fixed row is refused", ["--scenario", "badrows", "--legs", "4", "--links", "1", "--steps", "50"], 0),
    ("a leg on a link the descriptor does not have is refused", ["--scenario", "badleglink", "--legs", "3", "--links", "1", "--steps", "50"], 0),
    ("a link voltage off its fixed row is refused", ["--scenario", "badlinkrow", "--legs", "6", "--links", "2", "--steps", "50"], 0),
    ("a swap or restart into a bank off the fixed rows faults at its first step", ["--scenario", "badswap", "--legs", "5", "--links", "1", "--steps", "20000", "--seed", "15"], 0),
    ("fields of unused legs and links are not checked", ["--scenario", "unusedrows", "--legs", "4", "--links", "1", "--steps", "5000", "--seed", "14"], 0),
    ("initial terminal voltages of zero, stops, swaps and restarts", ["--scenario", "random", "--legs", "5", "--links", "2", "--steps", "20000", "--seed", "16", "--zero-terminal"], 0),
    ("a wrong initial terminal voltage is reported", ["--scenario", "random", "--legs", "7", "--links", "1", "--steps", "20000", "--seed", "11", "--skew-terminal"], 1),
]


def run_checker():
    passed = failed = 0
    cases = [(name, [CHECK] + arguments, expected) for name, arguments, expected in CHECKER_CASES]
    cases += [(name, [LOOP, "--netlist", CASE + netlist, "--report", CASE + report, "--freq", "120"], expected)
              for name, netlist, report, expected in LOOP_CASES]
    for name, arguments, expected in cases:
        try:
            result = subprocess.run([sys.executable] + arguments, capture_output=True, text=True, timeout=60)
            code = result.returncode
            tail = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
        except (OSError, subprocess.TimeoutExpired) as error:
            code, tail = None, str(error)
        ok = code == expected
        print(f"{'PASS' if ok else 'FAIL'} {name}: {tail}", flush=True)
        passed += ok
        failed += not ok
    return passed, failed


def main():
    if len(sys.argv) != 2:
        print("usage: run_engine_tests.py TESTBENCH", file=sys.stderr)
        return 2
    bench = sys.argv[1]
    passed, failed = run_checker()
    for name, arguments, expected in CASES:
        start = time.monotonic()
        try:
            result = subprocess.run([bench] + arguments, capture_output=True, text=True, timeout=600)
            code = result.returncode
            tail = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
        except (OSError, subprocess.TimeoutExpired) as error:
            code = None
            tail = str(error)
        ok = code == expected and (code != 0 or tail.startswith("1 passed, 0 failed"))
        seconds = time.monotonic() - start
        print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.1f} s): {tail}", flush=True)
        if not ok and code is not None:
            print(result.stdout[-2000:], flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
