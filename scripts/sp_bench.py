#!/usr/bin/env python3
"""Bench runs with the single-port probe"""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

from bench_four_state import CASE_FILES, CHECK_FAILED, PROGRESS, judge, model_lines

ROOT = Path(__file__).resolve().parent.parent
PROBE = "eco/single_port/probe.sv"
FIGURES = re.compile(r"probe: figures (.*)$")
CYCLES = re.compile(r"^FIGURE cycles_per_mb (\d+)")
SHOWN = re.compile(r"probe: |^FIGURE ")
MOST_JOBS = 4


def say(text):
    print(f"sp_bench: {text}", flush=True)


def test_name(plusargs, index):
    found = re.search(r"\+test=(\S+)", plusargs)
    return found.group(1) if found else f"entry{index}"


def missing_inputs(sources, plusargs):
    missing = [line for line in sources if not line.startswith(("-", "+")) and not Path(line).is_file()]
    folder = re.search(r"\+cases_dir=(\S+)", plusargs)
    cases = re.search(r"\+case=(\S+)", plusargs)
    for case in cases.group(1).split(",") if cases else []:
        for name in CASE_FILES:
            path = ROOT / (folder.group(1) if folder else "tests/cases") / case / name
            if not path.is_file():
                missing.append(str(path))
    return missing


def last_figures(lines):
    """Return the probe's last figures as a dictionary, or None when it printed none."""
    found = [FIGURES.search(line).group(1) for line in lines if FIGURES.search(line)]
    if not found:
        return None
    try:
        return {key: int(value) for key, value in (item.split("=", 1) for item in found[-1].split())}
    except ValueError:
        return None


