#!/usr/bin/env python3
"""Logic budget of the whole image"""
import argparse
import re
import sys

import budget_inputs

DEVICE_COMB = 83640
CEILING_PERCENT = 75
CEILING = DEVICE_COMB * CEILING_PERCENT // 100

# A DPR16X4 fills two slices of logic cells, four RAM LUTs and the two of its RAMW slice
DPR_LUT4 = 6

# A listed unit fails only beyond its figure plus this many LUT4. With its RTL unchanged, the
# slow unit's judged total moved over 16 LUT4 (6,552 to 6,568) as other units changed, because
# synthesis maps the flattened image at once. The allocations themselves have no such margin.
LISTED_VARIATION = 20

# Unit, allocation in LUT4, top-level instance prefixes. The first prefix names the
# unit's own instance; without it the unit is reported as absent.
UNITS = [
    ("fast subnet engine 0", 9000, ["engine_[0]"]),
    ("fast subnet engine 1", 9000, ["engine_[1]"]),
    ("fast subnet engine 2", 9000, ["engine_[2]"]),
    ("fast subnet engine 3", 9000, ["engine_[3]"]),
    ("slow network solver and interface", 5500, ["slow"]),
    ("gate capture", 2800, ["gates"]),
    ("analog link and scaling", 3200, ["link"]),
    ("scope capture and trigger", 3500, ["capture"]),
    ("SDRAM controller and arbiter", 2500, ["sdram"]),
    ("Ethernet MAC and protocol", 4000, ["host", "ethernet"]),
    ("registers and supervision", 1500, ["registers", "supervision", "snapshot", "jtag", "sequencer",
                                         "timer", "domain_resets", "gate_reset", "solve_reset",
                                         "mem_reset", "(top)"]),
]

COMB_LINE = re.compile(r"TRELLIS_COMB:\s+(\d+)/\s*(\d+)\s+(\d+)%")


def fail(message):
    print(f"budget: FAIL {message}", flush=True)
    sys.exit(1)


def listed_miss(path):
    try:
        return budget_inputs.listed_miss(path, "packed")
    except budget_inputs.InputError as error:
        fail(str(error))


