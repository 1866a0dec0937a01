#!/usr/bin/env python3
"""Lint the link RTL and run its unit testbenches."""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RTL = os.path.join(ROOT, "rtl", "link")
TB = os.path.join(ROOT, "tb", "link")
CASES = os.path.join(ROOT, "tests", "cases")

RTL_ALL = ["link_sync.sv", "link_serializer.sv", "link_frame.sv", "link_tx.sv", "link_scaler.sv",
           "link_set_cdc.sv", "link_safe_cdc.sv", "link_top.sv"]

# name: top, testbench files, RTL files, runs of (label, arguments, should fail)
BENCHES = {
    "scaler": ("tb_link_scaler", ["tb_link_pkg.sv", "tb_link_scaler.sv"], ["link_scaler.sv"], [
        ("scaler", [], False),
        ("scaler reference without saturation", ["+plant=nosat"], True),
        ("scaler reference paired with E(n+1)", ["+plant=lag"], True),
        ("scaler reference shifted by 15", ["+plant=shift"], True),
        ("scaler reference with the words of a beat reversed", ["+plant=beat"], True),
        ("scaler reference one node set late", ["+plant=node"], True),
    ]),
    "set_cdc": ("tb_link_set_cdc", ["tb_link_set_cdc.sv"], ["link_sync.sv", "link_set_cdc.sv"], [
        ("set crossing", [], False),
        ("set crossing with a torn word", ["+plant=tear"], True),
    ]),
    "frame": ("tb_link_frame", ["tb_link_pkg.sv", "tb_link_frame.sv"],
              ["link_sync.sv", "link_serializer.sv", "link_frame.sv", "link_tx.sv"], [
        ("frame", ["+vectors=" + os.path.join(CASES, "link_crc_vectors.txt")], False),
        ("frame with bad CRC vectors", ["+vectors=" + os.path.join(CASES, "link_crc_vectors_bad.txt")], True),
        ("frame reference CRC polynomial 0x05", ["+vectors=" + os.path.join(CASES, "link_crc_vectors.txt"),
                                                 "+plant=crc"], True),
        ("frame reference aux nibbles reversed", ["+vectors=" + os.path.join(CASES, "link_crc_vectors.txt"),
                                                  "+plant=aux"], True),
        ("frame reference marker every 8 frames", ["+vectors=" + os.path.join(CASES, "link_crc_vectors.txt"),
                                                   "+plant=marker"], True),
    ]),
    "top": ("tb_link_top", ["tb_link_pkg.sv", "tb_link_top.sv"], RTL_ALL, [
        ("top", [], False),
        ("top reference safe values off by one", ["+plant=safe"], True),
    ]),
}


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nrun_tests: timed out after {timeout} s\n")
            code = -1
    with open(log) as handle:
        text = handle.read()
    return code, text, time.time() - started


