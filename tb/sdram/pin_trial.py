#!/usr/bin/env python3
"""Place and route the SDRAM subsystem on its real pins at 133 MHz, and refuse a copy whose IDDRX1F has its own clock."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RTL = ["rtl/timing/cdc_sync.sv", "rtl/timing/cdc_mailbox.sv", "rtl/sdram/sdram_pkg.sv", "rtl/sdram/sdram_secded.sv",
       "rtl/sdram/sdram_controller.sv", "rtl/sdram/sdram_registers.sv", "rtl/sdram/sdram_core.sv",
       "rtl/sdram/sdram_pins.sv", "rtl/sdram/sdram_subsystem.sv"]
CELLS = "/usr/local/share/yosys/ecp5/cells_bb.v"
SAMPLER = "IDDRX1F sampler (.D(sdram_dq[pin]), .SCLK(mem_clk)"
PLACED = re.compile(r"IOLOGIC component sdram\.pins\.data\[(\d+)\]\.(\w+) connected to PIO Bel (\S+)")
USED = re.compile(r"\bS?IOLOGIC:\s+(\d+)/")
FMAX = re.compile(r"Max frequency for clock '[^']*ref_clk[^']*': ([\d.]+) MHz")


def constraints(path):
    """The LPF lines of the trial's ports, renamed where the trial uses other names."""
    rename = {"reset_n": "rst_pin", "led_n[0]": "probe"}
    lines = []
    with open(os.path.join(ROOT, "constraints", "dovetail.lpf")) as lpf:
        for line in lpf:
            match = re.search(r'"([^"]+)"', line)
            if not match:
                continue
            name = match.group(1)
            if line.startswith("FREQUENCY"):
                continue
            if name.startswith("sdram_") or name == "ref_clk":
                lines.append(line)
            elif name in rename:
                lines.append(line.replace(f'"{name}"', f'"{rename[name]}"'))
    with open(path, "w") as out:
        out.writelines(lines)
    return sum(1 for line in lines if line.startswith("LOCATE"))


def second_clock(path):
    """A copy of sdram_pins whose samplers run on a divided mem_clk, another clock net."""
    with open(os.path.join(ROOT, "rtl", "sdram", "sdram_pins.sv")) as source:
        text = source.read()
    if text.count(SAMPLER) != 1:
        return False
    text = text.replace(SAMPLER, "IDDRX1F sampler (.D(sdram_dq[pin]), .SCLK(sample_clock)")
    text = text.replace("    logic [39:0] dq_enable;\n",
                        "    logic [39:0] dq_enable;\n    logic        sample_clock = 1'b0;\n\n"
                        "    always_ff @(posedge mem_clk) sample_clock <= !sample_clock;\n", 1)
    with open(path, "w") as out:
        out.write(text)
    return True


def place(folder, pins_file, lpf):
    sources = [os.path.join(ROOT, path) for path in RTL if not path.endswith("sdram_pins.sv")] + [pins_file]
    sources.append(os.path.join(ROOT, "tests", "cases", "sdram", "sdram_pin_trial.sv"))
    netlist = os.path.join(folder, "trial.json")
    synth = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "synth.log"),
                            "-p", f"read_slang --allow-lib-module-redef -v {CELLS} {' '.join(sources)} "
                                  "--top sdram_pin_trial",
                            "-p", f"synth_ecp5 -top sdram_pin_trial -nowidelut -json {netlist}"],
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if synth.returncode != 0:
        return None, "synthesis failed"
    log = os.path.join(folder, "pnr.log")
    code = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", netlist,
                           "--lpf", lpf, "--freq", "133", "--placer", "static", "--threads", "1", "--log", log,
                           "--textcfg", os.path.join(folder, "trial.config")],
                          stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        return code, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    passed = failed = 0

    def record(ok, text):
        nonlocal passed, failed
        print(f"pin_trial: {'PASS' if ok else 'FAIL'} {text}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            record(False, f"{tool} is not on the path")
            print(f"{passed} passed, {failed} failed")
            return 1

    os.makedirs(build, exist_ok=True)
    lpf = os.path.join(build, "trial.lpf")
    count = constraints(lpf)
    record(count == 22 + 40 + 3, f"{count} pin locations for the 65 trial ports")

    print("pin_trial: placing the subsystem on its pins", flush=True)
    good = os.path.join(build, "good")
    os.makedirs(good, exist_ok=True)
    code, log = place(good, os.path.join(ROOT, "rtl", "sdram", "sdram_pins.sv"), lpf)
    if code is None:
        record(False, f"subsystem: {log}")
    else:
        # 62 ODDRX1F and 40 IDDRX1F fit 62 I/O logic cells only if every DQ pin holds both of its own
        samplers = {pin for pin, kind, _ in PLACED.findall(log) if kind == "sampler"}
        cells = sum(int(count) for count in USED.findall(log))
        record(code == 0 and "Routing complete" in log, "subsystem placed and routed on its pins")
        record(len(samplers) == 40 and cells == 62,
               f"{len(samplers)} DQ samplers and 62 output registers in {cells} I/O logic cells")

        # One clock drives the whole trial, so its figure covers the paths to the I/O cells as well
        figures = FMAX.findall(log)
        if figures:
            achieved = float(figures[-1])
            record(achieved >= 133.0, f"mem_clk {achieved:.2f} MHz on the real pins against 133 MHz")
        else:
            record(False, "no frequency in the log")

    print("pin_trial: placing the copy with a second sampling clock", flush=True)
    bad = os.path.join(build, "second_clock")
    os.makedirs(bad, exist_ok=True)
    pins_file = os.path.join(bad, "sdram_pins.sv")
    if not second_clock(pins_file):
        record(False, "the sampler line of sdram_pins.sv was not found")
    else:
        code, log = place(bad, pins_file, lpf)
        refused = code not in (None, 0) and "conflicting clocks" in (log or "")
        record(refused, "IDDRX1F on a second clock refused: "
               + (next((line for line in log.splitlines() if "conflicting clocks" in line), "no refusal")
                  if code is not None else log))

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
