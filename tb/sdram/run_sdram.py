#!/usr/bin/env python3
"""Lint the SDRAM RTL, check the SDRAM model and run the SDRAM unit testbench."""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "sdram")

RTL = ["rtl/timing/cdc_sync.sv", "rtl/timing/cdc_mailbox.sv", "rtl/sdram/sdram_pkg.sv", "rtl/sdram/sdram_secded.sv",
       "rtl/sdram/sdram_controller.sv", "rtl/sdram/sdram_registers.sv", "rtl/sdram/sdram_core.sv", "rtl/sdram/sdram_pins.sv",
       "rtl/sdram/sdram_subsystem.sv"]
BENCH = ["tb/sdram/tb_sdram.cpp", "tb/sdram/sdram_model.cpp"]
WAIVERS = "tb/sdram/sdram_lint.vlt"
CXXFLAGS = ["-O2", "-std=c++17"]

# Read window shifts, in ns of board delay against the assumed figure, and whether every word must read back
SHIFTS = [(0.0, True), (3.5, True), (-3.5, True), (4.0, False), (-4.5, False)]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def run(command, log, timeout, cwd=ROOT):
    started = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nrun_sdram: timed out after {timeout} s\n")
            code = -1
        except OSError as error:
            out.write(f"\nrun_sdram: cannot run {command[0]}: {error}\n")
            code = -1
    with open(log) as handle:
        return code, handle.read(), time.time() - started


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1] if lines else "no output"


def lint(root, build, results, extra=None, expect_clean=True, label="lint"):
    sources = [os.path.join(root, path) for path in RTL] + ([extra] if extra else [])
    top = os.path.splitext(os.path.basename(extra))[0] if extra else "sdram_subsystem"
    command = ["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", os.path.join(root, WAIVERS),
               "-y", os.path.join(root, "tb/prims"), "--top-module", top] + sources
    code, text, _ = run(command, os.path.join(build, label.replace(" ", "_") + ".log"), 300)
    warnings = [line for line in text.splitlines() if line.startswith("%Warning") or line.startswith("%Error")]
    if expect_clean:
        results.record(label, code == 0 and not warnings, f"{len(warnings)} warnings or errors")
    else:
        results.record(label, code != 0 and bool(warnings), f"refused with {len(warnings)} warnings or errors")


def build_bench(root, obj, log):
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O2", "--timescale", "1ns/1ps", "-Wno-fatal",
               os.path.join(root, WAIVERS), "-y", os.path.join(root, "tb/prims"), "--top-module", "tb_sdram",
               "--Mdir", obj, "-o", "Vtb_sdram", "-CFLAGS", " ".join(CXXFLAGS + ["-I" + os.path.join(root, "tb/sdram")])]
    command += [os.path.join(root, path) for path in RTL] + [os.path.join(root, "tb/sdram/tb_sdram.sv")]
    command += [os.path.join(root, path) for path in BENCH]
    code, text, seconds = run(command, log, 900)
    return code == 0 and os.path.exists(os.path.join(obj, "Vtb_sdram")), seconds


def model_test(build, results):
    binary = os.path.join(build, "model_test")
    code, text, _ = run(["g++"] + CXXFLAGS + ["-Wall", "-o", binary, "tb/sdram/model_test.cpp",
                                              "tb/sdram/sdram_model.cpp"], os.path.join(build, "model_build.log"), 300)
    if code != 0:
        results.record("model checks", False, "the model test does not compile")
        return
    code, text, _ = run([binary], os.path.join(build, "model_test.log"), 120)
    for line in text.splitlines():
        if line.startswith("PASS") or line.startswith("FAIL"):
            print("  " + line)
    results.record("model checks", code == 0 and last_line(text).endswith(" 0 failed"), last_line(text))


def bench_run(binary, arguments, log, timeout):
    code, text, seconds = run([binary] + arguments, log, timeout)
    for line in text.splitlines():
        if line.startswith("FAIL") or line.startswith("  model:"):
            print("  " + line)
    return code, text, seconds


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            rows.append(dict(zip(("name", "file", "original", "faulty", "expected"), fields)))
    return rows


