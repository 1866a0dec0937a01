#!/usr/bin/env python3
# Planted design faults for the top-level testbench

import argparse
import os
import shutil
import subprocess
import sys


def read_rows(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            rows.append(dict(zip(("name", "file", "original", "faulty", "scenario", "expected"), fields)))
    return rows


def plant(root, row):
    # Copy the design and the testbench, then change the one line
    for folder in ("rtl", "tb/top", "tb/prims", "tb/sdram"):
        shutil.copytree(folder, os.path.join(root, folder))
    path = os.path.join(root, row["file"])
    with open(path) as source:
        lines = source.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == row["original"]]
    if len(hits) != 1:
        return f"line found {len(hits)} times in {row['file']}"
    indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + row["faulty"]
    with open(path, "w") as source:
        source.write("\n".join(lines))
    return None


def build(root, model_include, model_library, direct=False):
    sources = []
    with open(os.path.join(root, "rtl/sources.f")) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                sources.append(line)
    flags = (f"-O2 -std=c++17 -I{model_include} -I{os.path.join(root, 'tb/top')} "
             f"-I{os.path.join(root, 'tb/top/host')} -I{os.path.join(root, 'tb/sdram')}")
    # The scenarios on the testbench port of the register bus exist only in the build that connects it
    defines = ["-DDOVETAIL_TB"] + (["-DTB_DIRECT_REGISTERS"] if direct else [])
    if direct:
        flags += " -DTB_DIRECT_REGISTERS"
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "--timescale", "1ns/1ps"] + defines + [
               "--top-module", "tb_harness", "-y", "tb/prims", "--Mdir", "obj", "-o", "Vtb_harness",
               "-CFLAGS", flags, "-LDFLAGS", model_library] + sources + ["tb/top/tb_harness.sv"]
    names = ("tb_top.cpp", "bench.cpp", "link_decoder.cpp") + (("direct_port.cpp",) if direct else ())
    command += [os.path.join(root, "tb/top", name) for name in names]
    command += [os.path.join(root, "tb/sdram/sdram_model.cpp")]
    command += [os.path.join(root, "tb/top/host", name + ".cpp")
                for name in ("net", "rgmii_phy", "host_client", "protocol_cases", "probes", "host_bench", "scenarios", "scenarios_eth")]
    with open(os.path.join(root, "verilate.log"), "w") as log:
        return subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/cases/resets/bad_designs.txt")
    parser.add_argument("--build", required=True)
    parser.add_argument("--plants", required=True)
    parser.add_argument("--model-include", required=True)
    parser.add_argument("--model-library", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    passed = failed = 0
    for row in read_rows(arguments.table):
        root = os.path.abspath(os.path.join(arguments.build, row["name"]))
        shutil.rmtree(root, ignore_errors=True)
        os.makedirs(root)
        print(f"{row['name']}: planting in {row['file']}", flush=True)

        problem = plant(root, row)
        if problem is None:
            print(f"{row['name']}: verilating", flush=True)
            if build(root, os.path.abspath(arguments.model_include), os.path.abspath(arguments.model_library),
                     row["scenario"].startswith("direct_")):
                problem = f"build failed, see {root}/verilate.log"
        if problem is None:
            # Run with an empty list of known failures, so every failure counts
            empty = os.path.join(root, "no_known_failures.txt")
            open(empty, "w").close()
            command = [os.path.join(root, "obj/Vtb_harness"), "--plants", os.path.abspath(arguments.plants),
                       "--known", empty, row["scenario"]]
            print(f"{row['name']}: running {row['scenario']}", flush=True)
            try:
                result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=arguments.timeout)
                with open(os.path.join(root, "run.log"), "w") as log:
                    log.write(result.stdout)
                failures = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL")]
                caught = [line for line in failures if row["expected"] in line]
                if result.returncode == 0:
                    problem = "the scenario passed"
                elif not caught:
                    problem = f"no failure with \"{row['expected']}\" ({len(failures)} other failures)"
                else:
                    print(f"{row['name']}: caught: {caught[0]}", flush=True)
            except subprocess.TimeoutExpired:
                problem = f"no result within {arguments.timeout} s"

        if problem is None:
            passed += 1
            print(f"PASS {row['name']}", flush=True)
        else:
            failed += 1
            print(f"FAIL {row['name']}: {problem}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
