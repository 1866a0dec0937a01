#!/usr/bin/env python3
"""Lint, build and run the gate, timing and supervisor unit testbenches."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

RTL = {
    "timing": ["rtl/timing/cdc_sync.sv", "rtl/timing/cdc_mailbox.sv",
               "rtl/timing/substep_timer.sv", "rtl/timing/plant_sequencer.sv"],
    "gate": ["rtl/gate/gate_capture.sv", "rtl/gate/gate_capture_unit.sv"],
    "interface": ["rtl/interface/channel_extrapolator.sv"],
    "supervisor": ["rtl/supervisor/clock_monitor.sv", "rtl/supervisor/supervisor.sv"],
}
ALL_RTL = [f for group in RTL.values() for f in group]

LINT_TOPS = ["gate_capture_unit", "substep_timer", "plant_sequencer", "channel_extrapolator", "supervisor"]


BENCHES = {
    "tb_gate_capture": ["rtl/timing/cdc_sync.sv", "rtl/gate/gate_capture.sv"],
    "tb_gate_mailbox": RTL["timing"] + RTL["gate"],
    "tb_sequencer": RTL["timing"] + RTL["interface"],
    "tb_supervisor": RTL["timing"] + RTL["supervisor"],
}

# Runs per bench: plusargs
RUNS = {
    "tb_gate_capture": [[]],
    "tb_gate_mailbox": (
        [["+scenario=0", f"+offset={o}", f"+deglitch={d}"] for d in (15, 1) for o in (0, 1300, 2700, 4000, 5300)]
        + [[f"+scenario={s}", f"+offset={o}", "+deglitch=15"] for s in (1, 2, 3) for o in (0, 2100, 4400)]
        + [["+scenario=4", f"+half={h}", "+deglitch=15"] for h in (5557, 5553)]
    ),
    "tb_sequencer": [[f"+verilator+seed+{s}"] for s in (1, 2, 3)],
    "tb_supervisor": [["+sup_half=15180"], ["+sup_half=12903"], ["+sup_half=11220", "+never_locked"]],
}

# The C++ is compiled at -O0, which builds in a third of the time and still simulates fast enough
VERILATOR_FLAGS = ["--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND",
                   "-Wno-ZERODLY", "-Wno-INITIALDLY", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


def run(command, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, f"timed out after {timeout} s"
    except FileNotFoundError as error:
        return 127, str(error)
    return result.returncode, result.stdout + result.stderr


def lint(source_root):
    failures = 0
    for top in LINT_TOPS:
        code, output = run(["verilator", "--lint-only", "-Wall", "--top-module", top] + ALL_RTL,
                           source_root, 300)
        warnings = [line for line in output.splitlines() if line.startswith("%")]
        ok = code == 0 and not warnings
        print(f"lint {top}: {'clean' if ok else 'FAIL'}", flush=True)
        for line in warnings[:10]:
            print("  " + line)
        failures += not ok
    return failures


def icarus(source_root, build_dir, tops, label):
    """The four-state top-level run uses Icarus, so the RTL must elaborate there too."""
    selected = []
    for top in tops:
        selected += ["-s", top]
    code, output = run(["iverilog", "-g2012", "-o", str(build_dir / f"icarus_{label}.vvp")] + selected + ALL_RTL,
                       source_root, 300)
    errors = [line for line in output.splitlines() if "error" in line.lower()]
    ok = code == 0 and not errors
    print(f"icarus elaboration of {' '.join(tops)}: {'clean' if ok else 'FAIL'}", flush=True)
    for line in errors[:10]:
        print("  " + line)
    return ok


def build(bench, source_root, build_dir):
    target = build_dir / bench
    if target.exists():
        shutil.rmtree(target)
    build_dir.mkdir(parents=True, exist_ok=True)
    sources = [f"tb/units_f/{bench}.sv"] + BENCHES[bench]
    code, output = run(["verilator"] + VERILATOR_FLAGS + ["--top-module", bench, "-Mdir", str(target),
                        "-o", "sim"] + sources, source_root, 900)
    if code != 0:
        print(f"build {bench}: FAIL")
        print("\n".join(output.splitlines()[-15:]))
        return None
    return target / "sim"


def judge(bench, output):
    """Return (ok, summary) for one simulation run."""
    if bench == "tb_gate_mailbox":
        lines = [line for line in output.splitlines() if line.startswith("scenario")]
        verdict = [line for line in output.splitlines() if line in ("PASS", "FAIL")]
        if len(lines) != 1 or len(verdict) != 1:
            return False, "no result line"
        return verdict[0] == "PASS", lines[0]
    match = re.search(r"^(\d+) passed, (\d+) failed$", output, re.MULTILINE)
    if not match:
        return False, "no result line"
    passed, failed = int(match.group(1)), int(match.group(2))
    return failed == 0 and passed > 0, match.group(0)


def simulate(bench, binary, plusargs, source_root):
    code, output = run([str(binary)] + plusargs, source_root, 600)
    ok, summary = judge(bench, output)
    if code != 0:
        ok = False
    return ok, summary, output


def apply_mutant(line, work_root):
    path, old, new, bench = [part.strip() for part in line.split(" | ")]
    target = work_root / path
    text = target.read_text()
    if text.count(old) != 1:
        raise ValueError(f"{path}: text to replace occurs {text.count(old)} times")
    target.write_text(text.replace(old, new))
    return path, bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/gate", help="build folder")
    parser.add_argument("--no-mutants", action="store_true", help="skip the planted-fault runs")
    args = parser.parse_args()

    build_dir = (ROOT / args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    for tool in ("verilator", "iverilog"):
        if shutil.which(tool) is None:
            print(f"{tool} not found")
            print("0 passed, 1 failed")
            return 1

    # The timing checker must reject a known bad result
    code, output = run([sys.executable, "tb/units_f/check_ooc.py", "--ooc", "tests/cases/gate_ooc", "--seeds", "1",
                        "--unit", "gate_capture_unit=gate_clk=200,solve_clk=120"], ROOT, 60)
    rejected = code == 1 and "FAIL gate_capture_unit seed 1: gate_clk" in output and "missing" in output
    print(f"{'PASS' if rejected else 'FAIL'} timing checker rejects tests/cases/gate_ooc", flush=True)
    passed += rejected
    failed += not rejected

    lint_failures = lint(ROOT)
    passed += len(LINT_TOPS) - lint_failures
    failed += lint_failures

    elaborated = icarus(ROOT, build_dir, LINT_TOPS, "units")
    passed += elaborated
    failed += not elaborated

    for bench in BENCHES:
        print(f"build {bench}", flush=True)
        binary = build(bench, ROOT, build_dir)
        if binary is None:
            failed += 1
            continue
        for plusargs in RUNS[bench]:
            ok, summary, output = simulate(bench, binary, plusargs, ROOT)
            print(f"{'PASS' if ok else 'FAIL'} {bench} {' '.join(plusargs)}: {summary}", flush=True)
            if not ok:
                print("\n".join(line for line in output.splitlines() if "FAIL" in line)[:2000])
            passed += ok
            failed += not ok

    if not args.no_mutants:
        mutant_file = ROOT / "tests/cases/gate_mutants.txt"
        lines = [line for line in mutant_file.read_text().splitlines() if line and not line.startswith("#")]
        for number, line in enumerate(lines):
            work_root = build_dir / f"mutant{number}"
            if work_root.exists():
                shutil.rmtree(work_root)
            (work_root / "tb").mkdir(parents=True)
            shutil.copytree(ROOT / "rtl", work_root / "rtl")
            shutil.copytree(ROOT / "tb/units_f", work_root / "tb/units_f")
            try:
                path, bench = apply_mutant(line, work_root)
            except (ValueError, OSError) as error:
                print(f"FAIL mutant {number}: {error}")
                failed += 1
                continue
            binary = build(bench, work_root, work_root / "build")
            if binary is None:
                print(f"FAIL mutant {number} in {path}: does not build")
                failed += 1
                continue
            caught = False
            for plusargs in RUNS[bench]:
                ok, summary, _ = simulate(bench, binary, plusargs, work_root)
                if not ok:
                    caught = True
                    break
            print(f"{'PASS' if caught else 'FAIL'} mutant {number} in {path}: "
                  f"{'caught by ' + bench + ' ' + ' '.join(plusargs) + ': ' + summary if caught else 'not caught by ' + bench}",
                  flush=True)
            passed += caught
            failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