def planted(edits, build, results):
    row = edits[0]
    root = os.path.join(build, "planted", row["name"])
    shutil.rmtree(root, ignore_errors=True)
    for folder in ("rtl/sdram", "rtl/timing", "tb/sdram", "tb/prims"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(root, folder))

    # Change each named line, which must occur exactly once
    for edit in edits:
        path = os.path.join(root, edit["file"])
        with open(path) as source:
            lines = source.read().split("\n")
        hits = [index for index, line in enumerate(lines) if line.strip() == edit["original"]]
        if len(hits) != 1:
            results.record(f"planted {row['name']}", False, f"line found {len(hits)} times in {edit['file']}")
            return
        indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
        lines[hits[0]] = indent + edit["faulty"]
        with open(path, "w") as source:
            source.write("\n".join(lines))

    print(f"run_sdram: planted fault {row['name']}, building", flush=True)
    built, _ = build_bench(root, os.path.join(root, "obj"), os.path.join(root, "build.log"))
    if not built:
        results.record(f"planted {row['name']}", False, "the planted design does not build")
        return
    code, text, _ = run([os.path.join(root, "obj", "Vtb_sdram"), "--scenario=unit", "--ms=1"],
                        os.path.join(root, "run.log"), 600)
    caught = code != 0 and row["expected"] in text
    results.record(f"planted {row['name']}", caught,
                   f"caught by '{row['expected']}'" if caught else f"not caught ({last_line(text)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--planted", default="trcd_short", help="planted faults to run, comma separated, or all")
    parser.add_argument("--table", default=os.path.join(CASES, "bad_designs.txt"), help="table of planted faults")
    parser.add_argument("--fullrate", help="run the full-rate scenario and write its figures to this CSV file")
    parser.add_argument("--ms", type=float, default=2.0, help="length of the refresh or full-rate run")
    parser.add_argument("--sweep", action="store_true", help="sweep the board delay from -5 to 5 ns off its value")
    parser.add_argument("--skip-unit", action="store_true")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    results = Results()
    for tool in ("verilator", "g++"):
        if shutil.which(tool) is None:
            results.record(f"tool {tool}", False, "not on the path")
            print(f"{results.passed} passed, {results.failed} failed")
            return 1

    print("run_sdram: building the unit testbench", flush=True)
    obj = os.path.join(build, "obj")
    built, seconds = build_bench(ROOT, obj, os.path.join(build, "build.log"))
    results.record("testbench build", built, f"{seconds:.0f} s")
    if not built:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    binary = os.path.join(obj, "Vtb_sdram")

    if not args.skip_unit:
        print("run_sdram: lint", flush=True)
        lint(ROOT, build, results)
        lint(ROOT, build, results, os.path.join(CASES, "sdram_lint_bad.sv"), False, "lint of a bad file")

        print("run_sdram: model checks", flush=True)
        model_test(build, results)

        print(f"run_sdram: unit scenarios with a {args.ms} ms refresh run", flush=True)
        code, text, seconds = bench_run(binary, ["--scenario=unit", f"--ms={args.ms}"],
                                        os.path.join(build, "unit.log"), 900)
        results.record("unit scenarios", code == 0 and last_line(text).endswith(" 0 failed"),
                       f"{last_line(text)} in {seconds:.0f} s")

        print("run_sdram: read window against the mem_clk sample", flush=True)
        for shift, should_read in SHIFTS:
            arguments = ["--scenario=delay", f"--delay-shift={shift}"] + ([] if should_read else ["--expect-misread"])
            code, text, _ = bench_run(binary, arguments, os.path.join(build, f"delay_{shift}.log"), 300)
            outcome = "reads every word" if should_read else "misreads"
            results.record(f"board delay {shift:+.2f} ns {outcome}", code == 0, last_line(text))

    if not args.skip_unit:
        print("run_sdram: out-of-context checker on committed reports", flush=True)
        checker = ["python3", "tb/sdram/check_ooc.py", "--clock", "mem_clk=133", "--clock", "solve_clk=120"]
        ooc = os.path.join(CASES, "ooc")
        for label, stat, report, should_pass in [
                ("figures within limits", "good_stat.txt", "good_report.json", True),
                ("mem_clk below 133 MHz", "good_stat.txt", "slow_report.json", False),
                ("clock constrained at 100 MHz", "good_stat.txt", "wrong_constraint_report.json", False),
                ("2,520 LUT4 and 5 EBR", "large_stat.txt", "good_report.json", False),
                ("missing report", "good_stat.txt", "missing_report.json", False)]:
            code, text, _ = run(checker + ["--stat", os.path.join(ooc, stat), "--report", os.path.join(ooc, report)],
                                os.path.join(build, "check_ooc.log"), 60)
            verdict = "accepted" if code == 0 else "refused"
            results.record(f"ooc checker, {label}, {verdict}", (code == 0) == should_pass, last_line(text))

    if args.sweep:
        print("run_sdram: board delay sweep", flush=True)
        passing = []
        for tenth in range(-50, 51, 5):
            shift = tenth / 10.0
            code, text, _ = run([binary, "--scenario=delay", f"--delay-shift={shift}"],
                                os.path.join(build, f"sweep_{shift}.log"), 300)
            print(f"  sweep {shift:+5.2f} ns: {'reads' if code == 0 else 'misreads'}", flush=True)
            if code == 0:
                passing.append(shift)
        results.record("board delay sweep", bool(passing),
                       f"reads from {min(passing):+.2f} to {max(passing):+.2f} ns" if passing else "no shift reads")

    if args.fullrate:
        print(f"run_sdram: full-rate capture and readout, {args.ms} ms per mode", flush=True)
        code, text, seconds = bench_run(binary, ["--scenario=fullrate", f"--ms={args.ms}", f"--record={args.fullrate}"],
                                        os.path.join(build, "fullrate.log"), 7200)
        for line in text.splitlines():
            if line.startswith("PASS fullrate") or line.startswith("FAIL fullrate"):
                print("  " + line)
        results.record("full-rate run", code == 0 and last_line(text).endswith(" 0 failed"),
                       f"{last_line(text)} in {seconds:.0f} s")

    faults = {}
    for row in read_table(args.table):
        faults.setdefault(row["name"], []).append(row)
    wanted = [name for name in faults if args.planted == "all" or name in args.planted.split(",")]
    if args.planted != "none" and not wanted:
        results.record("planted faults", False, f"none of '{args.planted}' in the table")
    for name in wanted if args.planted != "none" else []:
        planted(faults[name], build, results)

    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
