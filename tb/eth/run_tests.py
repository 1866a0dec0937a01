#!/usr/bin/env python3
"""Lint the host port RTL, build its Verilator bench and run the scenarios and planted faults."""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

RTL = ["rtl/timing/cdc_sync.sv", "rtl/timing/cdc_mailbox.sv", "rtl/top/reset_sync.sv",
       "rtl/eth/eth_pkg.sv", "rtl/eth/eth_fifo.sv", "rtl/eth/eth_rx.sv", "rtl/eth/eth_tx.sv",
       "rtl/eth/eth_tx_write.sv", "rtl/eth/eth_rx_read.sv", "rtl/eth/eth_mdio.sv", "rtl/eth/eth_regs.sv",
       "rtl/host/host_screen.sv",
       "rtl/eth/eth_core.sv", "rtl/eth/eth_port.sv"]

# PHY clock offset and phase against eth_tx_clk for each scenario
RUNS = [
    ("receive", "+ppm=0"),
    ("receive", "+ppm=100"),
    ("receive", "+ppm=-100 +phase=3.1"),
    ("replies", "+ppm=100"),
    ("replies", "+ppm=-100 +phase=5.7"),
    ("transmit", "+ppm=-100"),
    ("transmit", "+ppm=100 +phase=1.3"),
    ("management", "+ppm=0"),
    ("resets", "+ppm=100"),
    ("resets", "+ppm=-100 +phase=2.2 +seed=7"),
    ("stopped", "+ppm=100 +verilator+rand+reset+2 +verilator+seed+5"),
    ("stopped", "+ppm=-100 +phase=4.4 +verilator+rand+reset+2 +verilator+seed+7"),
]

# Planted faults: file, text, replacement, scenario that must fail
FAULTS = [
    ("gap of 11 byte times", "rtl/eth/eth_tx.sv",
     "if (count == 4'd10) state <= IDLE;", "if (count == 4'd9) state <= IDLE;", "transmit"),
    ("header checksum not checked", "rtl/eth/eth_rx.sv",
     "header_checksum_ok <= sum_ones;", "header_checksum_ok <= 1'b1;", "receive"),
    ("reply checksum without the end-around carry", "rtl/eth/eth_rx.sv",
     "reply_checksum <= ~(reply_partial[15:0] + {15'd0, reply_partial[16]});",
     "reply_checksum <= ~reply_partial[15:0];", "replies"),
    ("RX_ER ignored", "rtl/eth/eth_rx.sv",
     "error_seen <= error_seen || data_error;", "error_seen <= error_seen;", "receive"),
    ("frames of 1,519 bytes accepted", "rtl/eth/eth_rx.sv",
     "(data_valid ? position == 11'd1517 : position == 11'd1518)", "(data_valid ? position == 11'd1518 : position == 11'd1519)",
     "receive"),
    ("replies always ahead of datagrams", "rtl/eth/eth_tx.sv",
     "if (udp_waiting && previous_reply) begin", "if (1'b0) begin", "transmit"),
    ("echo checksum not updated", "rtl/eth/eth_rx.sv",
     "echo_checksum <= reply_checksum;", "echo_checksum <= icmp_checksum;", "replies"),
    ("counter events counted during a source reset", "rtl/eth/eth_regs.sv",
     "assign count = (synced ^ previous) & ~held;", "assign count = synced ^ previous;", "resets"),
    ("MDIO read sampled one bit late", "rtl/eth/eth_mdio.sv",
     "end else if (reading && bit_index >= 7'd48) begin", "end else if (reading && bit_index >= 7'd49) begin",
     "management"),
    ("replies before the receive side is reset", "rtl/eth/eth_tx.sv",
     "arp_pending  <= !rst && !rx_held && arp_synced != arp_done;", "arp_pending  <= !rst && arp_synced != arp_done;",
     "stopped"),
    ("MDIO master reset by solve_rst", "rtl/eth/eth_core.sv",
     ".rst(solve_rst), .line_rst(mdio_rst),", ".rst(solve_rst), .line_rst(solve_rst),", "management"),
]
SHORT_FAULTS = 3

# Event counter bench, run on the RTL and on a copy whose waiting refusals merge into one
REGS_RTL = ["rtl/timing/cdc_sync.sv", "rtl/top/reset_sync.sv", "rtl/eth/eth_regs.sv"]
REGS_MERGE = ("refusals <= (taken[COUNTERS-1] ? 3'd0 : refusals) + {2'd0, count[COUNTERS-1]};",
              "refusals <= (taken[COUNTERS-1] ? 3'd0 : refusals) | {2'd0, count[COUNTERS-1]};")


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nrun_tests: timed out after {timeout} s\n")
            code = -1
        except OSError as error:
            out.write(f"\nrun_tests: cannot run {command[0]}: {error}\n")
            code = -1
    with open(log) as handle:
        return code, handle.read(), time.time() - started


def build(folder, sources, log):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "eth_port", "-GPHY_RESET_CYCLES=256",
               "-y", os.path.join(ROOT, "tb", "prims"), "--Mdir", os.path.join(folder, "obj"),
               "-CFLAGS", "-O2 -std=c++17"] + sources + [os.path.join(ROOT, "tb", "eth", "eth_tb.cpp")]
    code, text, seconds = run(command, log, 600)
    return code == 0, seconds


