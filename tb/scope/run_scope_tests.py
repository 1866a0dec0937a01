#!/usr/bin/env python3
"""Build the scope unit testbench with Verilator and run its tests."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ["rtl/timing/cdc_sync.sv", "rtl/timing/cdc_mailbox.sv", "rtl/scope/scope_select.sv",
       "rtl/scope/scope_control.sv", "rtl/scope/scope_fifo.sv", "rtl/scope/capture_writer.sv",
       "rtl/scope/scope.sv"]
SHORT = ["sources", "one_engine", "saturation", "beat_phases", "trigger_probe", "trigger_gate",
         "trigger_fault", "trigger_host", "pretrigger", "arm_while_held", "ranges", "overwritten",
         "overflow", "resets"]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", default=str(ROOT), help="tree whose rtl/ is tested")
    parser.add_argument("--addr-bits", type=int, default=14)
    parser.add_argument("--tests", nargs="*", help="tests to run, the short set by default")
    parser.add_argument("--cases", nargs="*", default=[], help="scenario files")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--trace", action="store_true", help="build with VCD tracing (set SCOPE_VCD to use it)")
    args = parser.parse_args()

    binary = build(Path(args.build), Path(args.rtl), args.addr_bits, args.trace)
    runs = [[name] for name in (args.tests if args.tests is not None else SHORT)]
    runs += [["scenario", str(Path(case).resolve())] for case in args.cases]

    passed = failed = 0
    for run in runs:
        label = run[0] if run[0] != "scenario" else "scenario " + Path(run[1]).stem
        start = time.time()
        log = Path(args.build) / (label.replace(" ", "_") + ".log")
        try:
            result = subprocess.run([str(binary), *run], capture_output=True, text=True, timeout=args.timeout)
            log.write_text(result.stdout + result.stderr)
            ok = result.returncode == 0
            tail = [line for line in result.stdout.splitlines() if line.strip()]
        except subprocess.TimeoutExpired:
            ok = False
            tail = [f"timed out after {args.timeout} s"]
        for line in tail[1:]:
            print("    " + line)
        print(f"scope-test: {'PASS' if ok else 'FAIL'} {label} ({time.time() - start:.1f} s)", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
