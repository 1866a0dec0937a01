#!/usr/bin/env python3
"""Four-state run of the whole image under Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELLS_BB = "/usr/local/share/yosys/ecp5/cells_bb.v"
SCENARIOS = ["locked", "early", "second_reset"]

OUTPUT_LINE = re.compile(r"^(tb_fourstate: .*|FAIL .*|RESULT (PASS|FAIL)|\S+:\d+: \$finish called at \d+ \(\w+\))$")


def log(text):
    print(f"fourstate: {text}", flush=True)


def run(command, work, timeout, output=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s", timeout
    except OSError as error:
        return None, str(error), 0.0
    if output:
        with open(output, "w") as handle:
            handle.write(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


def read_sources(root):
    with open(os.path.join(root, "rtl", "sources.f")) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    return [os.path.join(root, line) for line in lines if line]


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("|")]
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected five fields separated by '|'")
            name, file_name, text, replacement, expected = fields
            faults.append({"name": name, "file": file_name, "text": text, "replacement": replacement,
                           "expected": expected})
    return faults


def plant(fault, work):
    """Copy the RTL into work and replace the one line that holds the fault's text."""
    tree = os.path.join(work, "src")
    if os.path.exists(tree):
        shutil.rmtree(tree)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    target = os.path.join(tree, fault["file"])
    with open(target) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == fault["text"]]
    if len(hits) != 1:
        raise ValueError(f"{fault['name']}: '{fault['text']}' found {len(hits)} times in {fault['file']}")
    indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + fault["replacement"] if fault["replacement"] else ""
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return tree


def build(root, work, timeouts):
    """Elaborate the RTL with slang into plain Verilog, then compile it with Icarus."""
    os.makedirs(work, exist_ok=True)
    # Memory images are named relative to the top of the tree, as the synthesis flow sees them
    link = os.path.join(work, "rtl")
    if not os.path.islink(link):
        os.symlink(os.path.join(root, "rtl"), link)
    sources = " ".join(read_sources(root))
    elaborated = os.path.join(work, "dovetail_top.v")
    # yosys writes back no system tasks, so the RTL's simulation stops are left out with FOURSTATE
    script = (f"read_slang --no-proc --keep-hierarchy -U SYNTHESIS -D FOURSTATE --allow-lib-module-redef -v {CELLS_BB} "
              f"{sources} --top dovetail_top; bwmuxmap; write_verilog -noattr {elaborated}")
    code, text, seconds = run(["yosys", "-q", "-l", "elaborate.log", "-p", script], work, timeouts["elaborate"])
    if code != 0:
        return None, f"elaboration failed: {text.strip()[-400:]}"
    log(f"  elaborated in {seconds:.0f} s")

    image = os.path.join(work, "tb_fourstate.vvp")
    code, text, seconds = run(["iverilog", "-g2012", "-o", image, "-s", "tb_fourstate",
                               "-y", os.path.join(ROOT, "tb", "prims"),
                               os.path.join(ROOT, "tb", "fourstate", "tb_fourstate.sv"), elaborated],
                              work, timeouts["compile"], os.path.join(work, "iverilog.log"))
    if code != 0:
        return None, f"iverilog failed: {text.strip()[-400:]}"
    log(f"  compiled in {seconds:.0f} s")
    return image, None


def simulate(image, scenario, work, timeout):
    """Run one scenario and return the failures it printed, or why it could not be judged."""
    output = os.path.join(work, f"{scenario}.log")
    code, text, seconds = run(["vvp", "-n", image, f"+scenario={scenario}"], work, timeout, output)
    if code is None:
        return None, [text], seconds
    lines = text.splitlines()
    unparsed = [line for line in lines if not OUTPUT_LINE.match(line)]
    failures = [line for line in lines if line.startswith("FAIL ")]
    results = [line for line in lines if line.startswith("RESULT ")]
    problems = [f"unparsed line: {line}" for line in unparsed[:5]]
    if code != 0:
        problems.append(f"vvp exit code {code}")
    if len(results) != 1:
        problems.append(f"{len(results)} RESULT lines")
    elif (results[0] == "RESULT PASS") != (not failures):
        problems.append("RESULT line disagrees with the FAIL lines")
    for line in lines:
        if line.startswith("tb_fourstate: ") and ("first known" in line or "frames" in line or "faults" in line):
            log(f"  {line[len('tb_fourstate: '):]}")
    return (results[0] == "RESULT PASS" if results else None), problems + failures, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--faults", default=os.path.join(ROOT, "tests", "cases", "fourstate", "faults.txt"))
    parser.add_argument("--no-faults", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    timeouts = {"elaborate": 600, "compile": 1200}
    passed = failed = 0
    build_dir = os.path.abspath(args.build)

    # The design as committed must pass every scenario
    log("design as committed")
    work = os.path.join(build_dir, "design")
    image, problem = build(ROOT, work, timeouts)
    if problem:
        log(f"FAIL {problem}")
        failed += 1
    else:
        for scenario in SCENARIOS:
            verdict, messages, seconds = simulate(image, scenario, work, args.timeout)
            if verdict is True and not messages:
                log(f"PASS {scenario} in {seconds:.0f} s")
                passed += 1
            else:
                log(f"FAIL {scenario} in {seconds:.0f} s")
                for message in messages[:20]:
                    log(f"  {message}")
                failed += 1

    # Each planted fault must fail the locked scenario with its own message
    faults = [] if args.no_faults else read_faults(args.faults)
    for fault in faults:
        log(f"planted fault {fault['name']} in {fault['file']}")
        work = os.path.join(build_dir, "faults", fault["name"])
        os.makedirs(work, exist_ok=True)
        try:
            tree = plant(fault, work)
        except ValueError as error:
            log(f"FAIL {error}")
            failed += 1
            continue
        image, problem = build(tree, work, timeouts)
        if problem:
            log(f"FAIL {fault['name']}: {problem}")
            failed += 1
            continue
        verdict, messages, seconds = simulate(image, "locked", work, args.timeout)
        caught = [message for message in messages if fault["expected"] in message]
        if verdict is False and caught:
            log(f"PASS {fault['name']} caught in {seconds:.0f} s: {caught[0]}")
            passed += 1
        else:
            log(f"FAIL {fault['name']} not caught with '{fault['expected']}'")
            for message in messages[:5]:
                log(f"  {message}")
            failed += 1

    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
