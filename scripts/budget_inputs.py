"""Inputs shared by the budget checks: the synthesized netlist and a listed miss"""
import json
import re


class InputError(Exception):
    pass


def top_module(path):
    """Return the top module of a flattened synth_ecp5 netlist"""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the netlist: {error}")
    tops = [m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def listed_lines(path, what):
    """Return the lines of a listing file that are neither blank nor comments"""
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read the {what}: {error}")


def listed_miss(path, keyword):
    """Read a listed miss, one line 'keyword N reason', and return N and the reason"""
    lines = listed_lines(path, "listed miss")
    if len(lines) != 1 or not re.fullmatch(rf"{keyword} \d+ \S.*", lines[0]):
        raise InputError(f"{path}: expected one line '{keyword} N reason'")
    _, figure, reason = lines[0].split(" ", 2)
    return int(figure), reason


def listed_units(path, known):
    """Read units listed over their allocation, lines 'unit name|figure|reason', into {unit: (figure, reason)}"""
    listed = {}
    for line in listed_lines(path, "listed units"):
        fields = line.split("|")
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].strip():
            raise InputError(f"{path}: expected 'unit name|figure|reason', found '{line}'")
        unit = fields[0].strip()
        if unit not in known:
            raise InputError(f"{path}: no unit named '{unit}'")
        if unit in listed:
            raise InputError(f"{path}: unit '{unit}' listed twice")
        listed[unit] = (int(fields[1]), fields[2].strip())
    return listed
