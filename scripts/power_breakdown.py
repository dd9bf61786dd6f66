#!/usr/bin/env python3
"""Power by unit and class"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

UNITS = ["u_stream_in", "u_stage_ctrl", "u_hdr_dec", "u_flag_queue", "u_engine[0]", "u_engine[1]", "u_engine[2]",
         "u_engine[3]", "u_handoff", "u_coef_merge", "u_frame_ctrl"]
TOP = "edec"
SPARES = "spares"
SPARE_PREFIX = "spare_"
CLASSES = ["flops", "clock tree", "clock gates", "combinational", "SRAMs", "leakage"]
CLOCK_PORTS = ["clk", "fab_clk"]


def say(text):
    print(f"power breakdown: {text}", flush=True)


def fail(text):
    print(f"power breakdown: FAIL {text}", flush=True)
    sys.exit(1)


def read_liberty(paths):
    """Give each cell its output pins, clock pins and kind (flop, latch, clock gate, buffer, logic)."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            outputs, clocks = set(), set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_body = pin.group(2)
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    outputs.add(pin.group(1))
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    clocks.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                if bus.group(3) == "output":
                    outputs.add(bus.group(1))
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif len(outputs) == 1 and [re.sub(r"[()!\s]", "", f) for f in
                                        re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", body)] == ["A"]:
                kind = "buffer"
            else:
                kind = "logic"
            cells[name] = {"outputs": outputs, "clocks": clocks, "kind": kind}
    return cells


def read_netlist(path, liberty):
    """Read a flat Verilog netlist: instances with their master and pins, and each net's loads."""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    instances = {}
    loads = collections.defaultdict(list)
    drivers = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for item in body.split(";"):
        item = item.strip()
        if not item or item.split()[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        match = statement.fullmatch(item + ";")
        if not match:
            fail(f"cannot read netlist statement '{item[:80]}'")
        master, name, pins = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        if master not in liberty:
            fail(f"{name}: no Liberty cell {master}")
        connections = {}
        for pin in pin_pattern.finditer(pins):
            net = pin.group(2).strip().lstrip("\\")
            if net:
                connections[pin.group(1)] = net
        instances[name] = {"master": master, "pins": connections}
        for pin, net in connections.items():
            if pin in liberty[master]["outputs"]:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return instances, loads, drivers


def unit_of_name(name):
    if name.startswith(SPARE_PREFIX):
        return SPARES
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by class.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the flat Verilog netlist of the same layout")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty of the cells and macros")
    parser.add_argument("--json", help="write the table here as JSON")
    arguments = parser.parse_args()

    # read the inputs
    liberty = read_liberty(arguments.liberty)
    say(f"read {len(liberty)} Liberty cells from {len(arguments.liberty)} files")
    instances, loads, drivers = read_netlist(arguments.netlist, liberty)
    say(f"read {len(instances)} instances from {arguments.netlist}")
    power = {}
    with open(arguments.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            try:
                power[row["instance"]] = (float(row["internal_w"]) + float(row["switching_w"]),
                                          float(row["leakage_w"]))
            except (KeyError, TypeError, ValueError):
                fail(f"cannot read instance row {row}")
    say(f"read {len(power)} instance rows from {arguments.instances}")
    missing = [name for name in power if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    unpowered = [name for name in instances if name not in power]
    if unpowered:
        fail(f"{len(unpowered)} instances of the netlist have no power row, such as {unpowered[0]}")

    # classify the cells and find the clock network from the clock ports
    kind = {name: liberty[inst["master"]]["kind"] for name, inst in instances.items()}
    for name, inst in instances.items():
        if inst["master"].startswith("RM_"):
            kind[name] = "sram"
    clock_cells = set()
    children = collections.defaultdict(list)
    sinks_of = collections.defaultdict(list)
    frontier = [(net, None) for net in CLOCK_PORTS]
    while frontier:
        net, parent = frontier.pop()
        for name, pin in loads.get(net, []):
            inst = instances[name]
            is_clock_pin = pin in liberty[inst["master"]]["clocks"] or (kind[name] == "sram" and "CLK" in pin)
            if kind[name] in ("buffer", "gate") and (kind[name] == "buffer" or pin == "CLK"):
                if name in clock_cells:
                    continue
                clock_cells.add(name)
                if parent is not None:
                    children[parent].append(name)
                else:
                    children[None].append(name)
                for output in liberty[inst["master"]]["outputs"]:
                    if output in inst["pins"]:
                        frontier.append((inst["pins"][output], name))
            elif is_clock_pin:
                sinks_of[parent].append(name)
            else:
                fail(f"clock net {net} reaches {name} pin {pin}, which is neither a clock pin nor a buffer")
    say(f"clock network: {len(clock_cells)} buffers, inverters and gates")

    # units of named cells, then of clock pins and the rest
    unit = {}
    for name in instances:
        found = unit_of_name(name)
        if found:
            unit[name] = found
        elif kind[name] in ("flop", "latch", "sram"):
            unit[name] = TOP

    # Unnamed logic takes the unit of the nearest register or SRAM that it feeds.
    queue = collections.deque(name for name in instances if kind[name] in ("flop", "latch", "sram", "gate")
                              and name in unit)
    while queue:
        name = queue.popleft()
        inst = instances[name]
        for pin, net in inst["pins"].items():
            if pin in liberty[inst["master"]]["outputs"]:
                continue
            driver = drivers.get(net)
            if driver is None or driver in unit or driver in clock_cells:
                continue
            if kind[driver] in ("flop", "latch", "sram"):
                continue
            unit[driver] = unit[name]
            queue.append(driver)
    for name in instances:
        unit.setdefault(name, TOP)

    # The clock network's power is shared out by the count of clock pins below each cell.
    below = {}

    def count_below(cell):
        counts = collections.Counter(unit[sink] for sink in sinks_of.get(cell, []))
        for child in children.get(cell, []):
            counts.update(count_below(child))
        below[cell] = counts
        return counts

    for root in children.get(None, []):
        count_below(root)

    # add up
    table = {name: dict.fromkeys(CLASSES, 0.0) for name in UNITS + [SPARES, TOP]}
    for name, (dynamic, leakage) in power.items():
        if name in clock_cells:
            column = "clock gates" if kind[name] == "gate" else "clock tree"
            counts = below.get(name, collections.Counter())
            total = sum(counts.values())
            if total:
                for owner, count in counts.items():
                    table[owner][column] += dynamic * count / total
                    table[owner]["leakage"] += leakage * count / total
            else:
                table[TOP][column] += dynamic
                table[TOP]["leakage"] += leakage
            continue
        column = {"flop": "flops", "latch": "flops", "sram": "SRAMs", "gate": "clock gates"}.get(kind[name],
                                                                                               "combinational")
        table[unit[name]][column] += dynamic
        table[unit[name]]["leakage"] += leakage

    # print
    total = sum(sum(row.values()) for row in table.values())
    flops = sum(1 for name in instances if kind[name] == "flop")
    gates = sum(1 for name in instances if kind[name] == "gate")
    print(f"{'unit':<14}" + "".join(f"{column:>14}" for column in CLASSES) + f"{'total':>10}")
    for name, row in table.items():
        print(f"{name:<14}" + "".join(f"{row[column] * 1e3:14.3f}" for column in CLASSES)
              + f"{sum(row.values()) * 1e3:10.3f}")
    sums = {column: sum(row[column] for row in table.values()) for column in CLASSES}
    print(f"{'all':<14}" + "".join(f"{sums[column] * 1e3:14.3f}" for column in CLASSES) + f"{total * 1e3:10.3f}")
    say(f"{flops} flops, {gates} clock gates, total {total * 1e3:.3f} mW in mW by unit and class above")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"total_mw": total * 1e3, "flops": flops, "gates": gates,
                                                    "units": {name: {column: value * 1e3 for column, value in
                                                                     row.items()} for name, row in table.items()}},
                                                   indent=1) + "\n")
    say("PASS")


if __name__ == "__main__":
    main()
