#!/usr/bin/env python3
"""Port trace comparison of two builds"""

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
RECORDER = "scripts/port_trace.sv"
RECORD_RECORDER = "scripts/port_records.sv"
CASE_FILES = ("stream.memh", "meta.memh", "hdr.memh", "coef.memh")
COLUMNS = ["ps", "clock", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "hdr_data", "hdr_valid",
           "hdr_last", "s_axis_tready", "dma_req", "status_busy", "status_error", "status_frames",
           "scan_out"]
CLOCKS = ("clk", "fab_clk")
RECORD_HEADER = ["#", "ps", "port", "fields"]
RECORD_FIELDS = {"m_axis": 2, "hdr": 2, "status": 3}
TRANSFER = re.compile(r"^[01] [0-9a-f]{16}$")
SIDES = ("reference", "candidate")
SUMMARY = re.compile(r"^SUMMARY (.*)$")
CHECK_FAILED = re.compile(r"check failed: (.*)$")
FAULT = re.compile(r"^(error|fatal)\b|: (error|fatal)\b|assertion failed", re.IGNORECASE)


def say(text):
    print(f"port_trace: {text}", flush=True)


class TraceError(Exception):
    pass


def model_lines():
    lines = []
    for line in (ROOT / MODELS).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            lines.append(os.path.expandvars(line))
    return lines


def load_design(path):
    if not path.is_file():
        say(f"missing design description {path}")
        return None
    try:
        design = json.loads(path.read_text())
        float(design["clocks"][0]["period_ns"])
        bench = design["bench"]
        if not (design["files"] and bench["top"] and bench["files"] and bench["plusargs"]):
            raise ValueError("an empty file list, bench top or run list")
    except (ValueError, KeyError, IndexError, TypeError) as problem:
        say(f"{path}: unreadable design description ({problem!r})")
        return None
    return design


def test_name(plusargs, index):
    found = re.search(r"\+test=(\S+)", plusargs)
    return found.group(1) if found else f"entry{index}"


def missing_inputs(sources, plusargs):
    missing = [line for line in sources if not line.startswith(("-", "+")) and not Path(line).is_file()]
    found = re.search(r"\+case=(\S+)", plusargs)
    for case in found.group(1).split(",") if found else []:
        for name in CASE_FILES:
            path = ROOT / "tests" / "cases" / case / name
            if not path.is_file():
                missing.append(str(path))
    return missing


def judge(code, lines, seconds):
    """Return the bench verdict of one run as pass or fail and a short text."""
    if code is None:
        return False, "the simulator did not start"
    if code == "time-out":
        return False, f"time-out after {seconds:.0f} s"
    failures = [CHECK_FAILED.search(line).group(1) for line in lines if CHECK_FAILED.search(line)]
    if failures:
        return False, f"BENCH FAIL, {failures[0]}"
    faults = [line.strip() for line in lines if FAULT.search(line)]
    if faults:
        return False, f"simulator error: {faults[0]}"
    summaries = [SUMMARY.match(line).group(1) for line in lines if SUMMARY.match(line)]
    if len(summaries) != 1:
        return False, f"{len(summaries)} SUMMARY lines, expected one"
    try:
        figures = dict(item.split("=", 1) for item in summaries[0].split())
        errors = int(figures["errors"])
        frames = int(figures["frames"])
    except (KeyError, ValueError):
        return False, f"unreadable SUMMARY line: {summaries[0]}"
    ending = [line.strip() for line in lines if line.strip()]
    if code != 0:
        return False, f"simulator exit {code}"
    if not ending or ending[-1] != "BENCH PASS" or ending.count("BENCH PASS") != 1:
        return False, "no BENCH PASS as the last line"
    if errors != 0 or frames == 0:
        return False, f"errors={errors} frames={frames} in SUMMARY"
    return True, (f"BENCH PASS, {frames} frames, {figures.get('hdr_records', '?')} header and "
                  f"{figures.get('coef_records', '?')} coefficient records")


