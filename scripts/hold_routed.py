# Hold estimate inside nextpnr-ecp5 on a routed design
#
# Run as: nextpnr-ecp5 <device flags> --json routed.json --run scripts/hold_routed.py
# with HOLD_CELLS set to the Trellis timing cells.json of the speed grade and
# HOLD_OUT to the result file. nextpnr restores the routing of the JSON, so the
# route delay of every arc is the routed one. Each register-to-register arc of one
# clock is checked as the smallest clock-to-output time plus the routed delay
# minus the largest hold time of the input pin. Clock skew is not modelled.
import json
import os

PINS = {"M": ("M0", "M1"), "DI": ("DI0", "DI1"), "CE": ("CE",), "LSR": ("LSR",)}

with open(os.environ["HOLD_CELLS"]) as handle:
    slice_timing = json.load(handle)["SLOGICB"]

# Read the flip-flop figures of the speed grade, in ps
clock_to_q = min(min(entry["rising"] + entry["falling"]) for entry in slice_timing
                 if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK")
hold_of = {}
for entry in slice_timing:
    if entry.get("type") == "SetupHold" and entry["clock"] == ["posedge", "CLK"]:
        hold_of[entry["pin"]] = max(hold_of.get(entry["pin"], 0), max(entry["hold"]))
hold = {port: max(hold_of[pin] for pin in pins) for port, pins in PINS.items()}


def clock_of(cell):
    port = cell.ports["CLK"] if "CLK" in cell.ports else None
    return port.net.name if port is not None and port.net is not None else None


# Check every register-to-register arc of one clock
worst = {}
checked = 0
unrouted = 0
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.type != "TRELLIS_FF" or net.driver.port != "Q":
        continue
    clock = clock_of(driver)
    if clock is None:
        continue
    if len(net.wires) == 0:
        unrouted += 1
        continue
    for user in net.users:
        cell = user.cell
        if cell.type != "TRELLIS_FF" or user.port not in hold or clock_of(cell) != clock:
            continue
        slack = clock_to_q + ctx.getNetinfoRouteDelay(net, user) - hold[user.port]
        checked += 1
        if clock not in worst or slack < worst[clock][0]:
            worst[clock] = (slack, driver.name, cell.name, user.port)

with open(os.environ["HOLD_OUT"], "w") as out:
    out.write(f"clock-to-output {clock_to_q} ps, hold M {hold['M']} DI {hold['DI']} "
              f"CE {hold['CE']} LSR {hold['LSR']} ps\n")
    for clock, (slack, source, sink, port) in sorted(worst.items()):
        verdict = "PASS" if slack >= 0 else "FAIL"
        out.write(f"{clock} worst hold slack {slack / 1000.0:.3f} ns {verdict} ({source} -> {sink}.{port})\n")
    out.write(f"{checked} register-to-register arcs checked, {unrouted} unrouted register nets, "
              f"clock skew not modelled\n")

# Fail the run on a negative slack or on nothing to check
violations = [clock for clock, figures in worst.items() if figures[0] < 0]
if checked == 0:
    raise RuntimeError("hold: no register-to-register arcs found")
if violations:
    raise RuntimeError("hold: negative slack on " + ", ".join(violations))
