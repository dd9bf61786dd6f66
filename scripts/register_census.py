#!/usr/bin/env python3
"""Register census of edec"""

import argparse
import collections
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST_SCRIPT = ROOT / "scripts/register_census.tcl"
COUNTER = ROOT / "scripts/register_census_count.sv"
MODELS = os.environ.get("BENCH_MODELS", "tb/models.f")
CASE_FILES = ("stream.memh", "meta.memh", "hdr.memh", "coef.memh")
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
GATE_CELL = "sg13g2_slgcp_1"
UNITS = ["u_stream_in", "u_stage_ctrl", "u_hdr_dec", "u_flag_queue", "u_engine[0]", "u_engine[1]", "u_engine[2]",
         "u_engine[3]", "u_handoff", "u_coef_merge", "u_frame_ctrl"]
TOP_UNIT = "edec"
CLASSES = [("1", 1, 1), ("2-3", 2, 3), ("4-7", 4, 7), ("8-15", 8, 15), ("16-63", 16, 63), ("64+", 64, 1 << 30)]
REGISTER_TYPES = ("$dff", "$dffe", "$adff", "$adffe")
TIMEOUT_S = 1800
WIDEST = 30

# unit-wide enables worth a gate, by register name
CANDIDATES = [
    ("frame and partition configuration", r"^u_frame_ctrl\."),
    ("header decoder state between passes", r"^u_hdr_dec\.u_frame\.saved_"),
    ("frame header fields", r"^u_hdr_dec\.u_frame\.(?!saved_)"),
    ("probability update", r"^(u_hdr_dec\.u_coef\.|pw_west_|prob_)"),
    ("stream input FIFO words", r"^u_stream_in\.u_fifo\."),
    ("engine row state", r"^u_engine\[\d\]\.u_core\.(u_bool|u_token|u_fifo|u_window)\."),
]

class CensusError(Exception):
    pass


def say(text):
    print(f"register_census: {text}", flush=True)


def kit_models():
    lines = []
    for line in (ROOT / MODELS).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            lines.append(os.path.expandvars(line))
    return lines


def check_inputs(design, plusargs):
    """Stop on a missing tool or file before anything runs."""
    missing = [tool for tool in ("yosys", "verilator") if shutil.which(tool) is None]
    for tool in missing:
        say(f"missing tool {tool}")
    paths = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    paths += [NETLIST_SCRIPT, COUNTER]
    paths += [Path(line) for line in kit_models() if not line.startswith(("-", "+"))]
    found = re.search(r"\+case=(\S+)", plusargs)
    for case in found.group(1).split(",") if found else []:
        paths += [ROOT / "tests/cases" / case / name for name in CASE_FILES]
    absent = [path for path in paths if not path.is_file()]
    for path in absent:
        say(f"missing file {path}")
    if missing or absent:
        raise CensusError("missing tools or files")


def write_stubs(design, path):
    """Write black boxes of the SRAMs and the clock gate cell from the ports of the kit's models."""
    sources = [(KIT / f"sg13g2_sram/verilog/{name}.v", name) for name in design["macros"]]
    sources.append((KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", GATE_CELL))
    text = []
    for source, name in sources:
        if not source.is_file():
            raise CensusError(f"missing kit model {source}")
        found = re.search(rf"^module\s+{name}\b.*?;", source.read_text(), re.S | re.M)
        if not found:
            raise CensusError(f"no module {name} in {source}")
        ports = []
        for line in source.read_text()[found.end():].splitlines():
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.match(r"(input|output|inout)\b", line):
                break
            ports.append(f"  {line}")
        text.append("(* blackbox *)\n" + found.group(0) + "\n" + "\n".join(ports) + "\nendmodule\n")
    path.write_text("\n".join(text))


def run_logged(argv, log_path, cwd=ROOT, env=None, timeout=TIMEOUT_S):
    say(f"running {' '.join(shlex.quote(str(word)) for word in argv)}")
    say(f"log {log_path}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([str(word) for word in argv], cwd=cwd, env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CensusError(f"{argv[0]} gave no result after {timeout} s")
    return result.returncode, time.time() - start


class Netlist:
    """One flat module of a Yosys JSON netlist, indexed by bit."""

    def __init__(self, path):
        self.path = path
        self.data = json.loads(path.read_text())
        self.module = self.data["modules"]["edec"]
        self.aliases = collections.defaultdict(list)
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if net.get("upto") else position)
                    self.aliases[bit].append((name, index if width > 1 or offset else None))
        self.port_bits = {}
        for name, port in self.module["ports"].items():
            for bit in port["bits"]:
                self.port_bits[bit] = name
        self.gates = {}
        for name, cell in self.module["cells"].items():
            if cell["type"] == GATE_CELL:
                self.gates[cell["connections"]["GCLK"][0]] = (name, cell["connections"]["CLK"][0],
                                                             cell["connections"]["GATE"][0])

    def registers(self):
        for name, cell in self.module["cells"].items():
            if cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]):
                yield name, cell


