#!/usr/bin/env python3
"""Planted faults in copies of the design"""

import argparse
import difflib
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "mutations" / "table.json"

# Relational operator between two operands. It also matches a nonblocking assignment, whose
# mutated row does not build and is refused when it is run.
COMPARISON = r"(?<=[\w\]\)] )(?P<x><=|>=|<|>)(?= [\w(])"

# Each operator finds fragments in a line and gives their replacement
OPERATORS = {
    "invert_condition": (r"\bif \((?P<x>[^()]*(?:\([^()]*\)[^()]*)*)\)", lambda m: f"if (!({m.group('x')}))"),
    "swap_comparison": (COMPARISON,
                        lambda m: {"<": ">", ">": "<", "<=": ">=", ">=": "<="}[m.group("x")]),
    "equality": (r"(?P<x>==|!=)", lambda m: "!=" if m.group("x") == "==" else "=="),
    "logic_operator": (r"(?P<x>&&|\|\|)", lambda m: "||" if m.group("x") == "&&" else "&&"),
    "bound": (COMPARISON,
              lambda m: {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}[m.group("x")]),
    "off_by_one": (r"(?<![\w.'])(?P<w>\d+'[dD])?(?P<x>\d+)(?![\w.'])",
                   lambda m: f"{m.group('w') or ''}{int(m.group('x')) + 1}"),
    "drop_reset_term": (r"\bif \((?P<x>!?\w*(rst|reset)\w*)\)", lambda m: "if (1'b0)"),
    "io_type": (r"IO_TYPE=(?P<x>LVDS|LVCMOS33|LVCMOS25)",
                lambda m: "IO_TYPE=" + {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}[m.group("x")]),
    "site": (r"SITE \"(?P<x>[A-Z]+)(?P<n>\d+)\"", lambda m: f"SITE \"{m.group('x')}{int(m.group('n')) + 1}\""),
    "device": (r"--(?P<x>85k|um5g-85k)\b", lambda m: "--45k"),
    "package": (r"(?P<x>CABGA554)", lambda m: "CABGA381"),
}

KINDS = {
    "rtl": ["invert_condition", "swap_comparison", "bound", "equality", "logic_operator", "off_by_one", "drop_reset_term"],
    "constraints": ["io_type", "site"],
    "flow": ["device", "package"],
}

# Checks that should catch a fault in each kind of file, and the step that must build first
CHECKS = {
    "rtl": {"build": ["tb-build"], "checks": ["tb-test"]},
    "constraints": {"build": [], "checks": ["pins-check"]},
    "flow": {"build": [], "checks": ["pack"]},
}


# A failed check whose log holds one of these was stopped by its set-up, not by the fault
UNJUDGED = ("cannot open", "No such file or directory", "command not found", "No rule to make target")


def read_head(name):
    return subprocess.run(["git", "show", f"HEAD:{name}"], cwd=ROOT, capture_output=True, text=True,
                          check=True).stdout


def design_files():
    """Tracked design files by kind: RTL, constraints and flow settings"""
    listed = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    files = {"rtl": [], "constraints": [], "flow": []}
    for name in listed:
        if name.startswith("rtl/") and name.endswith((".sv", ".v")):
            files["rtl"].append(name)
        elif name.startswith("constraints/") and name.endswith(".lpf"):
            files["constraints"].append(name)
        elif name in ("mk/flow.mk", "mk/pins.mk") or (name.startswith("flow/") and name.endswith((".ys", ".tcl"))):
            files["flow"].append(name)
    return files


def kind_of(name):
    for kind, names in design_files().items():
        if name in names:
            return kind
    if name.startswith("rtl/"):
        return "rtl"
    if name.startswith("constraints/"):
        return "constraints"
    return "flow"


def code_part(line, kind):
    """The part of a line that may be mutated: comments are left alone"""
    marker = "//" if kind == "rtl" else "#"
    return line.split(marker, 1)[0]


def matches(line, operator, kind):
    pattern = OPERATORS[operator][0]
    return list(re.finditer(pattern, code_part(line, kind)))


def load_table():
    with open(TABLE, encoding="utf-8") as handle:
        return json.load(handle)