def start(argv, log_path):
    handle = open(log_path, "w")
    try:
        process = subprocess.Popen(argv, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as problem:
        handle.close()
        say(f"the simulator did not start: {problem}")
        return None, None
    return process, handle


def main():
    parser = argparse.ArgumentParser(description="bench runs on the single-port RTL with the probe bound into edec")
    parser.add_argument("--design", required=True, help="design description that names the RTL, bench and runs")
    parser.add_argument("--test", action="append", default=[], help="entry by its +test= name (repeatable, default all)")
    parser.add_argument("--no-probe", action="store_true", help="leave the probe out, for RTL that it cannot bind to")
    parser.add_argument("--build", default="build/sp/bench", help="folder for the list and the logs")
    parser.add_argument("--jobs", type=int, default=2, help=f"simulations at once, at most {MOST_JOBS}")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds allowed for each run")
    arguments = parser.parse_args()

    # simulator
    command_text = os.environ.get("BENCH_FOUR_STATE_SIM", "")
    if not command_text:
        say("BENCH_FOUR_STATE_SIM is not set, it must hold the simulator command that takes a file list")
        return 1
    command = shlex.split(command_text)
    if shutil.which(command[0]) is None:
        say(f"the simulator {command[0]} is not installed")
        return 1
    jobs = max(1, min(arguments.jobs, MOST_JOBS))

    # design and runs
    design_path = ROOT / arguments.design
    try:
        design = json.loads(design_path.read_text())
        period = next(f"+period_ns={clock['period_ns']}" for clock in design["clocks"] if clock["port"] == "clk")
        entries = []
        for index, plusargs in enumerate(design["bench"]["plusargs"]):
            name = test_name(plusargs, index)
            taken = sum(1 for other, _ in entries if other == name or other.startswith(f"{name}."))
            entries.append((f"{name}.{taken + 1}" if taken else name, plusargs))
    except (OSError, ValueError, KeyError, StopIteration) as problem:
        say(f"{arguments.design}: unreadable design description ({problem!r})")
        return 1
    if arguments.test:
        known = {test for test, _ in entries} | {test.split(".")[0] for test, _ in entries}
        unknown = [name for name in arguments.test if name not in known]
        if unknown:
            say(f"no bench entry named {' '.join(unknown)}")
            return 1
        entries = [(test, plusargs) for test, plusargs in entries
                   if test in arguments.test or test.split(".")[0] in arguments.test]
    if not entries:
        say("the design description lists no bench run")
        return 1

    # file list: kit models, RTL, probe, bench
    build_dir = ROOT / arguments.build
    build_dir.mkdir(parents=True, exist_ok=True)
    probe = [] if arguments.no_probe else [str(ROOT / PROBE)]
    sources = (model_lines() + [str(ROOT / name) for name in design["files"]] + probe
               + [str(ROOT / name) for name in design["bench"]["files"]])
    list_file = build_dir / "bench.f"
    list_file.write_text("\n".join(sources) + "\n")
    say(f"{arguments.design}: {len(design['files'])} RTL files, bench {' '.join(design['bench']['files'])}")
    say(f"file list {list_file}, {'no probe' if arguments.no_probe else 'probe ' + PROBE}, {jobs} runs at once")

    # run the entries, at most jobs at once, echoing progress with the entry's name
    waiting = list(entries)
    running = {}
    results = {}
    total_start = time.time()
    while waiting or running:
        while waiting and len(running) < jobs:
            test, plusargs = waiting.pop(0)
            missing = missing_inputs(sources, plusargs)
            if missing:
                for path in missing:
                    say(f"{test}: missing file {path}")
                results[test] = (False, "missing files", None, None)
                continue
            argv = command + [str(list_file)] + plusargs.split() + [period]
            log_path = build_dir / f"{test}.log"
            say(f"{test}: running {' '.join(shlex.quote(word) for word in argv)}")
            process, handle = start(argv, log_path)
            if process is None:
                results[test] = (False, "the simulator did not start", None, None)
                continue
            running[test] = (process, handle, log_path, time.time(), 0)

        for test in list(running):
            process, handle, log_path, started, shown = running[test]
            code = process.poll()
            if code is None and time.time() - started > arguments.timeout:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                say(f"{test}: no end after {arguments.timeout:.0f} s, simulator stopped")
                code = "time-out"
            lines = log_path.read_text(errors="replace").splitlines()
            for line in lines[shown:]:
                if PROGRESS.match(line) or CHECK_FAILED.search(line) or SHOWN.search(line):
                    print(f"  {test}: {line}", flush=True)
            running[test] = (process, handle, log_path, started, len(lines))
            if code is None:
                continue

            # judge the run by the bench's verdict, then read the probe
            handle.close()
            del running[test]
            seconds = time.time() - started
            passed, text = judge(code, lines, seconds)
            figures = last_figures(lines)
            if passed and figures is None and not arguments.no_probe:
                passed, text = False, f"no probe figures in the log, {text}"
            cycles = [CYCLES.match(line).group(1) for line in lines if CYCLES.match(line)]
            results[test] = (passed, text, figures, cycles[-1] if cycles else None)
            say(f"{test}: {'passed' if passed else 'failed'} after {seconds:.1f} s")
        time.sleep(0.1)

    # verdict and figures per run
    print(flush=True)
    print(f"{'':6s}{'run':16s}{'grant wait':>11s}{'all five':>10s}{'streaming':>10s}{'context':>9s}"
          f"{'from ring':>11s}{'cycles/MB':>11s}  verdict", flush=True)
    for test, _ in entries:
        passed, text, figures, cycles = results[test]
        figures = figures or {}
        cells = [figures.get(key, "-") for key in ("grant_wait", "all_eligible", "all_eligible_streaming",
                                                   "context_wait")]
        ring = f"{figures['from_ring']}/{figures['contexts']}" if "contexts" in figures else "-"
        print(f"{'PASS' if passed else 'FAIL':6s}{test:16s}{cells[0]!s:>11s}{cells[1]!s:>10s}{cells[2]!s:>10s}"
              f"{cells[3]!s:>9s}{ring:>11s}{cycles or '-':>11s}  {text}", flush=True)
    failed = sum(1 for test, _ in entries if not results[test][0])
    say(f"{len(entries)} runs in {time.time() - total_start:.0f} s")
    print(f"{len(entries) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
