#!/usr/bin/env python3
"""Build the scope and SDRAM full-depth testbench and run it."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ["rtl/timing/cdc_sync.sv", "rtl/timing/cdc_mailbox.sv",
       "rtl/sdram/sdram_pkg.sv", "rtl/sdram/sdram_secded.sv", "rtl/sdram/sdram_controller.sv",
       "rtl/sdram/sdram_registers.sv", "rtl/sdram/sdram_core.sv", "rtl/sdram/sdram_pins.sv",
       "rtl/sdram/sdram_subsystem.sv",
       "rtl/scope/scope_select.sv", "rtl/scope/scope_control.sv", "rtl/scope/scope_fifo.sv",
       "rtl/scope/capture_writer.sv", "rtl/scope/scope.sv",
       "tb/fulldepth/tb_fulldepth.sv"]
BENCH = ["tb/fulldepth/tb_fulldepth.cpp", "tb/sdram/sdram_model.cpp"]


def build(build_dir):
    obj = build_dir / "obj"
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O2", "--timescale", "1ns/1ps", "-Wno-fatal",
               str(ROOT / "tb/sdram/sdram_lint.vlt"), "-y", str(ROOT / "tb/prims"), "--top-module", "tb_fulldepth",
               "--Mdir", str(obj), "-o", "Vtb_fulldepth",
               "-CFLAGS", f"-O2 -std=c++17 -I{ROOT / 'tb/sdram'}", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1",
               *[str(ROOT / path) for path in RTL + BENCH]]
    print("fulldepth-sdram: building the testbench with Verilator", flush=True)
    start = time.time()
    log = build_dir / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    binary = obj / "Vtb_fulldepth"
    if result.returncode != 0 or not binary.exists():
        print(f"fulldepth-sdram: FAIL build, see {log}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print(f"fulldepth-sdram: built in {time.time() - start:.0f} s", flush=True)
    return binary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--timeout", type=float, default=2700, help="wall-clock limit of the run, s")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="a planted fault: the run must fail exactly the checks named by TEXT, one per '|'")
    parser.add_argument("arguments", nargs="*", help="passed to the testbench, e.g. --length=65536 --plant=flip")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    binary = build(args.build.resolve())

    # Run and echo the testbench, keeping its log
    log = args.build / "run.log"
    lines = []
    start = time.time()
    timed_out = False
    with subprocess.Popen([str(binary), *[f"--{a}" if not a.startswith("--") else a for a in args.arguments]],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            lines.append(line.rstrip())
            print("    " + line.rstrip(), flush=True)
            if time.time() - start > args.timeout:
                process.kill()
                timed_out = True
                break
        code = process.wait()
    log.write_text("\n".join(lines) + "\n")

    tally = [line for line in lines if line.endswith(" failed") and " passed, " in line]
    if timed_out:
        ok, reason = False, f"timed out after {args.timeout:.0f} s"
    elif not tally:
        ok, reason = False, f"no result line, exit code {code}"
    elif args.expect_fail:
        failures = [line for line in lines if line.startswith("FAIL ")]
        wanted = args.expect_fail.split("|")
        ok = code != 0 and len(failures) == len(wanted) and all(
            any(text in line for line in failures) for text in wanted)
        reason = f"planted fault, expected failures on '{args.expect_fail}', got {len(failures)}: {'; '.join(failures)}"
    else:
        ok, reason = code == 0 and tally[-1].endswith(" 0 failed"), f"testbench says {tally[-1]}"
    print(f"fulldepth-sdram: {'PASS' if ok else 'FAIL'} {reason}, {time.time() - start:.0f} s wall")
    print(f"{int(ok)} passed, {int(not ok)} failed")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
