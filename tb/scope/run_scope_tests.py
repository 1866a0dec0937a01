#!/usr/bin/env python3
"""Build the scope unit testbench with Verilator and run its tests."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ["rtl/timing/cdc_sync.sv", "rtl/timing/cdc_mailbox.sv", "rtl/scope/scope_select.sv",
       "rtl/scope/scope_control.sv", "rtl/scope/scope_fifo.sv", "rtl/scope/capture_writer.sv",
       "rtl/scope/scope.sv"]
SHORT = ["sources", "one_engine", "saturation", "beat_phases", "restart_gap", "trigger_probe",
         "trigger_gate", "trigger_fault", "trigger_host", "pretrigger", "arm_while_held", "ranges",
         "overwritten", "overflow", "resets", "solve_reset", "reset_after_hold"]
# Mailbox benches, in the single-cycle and the spread form
MAILBOX = {"mailbox": 0, "mailbox_spread": 1}


def build(build_dir, rtl_dir, addr_bits, trace=False):
    build_dir = build_dir.resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl_dir / name) for name in RTL]
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-Wno-fatal", "--top-module", "scope",
               f"-GADDR_BITS={addr_bits}", "--Mdir", str(build_dir / "obj"), "-o", str(build_dir / "tb_scope"),
               "-CFLAGS", f"-O2 -std=c++17 -DSCOPE_ADDR_BITS={addr_bits}", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1",
               *sources, str(ROOT / "tb/scope/tb_scope.cpp")]
    if trace:
        command[1:1] = ["--trace", "-CFLAGS", "-DSCOPE_TRACE"]
    print(f"scope-test: building the testbench with a memory of 2^{addr_bits} words", flush=True)
    log = build_dir / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"scope-test: FAIL build, see {log}")
        sys.exit(1)
    return build_dir / "tb_scope"


def build_mailbox(build_dir, rtl_dir, spread):
    build_dir = build_dir.resolve() / f"mailbox_{spread}"
    build_dir.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl_dir / name) for name in RTL[:2]]
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-Wno-fatal", "--top-module", "cdc_mailbox",
               "-GWIDTH=32", f"-GSPREAD={spread}", "--Mdir", str(build_dir / "obj"), "-o", str(build_dir / "tb_mailbox"),
               "-CFLAGS", "-O2 -std=c++17", *sources, str(ROOT / "tb/scope/tb_mailbox.cpp")]
    print(f"scope-test: building the mailbox testbench, SPREAD={spread}", flush=True)
    log = build_dir / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"scope-test: FAIL mailbox build, see {log}")
        sys.exit(1)
    return build_dir / "tb_mailbox"


def run_one(binary, run, build_dir, timeout, stream=False):
    """Run one test and return whether it passed, with its output lines."""
    label = run[0] if run[0] != "scenario" else "scenario " + Path(run[1]).stem
    log = build_dir / (label.replace(" ", "_") + ".log")
    lines = []
    arguments = [] if label in MAILBOX else run
    with subprocess.Popen([str(binary), *arguments], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True) as process:
        start = time.time()
        for line in process.stdout:
            lines.append(line.rstrip())
            if stream:
                print("    " + line.rstrip(), flush=True)
            if time.time() - start > timeout:
                process.kill()
                lines.append(f"timed out after {timeout} s")
                break
        code = process.wait()
    log.write_text("\n".join(lines) + "\n")
    return label, code == 0, [line for line in lines if line.strip()]


def planted(args):
    """Build each planted fault in a copy of the RTL and require its tests to fail."""
    passed = failed = 0
    for line in Path(args.faults).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 5:
            print(f"scope-fault: FAIL unparsed line: {line}")
            failed += 1
            continue
        name, file_name, text, replacement, tests = fields
        copy = Path(args.build).resolve() / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        target = copy / file_name
        source = target.read_text()
        if source.count(text) != 1:
            print(f"scope-fault: FAIL {name}: the text to replace occurs {source.count(text)} times in {file_name}")
            failed += 1
            continue
        target.write_text(source.replace(text, replacement))
        names = tests.split()
        binary = build(copy, copy, args.addr_bits) if any(name not in MAILBOX for name in names) else None
        caught = []
        for test in names:
            run = ["scenario", str(ROOT / f"tests/cases/protocol/{test[9:]}.txt")] if test.startswith("scenario:") else [test]
            tested = build_mailbox(copy, copy, MAILBOX[test]) if test in MAILBOX else binary
            label, ok, _ = run_one(tested, run, copy, args.timeout)
            print(f"scope-fault: {name}: {label} {'passed' if ok else 'failed'}", flush=True)
            if not ok:
                caught.append(label)
        if caught:
            print(f"scope-fault: PASS {name} caught by {', '.join(caught)}")
            passed += 1
        else:
            print(f"scope-fault: FAIL {name} was not caught")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", default=str(ROOT), help="tree whose rtl/ is tested")
    parser.add_argument("--addr-bits", type=int, default=14)
    parser.add_argument("--tests", nargs="*", help="tests to run, the short set by default")
    parser.add_argument("--cases", nargs="*", default=[], help="scenario files")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--trace", action="store_true", help="build with VCD tracing (set SCOPE_VCD to use it)")
    parser.add_argument("--stream", action="store_true", help="print each test's lines as they come")
    parser.add_argument("--faults", help="table of planted faults, each of which must be caught")
    parser.add_argument("--bad-cases", nargs="*", default=[], help="scenario files that must fail")
    args = parser.parse_args()
    if args.faults:
        return planted(args)

    names = args.tests if args.tests is not None else [*MAILBOX, *SHORT]
    binary = build(Path(args.build), Path(args.rtl), args.addr_bits, args.trace)
    mailboxes = {name: build_mailbox(Path(args.build), Path(args.rtl), MAILBOX[name]) for name in names if name in MAILBOX}
    runs = [[name] for name in names]
    runs += [["scenario", str(Path(case).resolve())] for case in args.cases]

    passed = failed = 0
    for run in runs:
        start = time.time()
        tested = mailboxes.get(run[0], binary)
        label, ok, tail = run_one(tested, run, Path(args.build), args.timeout, args.stream)
        if not args.stream:
            for line in tail[1:]:
                print("    " + line)
        print(f"scope-test: {'PASS' if ok else 'FAIL'} {label} ({time.time() - start:.1f} s)", flush=True)
        passed += ok
        failed += not ok
    for case in args.bad_cases:
        label, ok, _ = run_one(binary, ["scenario", str(Path(case).resolve())], Path(args.build), args.timeout)
        if ok:
            print(f"scope-test: FAIL {label} was accepted", flush=True)
        else:
            print(f"scope-test: PASS {label} refused as expected", flush=True)
        passed += not ok
        failed += ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