def context(lines, index):
    before = [lines[i].strip() for i in range(max(0, index - 2), index)]
    after = [lines[i].strip() for i in range(index + 1, min(len(lines), index + 3))]
    return before, after


# ---------------------------------------------------------------- drawing

def draw(count, seed):
    table = load_table() if TABLE.exists() else {"seed": seed, "rows": []}
    rng = random.Random(f"{table['seed']}:{len(table['rows'])}")
    files = design_files()
    candidates = []
    for kind, names in files.items():
        for name in names:
            lines = read_head(name).splitlines()
            for index, line in enumerate(lines):
                usable = [op for op in KINDS[kind] if matches(line, op, kind)]
                if usable:
                    candidates.append((kind, name, index, usable))
    taken = {(row["file"], row["anchor"]) for row in table["rows"]}

    # Keep at least one row in constraints or flow settings
    wanted_kinds = []
    if not any(row["kind"] in ("constraints", "flow") for row in table["rows"]):
        wanted_kinds.append(rng.choice(["constraints", "flow"]))
    added = 0
    while added < count:
        kind_filter = wanted_kinds.pop() if wanted_kinds else None
        pool = [c for c in candidates if kind_filter is None or c[0] == kind_filter]
        kind, name, index, usable = rng.choice(pool)
        lines = read_head(name).splitlines()
        anchor = lines[index].strip()
        if (name, anchor) in taken:
            continue
        operator = rng.choice(usable)
        occurrence = rng.randrange(len(matches(lines[index], operator, kind)))
        row = make_row(table, kind, name, lines, index, operator, occurrence, "")
        table["rows"].append(row)
        taken.add((name, anchor))
        added += 1
        print(f"mutate: drew {row['id']} {name}:{index + 1} {operator}: {row['fragment']} -> {row['replacement']}")
    write_table(table)


def make_row(table, kind, name, lines, index, operator, occurrence, note):
    match = matches(lines[index], operator, kind)[occurrence]
    before, after = context(lines, index)
    return {
        "id": f"m{len(table['rows']) + 1:02d}",
        "kind": kind,
        "file": name,
        "line": index + 1,
        "anchor": lines[index].strip(),
        "before": before,
        "after": after,
        "operator": operator,
        "fragment": match.group(0),
        "replacement": OPERATORS[operator][1](match),
        "occurrence": occurrence,
        "status": "active",
        "note": note,
    }


def write_table(table):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w", encoding="utf-8") as handle:
        json.dump(table, handle, indent=2)
        handle.write("\n")


def add(name, anchor, operator, occurrence, note):
    """Add a chosen fault: the committed line whose text is anchor, in file name"""
    table = load_table()
    kind = kind_of(name)
    if operator not in KINDS[kind]:
        raise SystemExit(f"mutate: operator {operator} does not apply to {kind} files")
    lines = read_head(name).splitlines()
    hits = [index for index, line in enumerate(lines) if line.strip() == anchor.strip()]
    if len(hits) != 1:
        raise SystemExit(f"mutate: the line is in {name} {len(hits)} times, not once")
    index = hits[0]
    found = matches(lines[index], operator, kind)
    if occurrence >= len(found):
        raise SystemExit(f"mutate: {operator} matches {len(found)} times in that line")
    if any(row["file"] == name and row["anchor"] == lines[index].strip() for row in table["rows"]):
        raise SystemExit("mutate: the table already has a row on that line")
    if not note:
        raise SystemExit("mutate: a chosen row needs a note giving its reason")
    row = make_row(table, kind, name, lines, index, operator, occurrence, note)
    table["rows"].append(row)
    write_table(table)
    print(f"mutate: added {row['id']} {name}:{index + 1} {operator}: {row['fragment']} -> {row['replacement']}")


# ---------------------------------------------------------------- finding a row again

def similarity(a, b):
    return difflib.SequenceMatcher(None, a, b).ratio()


def context_score(row, lines, index):
    before, after = context(lines, index)
    return similarity("\n".join(before + after), "\n".join(row["before"] + row["after"]))


