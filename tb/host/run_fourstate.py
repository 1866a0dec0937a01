#!/usr/bin/env python3
"""Four-state run of the host port under Icarus, on the RTL and on a copy with a reset left out."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = ["rtl/timing/cdc_sync.sv", "rtl/host/host_answer_ram.sv", "rtl/host/register_arbiter.sv",
           "rtl/host/host_watchdog.sv", "rtl/host/host_protocol.sv", "rtl/host/host_readout.sv",
           "rtl/host/host_transmit.sv", "rtl/host/host_port.sv"]

# The planted copy leaves the transmit queue count out of the mem_clk reset, so tx_valid is unknown
PLANTED = ("rtl/host/host_transmit.sv", "            queue_count   <= '0;\n", "")


def run(command, work, timeout):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, str(error)
    return result.returncode, result.stdout + result.stderr


def simulate(sources, work):
    """Elaborate with slang, write plain Verilog, run the testbench; return (passed, text)."""
    work.mkdir(parents=True, exist_ok=True)
    script = ("read_slang --no-proc --keep-hierarchy " + " ".join(str(s) for s in sources)
              + " --top host_port; bwmuxmap; write_verilog -noattr host_port.v")
    code, text = run(["yosys", "-q", "-p", script], work, 300)
    if code:
        return False, "yosys failed: " + text.strip()[-300:]
    code, text = run(["iverilog", "-g2012", "-o", "run.vvp", "-s", "tb_host_fourstate", "host_port.v",
                      str(ROOT / "tb/host/tb_host_fourstate.sv")], work, 300)
    if code:
        return False, "iverilog failed: " + text.strip()[-300:]
    code, text = run(["vvp", "-n", "run.vvp"], work, 300)
    lines = [line for line in text.splitlines() if line.strip()]
    results = [line for line in lines if line.startswith("RESULT ")]
    if code or len(results) != 1:
        return False, "no RESULT line: " + (lines[-1] if lines else "no output")
    return results[0].startswith("RESULT PASS"), results[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    args = parser.parse_args()
    passed = failed = 0

    print("host-fourstate: RTL after reset", flush=True)
    ok, text = simulate([ROOT / s for s in SOURCES], (args.build / "rtl").resolve())
    print("host-fourstate: %s RTL: %s" % ("PASS" if ok else "FAIL", text), flush=True)
    passed += ok
    failed += not ok

    print("host-fourstate: copy without the reset of the transmit queue count", flush=True)
    copy = (args.build / "planted" / "src").resolve()
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    planted_sources = []
    changed = False
    for source in SOURCES:
        text = (ROOT / source).read_text()
        if source == PLANTED[0]:
            changed = text.count(PLANTED[1]) == 1
            text = text.replace(PLANTED[1], PLANTED[2])
        target = copy / pathlib.Path(source).name
        target.write_text(text)
        planted_sources.append(target)
    if not changed:
        print("host-fourstate: FAIL the line to plant is not in %s" % PLANTED[0])
        failed += 1
    else:
        ok, text = simulate(planted_sources, (args.build / "planted").resolve())
        print("host-fourstate: %s planted copy refused: %s" % ("FAIL" if ok else "PASS", text), flush=True)
        passed += not ok
        failed += ok

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
