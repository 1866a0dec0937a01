#!/usr/bin/env python3
"""Host port unit tests: protocol scenarios, own cases, readout rate and planted faults."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROTOCOL_CASES = sorted((ROOT / "tests/cases/protocol").glob("host_*.txt"))
OWN_CASES = sorted(p for p in (ROOT / "tests/cases/host").glob("*.txt") if p.name != "faults.txt")
BAD_CASES = sorted((ROOT / "tests/cases/host/bad").glob("*.txt"))
SHORT_FRAMES = 200
FULL_FRAMES = 10000
SEEDS_FULL = (1, 2, 3)


def run(bench, arguments, timeout):
    started = time.time()
    try:
        result = subprocess.run([str(bench)] + arguments, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "timed out after %d s" % timeout
    output = (result.stdout + result.stderr).strip()
    passed = result.returncode == 0 and "PASS" in result.stdout
    return passed, "%s (%.1f s)" % (output.splitlines()[-1] if output else "no output", time.time() - started)


def scenarios(bench, short):
    """Run every case; return the counts of passed and failed runs."""
    passed = failed = 0
    seeds = (1,) if short else SEEDS_FULL
    for case in PROTOCOL_CASES + OWN_CASES:
        for seed in seeds:
            ok, text = run(bench, ["--case", str(case), "--seed", str(seed)], 300)
            label = "%s seed %d" % (case.relative_to(ROOT), seed)
            print("host-test: %s %s: %s" % ("PASS" if ok else "FAIL", label, text), flush=True)
            passed += ok
            failed += not ok
    # Each refused case must fail, so a runner that passes everything is caught
    for case in BAD_CASES:
        ok, text = run(bench, ["--case", str(case)], 300)
        print("host-test: %s %s refused: %s" % ("FAIL" if ok else "PASS", case.relative_to(ROOT), text), flush=True)
        passed += not ok
        failed += ok
    frames = SHORT_FRAMES if short else FULL_FRAMES
    ok, text = run(bench, ["--throughput", str(frames)], 900)
    print("host-test: %s readout rate, %d frames: %s" % ("PASS" if ok else "FAIL", frames, text), flush=True)
    passed += ok
    failed += not ok
    return passed, failed


def read_faults(path):
    """Each fault is three lines: 'fault NAME FILE', 'old TEXT', 'new TEXT'."""
    faults = []
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(lines) % 3:
        raise SystemExit("host-faults: %s is not in groups of three lines" % path)
    for index in range(0, len(lines), 3):
        head, old, new = lines[index:index + 3]
        words = head.split()
        if len(words) != 3 or words[0] != "fault" or not old.startswith("old ") or not new.startswith("new "):
            raise SystemExit("host-faults: line group %d of %s not understood" % (index // 3 + 1, path))
        faults.append((words[1], words[2], old[4:], new[4:]))
    return faults


def planted(faults_path, build):
    """Build a copy of the RTL per fault and require some scenario to fail."""
    passed = failed = 0
    sources = [ROOT / "rtl/timing/cdc_sync.sv"] + sorted((ROOT / "rtl/host").glob("*.sv"))
    for name, file_name, old, new in read_faults(faults_path):
        copy = build / name
        if copy.exists():
            shutil.rmtree(copy)
        (copy / "rtl").mkdir(parents=True)
        found = False
        for source in sources:
            text = source.read_text()
            if source.name == file_name:
                if text.count(old) != 1:
                    print("host-faults: FAIL %s: the line to change appears %d times in %s"
                          % (name, text.count(old), file_name), flush=True)
                    break
                text = text.replace(old, new)
                found = True
            (copy / "rtl" / source.name).write_text(text)
        if not found:
            failed += 1
            continue
        print("host-faults: building %s" % name, flush=True)
        order = ["cdc_sync.sv", "host_answer_ram.sv", "register_arbiter.sv", "host_watchdog.sv",
                 "host_protocol.sv", "host_readout.sv", "host_transmit.sv", "host_port.sv"]
        build_result = subprocess.run(
            ["verilator", "--cc", "--exe", "--build", "-j", "2", "--top-module", "host_port",
             "--Mdir", str(copy / "obj"), "-CFLAGS", "-O2 -std=c++17"]
            + [str(copy / "rtl" / f) for f in order] + [str(ROOT / "tb/host/host_tb.cpp")],
            capture_output=True, text=True)
        if build_result.returncode != 0:
            print("host-faults: FAIL %s does not build" % name, flush=True)
            failed += 1
            continue
        bench = copy / "obj/Vhost_port"
        caught = None
        for case in PROTOCOL_CASES + OWN_CASES:
            ok, _ = run(bench, ["--case", str(case)], 300)
            if not ok:
                caught = case.relative_to(ROOT)
                break
        if caught is None:
            ok, _ = run(bench, ["--throughput", str(SHORT_FRAMES)], 900)
            if not ok:
                caught = "the readout rate run"
        if caught:
            print("host-faults: PASS %s caught by %s" % (name, caught), flush=True)
            passed += 1
        else:
            print("host-faults: FAIL %s was not caught" % name, flush=True)
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", type=pathlib.Path)
    parser.add_argument("--short", action="store_true")
    parser.add_argument("--faults", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path)
    args = parser.parse_args()

    if args.faults:
        passed, failed = planted(args.faults, args.build)
    else:
        if not args.bench or not args.bench.exists():
            print("host-test: FAIL no testbench at %s" % args.bench)
            print("0 passed, 1 failed")
            return 1
        if not PROTOCOL_CASES or not OWN_CASES or not BAD_CASES:
            print("host-test: FAIL no cases found")
            print("0 passed, 1 failed")
            return 1
        passed, failed = scenarios(args.bench, args.short)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