def report_coverage(build, record):
    """Merge the line coverage of the passing runs and report it per RTL file."""
    files = []
    for folder, _, names in os.walk(build):
        files += [os.path.join(folder, name) for name in names if name.startswith("coverage") and name.endswith(".dat")]
    annotated = os.path.join(build, "coverage")
    shutil.rmtree(annotated, ignore_errors=True)
    merged = os.path.join(build, "coverage.dat")
    code, text, _ = run(["verilator_coverage", "--write", merged] + files, os.path.join(build, "coverage.log"), 300)
    if code == 0:
        code, text, _ = run(["verilator_coverage", "--annotate", annotated, "--annotate-all", merged],
                            os.path.join(build, "coverage.log"), 300)
    if code != 0 or not files:
        record("line coverage", False, "verilator_coverage failed")
        return
    points = missed = 0
    for name in RTL_ALL:
        path = os.path.join(annotated, name)
        if not os.path.exists(path):
            print(f"run_tests: {name}: no line points (structure only)", flush=True)
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        total = sum(1 for line in lines if len(line) > 7 and line[0] in " %" and line[1:7].isdigit())
        zero = sum(1 for line in lines if line.startswith("%000000"))
        points += total
        missed += zero
        print(f"run_tests: {name}: {total - zero} of {total} line points hit", flush=True)
    record("line coverage of rtl/link", points > 0, f"{points - missed} of {points} points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "link"))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--coverage", action="store_true", help="measure RTL line coverage")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    passed = failed = 0

    def record(label, ok, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {label}  {detail}", flush=True)

    if shutil.which("verilator") is None:
        record("verilator on PATH", False, "not found")
        print(f"{passed} passed, {failed} failed")
        return 1

    # Lint the RTL as a whole
    print("run_tests: lint rtl/link with verilator -Wall", flush=True)
    code, text, seconds = run(["verilator", "--lint-only", "-Wall", "--top-module", "link_top"]
                              + [os.path.join(RTL, name) for name in RTL_ALL],
                              os.path.join(args.build, "lint.log"), 300)
    record("lint", code == 0, f"{seconds:.1f} s" if code == 0 else text.strip().splitlines()[0])
    code, text, seconds = run(["verilator", "--lint-only", "-Wall", "--top-module", "link_lint_bad",
                               os.path.join(CASES, "link_lint_bad.sv")],
                              os.path.join(args.build, "lint_bad.log"), 300)
    record("lint on a bad file", code != 0 and "%Warning" in text,
           "caught as expected" if code != 0 else "accepted")

    # The timing check must refuse a report below its target and a slow crossing
    print("run_tests: check_ooc.py on a report below target and on a slow crossing", flush=True)
    checker = [sys.executable, os.path.join(TB, "check_ooc.py")]
    code, text, seconds = run(checker + [os.path.join(CASES, "link_ooc_report_slow.json"), "clk=120"],
                              os.path.join(args.build, "check_ooc_slow.log"), 60)
    record("check_ooc.py on a slow report", code == 1 and "FAIL clk" in text,
           "caught as expected" if code == 1 else text.strip())
    code, text, seconds = run(checker + [os.path.join(CASES, "link_ooc_report_slow.json"), "clk=100", "--log",
                                         os.path.join(CASES, "link_ooc_log_slow.txt"), "--cross-max", "15"],
                              os.path.join(args.build, "check_ooc_cross.log"), 60)
    record("check_ooc.py on a slow crossing", code == 1 and "FAIL solve_clk to mem_clk" in text,
           "caught as expected" if code == 1 else text.strip())

    for name, (top, benches, sources, runs) in BENCHES.items():
        if args.only and name not in args.only:
            continue
        work = os.path.join(args.build, "tb_" + name)
        os.makedirs(work, exist_ok=True)
        print(f"run_tests: build {top}", flush=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", top, "-o", "tb", "-Mdir", os.path.join(work, "obj"), "-j", "2",
                   "-CFLAGS", "-O2"] + (["--coverage-line"] if args.coverage else [])
        command += [os.path.join(TB, f) for f in benches] + [os.path.join(RTL, f) for f in sources]
        code, text, seconds = run(command, os.path.join(work, "build.log"), 900)
        if code != 0:
            record(f"build {top}", False, "see " + os.path.join(work, "build.log"))
            for label, _, _ in runs:
                record(label, False, "not built")
            continue

        for index, (label, extra, should_fail) in enumerate(runs):
            print(f"run_tests: run {label}", flush=True)
            log = os.path.join(work, f"run{index}.log")
            data = os.path.join(work, f"coverage{index}.dat")
            coverage = [f"+verilator+coverage+file+{data}"] if args.coverage and not should_fail else []
            code, text, seconds = run([os.path.join(work, "obj", "tb")] + extra + coverage, log, 900)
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

    if args.coverage:
        report_coverage(args.build, record)

    # Four-state run in Icarus
    if not args.only or "xcheck" in args.only:
        work = os.path.join(args.build, "tb_xcheck")
        os.makedirs(work, exist_ok=True)
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            record("icarus on PATH", False, "iverilog or vvp not found")
        else:
            print("run_tests: build tb_link_xcheck with iverilog", flush=True)
            image = os.path.join(work, "tb.vvp")
            code, text, seconds = run(["iverilog", "-g2012", "-o", image, "-s", "tb_link_xcheck",
                                       os.path.join(TB, "tb_link_xcheck.sv")]
                                      + [os.path.join(RTL, name) for name in RTL_ALL],
                                      os.path.join(work, "build.log"), 300)
            if code != 0:
                record("four-state run", False, "build failed, see " + os.path.join(work, "build.log"))
            else:
                for index, (label, extra, should_fail) in enumerate([
                        ("four-state run", [], False),
                        ("four-state run with an unknown external value", ["+plant=x"], True)]):
                    print(f"run_tests: run {label}", flush=True)
                    log = os.path.join(work, f"run{index}.log")
                    code, text, seconds = run(["vvp", "-n", image] + extra, log, 300)
                    lines = text.strip().splitlines()
                    result = [line for line in lines if line.startswith("RESULT ")]
                    if should_fail:
                        ok = result == ["RESULT FAIL"] and any(l.startswith("ERROR") for l in lines)
                    else:
                        ok = result == ["RESULT PASS"]
                    summary = [line for line in lines if " checks, " in line]
                    detail = ("caught as expected" if should_fail else (summary[-1] if summary else "")) \
                        if ok else "see " + log
                    record(label, ok, f"{detail} ({seconds:.1f} s)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
