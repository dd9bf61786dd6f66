#!/usr/bin/env python3
"""Ring proof trace, one line for each step in which a named signal changes."""

import argparse
import sys


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    started = False
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(".".join(scope[1:] + [words[4]]), words[3])
            elif words[0].startswith("#"):
                if started:
                    steps.append(dict(values))
                started = True
            elif words[0].startswith("b"):
                values[words[1]] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                values[words[0][1:]] = words[0][0]
    if started:
        steps.append(dict(values))
    return names, steps


def shown(bits):
    if set(bits) <= {"0", "1"}:
        return str(int(bits, 2))
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="+")
    arguments = parser.parse_args()

    names, steps = read_vcd(arguments.vcd)
    codes = []
    for signal in arguments.signals:
        if signal not in names:
            sys.exit(f"ring_trace: no signal {signal} in {arguments.vcd}")
        codes.append(names[signal])
    if not steps:
        sys.exit(f"ring_trace: no steps in {arguments.vcd}")

    # print each step whose values differ from the step before
    widths = [max(len(signal), 3) for signal in arguments.signals]
    print("step  " + "  ".join(signal.rjust(width) for signal, width in zip(arguments.signals, widths)))
    step_code = names.get("smt_step")
    last = None
    number = 0
    for index, values in enumerate(steps):
        number = int(shown(values[step_code])) if step_code in values else index
        row = [shown(values.get(code, "x")) for code in codes]
        if row != last:
            print(f"{number:4d}  " + "  ".join(value.rjust(width) for value, width in zip(row, widths)))
        last = row
    print(f"ring_trace: {number + 1} steps")


if __name__ == "__main__":
    main()