def label(name, index):
    return name if index is None else f"{name}[{index}]"


def register_nets(elaborated):
    """Name every register bit of the elaborated design by the variable that its process drives."""
    labels = {}
    for cell_name, cell in elaborated.registers():
        variable = re.sub(r"^\$(driver\$|memory\\)", "", cell_name).split("$")[0]
        for bit in cell["connections"]["Q"]:
            names = [alias for alias in elaborated.aliases.get(bit, [])
                     if variable == alias[0] or variable.startswith((alias[0] + "[", alias[0] + "."))]
            if not names:
                raise CensusError(f"register bit of {cell_name} has no net named after its variable")
            names.sort(key=lambda alias: -len(alias[0]))
            labels[bit] = names[0]
    return labels


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first in UNITS else TOP_UNIT


def width_class(width):
    for text, low, high in CLASSES:
        if low <= width <= high:
            return text
    raise CensusError(f"no width class for {width}")


def group_name(nets):
    nets = sorted(set(nets))
    if len(nets) == 1:
        return nets[0]
    prefix = os.path.commonprefix(nets)
    cut = max(prefix.rfind("."), prefix.rfind("_"), prefix.rfind("["))
    return (prefix[:cut + 1] if cut >= 0 else prefix) + "*"


def build_census(census, known_nets):
    """Place every register bit of the census netlist in one group."""
    bits = []
    for cell_name, cell in census.registers():
        kind = cell["type"]
        if kind not in REGISTER_TYPES:
            raise CensusError(f"register {cell_name} is a {kind}, which the census cannot place")
        if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
            raise CensusError(f"register {cell_name} loads on the falling edge")

        # root clock and clock gate
        clock = cell["connections"]["CLK"][0]
        gate = ""
        gate_enable = None
        if clock in census.gates:
            gate, clock, gate_enable = census.gates[clock]
        if census.port_bits.get(clock) not in ("clk", "fab_clk"):
            raise CensusError(f"register {cell_name} has a clock that is neither clk nor fab_clk nor gated from them")
        root = census.port_bits[clock]

        # load condition
        enable = None
        polarity = 1
        if "EN" in cell["connections"]:
            enable = cell["connections"]["EN"][0]
            polarity = int(str(cell["parameters"]["EN_POLARITY"]), 2)
            if not isinstance(enable, int):
                raise CensusError(f"register {cell_name} has the constant enable {enable}")
        if gate and enable is not None:
            raise CensusError(f"register {cell_name} has an enable behind the clock gate {gate}")
        if gate:
            enable = gate_enable

        for bit in cell["connections"]["Q"]:
            names = [alias for alias in census.aliases.get(bit, []) if alias[0] in known_nets]
            if not names:
                raise CensusError(f"register bit {bit} of {cell_name} matches no register of the elaborated design")
            names.sort(key=lambda alias: -len(alias[0]))
            net, index = names[0]
            bits.append({"label": label(net, index), "net": net, "unit": unit_of(net), "clock": root,
                         "gate": gate, "enable": enable, "polarity": polarity})
    return bits


def write_census_netlist(census, signals, out_dir):
    """Bring the counted enables out on two new ports and write the netlist as Verilog."""
    module = census.module
    for port, domain in (("census_clk_en", "clk"), ("census_fab_en", "fab_clk")):
        port_bits = [bit for bit, _ in signals[domain]]
        if not port_bits:
            raise CensusError(f"no enable on {domain} to count")
        module["ports"][port] = {"direction": "output", "bits": port_bits}
        module["netnames"][port] = {"hide_name": 0, "bits": port_bits, "attributes": {}}
    ported = out_dir / "census_ports.json"
    ported.write_text(json.dumps(census.data))
    netlist = out_dir / "edec_census.v"
    code, _ = run_logged(["yosys", "-q", "-p", f"read_json {ported}; "
                          f"hierarchy -top edec; bwmuxmap; demuxmap; write_verilog -noattr {netlist}"], out_dir / "write_verilog.log")
    if code != 0 or not netlist.is_file():
        raise CensusError(f"the census netlist was not written (exit {code})")
    return netlist


