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


def listed_miss(path, keyword):
    """Read a listed miss, one line 'keyword N reason', and return N and the reason"""
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read the listed miss: {error}")
    if len(lines) != 1 or not re.fullmatch(rf"{keyword} \d+ \S.*", lines[0]):
        raise InputError(f"{path}: expected one line '{keyword} N reason'")
    _, figure, reason = lines[0].split(" ", 2)
    return int(figure), reason