def packed_comb(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the pack log: {error}")
    if "Device utilisation" not in text:
        fail(f"{path} has no device utilisation")
    matches = COMB_LINE.findall(text.split("Device utilisation", 1)[1])
    if len(matches) != 1:
        fail(f"{path}: expected one TRELLIS_COMB line, found {len(matches)}")
    used, available, _ = (int(value) for value in matches[0])
    if available != DEVICE_COMB:
        fail(f"{path}: TRELLIS_COMB available {available}, expected {DEVICE_COMB} of the LFE5U-85F")
    return used


def listed_units(path):
    try:
        return budget_inputs.listed_units(path, {unit for unit, _, _ in UNITS})
    except budget_inputs.InputError as error:
        fail(str(error))


# Names that synth_ecp5's autoname derives from a cell's type and port, as opposed to names from the RTL
DERIVED = re.compile(r"_(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_[A-Z0-9]+|DP16KD|MULT18X18D|ALU54B)_")
COMBINATIONAL = ("LUT4", "CCU2C", "PFUMX", "L6MUX21")
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": DPR_LUT4}


def instance_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def instance_counts(path):
    """Count LUT4, CCU2C and distributed RAM per top-level instance of the flattened netlist.

    synth_ecp5 names every cell after a net it touches, and a flattened net keeps its instance
    path, so the first component of a cell name is a top-level instance. Where the net that a
    logic cell drives has no name from the RTL, autoname names the cell by walking from the
    nearest named net, which can be an input of another unit, and a small change elsewhere moves
    whole cones of logic between units. Such a cell is therefore given to the units of the cells
    it drives, shared equally among them, and only a cell that drives a net named in the RTL, or
    a flip-flop, RAM or other primitive, keeps the instance of its own name.
    """
    try:
        top = budget_inputs.top_module(path)
    except budget_inputs.InputError as error:
        fail(str(error))
    cells = top.get("cells", {})

    # Index the RTL names and the loads of every net bit
    named = set()
    for name, net in top.get("netnames", {}).items():
        if not DERIVED.search(name + "_"):
            named.update(bit for bit in net.get("bits", []) if isinstance(bit, int))
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, set()).add(name)

    # Give each logic cell the units of its loads, unless it drives an RTL name
    owners = {}

    def owner(name):
        if name in owners:
            return owners[name]
        cell = cells[name]
        own = {instance_of(name): 1.0}
        owners[name] = own
        if cell.get("type") not in COMBINATIONAL:
            return own
        directions = cell.get("port_directions", {})
        driven = [bit for port, bits in cell.get("connections", {}).items() if directions.get(port) == "output"
                  for bit in bits if isinstance(bit, int)]
        targets = set().union(*(loads.get(bit, set()) for bit in driven)) if driven else set()
        if not targets or any(bit in named for bit in driven):
            return own
        shares = {}
        for target in targets:
            for instance, share in owner(target).items():
                shares[instance] = shares.get(instance, 0.0) + share / len(targets)
        owners[name] = shares
        return shares

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    counts = {}
    for name, cell in cells.items():
        kind = cell.get("type")
        if kind not in WEIGHTS:
            continue
        entry = counts.setdefault(instance_of(name), {"LUT4": 0, "CCU2C": 0, "TRELLIS_DPR16X4": 0, "shared": 0.0})
        entry[kind] += 1
        for instance, share in owner(name).items():
            counts.setdefault(instance, {"LUT4": 0, "CCU2C": 0, "TRELLIS_DPR16X4": 0, "shared": 0.0})
            counts[instance]["shared"] += WEIGHTS[kind] * share
    if not counts:
        fail(f"{path}: no LUT4 or CCU2C cells")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pack", required=True, help="log of nextpnr-ecp5 --pack-only")
    parser.add_argument("--netlist", required=True, help="flattened JSON of synth_ecp5")
    parser.add_argument("--listed", help="file holding a listed miss of the ceiling: 'packed N reason'")
    parser.add_argument("--listed-units", help="file of units listed over their allocation: 'unit name|figure|reason'")
    args = parser.parse_args()
    listed = listed_miss(args.listed) if args.listed else None
    units_listed = listed_units(args.listed_units) if args.listed_units else {}

    # Sum each unit
    print(f"budget: per-unit LUT4 from {args.netlist}", flush=True)
    counts = instance_counts(args.netlist)
    assigned = set()
    misses = []
    errors = []
    rows = []
    for unit, allocation, prefixes in UNITS:
        lut4 = ccu2c = ram = 0
        shared = 0.0
        present = False
        for instance, entry in counts.items():
            matched = [p for p in prefixes if instance == p or instance.startswith(p)]
            if not matched or instance in assigned:
                continue
            assigned.add(instance)
            present = present or instance.startswith(prefixes[0])
            lut4 += entry["LUT4"]
            ccu2c += entry["CCU2C"]
            ram += entry["TRELLIS_DPR16X4"]
            shared += entry["shared"]
        by_name = lut4 + 2 * ccu2c + DPR_LUT4 * ram
        total = round(shared)
        figure = units_listed.get(unit, (None, ""))[0]
        if not present:
            status = "absent" if total == 0 else f"absent ({prefixes[0]}), others {total}"
        elif total > allocation and figure is None:
            status = f"OVER by {total - allocation}, not listed"
            errors.append(f"{unit} {total} LUT4 is over its allocation of {allocation} and not listed")
        elif total > allocation and total > figure + LISTED_VARIATION:
            status = f"OVER by {total - allocation}, above its listed {figure}"
            errors.append(f"{unit} {total} LUT4 is above its listed figure {figure} by more than "
                          f"{LISTED_VARIATION} (allocation {allocation})")
        elif total > allocation:
            status = f"OVER by {total - allocation}, listed at {figure}"
            misses.append(f"{unit} {total} LUT4 against {allocation}, listed at {figure}: {units_listed[unit][1]}")
        elif figure is not None:
            status = f"within, still listed at {figure}"
            errors.append(f"{unit} {total} LUT4 is within its allocation of {allocation}, so its listing must be removed")
        else:
            status = "within"
        rows.append((unit, lut4, ccu2c, ram, by_name, total, allocation, status))

    # The cell columns and the by-name sum follow the cell names; the total, which is judged,
    # gives a logic cell without an RTL name to the units it drives
    print(f"budget: {'unit':36s} {'LUT4':>7s} {'CCU2C':>6s} {'DPR16X4':>7s} {'by name':>7s} {'total':>7s} "
          f"{'alloc':>7s}  status")
    for unit, lut4, ccu2c, ram, by_name, total, allocation, status in rows:
        print(f"budget: {unit:36s} {lut4:7d} {ccu2c:6d} {ram:7d} {by_name:7d} {total:7d} {allocation:7d}  {status}")
    print(f"budget: {'sum':36s} {'':7s} {'':6s} {'':7s} {sum(row[4] for row in rows):7d} "
          f"{sum(row[5] for row in rows):7d} {sum(row[6] for row in rows):7d}")

    # Report instances the table does not name
    for instance in sorted(set(counts) - assigned):
        total = round(counts[instance]["shared"])
        print(f"budget: instance {instance} in no unit of the table, {total} LUT4")
        errors.append(f"instance {instance} not assigned to a unit ({total} LUT4)")

    # Report the units' verdicts
    for miss in misses:
        print(f"budget: listed miss: {miss}")
    for error in errors:
        print(f"budget: FAIL {error}")
    print(f"budget: {len(misses)} listed misses, {len(errors)} units or instances failing")

    # Check the packed image against the ceiling, where a listed miss holds the stage only at or
    # below its own figure and must go once the image fits
    used = packed_comb(args.pack)
    percent = 100.0 * used / DEVICE_COMB
    if used > CEILING and listed and used <= listed[0]:
        print(f"budget: MISS (listed) packed TRELLIS_COMB {used} of {DEVICE_COMB} ({percent:.2f}%) is over the "
              f"ceiling of {CEILING} ({CEILING_PERCENT}%) by {used - CEILING}; listed at {listed[0]}: {listed[1]}")
    elif used > CEILING:
        fail(f"packed TRELLIS_COMB {used} of {DEVICE_COMB} ({percent:.2f}%) is over the ceiling of "
             f"{CEILING} ({CEILING_PERCENT}%)" + (f" and over its listed figure {listed[0]}" if listed else ""))
    elif listed:
        fail(f"packed TRELLIS_COMB {used} is within the ceiling, so the listed miss at {listed[0]} must be removed")
    if errors:
        fail(f"{len(errors)} units or instances outside their allocation or listing")
    if used <= CEILING:
        print(f"budget: PASS packed TRELLIS_COMB {used} of {DEVICE_COMB} ({percent:.2f}%), ceiling {CEILING} "
              f"({CEILING_PERCENT}%), {CEILING - used} to spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
