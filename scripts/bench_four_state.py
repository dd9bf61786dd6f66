#!/usr/bin/env python3
"""Sign-off bench in four states"""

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

ROOT = Path(__file__).resolve().parent.parent
MODELS = os.environ.get("BENCH_MODELS", "tb/models.f")
CASE_FILES = ("stream.memh", "meta.memh", "hdr.memh", "coef.memh")
DEFAULT_TESTS = ("tokens", "modes")
SUMMARY = re.compile(r"^SUMMARY (.*)$")
CHECK_FAILED = re.compile(r"check failed: (.*)$")
FAULT = re.compile(r"^(error|fatal)\b|: (error|fatal)\b|assertion failed", re.IGNORECASE)
PROGRESS = re.compile(r"^(\[|SUMMARY |BENCH |ERROR)")


def say(text):
    print(f"bench_four_state: {text}", flush=True)


def model_lines():
    lines = []
    for line in (ROOT / MODELS).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            lines.append(os.path.expandvars(line))
    return lines


def bench_plusargs(design, tests):
    """Pick the sign-off bench entries of the named tests."""
    entries = {}
    for entry in design["bench"]["plusargs"]:
        found = re.search(r"\+test=(\S+)", entry)
        if found:
            entries[found.group(1)] = entry
    runs = []
    if tests == ["all"]:
        tests = list(entries)
    for test in tests:
        if test not in entries:
            say(f"design.json has no bench entry with +test={test}")
            return None
        runs.append((test, entries[test]))
    return runs


def clock_plusarg(design):
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            return f"+period_ns={clock['period_ns']}"
    return None


