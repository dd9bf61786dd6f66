#!/usr/bin/env python3
"""Mutant trace summary."""

import argparse
import re
import sys


def read_vcd(path):
    names = {}
    scope = []
    changes = []
    time = None
    values = {}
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
                names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0].startswith("#"):
                if time is not None:
                    changes.append((time, dict(values)))
                time = int(words[0][1:])
            elif words[0].startswith("b"):
                values[words[1]] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                values[words[0][1:]] = words[0][0]
    if time is not None:
        changes.append((time, dict(values)))
    return names, changes


def as_hex(bits):
    if set(bits) <= {"0", "1"}:
        return "%x" % int(bits, 2)
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="*", help="signals to print in every step, below the miter or the top")
    options = parser.parse_args()

    names, changes = read_vcd(options.vcd)
    top = {}
    for code, paths in names.items():
        for path in paths:
            top.setdefault(path, code)
            if path.startswith("u_miter."):
                top.setdefault(path[len("u_miter."):], code)

    # report each step of the trace
    shown = [name for name in options.signals if name in top]
    missing = [name for name in options.signals if name not in top]
    if missing:
        print("trace: no signal " + ", ".join(missing))
        return 1
    outputs = sorted(name[len("gold_"):] for name in top
                     if name.startswith("gold_") and "gate_" + name[len("gold_"):] in top)
    if not outputs:
        print("trace: no outputs of a miter in " + options.vcd)
        return 1
    # keep the first sample of each solver step, the later ones only move the clock
    step_code = top.get("smt_step")
    if step_code is not None:
        samples = []
        for time, values in changes:
            if not samples or values.get(step_code) != samples[-1][1].get(step_code):
                samples.append((time, values))
        changes = samples

    first = None
    for step, (time, values) in enumerate(changes):
        row = ["%s=%s" % (name, as_hex(values.get(top[name], "?"))) for name in shown]
        differ = [name for name in outputs
                  if values.get(top["gold_" + name]) != values.get(top["gate_" + name])]
        if differ and first is None:
            first = step
        for name in differ:
            row.append("%s: original %s, mutant %s" % (name, as_hex(values[top["gold_" + name]]),
                                                      as_hex(values[top["gate_" + name]])))
        print("step %d: %s" % (step, "  ".join(row)))
    if first is None:
        print("trace: the outputs never differ")
        return 1
    print("trace: outputs differ from step %d" % first)
    return 0


if __name__ == "__main__":
    sys.exit(main())