def counter_bench(folder, sources, log):
    """Build and run the event counter bench; return (built, passed, text)."""
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_eth_regs", "--Mdir", os.path.join(folder, "obj"), "-CFLAGS", "-O2"] \
        + sources + [os.path.join(ROOT, "tb", "eth", "tb_eth_regs.sv")]
    code, text, _ = run(command, log, 600)
    if code != 0:
        return False, False, text
    code, text, _ = run([os.path.join(folder, "obj", "Vtb_eth_regs")], log.replace(".log", "_run.log"), 120)
    summary = [line for line in text.splitlines() if line.endswith("failed") and "passed" in line]
    return True, code == 0 and summary == ["5 passed, 0 failed"], text


def mutate(build_dir, name, path, text, replacement):
    """Copy the RTL with one planted fault and return the source list."""
    folder = os.path.join(build_dir, "faults", name.replace(" ", "_").replace(",", ""))
    os.makedirs(folder, exist_ok=True)
    sources = []
    for file in RTL:
        source = os.path.join(ROOT, file)
        if file == path:
            with open(source) as handle:
                content = handle.read()
            if content.count(text) != 1:
                return None, folder
            copy = os.path.join(folder, os.path.basename(file))
            with open(copy, "w") as handle:
                handle.write(content.replace(text, replacement))
            source = copy
        sources.append(source)
    return sources, folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/eth")
    parser.add_argument("--full", action="store_true", help="plant every fault, not only the first few")
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    passed = failed = 0

    def record(label, ok, detail=""):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"run_tests: {'PASS' if ok else 'FAIL'} {label}{': ' + detail if detail else ''}", flush=True)

    print("run_tests: lint of eth_port with verilator -Wall", flush=True)
    sources = [os.path.join(ROOT, f) for f in RTL]
    code, text, _ = run(["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", "-y",
                         os.path.join(ROOT, "tb", "prims"), "--top-module", "eth_port",
                         os.path.join(ROOT, "tb", "eth", "eth_lint.vlt")] + sources,
                        os.path.join(build_dir, "lint.log"), 120)
    record("lint", code == 0, "" if code == 0 else text.strip().splitlines()[0])

    print("run_tests: lint must refuse a module with a latch", flush=True)
    code, _, _ = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "tests", "cases", "eth", "lint_bad.sv")],
                     os.path.join(build_dir, "lint_bad.log"), 120)
    record("lint of a bad file refused", code != 0)

    print("run_tests: building the bench", flush=True)
    ok, seconds = build(os.path.join(build_dir, "tb"), sources, os.path.join(build_dir, "build.log"))
    record("build", ok, f"{seconds:.0f} s")
    if not ok:
        print(f"{passed} passed, {failed} failed")
        return 1
    binary = os.path.join(build_dir, "tb", "obj", "Veth_port")

    for scenario, options in RUNS:
        label = f"{scenario} {options}"
        log = os.path.join(build_dir, f"{scenario}{options.replace(' ', '').replace('+', '_')}.log")
        code, text, seconds = run([binary, f"+scenario={scenario}"] + options.split(), log, 300)
        summary = [line for line in text.splitlines() if line.startswith("eth_tb: PASS")]
        rate = [line.split("rate ")[1] for line in text.splitlines() if "payload rate" in line]
        detail = f"{seconds:.1f} s" + (f", {rate[0]}" if rate else "")
        if code != 0 or not summary:
            errors = [line for line in text.splitlines() if line.startswith("ERROR")]
            detail = (errors[0] if errors else text.strip().splitlines()[-1] if text.strip() else "no output")
        record(label, code == 0 and bool(summary), detail)

    print("run_tests: event counter bench", flush=True)
    folder = os.path.join(build_dir, "regs")
    built, ok, text = counter_bench(folder, [os.path.join(ROOT, f) for f in REGS_RTL],
                                    os.path.join(folder, "build.log"))
    failures = [line for line in text.splitlines() if "FAIL" in line]
    record("event counters", built and ok, "" if ok else (failures[0] if failures else text.strip()[-200:]))

    print("run_tests: event counter bench on a copy that merges waiting events", flush=True)
    merged = os.path.join(build_dir, "regs_merged")
    os.makedirs(merged, exist_ok=True)
    with open(os.path.join(ROOT, "rtl", "eth", "eth_regs.sv")) as handle:
        content = handle.read()
    if content.count(REGS_MERGE[0]) != 1:
        record("planted fault 'waiting events merge'", False, "text not found exactly once in eth_regs.sv")
    else:
        copy = os.path.join(merged, "eth_regs.sv")
        with open(copy, "w") as handle:
            handle.write(content.replace(*REGS_MERGE))
        built, ok, text = counter_bench(merged, [os.path.join(ROOT, f) for f in REGS_RTL[:2]] + [copy],
                                        os.path.join(merged, "build.log"))
        failures = [line for line in text.splitlines() if "FAIL" in line]
        record("planted fault 'waiting events merge' caught by the counter bench", built and not ok and bool(failures),
               failures[0] if failures else "not caught")

    faults = FAULTS if args.full else FAULTS[:SHORT_FAULTS]
    for name, path, text, replacement, scenario in faults:
        sources, folder = mutate(build_dir, name, path, text, replacement)
        if sources is None:
            record(f"planted fault '{name}'", False, f"text not found exactly once in {path}")
            continue
        ok, _ = build(folder, sources, os.path.join(folder, "build.log"))
        if not ok:
            record(f"planted fault '{name}'", False, "does not build")
            continue
        code, output, _ = run([os.path.join(folder, "obj", "Veth_port"), f"+scenario={scenario}", "+ppm=100"],
                              os.path.join(folder, f"{scenario}.log"), 300)
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        caught = code != 0 and bool(errors)
        record(f"planted fault '{name}' caught by {scenario}", caught, errors[0] if errors else "not caught")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