def patched_copy(patch, folder, files):
    """Copy the RTL into folder and apply patch there; return the copy's root or None."""
    if not patch.is_file():
        say(f"missing patch {patch}")
        return None
    if folder.exists():
        shutil.rmtree(folder)
    for name in files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)

    # Apply the patch to the copy only. Patches name files as rtl/NAME, so they apply where the copy
    # holds the RTL folder, also when the design description lists an ECO's patched copy.
    root = folder / Path(os.path.commonpath(files)).parent
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(root), "-i", str(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        say(f"patch: {line}")
    if result.returncode != 0:
        say(f"the patch did not apply (exit {result.returncode})")
        return None
    changed = [name for name in files if (folder / name).read_bytes() != (ROOT / name).read_bytes()]
    if not changed:
        say("the patch changed no file of the RTL list")
        return None
    say(f"patched copy in {folder}, changed: {', '.join(changed)}")
    return folder


def missing_inputs(sources, plusargs):
    missing = [line for line in sources if not line.startswith(("-", "+")) and not Path(line).is_file()]
    found = re.search(r"\+case=(\S+)", plusargs)
    for case in found.group(1).split(",") if found else []:
        for name in CASE_FILES:
            path = ROOT / "tests" / "cases" / case / name
            if not path.is_file():
                missing.append(str(path))
    return missing


def run_case(argv, log_path, timeout):
    """Run the simulator, echo the bench's progress and return exit code, lines and seconds."""
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as problem:
            say(f"the four-state simulator did not start: {problem}")
            return None, [], 0.0

        # follow the log while the simulator runs
        shown = 0
        lines = []
        while True:
            code = process.poll()
            lines = log_path.read_text(errors="replace").splitlines()
            for line in lines[shown:]:
                if PROGRESS.match(line) or CHECK_FAILED.search(line):
                    print(f"  {line}", flush=True)
            shown = len(lines)
            if code is not None:
                break
            if time.time() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                say(f"no verdict after {timeout} s, simulator stopped")
                return "time-out", lines, time.time() - start
            time.sleep(0.1)
    return code, lines, time.time() - start


def judge(code, lines, seconds):
    """Return pass or fail and the reason, from the exit code and the bench's own lines."""
    if code is None:
        return False, "the simulator did not start"
    if code == "time-out":
        return False, f"time-out after {seconds:.1f} s"
    failures = [CHECK_FAILED.search(line).group(1) for line in lines if CHECK_FAILED.search(line)]
    if failures:
        return False, f"bench check failed: {failures[0]}"
    faults = [line for line in lines if FAULT.search(line)]
    if faults:
        return False, f"simulator error: {faults[0].strip()}"
    summaries = [SUMMARY.match(line).group(1) for line in lines if SUMMARY.match(line)]
    if len(summaries) != 1:
        return False, f"{len(summaries)} SUMMARY lines, expected one"
    try:
        figures = dict(item.split("=", 1) for item in summaries[0].split())
        errors = int(figures["errors"])
        frames = int(figures["frames"])
    except (KeyError, ValueError):
        return False, f"unreadable SUMMARY line: {summaries[0]}"
    text = (f"{frames} frames, {figures.get('hdr_records', '?')} header and "
            f"{figures.get('coef_records', '?')} coefficient records, {seconds:.1f} s")
    ending = [line.strip() for line in lines if line.strip()]
    if code != 0:
        return False, f"simulator exit {code}, {text}"
    if not ending or ending[-1] != "BENCH PASS" or ending.count("BENCH PASS") != 1:
        return False, f"no BENCH PASS as the last line, {text}"
    if errors != 0 or frames == 0:
        return False, f"errors={errors} frames={frames} in SUMMARY"
    return True, text


def main():
    parser = argparse.ArgumentParser(description="runs of the sign-off bench in the four-state simulator")
    parser.add_argument("--test", action="append", default=[],
                        help=f"bench entry of design.json by its +test=, or all (repeatable, default {' '.join(DEFAULT_TESTS)})")
    parser.add_argument("--design", default="design.json", help="design description that names the RTL and bench")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL, which is then simulated instead")
    parser.add_argument("--build", default="build/checks/bench_four_state", help="folder for lists, logs and the copy")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds allowed for each run")
    arguments = parser.parse_args()

    command_text = os.environ.get("BENCH_FOUR_STATE_SIM", "")
    if not command_text:
        say("BENCH_FOUR_STATE_SIM is not set; it must hold the four-state simulator command that takes a file list")
        return 1
    command = shlex.split(command_text)
    if shutil.which(command[0]) is None:
        say(f"the four-state simulator {command[0]} is not installed")
        return 1

    design_path = ROOT / arguments.design
    if not design_path.is_file():
        say(f"missing design description {arguments.design}")
        return 1
    design = json.loads(design_path.read_text())
    say(f"design description {arguments.design}")
    build_dir = (ROOT / arguments.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    runs = bench_plusargs(design, arguments.test or list(DEFAULT_TESTS))
    period = clock_plusarg(design)
    if runs is None or period is None:
        return 1

    # sources: the RTL or its patched copy
    rtl_root = ROOT
    view = "rtl"
    if arguments.patch:
        patch = (ROOT / arguments.patch).resolve()
        view = patch.stem
        rtl_root = patched_copy(patch, build_dir / view, design["files"])
        if rtl_root is None:
            return 1
    sources = (model_lines() + [str(rtl_root / name) for name in design["files"]]
               + [str(ROOT / name) for name in design["bench"]["files"]])
    list_file = build_dir / f"{view}.f"
    list_file.write_text("\n".join(sources) + "\n")
    say(f"{view}: {len(design['files'])} RTL files, bench {' '.join(design['bench']['files'])}, list {list_file}")

    results = []
    for test, plusargs in runs:
        missing = missing_inputs(sources, plusargs)
        if missing:
            for path in missing:
                say(f"{test}: missing file {path}")
            results.append((test, False, "missing files"))
            continue

        # run one bench entry
        argv = command + [str(list_file)] + plusargs.split() + [period]
        log_path = build_dir / f"{view}_{test}.log"
        say(f"{test}: running {' '.join(shlex.quote(word) for word in argv)}")
        say(f"{test}: log {log_path}")
        code, lines, seconds = run_case(argv, log_path, arguments.timeout)
        passed, text = judge(code, lines, seconds)
        say(f"{test}: {'passed' if passed else 'failed'} after {seconds:.1f} s")
        results.append((test, passed, text))

    # verdict per run
    print(flush=True)
    for test, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {test:14s} {view:16s} {text}", flush=True)
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