def simulate(design, netlist, signals, plusargs, out_dir, threads):
    """Run the bench's workload on the census netlist with the counters bound into edec."""
    counts = out_dir / "counts.txt"
    if counts.exists():
        counts.unlink()
    bind = out_dir / "census_bind.sv"
    bind.write_text(
        "// Census counters in edec\n\n"
        f"bind edec edec_census_count #(\n  .CLK_BITS({len(signals['clk'])}),\n"
        f"  .FAB_BITS({len(signals['fab_clk'])}),\n  .COUNTS(\"{counts}\")\n) u_census (\n"
        "  .clk(clk),\n  .fab_clk(fab_clk),\n  .clk_en(census_clk_en),\n  .fab_en(census_fab_en)\n);\n")
    sources = kit_models() + [str(netlist), str(COUNTER), str(bind)] + [str(ROOT / name) for name in design["bench"]["files"]]
    file_list = out_dir / "census.f"
    file_list.write_text("\n".join(sources) + "\n")
    objects = out_dir / "obj"
    top = design["bench"]["top"]
    code, seconds = run_logged(["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
                                "-Wno-style", "--top-module", top, "--Mdir", objects, "-o", top, "-f", file_list],
                               out_dir / "verilator.log")
    if code != 0:
        raise CensusError(f"the simulator build failed (exit {code}) after {seconds:.0f} s")
    say(f"simulator built in {seconds:.0f} s")

    period = [f"+period_ns={clock['period_ns']}" for clock in design["clocks"] if clock["port"] == "clk"]
    log_path = out_dir / "bench.log"
    code, seconds = run_logged([objects / top] + plusargs.split() + period, log_path)
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("FIGURE", "SUMMARY", "BENCH", "ERROR")) or "check failed" in line:
            say(f"bench: {line}")
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or bench_lines.count("BENCH PASS") != 1:
        raise CensusError(f"the bench run did not end in BENCH PASS (exit {code}, {seconds:.0f} s)")
    figure = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles_per_mb")]
    if len(figure) != 1:
        raise CensusError("the bench printed no FIGURE cycles_per_mb")
    say(f"bench passed in {seconds:.0f} s, {figure[0]} cycles per macroblock")
    return counts, int(figure[0])