def locate(row, root):
    """Find the row's line in the tree at root: same text in its file, the same
    text in another design file, or the most similar line that still holds the
    fragment. Returns (file, index, how) or None."""
    kind = row["kind"]

    def lines_of(name):
        path = root / name
        return path.read_text(encoding="utf-8").splitlines() if path.exists() else []

    names = [row["file"]] + [n for n in design_files_at(root).get(kind, []) if n != row["file"]]

    # Same text, best context first
    for how, pool in (("same line", names[:1]), ("moved line", names[1:])):
        hits = []
        for name in pool:
            lines = lines_of(name)
            for index, line in enumerate(lines):
                if line.strip() == row["anchor"]:
                    hits.append((context_score(row, lines, index), name, index))
        if hits:
            hits.sort(key=lambda hit: -hit[0])
            return hits[0][1], hits[0][2], how

    # A rewritten line that keeps the fragment
    best = None
    for name in names:
        lines = lines_of(name)
        for index, line in enumerate(lines):
            if row["fragment"] not in code_part(line, kind):
                continue
            score = 0.6 * similarity(line.strip(), row["anchor"]) + 0.4 * context_score(row, lines, index)
            if best is None or score > best[0]:
                best = (score, name, index)
    if best and best[0] >= 0.6:
        return best[1], best[2], f"rewritten line (score {best[0]:.2f})"
    return None


def design_files_at(root):
    files = {"rtl": [], "constraints": [], "flow": []}
    for path in sorted(root.rglob("*")):
        name = path.relative_to(root).as_posix()
        if name.startswith("rtl/") and name.endswith((".sv", ".v")):
            files["rtl"].append(name)
        elif name.startswith("constraints/") and name.endswith(".lpf"):
            files["constraints"].append(name)
        elif name in ("mk/flow.mk", "mk/pins.mk") or (name.startswith("flow/") and name.endswith((".ys", ".tcl"))):
            files["flow"].append(name)
    return files


def apply(row, root):
    """Plant the row's fault in the tree at root; returns a description or raises"""
    found = locate(row, root)
    if not found:
        raise LookupError(f"{row['id']}: line not found ({row['anchor']})")
    name, index, how = found
    path = root / name
    lines = path.read_text(encoding="utf-8").splitlines(keepends=True)
    line = lines[index]
    hits = [m for m in re.finditer(OPERATORS[row["operator"]][0], code_part(line, row["kind"]))
            if m.group(0) == row["fragment"]]
    if not hits:
        raise LookupError(f"{row['id']}: fragment {row['fragment']!r} gone from {name}:{index + 1}")
    match = hits[min(row["occurrence"], len(hits) - 1)]
    lines[index] = line[:match.start()] + row["replacement"] + line[match.end():]
    path.write_text("".join(lines), encoding="utf-8")
    return f"{name}:{index + 1} ({how}) {row['fragment']} -> {row['replacement']}"


# ---------------------------------------------------------------- running

