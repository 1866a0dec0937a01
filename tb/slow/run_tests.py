#!/usr/bin/env python3
"""Build and run the slow unit testbench, then require each planted fault to fail."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

RTL = [
    "rtl/timing/substep_timer.sv",
    "rtl/timing/plant_sequencer.sv",
    "rtl/slow/slow_port_sums.sv",
    "rtl/slow/slow_solver.sv",
    "rtl/interface/channel_extrapolator.sv",
    "rtl/slow/slow_unit.sv",
]
SUPPORT = ["rtl/slow/sine_quarter.hex", "tb/slow/tb_slow_harness.sv", "tb/slow/tb_slow.cpp"]
FAULTS = ROOT / "tests/cases/slow/bad_designs.txt"


def run(command, cwd, timeout, echo=False):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 124, f"timed out after {timeout} s"
    except FileNotFoundError as error:
        return 127, str(error)
    output = result.stdout + result.stderr
    if echo:
        print(output, end="", flush=True)
    return result.returncode, output


def build(source_root, build_dir, model):
    """Verilate the harness and link the bit-exact model library."""
    obj = build_dir / "obj_dir"
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "2", "--top-module", "tb_slow_harness",
        "-Mdir", str(obj), "-o", "tb_slow",
        "-CFLAGS", f"-O2 -std=c++17 -I{ROOT / 'model/include'}", "-LDFLAGS", str(model),
    ] + [str(source_root / f) for f in RTL] + [
        str(source_root / "tb/slow/tb_slow_harness.sv"), str(source_root / "tb/slow/tb_slow.cpp")]
    code, output = run(command, build_dir, 900)
    (build_dir / "build.log").write_text(output)
    return code == 0 and (obj / "tb_slow").is_file(), obj / "tb_slow"


def scenarios(binary, source_root, names, options, echo):
    code, output = run([str(binary), "--root", str(ROOT)] + options + names, source_root, 600, echo)
    results = {}
    for line in output.splitlines():
        for name in names:
            if line == f"{name}: passed":
                results[name] = True
            elif line == f"{name}: FAILED":
                results[name] = False
    return code, results, output


def planted(line):
    parts = [part.strip() for part in line.split(" | ")]
    if len(parts) != 4:
        raise ValueError(f"expected 'file | text | replacement | scenario': {line}")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--other", default="full_size", help="plant swapped with the coupled plant")
    parser.add_argument("--beat-phase", type=int, default=9, help="sub-step phase of export beat 0")
    parser.add_argument("--scenarios", nargs="*", default=["coupled", "full_size", "swap", "restart_swap"])
    parser.add_argument("--no-faults", action="store_true")
    args = parser.parse_args()

    passed = failed = 0
    build_dir = args.build.resolve()
    model = args.model.resolve()
    options = ["--other", args.other, "--beat-phase", str(args.beat_phase)]
    if not model.is_file():
        print(f"slow-test: FAIL model library {model} missing")
        print("0 passed, 1 failed")
        return 1

    # Elaborate with read_slang as synthesis does, which refuses a use before a declaration
    print("slow-test: read_slang elaboration of slow_unit", flush=True)
    code, output = run(["yosys", "-q", "-p", "read_slang " + " ".join(RTL[2:]) + " --top slow_unit",
                        "-p", "hierarchy -top slow_unit"], ROOT, 300)
    if code == 0:
        passed += 1
    else:
        failed += 1
        print("slow-test: FAIL read_slang: " + "; ".join(l for l in output.splitlines() if "error" in l)[:500])

    # Build and run the design as committed
    bench_dir = build_dir / "bench"
    bench_dir.mkdir(parents=True, exist_ok=True)
    print("slow-test: building the testbench", flush=True)
    start = time.time()
    ok, binary = build(ROOT, bench_dir, model)
    print(f"slow-test: build {'done' if ok else 'FAILED'} in {time.time() - start:.0f} s", flush=True)
    if not ok:
        print((bench_dir / "build.log").read_text()[-3000:])
        print("0 passed, 1 failed")
        return 1

    start = time.time()
    code, results, _ = scenarios(binary, ROOT, args.scenarios, options, echo=True)
    for name in args.scenarios:
        if results.get(name) is True:
            passed += 1
        else:
            failed += 1
            if name not in results:
                print(f"slow-test: FAIL {name} gave no result")
    print(f"slow-test: scenarios took {time.time() - start:.1f} s (exit code {code})", flush=True)

    # Each planted fault must make its scenario fail
    if not args.no_faults:
        lines = [l for l in FAULTS.read_text().splitlines() if l.strip() and not l.startswith("#")]
        for index, line in enumerate(lines):
            path, text, replacement, scenario = planted(line)
            root = build_dir / "faults" / f"fault{index}"
            if root.exists():
                shutil.rmtree(root)
            for name in RTL + SUPPORT:
                (root / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copy(ROOT / name, root / name)
            source = (root / path).read_text()
            if source.count(text) != 1:
                print(f"slow-test: FAIL fault {index}: text found {source.count(text)} times in {path}")
                failed += 1
                continue
            (root / path).write_text(source.replace(text, replacement))
            print(f"slow-test: fault {index} in {path}, expecting {scenario} to fail", flush=True)
            ok, binary = build(root, root, model)
            if not ok:
                print(f"slow-test: FAIL fault {index} did not build")
                failed += 1
                continue
            code, results, output = scenarios(binary, root, [scenario], options, echo=False)
            if results.get(scenario) is False:
                first = next((l.strip() for l in output.splitlines() if "FAIL" in l), "")
                print(f"slow-test: fault {index} caught: {first}", flush=True)
                passed += 1
            else:
                print(f"slow-test: FAIL fault {index} was not caught ({results.get(scenario)})", flush=True)
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