def run_pair(argvs, logs, timeout):
    """Run both simulations side by side; return exit code, log lines and seconds of each."""
    start = time.time()
    processes = {}
    handles = {}
    results = {}
    for side in SIDES:
        handles[side] = open(logs[side], "w")
        try:
            processes[side] = subprocess.Popen(argvs[side], cwd=ROOT, stdout=handles[side],
                                               stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as problem:
            say(f"{side}: the simulator did not start: {problem}")
            results[side] = (None, 0.0)

    # wait for both, stopping any that runs past the time-out
    while len(results) < len(SIDES):
        for side, process in processes.items():
            if side in results:
                continue
            code = process.poll()
            seconds = time.time() - start
            if code is None and seconds > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                say(f"{side}: no end after {timeout:.0f} s, simulator stopped")
                code = "time-out"
            if code is not None:
                results[side] = (code, seconds)
                say(f"{side}: simulator ended with {code} after {seconds:.1f} s")
        time.sleep(0.05)

    outcome = {}
    for side in SIDES:
        handles[side].close()
        lines = Path(logs[side]).read_text(errors="replace").splitlines()
        outcome[side] = (results[side][0], lines, results[side][1])
    return outcome


def records(path):
    """Yield the records of a trace, ordered by time and, within one time, by clock."""
    with open(path, errors="replace") as trace:
        header = trace.readline().split()
        if header[1:] != COLUMNS:
            raise TraceError(f"{path.name}: first line is not the recorder's column list")
        ended = False
        group_time = None
        group = []
        for number, line in enumerate(trace, start=2):
            fields = line.split()
            if ended:
                raise TraceError(f"{path.name}: line {number} follows the end mark")
            if fields[:2] == ["#", "end"]:
                ended = True
                continue
            if len(fields) != len(COLUMNS) or not fields[0].isdigit() or fields[1] not in CLOCKS:
                raise TraceError(f"{path.name}: line {number} cannot be read: {line.strip()[:80]}")
            stamp = int(fields[0])
            if group_time is not None and stamp < group_time:
                raise TraceError(f"{path.name}: line {number} goes back in time")
            if stamp != group_time:
                yield from sorted(group, key=lambda record: record[1])
                group = []
                group_time = stamp
            group.append((stamp, fields[1], fields[2:]))
        yield from sorted(group, key=lambda record: record[1])
        if not ended:
            raise TraceError(f"{path.name}: no end mark, the run did not close its trace")


def compare(paths):
    """Return None and the record counts, or the text of the first difference."""
    for side in SIDES:
        if not paths[side].is_file():
            return f"{side} trace {paths[side]} is missing", None
        if paths[side].stat().st_size == 0:
            return f"{side} trace {paths[side]} is empty", None
    streams = {side: records(paths[side]) for side in SIDES}
    counts = {clock: 0 for clock in CLOCKS}
    index = 0
    try:
        while True:
            reference = next(streams["reference"], None)
            candidate = next(streams["candidate"], None)
            if reference is None and candidate is None:
                break
            if reference is None or candidate is None:
                longer = "candidate" if reference is None else "reference"
                extra = 1 + sum(1 for _ in streams[longer])
                return (f"unequal trace lengths: both agree on {index} records and the {longer} "
                        f"has {extra} more"), counts
            index += 1
            if reference[:2] != candidate[:2]:
                return (f"first difference at record {index}: reference edge of {reference[1]} at "
                        f"{reference[0] / 1000:.3f} ns, candidate edge of {candidate[1]} at "
                        f"{candidate[0] / 1000:.3f} ns"), counts
            if reference[2] != candidate[2]:
                ports = [(COLUMNS[2 + column], value, other) for column, (value, other)
                         in enumerate(zip(reference[2], candidate[2])) if value != other]
                text = ", ".join(f"{port} reference {value} candidate {other}" for port, value, other in ports)
                return (f"first difference at record {index} ({reference[0] / 1000:.3f} ns, {reference[1]}): "
                        f"{text}"), counts
            counts[reference[1]] += 1
    except TraceError as problem:
        return str(problem), counts
    if index == 0:
        return "both traces hold no record", counts
    return None, counts


def port_records(path):
    """Read a record file into the records of each port, in the order in which they left."""
    ports = {port: [] for port in RECORD_FIELDS}
    with open(path, errors="replace") as trace:
        if trace.readline().split() != RECORD_HEADER:
            raise TraceError(f"{path.name}: first line is not the record recorder's column list")
        ended = False
        last_time = 0
        for number, line in enumerate(trace, start=2):
            fields = line.split()
            if ended:
                raise TraceError(f"{path.name}: line {number} follows the end mark")
            if fields[:2] == ["#", "end"]:
                ended = True
                continue
            readable = (len(fields) >= 2 and fields[0].isdigit() and fields[1] in RECORD_FIELDS
                        and len(fields) == 2 + RECORD_FIELDS[fields[1]])
            if not readable:
                raise TraceError(f"{path.name}: line {number} cannot be read: {line.strip()[:80]}")
            text = " ".join(fields[2:])
            if fields[1] != "status" and not TRANSFER.match(text):
                raise TraceError(f"{path.name}: line {number} holds an unknown value in an accepted transfer: "
                                 f"{line.strip()[:80]}")
            stamp = int(fields[0])
            if stamp < last_time:
                raise TraceError(f"{path.name}: line {number} goes back in time")
            last_time = stamp
            ports[fields[1]].append((stamp, text))
        if not ended:
            raise TraceError(f"{path.name}: no end mark, the run did not close its record file")
    return ports


ABORTED_RECORDS = {"m_axis": "1 c000000000000000", "hdr": "1 f000000000000000"}


def split_frames(port, records):
    """Split a port's records into frames, each with its closing record and its records by row or in order."""
    frames = []
    parts = {}
    for stamp, text in records:
        last, data = text.split()
        if port == "m_axis" and int(data, 16) >> 62 >= 2:
            frames.append((text, parts))
            parts = {}
            continue
        if port == "hdr" and last == "1":
            frames.append((text, parts))
            parts = {}
            continue
        key = (int(data, 16) >> 55) & 0x7F if port == "m_axis" else 0
        parts.setdefault(key, []).append((stamp, text))
    frames.append(("no closing record", parts))
    return frames


def frame_difference(port, reference, candidate):
    """Return the first difference frame by frame, row by row on m_axis, or None, and the records matched.

    An aborted frame ends wherever the abort meets it, so its records are compared as far as both sides
    sent them."""
    sides = {"reference": split_frames(port, reference), "candidate": split_frames(port, candidate)}
    matched = 0
    for number, (left, right) in enumerate(zip(sides["reference"], sides["candidate"])):
        aborted = left[0] == right[0] == ABORTED_RECORDS[port]
        for key in sorted(set(left[1]) | set(right[1])):
            mine = left[1].get(key, [])
            theirs = right[1].get(key, [])
            where = f"frame {number} row {key}" if port == "m_axis" else f"frame {number}"
            for index, (first, second) in enumerate(zip(mine, theirs), start=1):
                if first[1] != second[1]:
                    return (f"{where} record {index} differs: reference {first[1]} at {first[0] / 1000:.3f} ns, "
                            f"candidate {second[1]} at {second[0] / 1000:.3f} ns"), matched
                matched += 1
            if len(mine) != len(theirs) and not aborted:
                return f"{where} has {len(mine)} records on the reference, {len(theirs)} on the candidate", matched
        if left[0] != right[0]:
            return f"frame {number} closes with {left[0]} on the reference and {right[0]} on the candidate", matched
        matched += 1
    if len(sides["reference"]) != len(sides["candidate"]):
        return (f"{len(sides['reference'])} frames on the reference, {len(sides['candidate'])} on the candidate"), matched
    return None, matched - 1


def compare_records(paths, by_row):
    """Return None and the record counts by port, or the text of the first difference."""
    for side in SIDES:
        if not paths[side].is_file():
            return f"{side} record file {paths[side]} is missing", None
        if paths[side].stat().st_size == 0:
            return f"{side} record file {paths[side]} is empty", None
    try:
        sides = {side: port_records(paths[side]) for side in SIDES}
    except TraceError as problem:
        return str(problem), None
    counts = {}
    for port in RECORD_FIELDS:
        reference = sides["reference"][port]
        candidate = sides["candidate"][port]

        # Rows of different engines may interleave in any order, so only each row's order counts there.
        if by_row and port in ABORTED_RECORDS:
            difference, matched = frame_difference(port, reference, candidate)
            if difference:
                return f"{port} {difference}", counts
            counts[port] = matched
            continue

        for index, (left, right) in enumerate(zip(reference, candidate), start=1):
            if left[1] != right[1]:
                text = (f"{port} record {index} differs: reference {left[1]} at {left[0] / 1000:.3f} ns, "
                        f"candidate {right[1]} at {right[0] / 1000:.3f} ns")
                if port == "m_axis":
                    rows, _ = frame_difference(port, reference, candidate)
                    text += f"; by row, {rows}" if rows else "; by row, the frames are equal"
                return text, counts
        if len(reference) != len(candidate):
            longer = "reference" if len(reference) > len(candidate) else "candidate"
            return (f"unequal {port} record counts: both agree on {min(len(reference), len(candidate))} and "
                    f"the {longer} has {abs(len(reference) - len(candidate))} more"), counts
        counts[port] = len(reference)
    if counts["m_axis"] + counts["hdr"] == 0:
        return "both record files hold no m_axis or hdr record", counts
    return None, counts


def main():
    parser = argparse.ArgumentParser(description="compare every output port of two builds, edge by edge or record by record")
    parser.add_argument("--reference", required=True, help="design description of the reference build")
    parser.add_argument("--candidate", required=True, help="design description of the candidate build")
    parser.add_argument("--build", default="build/port_trace", help="folder for lists, logs and traces")
    parser.add_argument("--test", action="append", default=[],
                        help="bench entry by its +test= name (repeatable, default every entry)")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds allowed for each run")
    parser.add_argument("--keep", action="store_true", help="keep the traces of runs that pass")
    parser.add_argument("--records", action="store_true",
                        help="compare the records that leave each port, and the status values, in order "
                             "but not by cycle")
    parser.add_argument("--by-row", action="store_true",
                        help="with --records, compare m_axis row by row, since rows may interleave, and an aborted "
                             "frame's records on m_axis and hdr only as far as both sides sent them")
    arguments = parser.parse_args()
    if arguments.by_row and not arguments.records:
        say("--by-row needs --records")
        return 1

    # simulator
    command_text = os.environ.get("PORT_TRACE_SIM", "")
    if not command_text:
        say("PORT_TRACE_SIM is not set, it must hold the simulator command that takes a file list")
        return 1
    command = shlex.split(command_text)
    if shutil.which(command[0]) is None:
        say(f"the simulator {command[0]} is not installed")
        return 1

    # designs
    names = {"reference": arguments.reference, "candidate": arguments.candidate}
    designs = {side: load_design(ROOT / names[side]) for side in SIDES}
    if None in designs.values():
        return 1
    for side in SIDES:
        say(f"{side}: {names[side]}, {len(designs[side]['files'])} RTL files, "
            f"bench top {designs[side]['bench']['top']}")
    benches = {side: [(ROOT / name).read_bytes() if (ROOT / name).is_file() else None
                      for name in designs[side]["bench"]["files"]] for side in SIDES}
    if benches["reference"] != benches["candidate"] or None in benches["candidate"]:
        say("the two designs do not name the same bench files with the same content")
        return 1
    say(f"bench files identical on both sides: {' '.join(designs['candidate']['bench']['files'])}")

    # The candidate sets the clock, as sign-off runs it, and the reference runs at the same period.
    period = f"+period_ns={designs['candidate']['clocks'][0]['period_ns']}"
    say(f"both sides run with {period}")
    entries = [(test_name(plusargs, index), plusargs)
               for index, plusargs in enumerate(designs["candidate"]["bench"]["plusargs"])]
    if arguments.test:
        unknown = [name for name in arguments.test if name not in [test for test, _ in entries]]
        if unknown:
            say(f"no bench entry named {' '.join(unknown)}")
            return 1
        entries = [(test, plusargs) for test, plusargs in entries if test in arguments.test]
    if not entries:
        say("the candidate's design description lists no bench run")
        return 1

    # file lists: kit models, RTL, recorder, bench
    recorder = RECORD_RECORDER if arguments.records else RECORDER
    mode = "records" if arguments.records else "trace"
    say(f"comparing {'the records of each port' if arguments.records else 'every port at every edge'} "
        f"with {recorder}")
    build_dir = ROOT / arguments.build
    build_dir.mkdir(parents=True, exist_ok=True)
    lists = {}
    sources = {}
    for side in SIDES:
        sources[side] = (model_lines() + [str(ROOT / name) for name in designs[side]["files"]]
                         + [str(ROOT / recorder)] + [str(ROOT / name) for name in designs[side]["bench"]["files"]])
        lists[side] = build_dir / f"{side}.f"
        lists[side].write_text("\n".join(sources[side]) + "\n")
        say(f"{side}: file list {lists[side]}")

    results = []
    total_start = time.time()
    for number, (test, plusargs) in enumerate(entries, start=1):
        say(f"run {number} of {len(entries)}: {test} ({plusargs} {period})")
        missing = [path for side in SIDES for path in missing_inputs(sources[side], plusargs)]
        if missing:
            for path in sorted(set(missing)):
                say(f"{test}: missing file {path}")
            results.append((test, False, "missing files", None, 0))
            continue

        # simulate both sides
        traces = {side: build_dir / f"{test}_{side}.{mode}" for side in SIDES}
        logs = {side: build_dir / f"{test}_{side}.log" for side in SIDES}
        argvs = {}
        for side in SIDES:
            traces[side].unlink(missing_ok=True)
            argvs[side] = (command + [str(lists[side])] + plusargs.split()
                           + [f"+port_{'records' if arguments.records else 'trace'}={traces[side]}"] + [period])
        say(f"{test}: {' '.join(shlex.quote(word) for word in argvs['candidate'])}")
        outcome = run_pair(argvs, logs, arguments.timeout)
        verdicts = {side: judge(*outcome[side]) for side in SIDES}
        for side in SIDES:
            say(f"{test}: {side} bench: {verdicts[side][1]} (log {logs[side].name})")

        # compare record by record
        say(f"{test}: comparing {traces['reference'].name} with {traces['candidate'].name}")
        difference, counts = compare_records(traces, arguments.by_row) if arguments.records else compare(traces)
        bench_passed = all(verdicts[side][0] for side in SIDES)
        if difference:
            say(f"{test}: {difference}")
            results.append((test, False, difference, verdicts, 0))
        elif not bench_passed:
            failed = [side for side in SIDES if not verdicts[side][0]]
            text = f"traces equal over {sum(counts.values())} records, but the bench failed on the {' and '.join(failed)}"
            say(f"{test}: {text}")
            results.append((test, False, text, verdicts, 0))
        else:
            text = (f"{sum(counts.values())} records equal "
                    f"({', '.join(f'{counts[key]} {key}' for key in counts)})")
            say(f"{test}: {text}")
            results.append((test, True, text, verdicts, sum(counts.values())))
            if not arguments.keep:
                for side in SIDES:
                    traces[side].unlink()

    # verdict per run
    print(flush=True)
    for test, passed, text, verdicts, _ in results:
        print(f"{'PASS' if passed else 'FAIL'}  {test:14s} {text}", flush=True)
        if verdicts and not passed:
            for side in SIDES:
                print(f"      {'':14s} {side} bench: {verdicts[side][1]}", flush=True)
    failed = [test for test, passed, _, _, _ in results if not passed]
    candidate_bench = sum(1 for _, _, _, verdicts, _ in results if verdicts and verdicts["candidate"][0])
    seconds = time.time() - total_start
    if failed:
        print(f"PORT TRACE FAIL {len(failed)} of {len(results)} runs ({' '.join(failed)}), "
              f"the bench passed on the candidate in {candidate_bench} of {len(results)}, {seconds:.0f} s", flush=True)
        return 1
    records_total = sum(count for _, _, _, _, count in results)
    print(f"PORT TRACE PASS {len(results)} runs, {records_total} records, {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
