#!/usr/bin/env python3
"""Fan-in cones of registers in two flat netlists, side by side."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
STOP_CELLS = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_tie|RM_)")
CELL = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def say(text):
    print(f"cones: {text}", flush=True)


def fail(text):
    print(f"cones: FAIL {text}", flush=True)
    sys.exit(1)


def clean(name):
    """A net or instance name without the escape and the synthesis suffix of a register."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        name = name.strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
    if not cells:
        fail(f"no cell found in {path}")
    say(f"read {len(cells)} cells from {path}")
    return cells, drivers


def cone(cells, drivers, net):
    """Return the cells of the combinational fan-in of a net and the registers, ports and ties at its edge."""
    logic = collections.Counter()
    edge = set()
    seen = set()
    frontier = [net]
    while frontier:
        net = frontier.pop()
        if net not in drivers:
            edge.add(f"port {clean(net)}")
            continue
        name, pin = drivers[net]
        master, pins = cells[name]
        if STOP_CELLS.match(master):
            edge.add(f"{'tie' if 'tie' in master else 'register'} {clean(name)}")
            continue
        if name in seen:
            continue
        seen.add(name)
        # buffers and inverter pairs from repair are counted apart, as they carry no function
        kind = "buffer" if re.match(r"sg13g2_(buf|dlygate)", master) else master
        logic[kind] += 1
        frontier.extend(value for key, value in pins.items() if key not in OUTPUT_PINS)
    return logic, edge


def register_cones(cells, drivers, pattern):
    found = {}
    for name, (master, pins) in cells.items():
        if not STOP_CELLS.match(master) or not re.search(pattern, clean(name)):
            continue
        entry = {"D": cone(cells, drivers, pins.get("D", ""))}
        clock = pins.get("CLK", "")
        if clock in drivers and "GCLK" == drivers[clock][1]:
            gate = drivers[clock][0]
            entry["gate"] = (clean(gate), cone(cells, drivers, cells[gate][1].get("GATE", "")))
        found[clean(name)] = entry
    if not found:
        fail(f"no register matches {pattern}")
    return found


def describe(entry):
    lines = []
    logic, edge = entry["D"]
    lines.append("    D: " + ", ".join(f"{count} {kind}" for kind, count in sorted(logic.items())))
    lines.append("       from " + ", ".join(sorted(edge)))
    if "gate" in entry:
        gate, (logic, edge) = entry["gate"]
        lines.append(f"    clock gate {gate}, enable: " + ", ".join(f"{count} {kind}" for kind, count in sorted(logic.items())))
        lines.append("       from " + ", ".join(sorted(edge)))
    else:
        lines.append("    clock: no gate")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist of the routed base")
    parser.add_argument("new", help="netlist synthesized from the changed RTL")
    parser.add_argument("--registers", required=True, help="regular expression of the register names")
    parser.add_argument("--expect-added", help="inputs that each register's D must gain, comma separated, or none")
    parser.add_argument("--expect-removed", help="inputs that each register's D must lose, comma separated, or none")
    arguments = parser.parse_args()

    base_cells, base_drivers = read_netlist(arguments.base)
    new_cells, new_drivers = read_netlist(arguments.new)
    base = register_cones(base_cells, base_drivers, arguments.registers)
    new = register_cones(new_cells, new_drivers, arguments.registers)
    if set(base) != set(new):
        fail(f"the netlists hold different registers: {sorted(set(base) ^ set(new))}")

    def expected(text):
        return None if text is None else set() if text == "none" else {item.strip() for item in text.split(",")}

    expect_added = expected(arguments.expect_added)
    expect_removed = expected(arguments.expect_removed)
    changed = 0
    missed = 0
    for name in sorted(base):
        base_edge = base[name]["D"][1]
        new_edge = new[name]["D"][1]
        print(f"{name}")
        print("  base:")
        print("\n".join(describe(base[name])))
        print("  new:")
        print("\n".join(describe(new[name])))
        gone = sorted(base_edge - new_edge)
        added = sorted(new_edge - base_edge)
        if gone or added:
            changed += 1
        print(f"  inputs of D only in the base: {', '.join(gone) if gone else 'none'}")
        print(f"  inputs of D only in the new netlist: {', '.join(added) if added else 'none'}")
        for kind, found, wanted in (("gains", added, expect_added), ("loses", gone, expect_removed)):
            if wanted is not None and set(found) != wanted:
                missed += 1
                say(f"FAIL {name}: D {kind} {', '.join(found) if found else 'nothing'}, "
                    f"expected {', '.join(sorted(wanted)) if wanted else 'nothing'}")
    say(f"{len(base)} registers compared, {changed} with other inputs in the new netlist")
    if missed:
        fail(f"{missed} differences from the expected change")
    if expect_added is not None or expect_removed is not None:
        say("PASS: every register gains and loses exactly the expected inputs")


if __name__ == "__main__":
    main()