def export(destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", str(destination)], input=archive, check=True)


def make(source, build, targets, log, shared=None):
    command = ["make", "-C", str(source), f"BUILD={build}"] + targets

    # Reuse the baseline's model library and plant images, which no row touches
    if shared:
        command += [f"MODEL_BUILD={shared}/model", f"PLANT_DIR={shared}/plants"]
    with open(log, "a", encoding="utf-8") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode


def baseline(build_root, kinds):
    """The unmutated design must pass every check that is to catch a row"""
    source = build_root / "baseline" / "src"
    build = (build_root / "baseline" / "build").resolve()
    log = build_root / "baseline" / "log.txt"
    export(source)
    log.write_text("", encoding="utf-8")
    ok = True
    for kind in sorted(kinds):
        plan = CHECKS[kind]
        status = make(source, build, plan["build"] + plan["checks"], log)
        print(f"mutate: baseline {' '.join(plan['checks'])} {'passes' if status == 0 else 'FAILS'}")
        ok &= status == 0
    if not ok:
        print(f"mutate: the unmutated design fails its checks, so no row can be judged; see {log}")
    return ok


def run(build_root, only, shared_build):
    table = load_table()
    rows = [row for row in table["rows"] if not only or row["id"] in only]
    caught = missed = 0

    # With a shared build the caller has already run the checks on the unmutated tree
    if shared_build:
        print(f"mutate: baseline checks already passed in {shared_build}")
    elif not baseline(build_root, {row["kind"] for row in rows if row["status"] != "equivalent"}):
        print("0 passed, 1 failed")
        return 1
    for row in rows:
        if row["status"] == "equivalent":
            print(f"mutate: {row['id']} is listed as equivalent, skipped ({row['note']})")
            continue
        start = time.time()
        source = build_root / row["id"] / "src"
        build = (build_root / row["id"] / "build").resolve()
        log = build_root / row["id"] / "log.txt"
        export(source)
        log.write_text("", encoding="utf-8")
        try:
            where = apply(row, source)
        except LookupError as error:
            print(f"mutate: {row['id']} MISSED, cannot be planted: {error}")
            missed += 1
            continue
        print(f"mutate: {row['id']} {row['operator']} at {where}")
        plan = CHECKS[row["kind"]]
        shared = shared_build or (build_root / "baseline" / "build").resolve()
        if plan["build"] and make(source, build, plan["build"], log, shared) != 0:
            print(f"mutate: {row['id']} does not build, see {log}; remove the row and draw another")
            missed += 1
            continue
        status = make(source, build, plan["checks"], log, shared)
        seconds = time.time() - start
        lines = log.read_text(encoding="utf-8").splitlines()
        unjudged = [line for line in lines if any(text in line for text in UNJUDGED)]
        if status != 0 and unjudged:
            print(f"mutate: {row['id']} NOT JUDGED, its checks could not run: {unjudged[0].strip()[:150]}")
            missed += 1
        elif status != 0:
            print(f"mutate: {row['id']} caught by {' '.join(plan['checks'])} in {seconds:.0f} s")
            evidence = [line for line in lines if "new failure" in line or "fail otherwise" in line][:1]
            evidence += [line for line in lines if line.strip().startswith("FAIL")][-2:]
            for line in evidence:
                print(f"mutate:   {line.strip()[:150]}")
            caught += 1
        else:
            print(f"mutate: {row['id']} MISSED by {' '.join(plan['checks'])}, see {log}")
            missed += 1
    print(f"mutate: {caught} caught, {missed} missed")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 and caught > 0 else 1


def selftest():
    """Re-find rows after a move, a rename and a rewrite, and refuse a lost line"""
    cases = ROOT / "tests" / "cases" / "mutate"
    passed = failed = 0
    for case in sorted(cases.glob("*.json")):
        spec = json.loads(case.read_text(encoding="utf-8"))
        tree = Path("/tmp") / f"mutate-selftest-{case.stem}"
        if tree.exists():
            shutil.rmtree(tree)
        for name, text in spec["tree"].items():
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            (tree / name).write_text(text, encoding="utf-8")
        try:
            apply(spec["row"], tree)
            result = (tree / spec["expect_file"]).read_text(encoding="utf-8") if spec.get("expect_file") else None
            ok = spec.get("expect_file") is not None and spec["expect_text"] in result
        except LookupError:
            ok = spec.get("expect_file") is None
        shutil.rmtree(tree)
        print(f"mutate selftest: {case.stem}: {'PASS' if ok else 'FAIL'}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, default=20261221)
    running = sub.add_parser("run")
    running.add_argument("--build", type=Path, required=True)
    running.add_argument("--shared", type=Path, help="build folder whose checks passed on the unmutated tree")
    running.add_argument("rows", nargs="*")
    adding = sub.add_parser("add")
    adding.add_argument("--file", required=True)
    adding.add_argument("--line", required=True, help="text of the committed line")
    adding.add_argument("--operator", required=True, choices=sorted(OPERATORS))
    adding.add_argument("--occurrence", type=int, default=0)
    adding.add_argument("--note", required=True)
    sub.add_parser("selftest")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed)
        return 0
    if args.command == "add":
        add(args.file, args.line, args.operator, args.occurrence, args.note)
        return 0
    if args.command == "run":
        return run(args.build.resolve(), args.rows, args.shared.resolve() if args.shared else None)
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
