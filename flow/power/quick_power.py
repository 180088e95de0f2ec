#!/usr/bin/env python3
"""Quick power of a bank stage: the workload simulated on the stage's netlist, then its power summed."""
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "scan"))
from scan_check import CheckError, Netlist, cell_models  # noqa: E402

SAIF_TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
PIN_SOURCES = ("saif", "unannotated")
GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total")
COMPONENTS = ("internal", "switching", "leakage", "total")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


# SAIF as nested lists of tokens
def read_saif(path):
    tokens = SAIF_TOKEN.findall(need(path).read_text())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CheckError(f"{path}: unbalanced parentheses")
            closed = stack.pop()
            stack[-1].append(closed)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise CheckError(f"{path}: not one SAIFILE")
    return stack[0][0]


def write_saif(tree, path):
    lines = []

    def inline(node):
        return "(" + " ".join(item if isinstance(item, str) else inline(item) for item in node) + ")"

    def emit(node):
        if all(isinstance(item, str) or all(isinstance(part, str) for part in item) for item in node):
            lines.append(inline(node))
            return
        lines.append("(" + " ".join(item for item in node if isinstance(item, str)))
        for item in node:
            if isinstance(item, list):
                emit(item)
        lines.append(")")

    emit(tree)
    path.write_text("\n".join(lines) + "\n")


def field(tree, key):
    for item in tree:
        if isinstance(item, list) and item[:1] == [key]:
            return item
    raise CheckError(f"SAIF has no {key}")


def duration_seconds(tree):
    duration = float(field(tree, "DURATION")[1])
    timescale = field(tree, "TIMESCALE")
    value, unit = (timescale[1], timescale[2]) if len(timescale) == 3 else re.match(
        r"(\d+)(\w+)", timescale[1]).groups()
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    if unit not in units:
        raise CheckError(f"SAIF time unit {unit} unknown")
    return duration * float(value) * units[unit]


def find_scope(tree, path):
    node = tree
    for name in path:
        found = [item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", escaped(name)]]
        if len(found) != 1:
            raise CheckError(f"SAIF has {len(found)} instances {name} on the way to {'.'.join(path)}")
        node = found[0]
    return node


def simulate(arguments):
    """Run the workload on the netlist and write a SAIF with a record for every cell pin."""
    design = json.load(open(need(arguments.design)))
    bench = design["bench"]
    scope = [bench["top"]] + bench["instance"].split(".")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # Simulation sources
    models, outputs_of = cell_models(arguments.platform, work)
    for memory in arguments.memory_models:
        text = need(memory).read_text()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            outputs_of[name] = []
    netlist = Netlist(need(arguments.netlist), design["top"], outputs_of)
    physical = work / "physical_cells.v"
    physical.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(netlist.physical)))
    packages = [Path(name) for name in design["files"]
                if not re.search(r"^\s*module\b", need(name).read_text(), re.M)]
    files = models + [physical] + [Path(name) for name in arguments.memory_models] + packages \
        + [arguments.netlist] + [need(name) for name in bench["files"]]

    saif = arguments.saif
    saif.unlink(missing_ok=True)
    command = arguments.simulator.split() + [bench["top"]] + [str(path.resolve()) for path in files] \
        + [f"+test={arguments.test}"]
    (work / "command.txt").write_text(" ".join(command) + "\n")
    log = work / "simulation.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=arguments.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {arguments.timeout} s")
    log.write_text(run.stdout)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", run.stdout, re.M)
    if run.returncode != 0 or verdicts != ["PASS"]:
        print(run.stdout[-3000:])
        raise CheckError(f"the simulation ended with status {run.returncode} and verdicts {verdicts} (log {log})")
    for line in re.findall(r"^FIGURE .*$", run.stdout, re.M):
        print(line)

    # One record per cell pin, from the record of the net on it
    tree = read_saif(saif)
    seconds = duration_seconds(tree)
    instance = find_scope(tree, scope)
    nets = {}
    for item in instance:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for record in item[1:]:
                nets[plain(record[0])] = record[1:]
    if not nets:
        raise CheckError(f"SAIF scope {'.'.join(scope)} holds no nets")
    recorded = {plain(item[1]) for item in instance if isinstance(item, list) and item[:1] == ["INSTANCE"]}
    aliases = {net: source[1] for net, source in netlist.driver.items() if source[0] == "assign"}
    written = 0
    missed = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        if name in recorded:
            continue
        records = []
        for pin, net in sorted(pins.items()):
            net = aliases.get(net, net)
            if net in nets:
                records.append([escaped(pin)] + nets[net])
            else:
                missed.append(f"{name}/{pin} ({net or 'open'})")
        if records:
            instance.append(["INSTANCE", escaped(name), ["NET"] + records])
            written += len(records)
    write_saif(tree, arguments.output)
    print(f"workload {seconds * 1e6:.3f} us, scope {'.'.join(scope)} with {len(nets)} nets, "
          f"{len(recorded)} cells recorded by the simulator")
    print(f"pin records {written} for {len(netlist.cells) - len(recorded)} cells, {len(missed)} pins on no "
          f"recorded net{', such as ' + ', '.join(missed[:4]) if missed else ''}")
    return 0