def read_counts(path, signals):
    if not path.is_file():
        raise CensusError(f"the bench wrote no counts to {path}")
    cycles = {}
    high = {"clk": {}, "fab_clk": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "cycles":
            cycles[words[1]] = int(words[2])
        elif len(words) == 4 and words[0] == "high":
            high[words[1]][int(words[2])] = int(words[3])
        else:
            raise CensusError(f"unreadable line in {path}: {line}")
    shares = {}
    for domain, entries in signals.items():
        total = cycles.get(domain, 0)
        if total <= 0 or len(high[domain]) != len(entries):
            raise CensusError(f"{path}: {len(high[domain])} counts and {total} cycles for {len(entries)} enables of {domain}")
        for index, (bit, polarity) in enumerate(entries):
            count = high[domain][index]
            if count > total:
                raise CensusError(f"{path}: enable {index} of {domain} high on {count} of {total} cycles")
            share = count / total if polarity else 1.0 - count / total
            shares[(domain, bit, polarity)] = share
    return cycles, shares


def read_register_record(path):
    """Source names of the register bits that synthesis put behind a clock gate."""
    if not path.is_file():
        raise CensusError(f"missing register record {path}")
    gated = {}
    kept = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        columns = line.split("\t")
        if len(columns) < 6:
            raise CensusError(f"{path}:{number}: {len(columns)} columns, expected 6")
        source, fate, detail = columns[0], columns[1], columns[5]
        if fate == "kept":
            kept += 1
        found = re.match(r"behind the clock gate (\S+)$", detail)
        if found:
            gated[source] = found.group(1)
    return gated, kept


def main():
    parser = argparse.ArgumentParser(description="register census of edec from the workload's activity")
    parser.add_argument("--build", default="build/checks/census", help="build folder")
    parser.add_argument("--registers", help="register record of synthesis, to mark the bits behind clock gates")
    parser.add_argument("--power", help="power table of sign-off by instance, for the break-even bank width")
    parser.add_argument("--bench-args", help="bench plusargs (default: the workload entry of design.json)")
    parser.add_argument("--threads", type=int, default=4, help="simulator build jobs")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    plusargs = arguments.bench_args or next((entry for entry in design["bench"]["plusargs"]
                                             if "+test=workload" in entry), None)
    if not plusargs:
        say("design.json has no workload entry")
        return 1
    out_dir = (ROOT / arguments.build).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        check_inputs(design, plusargs)
        gated_record = None
        if arguments.registers:
            gated_record, kept = read_register_record(Path(arguments.registers))
            say(f"register record {arguments.registers}: {kept} kept bits, {len(gated_record)} behind clock gates")

        # elaborate and fold the enables
        stubs = out_dir / "kit_stubs.v"
        write_stubs(design, stubs)
        environment = dict(os.environ, CENSUS_RTL=" ".join(design["files"]), CENSUS_STUBS=str(stubs),
                           CENSUS_DIR=str(out_dir), TMPDIR="/tmp")
        code, seconds = run_logged(["yosys", "-q", "-l", out_dir / "yosys.log", "-c", NETLIST_SCRIPT],
                                   out_dir / "yosys_stdout.log", env=environment)
        if code != 0:
            raise CensusError(f"elaboration failed (exit {code}), see {out_dir / 'yosys.log'}")
        say(f"elaborated in {seconds:.0f} s")
        elaborated = Netlist(out_dir / "elaborated.json")
        census = Netlist(out_dir / "census.json")

        # name and group every register bit
        elaborated_labels = register_nets(elaborated)
        known_nets = {net for net, _ in elaborated_labels.values()}
        bits = build_census(census, known_nets)
        elaborated_set = {label(*alias) for alias in elaborated_labels.values()}
        census_set = {entry["label"] for entry in bits}
        if len(census_set) != len(bits):
            raise CensusError(f"{len(bits) - len(census_set)} register bits carry a name twice")
        if not census_set <= elaborated_set:
            raise CensusError(f"{len(census_set - elaborated_set)} census bits are not in the elaborated design")
        removed = sorted(elaborated_set - census_set)
        say(f"{len(elaborated_set)} register bits elaborated, {len(removed)} constant and removed, "
            f"{len(bits)} in the census")
        removed_nets = collections.Counter(re.sub(r"\[\d+\]$", "", name) for name in removed)
        for net, count in sorted(removed_nets.items()):
            say(f"  constant: {net}, {count} bits")

        # distinct load conditions by clock
        signals = {"clk": [], "fab_clk": []}
        seen = set()
        for entry in bits:
            if entry["enable"] is not None and (entry["clock"], entry["enable"], entry["polarity"]) not in seen:
                seen.add((entry["clock"], entry["enable"], entry["polarity"]))
                signals[entry["clock"]].append((entry["enable"], entry["polarity"]))
        say(f"{len(signals['clk'])} enables on clk and {len(signals['fab_clk'])} on fab_clk to count")

        netlist = write_census_netlist(census, signals, out_dir)
        counts, figure = simulate(design, netlist, signals, plusargs, out_dir, arguments.threads)
        cycles, shares = read_counts(counts, signals)
        say(f"{cycles['clk']} clk and {cycles['fab_clk']} fab_clk cycles counted")

        report, rows = write_report(bits, shares, cycles, gated_record, out_dir, figure, len(elaborated_set), removed)
    except CensusError as problem:
        say(f"FAIL: {problem}")
        return 1
    print(report, flush=True)
    if arguments.power:
        try:
            text = break_even(Path(arguments.power), bits, shares, rows)
        except CensusError as problem:
            say(f"FAIL: {problem}")
            return 1
        (out_dir / "break_even.txt").write_text(text)
        print(text, flush=True)
    say(f"report {out_dir / 'census.txt'}, groups {out_dir / 'groups.tsv'}")
    say("PASS")
    return 0


def write_report(bits, shares, cycles, gated_record, out_dir, figure, elaborated_count, removed):
    # groups per unit, clock, gate and load condition
    groups = collections.OrderedDict()
    for entry in bits:
        key = (entry["unit"], entry["clock"], entry["gate"], entry["enable"], entry["polarity"])
        groups.setdefault(key, []).append(entry)
    rows = []
    for (unit, clock, gate, enable, polarity), members in groups.items():
        share = 1.0 if enable is None else shares[(clock, enable, polarity)]
        gated = len([entry for entry in members if gated_record and entry["label"] in gated_record])
        rows.append({"unit": unit, "clock": clock, "gate": gate, "enable": enable, "polarity": polarity,
                     "width": len(members), "share": share, "gated": gated,
                     "name": group_name(entry["net"] for entry in members), "members": members})

    # every bit in exactly one group
    placed = sum(row["width"] for row in rows)
    if placed != len(bits) or len(bits) + len(removed) != elaborated_count:
        raise CensusError(f"{placed} bits in groups, {len(bits)} in the census, {len(removed)} removed, "
                          f"{elaborated_count} elaborated")
    # Bits that the elaboration found constant may still be kept and gated by synthesis; they are
    # counted apart, and any other gated bit missing from the census stops the run.
    # Bits of arrays whose words the elaboration flattened keep their word index in the record; they
    # are matched by variable and unit only.
    gated_constant = []
    gated_array = collections.Counter()
    if gated_record is not None:
        matched = sum(row["gated"] for row in rows)
        missing = sorted(set(gated_record) - {entry["label"] for entry in bits})
        gated_constant = [name for name in missing if name in set(removed)]
        bases = collections.Counter(re.sub(r"(\[\d+\])+$", "", entry["label"]) for entry in bits)
        unknown = []
        for name in missing:
            if name in set(removed):
                continue
            base = re.sub(r"(\[\d+\])+$", "", name)
            if bases[base] == 0:
                unknown.append(name)
            else:
                gated_array[unit_of(name)] += 1
        if unknown or matched + len(gated_constant) + sum(gated_array.values()) != len(gated_record):
            raise CensusError(f"{len(unknown)} bits behind a clock gate in the record are not in the "
                              f"census (first {unknown[:3]})")

    lines = [f"Register census: {elaborated_count} register bits elaborated, {len(removed)} constant and removed, "
             f"{len(bits)} in {len(rows)} groups",
             f"Workload: {cycles['clk']} clk cycles, {cycles['fab_clk']} fab_clk cycles, {figure} cycles per macroblock",
             ""]
    if gated_record is not None:
        lines[-1:-1] = [f"Register record: {len(gated_record)} bits behind a clock gate, {len(gated_constant)} of them "
                        f"constant in this elaboration and kept by synthesis (not in the groups), "
                        f"{sum(gated_array.values())} of flattened arrays matched by variable only ("
                        + ", ".join(f"{unit} {count}" for unit, count in sorted(gated_array.items())) + ")"]

    # per unit
    header = f"{'unit':14s} {'bits':>6s} {'no en':>6s} " + " ".join(f"{text:>6s}" for text, _, _ in CLASSES)
    header += f" {'gated':>6s} {'share':>6s} {'en sh':>6s}"
    lines += ["Bits per unit: no enable, in enable groups by width, behind a clock gate, mean share of all bits "
              "(no enable at 1) and of enable bits", header]
    totals = collections.Counter()
    for unit in UNITS + [TOP_UNIT]:
        unit_rows = [row for row in rows if row["unit"] == unit]
        if not unit_rows:
            raise CensusError(f"unit {unit} has no register")
        figures = unit_figures(unit_rows)
        totals.update({key: value for key, value in figures.items() if not key.startswith("mean")})
        totals["weighted"] += figures["weighted"]
        totals["enable_weighted"] += figures["enable_weighted"]
        lines.append(unit_line(unit, figures))
    totals["mean"] = totals["weighted"] / totals["bits"]
    totals["mean_enable"] = totals["enable_weighted"] / max(1, totals["enable_bits"])
    lines.append(unit_line("total", totals))
    lines.append("")

    # widest groups
    lines.append(f"The {WIDEST} widest groups")
    lines.append(f"{'unit':12s} {'clock':7s} {'width':>5s} {'share':>7s} {'gated':>5s}  name")
    for row in sorted(rows, key=lambda row: (-row["width"], row["name"]))[:WIDEST]:
        lines.append(group_line(row))
    lines.append("")

    # candidates for unit-wide enables
    for title, pattern in CANDIDATES:
        chosen = []
        for row in rows:
            members = [entry for entry in row["members"] if re.search(pattern, entry["net"])]
            if members:
                gated = len([entry for entry in members if gated_record and entry["label"] in gated_record])
                chosen.append(dict(row, width=len(members), gated=gated,
                                   name=group_name(entry["net"] for entry in members)))
        lines.append(f"Candidate: {title} ({sum(row['width'] for row in chosen)} bits in {len(chosen)} groups)")
        for row in sorted(chosen, key=lambda row: (-row["width"], row["name"])):
            lines.append(group_line(row))
        lines.append("")

    # registers loaded every cycle, by net
    lines.append("Registers with no enable: the widest nets of each unit")
    for row in rows:
        if row["enable"] is None:
            nets = collections.Counter(entry["net"] for entry in row["members"])
            text = ", ".join(f"{net} {count}" for net, count in nets.most_common(8))
            lines.append(f"  {row['unit']} {row['clock']} {row['width']} bits: {text}")
    lines.append("")

    # engines: shared enables and main registers
    lines.append("Engines: enables that load bits in more than one unit")
    shared = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        if row["enable"] is not None:
            shared[(row["clock"], row["enable"], row["polarity"])][row["unit"]] += row["width"]
    for key, units in sorted(shared.items(), key=lambda item: -sum(item[1].values())):
        if len(units) > 1:
            text = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items()))
            lines.append(f"  {key[0]:7s} share {shares[key]:.4f}  {sum(units.values()):5d} bits: {text}")
    lines.append("Engines: bits loaded by share of clk cycles")
    for unit in [unit for unit in UNITS if unit.startswith("u_engine")]:
        unit_rows = [row for row in rows if row["unit"] == unit]
        bands = collections.Counter()
        for row in unit_rows:
            bands[share_band(row["share"], row["enable"])] += row["width"]
        widest = max((row for row in unit_rows if row["enable"] is not None), key=lambda row: row["width"])
        text = ", ".join(f"{band} {bands[band]}" for band in SHARE_BANDS if bands[band])
        lines.append(f"  {unit}: {text}; widest group {widest['width']} bits at {widest['share']:.4f} ({widest['name']})")

    report = "\n".join(lines) + "\n"
    (out_dir / "census.txt").write_text(report)

    # every group, one line each
    with open(out_dir / "groups.tsv", "w") as table:
        table.write("# generated-by: scripts/register_census.py\n")
        table.write("unit\tclock\tgate\tenable\twidth\tshare\tgated\tname\n")
        for row in rows:
            enable = "none" if row["enable"] is None else f"{'' if row['polarity'] else '!'}{row['enable']}"
            table.write(f"{row['unit']}\t{row['clock']}\t{row['gate'] or '-'}\t{enable}\t{row['width']}\t"
                        f"{row['share']:.6f}\t{row['gated']}\t{row['name']}\n")
    return report, rows


