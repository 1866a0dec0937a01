#!/usr/bin/env python3
"""Lint the state snapshot and run its testbench."""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RTL = os.path.join(ROOT, "rtl", "top", "state_snapshot.sv")
BENCH = os.path.join(ROOT, "tb", "snapshot", "tb_state_snapshot.sv")

# label, arguments, should fail
RUNS = [
    ("snapshot", [], False),
    ("snapshot reference one set late", ["+plant=late"], True),
]


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nrun_tests: timed out after {timeout} s\n")
            code = -1
    with open(log) as handle:
        return code, handle.read(), time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "snapshot"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    passed = failed = 0

    def record(label, ok, detail):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {label}  {detail}", flush=True)

    if shutil.which("verilator") is None:
        record("verilator on PATH", False, "not found")
        print(f"{passed} passed, {failed} failed")
        return 1

    print("run_tests: lint state_snapshot with verilator -Wall", flush=True)
    code, text, seconds = run(["verilator", "--lint-only", "-Wall", RTL], os.path.join(args.build, "lint.log"), 300)
    record("lint", code == 0, f"{seconds:.1f} s" if code == 0 else text.strip().splitlines()[0])

    print("run_tests: build tb_state_snapshot", flush=True)
    work = os.path.join(args.build, "obj")
    code, text, seconds = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                               "--top-module", "tb_state_snapshot", "-o", "tb", "-Mdir", work, "-j", "2",
                               "-CFLAGS", "-O2", BENCH, RTL], os.path.join(args.build, "build.log"), 900)
    if code != 0:
        record("build tb_state_snapshot", False, "see " + os.path.join(args.build, "build.log"))
        for label, _, _ in RUNS:
            record(label, False, "not built")
    else:
        for index, (label, extra, should_fail) in enumerate(RUNS):
            print(f"run_tests: run {label}", flush=True)
            log = os.path.join(args.build, f"run{index}.log")
            code, text, seconds = run([os.path.join(work, "tb")] + extra, log, 900)
            lines = text.strip().splitlines()
            result = [line for line in lines if line.startswith("RESULT ")]
            summary = [line for line in lines if " checks, " in line]
            if should_fail:
                ok = code != 0 and result == ["RESULT FAIL"] and any(l.startswith("ERROR") for l in lines)
                detail = "caught as expected" if ok else "not caught, see " + log
            else:
                ok = code == 0 and result == ["RESULT PASS"]
                detail = (summary[-1] if summary else "") if ok else "see " + log
            record(label, ok, f"{detail} ({seconds:.1f} s)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