def read_json(path):
    try:
        return json.load(open(need(path)))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}")


def summarize(arguments):
    """Check the annotation and sum the session's power into a summary and a table by instance."""
    folder = arguments.session

    # Stage
    stage = {}
    for line in need(folder / "stage.txt").read_text().splitlines():
        match = re.fullmatch(r"(database|routed|clock_tree|parasitics) (\S+)", line)
        if not match:
            raise CheckError(f"unparsed line in stage.txt: {line}")
        stage[match.group(1)] = match.group(2)
    if len(stage) != 4:
        raise CheckError(f"stage.txt names {sorted(stage)}")

    # Pins with activity of their own
    counts = {}
    pins = {source: [] for source in PIN_SOURCES}
    section = None
    for line in need(folder / "annotation.txt").read_text().splitlines():
        if not line.strip():
            continue
        count = re.fullmatch(r"(\w+)\s+(\d+)", line)
        listed = re.fullmatch(r" (\w+) (\S+)", line) if section == "saif" else re.fullmatch(r" (\S+)", line)
        if count and section is None:
            counts[count.group(1)] = int(count.group(2))
        elif line in ("Annotated pins:", "Unannotated pins:"):
            section = "saif" if line.startswith("Annotated") else "unannotated"
        elif listed and section == "saif":
            if listed.group(1) != "saif":
                raise CheckError(f"pin {listed.group(2)} has activity from {listed.group(1)}, not the SAIF")
            pins["saif"].append(listed.group(2))
        elif listed and section == "unannotated":
            pins["unannotated"].append(listed.group(1))
        else:
            raise CheckError(f"unparsed line in annotation.txt: {line}")
    if set(counts) - set(PIN_SOURCES):
        raise CheckError(f"activity from other sources: {counts}")
    for source in PIN_SOURCES:
        if counts.get(source, 0) != len(pins[source]):
            raise CheckError(f"annotation.txt counts {counts.get(source, 0)} {source} pins and lists {len(pins[source])}")
    cell_pins = {source: [pin for pin in pins[source] if "/" in pin] for source in PIN_SOURCES}
    total_pins = len(cell_pins["saif"]) + len(cell_pins["unannotated"])
    if total_pins == 0:
        raise CheckError("the session lists no cell pins")
    share = len(cell_pins["saif"]) / total_pins

    # Power by group
    groups = read_json(folder / "groups.json")
    power = {}
    for group in GROUPS:
        if group not in groups or set(groups[group]) != set(COMPONENTS):
            raise CheckError(f"groups.json has no full row {group}")
        power[group] = {component: float(groups[group][component]) * 1e3 for component in COMPONENTS}

    # Power by instance, with each cell's master
    masters = {}
    for line in need(folder / "cells.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise CheckError(f"unparsed line in cells.tsv: {line}")
        masters[plain(fields[0])] = fields[1]
    rows = {}
    for row in read_json(folder / "instances.json"):
        if set(row) != {"name"} | set(COMPONENTS):
            raise CheckError(f"unparsed row in instances.json: {row}")
        name = plain(row["name"])
        if name not in masters or name in rows:
            raise CheckError(f"instances.json names {name}, which cells.tsv lacks or which it names twice")
        rows[name] = [float(row[component]) for component in COMPONENTS]
    missing = [name for name in masters if name not in rows]
    if missing:
        raise CheckError(f"{len(missing)} cells have no power row, such as {missing[0]}")
    summed = sum(values[3] for values in rows.values()) * 1e3
    if abs(summed - power["Total"]["total"]) > 1e-3 * power["Total"]["total"]:
        raise CheckError(f"instance sum {summed:.4f} mW against the total {power['Total']['total']:.4f} mW")
    with open(arguments.table, "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name in sorted(rows):
            table.write(name + "\t" + masters[name] + "\t" + "\t".join(repr(v) for v in rows[name]) + "\n")

    # SRAM estimates, per instance of each master
    limits = tomllib.load(open(need(arguments.limits), "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise CheckError(f"no [power.macro_mw] in {arguments.limits}")
    estimates = {}
    for master, milliwatts in macro_mw.items():
        count = sum(1 for cell in masters.values() if cell == master)
        if count == 0:
            raise CheckError(f"no instance of {master}, which [power.macro_mw] names")
        estimates[master] = (count, count * float(milliwatts))
    estimate = sum(mw for count, mw in estimates.values())

    seconds = duration_seconds(read_saif(arguments.saif))
    total = power["Total"]
    lines = [
        f"database {stage['database']}",
        f"stage routed {stage['routed']} clock_tree {stage['clock_tree']} parasitics {stage['parasitics']}",
        f"workload_us {seconds * 1e6:.3f}",
        f"cell_pins_annotated {len(cell_pins['saif'])} of {total_pins} ({100 * share:.1f}%)",
        f"power_mw {total['total'] + estimate:.3f}",
        f"liberty_power_mw {total['total']:.3f}",
        f"sram_estimate_mw {estimate:.3f} (" + ", ".join(
            f"{count} x {macro_mw[master]} {master}" for master, (count, mw) in estimates.items()) + ")",
        f"internal_power_mw {total['internal']:.3f}",
        f"switching_power_mw {total['switching']:.3f}",
        f"leakage_power_mw {total['leakage']:.3f}",
        f"clock_power_mw {power['Clock']['total']:.3f}",
        f"sequential_power_mw {power['Sequential']['total']:.3f}",
        f"combinational_power_mw {power['Combinational']['total']:.3f}",
        f"macro_power_mw {power['Macro']['total'] + estimate:.3f} (Liberty {power['Macro']['total']:.3f})",
    ]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if share < arguments.minimum_share:
        raise CheckError(f"{len(cell_pins['saif'])} of {total_pins} cell pins ({100 * share:.1f}%) have activity "
                         f"from the SAIF, under {100 * arguments.minimum_share:.0f}%")
    Path(arguments.summary).write_text(text)
    print("quick power PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("simulate", help="run the workload on the netlist and write the pin-level SAIF")
    step.add_argument("--netlist", required=True, type=Path)
    step.add_argument("--design", required=True, type=Path, help="the design's JSON file with its bench")
    step.add_argument("--platform", required=True, type=Path)
    step.add_argument("--memory-models", nargs="+", required=True)
    step.add_argument("--simulator", required=True,
                      help="simulator command that writes --saif, to which the top and files are added")
    step.add_argument("--saif", required=True, type=Path, help="the SAIF that the simulator writes")
    step.add_argument("--test", default="workload")
    step.add_argument("--work", required=True, type=Path)
    step.add_argument("--output", required=True, type=Path, help="SAIF with a record for every cell pin")
    step.add_argument("--timeout", type=int, default=1800, help="seconds")
    step.set_defaults(run=simulate)

    step = steps.add_parser("summarize", help="check the session's annotation and sum its power")
    step.add_argument("--session", required=True, type=Path, help="folder of the timing session's reports")
    step.add_argument("--saif", required=True, type=Path)
    step.add_argument("--limits", required=True, type=Path)
    step.add_argument("--minimum-share", type=float, default=0.9)
    step.add_argument("--summary", required=True, type=Path)
    step.add_argument("--table", required=True, type=Path)
    step.set_defaults(run=summarize)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"quick power FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"quick power FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