FLOP_CELL = "sg13g2_sdfrbpq_1"
GATED_FLOP = re.compile(r"^u_engine\[\d\]\.u_core\.u_slots\.slot\d_state")
QUIET_SHARE = 0.01
BREAK_EVEN_SHARES = (0.0, 0.05, 0.10, 0.25, 0.50, 0.75, 0.90)


def break_even(path, bits, shares, rows):
    """Bank width from which a clock gate saves more than it costs, from the power of each instance."""
    if not path.is_file():
        raise CensusError(f"missing power table {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header[:6] != wanted:
        raise CensusError(f"{path}: columns {header[:6]}, expected {wanted}")
    share_of = {}
    for entry in bits:
        share_of[entry["label"]] = 1.0 if entry["enable"] is None else shares[(entry["clock"], entry["enable"], entry["polarity"])]
    power = collections.defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        columns = line.split("\t")
        if len(columns) != 6:
            raise CensusError(f"{path}:{number}: {len(columns)} columns")
        instance, cell = columns[0], columns[1]
        try:
            total = float(columns[5])
        except ValueError:
            raise CensusError(f"{path}:{number}: unreadable power {columns[5]}")
        if cell == GATE_CELL:
            power["gate"].append(total)
        elif cell == FLOP_CELL:
            source = instance.split("$")[0]
            if GATED_FLOP.match(source):
                power["gated"].append(total)
            else:
                power["ungated"].append(total)
                share = share_of.get(source)
                if share is not None and share < QUIET_SHARE:
                    power["quiet"].append(total)
    for kind in ("gate", "gated", "ungated", "quiet"):
        if not power[kind]:
            raise CensusError(f"{path}: no {kind} instance")
    mean = {kind: sum(values) / len(values) for kind, values in power.items()}
    clock_bit = mean["quiet"] - mean["gated"]
    if clock_bit <= 0:
        raise CensusError(f"{path}: a quiet register ({mean['quiet']:.3e} W) draws no more than a gated one")
    text = [f"Break-even bank width from {path}",
            f"  {FLOP_CELL} clocked every cycle, all:          {len(power['ungated']):6d}  {mean['ungated'] * 1e6:8.3f} uW",
            f"  {FLOP_CELL} clocked every cycle, share < 1%:   {len(power['quiet']):6d}  {mean['quiet'] * 1e6:8.3f} uW",
            f"  {FLOP_CELL} behind an existing clock gate:    {len(power['gated']):6d}  {mean['gated'] * 1e6:8.3f} uW",
            f"  {GATE_CELL} clock gate:                       {len(power['gate']):6d}  {mean['gate'] * 1e6:8.3f} uW",
            f"  clock power of one register bit (quiet less gated): {clock_bit * 1e6:.3f} uW",
            "  A gate saves width x clock power x (1 - share) and costs its own power, so it pays from",
            f"  width > {mean['gate'] / clock_bit:.3f} / (1 - share):"]
    for share in BREAK_EVEN_SHARES:
        width = mean["gate"] / (clock_bit * (1.0 - share))
        text.append(f"    share {share:4.2f}: {width:6.2f} bits, so {int(width) + 1} bits or more")

    # estimate the saving of gating every enable group from a minimum width on
    text.append("  Estimated saving of one gate for each ungated enable group at least this wide:")
    text.append(f"    {'width':>5s} {'groups':>6s} {'bits':>6s} {'saving mW':>9s}")
    for floor in (1, 2, 4, 8, 16, 64):
        chosen = [row for row in rows if row["enable"] is not None and not row["gate"] and row["width"] >= floor]
        saving = sum(row["width"] * clock_bit * (1.0 - row["share"]) - mean["gate"] for row in chosen)
        text.append(f"    {floor:5d} {len(chosen):6d} {sum(row['width'] for row in chosen):6d} {saving * 1e3:9.2f}")
    return "\n".join(text) + "\n"


SHARE_BANDS = ["no enable", "under 1%", "1-10%", "10-50%", "50% and over"]


def share_band(share, enable):
    if enable is None:
        return "no enable"
    if share < 0.01:
        return "under 1%"
    if share < 0.10:
        return "1-10%"
    if share < 0.50:
        return "10-50%"
    return "50% and over"


def unit_figures(rows):
    figures = collections.Counter()
    for row in rows:
        figures["bits"] += row["width"]
        figures["gated"] += row["gated"]
        figures["weighted"] += row["width"] * row["share"]
        if row["enable"] is None:
            figures["none"] += row["width"]
        else:
            figures["enable_bits"] += row["width"]
            figures["enable_weighted"] += row["width"] * row["share"]
            figures[width_class(row["width"])] += row["width"]
    figures["mean"] = figures["weighted"] / figures["bits"]
    figures["mean_enable"] = figures["enable_weighted"] / max(1, figures["enable_bits"])
    return figures


def unit_line(unit, figures):
    text = f"{unit:14s} {figures['bits']:6d} {figures['none']:6d} "
    text += " ".join(f"{figures[name]:6d}" for name, _, _ in CLASSES)
    return text + f" {figures['gated']:6d} {figures['mean']:6.3f} {figures['mean_enable']:6.3f}"


def group_line(row):
    gate = f" behind {row['gate']}" if row["gate"] else ""
    if row["enable"] is None:
        gate += " (no enable)"
    return (f"{row['unit']:12s} {row['clock']:7s} {row['width']:5d} {row['share']:7.4f} {row['gated']:5d}  "
            f"{row['name']}{gate}")


if __name__ == "__main__":
    sys.exit(main())
