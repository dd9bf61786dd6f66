#!/usr/bin/env python3
"""Four-state reset check of edec"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/four_state_tb.sv"
MODELS = os.environ.get("BENCH_MODELS", "tb/models.f")
DEFAULT_NETLIST = "build/synth/edec.v"
SUMMARY = re.compile(r"^FOUR_STATE SUMMARY (.*)$")
FAULT = re.compile(r"\b(error|fatal|assertion failed|FOUR_STATE FAIL)\b", re.IGNORECASE)
TIMEOUT_S = 1800


def say(text):
    print(f"four_state: {text}", flush=True)


def model_lines():
    lines = []
    for line in (ROOT / MODELS).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            lines.append(os.path.expandvars(line))
    return lines


def design_files(source_root):
    design = json.loads((ROOT / "design.json").read_text())
    return [str(source_root / name) for name in design["files"]]


def write_list(path, sources, case_dir):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = model_lines() + sources + [str(ROOT / BENCH), f"+case_dir={case_dir}"]
    missing = [line for line in lines if not line.startswith(("-", "+")) and not Path(line).is_file()]
    path.write_text("\n".join(lines) + "\n")
    return missing


def run_target(name, sources, case_dir, build_dir, command):
    """Simulate one view and return its verdict and figures."""
    list_file = build_dir / f"{name}.f"
    log_file = build_dir / f"{name}.log"
    missing = write_list(list_file, sources, case_dir)
    if missing:
        for path in missing:
            say(f"{name}: missing file {path}")
        return False, "missing files"

    # run the simulator and echo the bench's progress
    argv = command + [str(list_file)]
    say(f"{name}: running {' '.join(shlex.quote(a) for a in argv)}")
    say(f"{name}: log {log_file}")
    start = time.time()
    try:
        result = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired as stopped:
        log_file.write_text(stopped.stdout or "")
        say(f"{name}: no verdict after {TIMEOUT_S} s")
        return False, "time-out"
    except OSError as problem:
        say(f"{name}: the simulator did not start: {problem}")
        return False, "no simulator"
    log_file.write_text(result.stdout)
    seconds = time.time() - start
    for line in result.stdout.splitlines():
        if line.startswith(("four_state:", "[")) or line.startswith("FOUR_STATE"):
            print(f"  {line}", flush=True)

    # read the verdict
    summaries = []
    faults = []
    passes = 0
    for line in result.stdout.splitlines():
        found = SUMMARY.match(line)
        if found:
            summaries.append(dict(item.split("=", 1) for item in found.group(1).split()))
        if line.strip() == "FOUR_STATE PASS":
            passes += 1
        elif FAULT.search(line):
            faults.append(line)
    if result.returncode != 0:
        say(f"{name}: the simulator exited with {result.returncode} after {seconds:.0f} s")
    if len(summaries) != 1:
        say(f"{name}: expected one summary line, found {len(summaries)}")
        return False, "no summary"
    figures = summaries[0]
    try:
        unknown = int(figures["unknown"])
        clk_samples = int(figures["clk_samples"])
        fab_samples = int(figures["fab_samples"])
    except (KeyError, ValueError):
        say(f"{name}: unreadable summary {figures}")
        return False, "unreadable summary"
    text = (f"{clk_samples} clk and {fab_samples} fab_clk samples, {unknown} unknown, "
            f"{figures.get('hdr', '?')} header and {figures.get('coef', '?')} coefficient records, {seconds:.0f} s")
    passed = (result.returncode == 0 and passes == 1 and not faults and unknown == 0
              and clk_samples > 0 and fab_samples > 0)
    for line in faults[:5]:
        say(f"{name}: {line.strip()}")
    return passed, text


def tie_reset(arguments):
    """Write a copy of a netlist in which the flop driving one output never resets."""
    source = Path(arguments.netlist)
    if not source.is_file():
        say(f"missing netlist {source}")
        return 1
    text = source.read_text()
    output = re.escape(arguments.output)

    # find the instance whose Q drives the port, then tie its reset pin high
    pattern = re.compile(r"(\n  \w+ [^\n(]*\(\n(?:    \.\w+\([^\n]*\),?\n)*?    \.Q\(" + output +
                         r"\),?\n(?:    \.\w+\([^\n]*\),?\n)*?  \);)")
    found = pattern.findall(text)
    if len(found) != 1:
        say(f"{len(found)} instances drive {arguments.output} from Q, need exactly one")
        return 1
    instance = found[0]
    tied, count = re.subn(r"\.RESET_B\([^)\n]*\)", ".RESET_B(1'b1)", instance)
    if count != 1:
        say(f"the flop driving {arguments.output} has {count} reset pins")
        return 1
    name = instance.strip().splitlines()[0]
    Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.copy).write_text(text.replace(instance, tied))
    say(f"wrote {arguments.copy}: reset of {name.rstrip(' (')} tied inactive")
    return 0


def check(arguments):
    command_text = os.environ.get("FOUR_STATE_SIM", "")
    if not command_text:
        say("FOUR_STATE_SIM is not set; it must hold the four-state simulator command that takes a file list")
        return 1
    command = shlex.split(command_text)
    build_dir = ROOT / arguments.build
    case_dir = Path(arguments.case)
    for name in ("stream.memh", "meta.memh"):
        if not (ROOT / case_dir / name).is_file():
            say(f"missing case file {case_dir / name}")
            return 1

    # views to simulate
    targets = []
    if not arguments.no_rtl:
        source_root = Path(arguments.source_root).resolve() if arguments.source_root else ROOT
        targets.append(("rtl", design_files(source_root)))
    for netlist in arguments.netlist or [DEFAULT_NETLIST]:
        path = ROOT / netlist
        targets.append((f"netlist_{path.stem}", [str(path)]))
    if not targets:
        say("nothing to simulate")
        return 1

    say(f"bench {BENCH}, case {case_dir}, models from {MODELS}")
    results = []
    for name, sources in targets:
        say(f"{name}: {len(sources)} source files")
        passed, text = run_target(name, sources, case_dir, build_dir, command)
        results.append((name, passed, text))

    # verdict per view
    print(flush=True)
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {text}", flush=True)
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of edec after reset")
    sub = parser.add_subparsers(dest="command")
    breaker = sub.add_parser("tie-reset", help="copy a netlist with the reset of one output flop tied inactive")
    breaker.add_argument("--output", required=True, help="output port driven straight from the flop")
    breaker.add_argument("netlist")
    breaker.add_argument("copy")
    parser.add_argument("--netlist", action="append", default=[], help=f"a netlist of edec to simulate (repeatable, default {DEFAULT_NETLIST})")
    parser.add_argument("--no-rtl", action="store_true", help="skip the RTL")
    parser.add_argument("--source-root", help="folder holding a copy of the RTL files that design.json lists")
    parser.add_argument("--case", default="tests/cases/parts1", help="case folder whose first frame is sent")
    parser.add_argument("--build", default="build/checks/four_state", help="folder for lists and logs")
    arguments = parser.parse_args()
    if arguments.command == "tie-reset":
        return tie_reset(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
