#!/usr/bin/env python3
# Scan shift check of a placed netlist, counting the rising edges at every SRAM clock pin
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "primitive", "table", "specify", "parameter", "localparam", "integer"}


class CheckError(Exception):
    pass


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_bodies(text):
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        yield bare(match.group(1)), match.group(3)


def declarations(body):
    ports = {}
    for statement in body.split(";"):
        match = DECLARATION.match(statement)
        if not match:
            continue
        direction, vector, high, low, names = match.groups()
        for name in names.split(","):
            name = bare(name)
            if not name:
                continue
            if vector:
                ports[name] = (direction, int(high), int(low))
            else:
                ports[name] = (direction, None, None)
    return ports


def port_bits(ports, direction):
    bits = []
    for name, (kind, high, low) in ports.items():
        if kind != direction:
            continue
        if high is None:
            bits.append(name)
        else:
            step = 1 if high >= low else -1
            bits.extend(f"{name}[{i}]" for i in range(low, high + step, step))
    return bits


class Netlist:
    """One flat module of a netlist: its ports, its cells by name and each net's driver."""

    def __init__(self, path, name, outputs_of):
        text = strip_comments(path.read_text())
        bodies = dict(module_bodies(text))
        if name not in bodies:
            raise CheckError(f"{path} holds no module {name}")
        body = bodies[name]
        self.ports = declarations(body)
        self.cells = {}
        self.driver = {}
        self.physical = set()
        for bit in port_bits(self.ports, "input"):
            self.driver[bit] = ("port", bit)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.driver[bare(left)] = ("assign", bare(right))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, instance, connections = bare(match.group(1)), bare(match.group(2)), match.group(3)
            if master not in outputs_of and not connections.strip():
                self.physical.add(master)
                continue
            if master not in outputs_of:
                raise CheckError(f"no model for {master} ({instance})")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    parts = [bare(part) for part in net.strip("{}").split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                else:
                    pins[pin] = bare(net)
            self.cells[instance] = (master, pins)
            for pin in outputs_of[master]:
                if pins.get(pin):
                    self.driver[pins[pin]] = ("cell", instance, pin)

    def trace(self, net, inner, what):
        """Walk back from a net to an input port: flops on the way, inversions, and that port."""
        length = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{what}: loop at {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise CheckError(f"{what}: {net} has no driver")
            if source[0] == "port":
                return length, inversions, source[1]
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, pin = source
            master, pins = self.cells[instance]
            if master.startswith("SDF") and pin == "QN":
                length += 1
                inversions += 1
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB|CKBUF)", master) and pin == "Y":
                net = pins.get("A", "")
            elif re.match(r"(INV|CKINV)", master) and pin == "Y":
                inversions += 1
                net = pins.get("A", "")
            elif master in inner and pin.startswith("scan_out["):
                lane = int(pin[len("scan_out["):-1])
                inner_length, inner_inversions, start = inner[master][lane]
                length += inner_length
                inversions += inner_inversions
                net = pins.get(start, "")
            else:
                raise CheckError(f"{what}: {net} is driven by {instance} ({master}) pin {pin}")
            if not net or "'" in net:
                raise CheckError(f"{what}: {instance} ({master}) has no scan input")


def cell_models(platform, folder):
    """The platform's cell models for every threshold, and each cell's outputs."""
    files = []
    outputs_of = {}
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {platform}/verilog/stdcell")
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            files.append(target)
            for name, body in module_bodies(strip_comments(text)):
                outputs_of[name] = [bit for bit in port_bits(declarations(body), "output")]
    return files, outputs_of


def black_boxes(liberties, folder, outputs_of):
    """Modules for the SRAMs from their Liberty: ports, and a count of the rising edges and unknown
    values at each clock pin while the testbench shifts. In shift their outputs play no part."""
    text = ""
    clocks_of = {}
    for liberty in liberties:
        if not liberty.is_file():
            raise CheckError(f"missing Liberty file {liberty}")
        source = liberty.read_text()
        widths = {name: (int(high), int(low)) for name, low, high in re.findall(
            r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)", source, re.S)}
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", source)
        if not cell:
            raise CheckError(f"{liberty} holds no cell")
        name = cell.group(1)
        ports = []
        outputs = []
        clocks = []
        for kind, port, rest in re.findall(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?=(.{0,2000}))", source, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            own = re.split(r"\b(?:pin|bus)\s*\(", rest, maxsplit=1)[0]
            if kind == "pin" and re.search(r"\bclock\s*:\s*true\b", own):
                clocks.append(port)
            if not direction:
                raise CheckError(f"{liberty}: no direction for {port}")
            vector = ""
            if kind == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", rest).group(1)
                high, low = widths[bus_type]
                vector = f" [{max(high, low)}:{min(high, low)}]"
                bits = [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            ports.append(f"  {direction.group(1)}{vector} {port}")
            if direction.group(1) == "output":
                outputs.extend(bits)
        if not clocks:
            raise CheckError(f"{liberty}: no clock pin in {name}")
        counters = []
        for clock in clocks:
            counters += [f"  integer rising_{clock} = 0;", f"  integer unknown_{clock} = 0;",
                         f"  always @(posedge {clock}) if (scan_shift_tb.counting && {clock} === 1'b1) "
                         f"rising_{clock} = rising_{clock} + 1;",
                         f"  always @({clock}) if (scan_shift_tb.counting && {clock} !== 1'b0 && {clock} !== 1'b1) "
                         f"unknown_{clock} = unknown_{clock} + 1;",
                         f"  always @(scan_shift_tb.report) $display(\"SRAM clock {clock} rising %0d unknown %0d at %m\", "
                         f"rising_{clock}, unknown_{clock});"]
        text += f"module {name} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(counters) + "\nendmodule\n"
        outputs_of[name] = outputs
        clocks_of[name] = clocks
    target = folder / "black_boxes.v"
    target.write_text(text)
    return target, clocks_of


def chain_ends(netlist, inner, what):
    """Length, inversion count and start of each chain, by scan_out bit."""
    chains = {}
    for bit in port_bits(netlist.ports, "output"):
        match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
        if not match:
            continue
        chain = int(match.group(1))
        try:
            length, inversions, start = netlist.trace(bit, inner, f"{what} chain {chain}")
            chains[chain] = (length, inversions, start, None)
        except CheckError as error:
            chains[chain] = (0, 0, None, str(error))
    return chains


def source_of(netlist, net, what):
    """What drives a net, through buffers: (kind, name, master, pin, inversions), kind being a port,
    a constant or a cell."""
    inversions = 0
    seen = set()
    while True:
        if re.fullmatch(r"1'b[01]", net):
            return "constant", net, None, None, inversions
        if net in seen:
            raise CheckError(f"{what}: loop at {net}")
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            raise CheckError(f"{what}: {net} has no driver")
        if source[0] == "port":
            return "port", source[1], None, None, inversions
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, pin = source
        master, pins = netlist.cells[instance]
        if re.match(r"(BUF|HB|CKBUF)", master) and pin == "Y":
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", master) and pin == "Y":
            inversions += 1
            net = pins.get("A", "")
        elif master.startswith("TIELO"):
            return "constant", "1'b0", None, None, inversions
        elif master.startswith("TIEHI"):
            return "constant", "1'b1", None, None, inversions
        else:
            return "cell", instance, master, pin, inversions
        if not net:
            raise CheckError(f"{what}: {instance} ({master}) has no input")


def sram_clock_pins(netlist, clocks_of):
    """Each SRAM clock pin of a netlist: (instance, pin, gate, test enable, fault). The gate is the
    clock gate that drives the pin, and the test enable what drives that gate's SE pin."""
    found = []
    for instance, (master, pins) in sorted(netlist.cells.items()):
        for clock in clocks_of.get(master, []):
            net = pins.get(clock)
            if not net:
                found.append((instance, clock, None, None, "unconnected"))
                continue
            try:
                kind, name, driver, pin, inversions = source_of(netlist, net, f"{instance} pin {clock}")
            except CheckError as error:
                found.append((instance, clock, None, None, str(error)))
                continue
            if kind != "cell" or not driver.startswith("ICG") or pin != "GCLK" or inversions % 2:
                found.append((instance, clock, None, None, f"driven by {name}" + (f" ({driver} pin {pin})" if driver else "")))
                continue
            enable = netlist.cells[name][1].get("SE", "")
            try:
                kind, source, driver, pin, inversions = source_of(netlist, enable, f"{name} pin SE")
                test_enable = source if kind != "cell" else f"{source} ({driver} pin {pin})"
                if inversions % 2:
                    test_enable = f"inverted {test_enable}"
            except CheckError as error:
                test_enable = str(error)
            found.append((instance, clock, name, test_enable, None))
    return found


def mutate(path, target, mode, netlist, gates=()):
    """A bad copy of the netlist: one link cut, one flop that never shifts, or SRAM clock gates
    whose test enable is tied low."""
    if mode == "test_enable":
        victims = sorted(set(gates))
        if not victims:
            raise CheckError("no SRAM clock gate to spoil")
        pin = "SE"
    else:
        flops = sorted(name for name, (master, pins) in netlist.cells.items()
                       if master.startswith("SDF") and pins.get("SI"))
        if not flops:
            raise CheckError("no scan flop to spoil")
        victims = [flops[len(flops) // 2]]
        pin = "SI" if mode == "cut" else "SE"
    text = path.read_text()
    for victim in victims:
        escaped = re.escape(victim)
        pattern = re.compile(r"(?<![\w.\[\]$])(\\?" + escaped + r"\s*\((?:[^;]*?))\." + pin + r"\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", re.S)
        text, count = pattern.subn(lambda m: m.group(1) + "." + pin + "(1'b0)", text, count=1)
        if count != 1:
            raise CheckError(f"could not spoil {victim}")
    target.write_text(text)
    if len(victims) == 1:
        print(f"bad input: {victims[0]} pin {pin} tied low")
    else:
        print(f"bad input: pin {pin} of {len(victims)} SRAM clock gates tied low, {victims[0]} the first")


def testbench(path, top, ports, chains, clocks, seed):
    """A testbench that shifts a random pattern through every chain and checks it at the far end."""
    random.seed(seed)
    good = {chain: value for chain, value in chains.items() if value[3] is None}
    cycles = max([value[0] for value in good.values()] + [0]) + 64
    scan_width = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;", "  reg counting = 1'b0;", "  event report;",
             f"  reg [{scan_width - 1}:0] scan_in = '0;", f"  wire [{scan_width - 1}:0] scan_out;",
             f"  integer errors [0:{scan_width - 1}];", "  integer cycle;", "  integer chain;", "  integer failed;"]
    connections = []
    for name, (direction, high, low) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    for chain, (length, inversions, start, error) in sorted(good.items()):
        pattern = "".join(random.choice("01") for _ in range(cycles))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{pattern[::-1]};")
    lines += ["  initial begin", f"    for (chain = 0; chain < {scan_width}; chain = chain + 1) errors[chain] = 0;",
              "    counting = 1'b1;", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for chain in sorted(good):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += ["      #1 clock = 1'b1;", "      #1 clock = 1'b0;", "      #1;"]
    for chain, (length, inversions, start, error) in sorted(good.items()):
        flip = "~" if inversions % 2 else ""
        lines.append(f"      if (cycle >= {length - 1} && scan_out[{chain}] !== {flip}PATTERN_{chain}[cycle - {length - 1}])"
                     f" errors[{chain}] = errors[{chain}] + 1;")
    lines += ["    end", "    counting = 1'b0;", "    -> report;", "    #1;", "    failed = 0;"]
    for chain, (length, inversions, start, error) in sorted(good.items()):
        checked = cycles - length + 1
        lines.append(f"    $display(\"SHIFT chain {chain} length {length} checked {checked} errors %0d\", errors[{chain}]);")
        lines.append(f"    if (errors[{chain}] != 0) failed = 1;")
    lines += ["    if (failed) $display(\"SHIFT FAIL\"); else $display(\"SHIFT PASS\");", "    $finish;", "  end",
              "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return cycles


def sram_structure(pins, args):
    """What drives the SRAM clock pins: a note where no pin is gated, a fault where a gate is
    required and missing or its test enable is not scan_en."""
    gated = [pin for pin in pins if pin[2]]
    on_scan_en = [pin for pin in gated if pin[3] == "scan_en"]
    print(f"SRAM clock pins: {len(pins)}, {len(gated)} driven by a clock gate, {len(on_scan_en)} of them with "
          f"scan_en as test enable")
    faults = 0
    if args.sram_gates:
        for instance, clock, gate, test_enable, fault in pins:
            if not gate:
                message = f"no clock gate, {fault}"
            elif test_enable != "scan_en":
                message = f"gate {gate} takes its test enable from {test_enable}"
            else:
                continue
            faults += 1
            if faults <= 4:
                print(f"SRAM clock {instance} pin {clock}: {message} FAIL")
        if faults > 4:
            print(f"SRAM clock pins: {faults - 4} more without a gate on scan_en FAIL")
    elif not gated:
        print("note: no SRAM clock pin is driven by a clock gate, as in a partition without SRAM clock gating "
              "(revision A), so the edge count shows only that the shift clock reaches every SRAM clock pin")
    return faults > 0


def sram_edges(output, groups, cycles):
    """The rising edges at every SRAM clock pin in shift, one for each shift cycle, and no unknown value."""
    reports = {}
    for clock, rising, unknown, path in re.findall(r"^SRAM clock (\w+) rising (\d+) unknown (\d+) at (.+)$", output, re.M):
        path = re.sub(r"[\\\s]", "", path)
        reports[(path, clock)] = (int(rising), int(unknown))
    faults = False
    shown = 0
    for name, (prefix, pins) in groups.items():
        good = 0
        for instance, clock, _, _, _ in pins:
            path = re.sub(r"[\\\s]", "", "scan_shift_tb.dut." + prefix + instance)
            if (path, clock) not in reports:
                message = "no report from the simulation"
            else:
                rising, unknown = reports[(path, clock)]
                if rising == cycles and unknown == 0:
                    good += 1
                    continue
                message = f"{rising} rising edges in {cycles} shift cycles, {unknown} unknown values"
            faults = True
            if shown < 20:
                print(f"SRAM clock {path} pin {clock}: {message} FAIL")
            shown += 1
        verdict = "pass" if good == len(pins) else "FAIL"
        print(f"SRAM clocks of {name}: {len(pins)} pins, {good} rising on each of {cycles} shift cycles {verdict}")
    expected = sum(len(pins) for _, pins in groups.values())
    if len(reports) != expected:
        print(f"SRAM clock reports: {len(reports)} from the simulation for {expected} pins FAIL")
        faults = True
    return faults


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist.")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", required=True, type=Path, help="placed netlist of the module")
    parser.add_argument("--partition", type=Path, help="placed netlist of louver_bank, whose chains are traversed")
    parser.add_argument("--chains", required=True, type=int, help="number of scan chains")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all driven by the shift clock")
    parser.add_argument("--platform", required=True, type=Path, help="the platform's folder")
    parser.add_argument("--black-box", nargs="*", default=[], type=Path, help="Liberty files of SRAMs left empty")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the top and files are added")
    parser.add_argument("--work", required=True, type=Path, help="folder for the testbench and the run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spoil", choices=["cut", "enable", "test_enable"], help="check a bad copy of the netlist instead")
    parser.add_argument("--sram-gates", action="store_true",
                        help="every SRAM clock pin must be driven by a clock gate whose test enable is scan_en")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist] + ([args.partition] if args.partition else []):
        if not path.is_file():
            raise CheckError(f"missing netlist {path}")
    models, outputs_of = cell_models(args.platform, args.work)
    black_box_file, clocks_of = black_boxes(args.black_box, args.work, outputs_of)
    files = models + [black_box_file]

    # Chains of the partition, traced once and entered where the top uses it
    inner = {}
    if args.partition:
        partition_path = args.partition
        partition = Netlist(partition_path, "louver_bank", outputs_of)
        if args.spoil == "test_enable":
            partition_path = args.work / f"louver_bank_{args.spoil}.v"
            gates = [gate for _, _, gate, _, _ in sram_clock_pins(partition, clocks_of) if gate]
            mutate(args.partition, partition_path, args.spoil, partition, gates)
            partition = Netlist(partition_path, "louver_bank", outputs_of)
        lanes = {}
        for lane, (length, inversions, start, error) in chain_ends(partition, {}, "louver_bank").items():
            if error:
                raise CheckError(error)
            lanes[lane] = (length, inversions, start)
            print(f"louver_bank chain {lane} length {length} inversions {inversions} from {start}")
        inner["louver_bank"] = lanes
        outputs_of["louver_bank"] = port_bits(partition.ports, "output")
        files.append(partition_path)

    netlist_path = args.netlist
    netlist = Netlist(netlist_path, args.top, outputs_of)
    if args.spoil and not (args.spoil == "test_enable" and args.partition):
        netlist_path = args.work / f"{args.top}_{args.spoil}.v"
        gates = [gate for _, _, gate, _, _ in sram_clock_pins(netlist, clocks_of) if gate]
        mutate(args.netlist, netlist_path, args.spoil, netlist, gates)
        netlist = Netlist(netlist_path, args.top, outputs_of)
    files.append(netlist_path)

    # SRAM clock pins, each partition's counted in every instance of it
    groups = {}
    own_pins = sram_clock_pins(netlist, clocks_of)
    if own_pins:
        groups[args.top] = ("", own_pins)
    if args.partition:
        partition_pins = sram_clock_pins(partition, clocks_of)
        for instance, (master, _) in sorted(netlist.cells.items()):
            if master == "louver_bank":
                groups[instance] = (instance + ".", partition_pins)
    if not any(pins for _, pins in groups.values()):
        raise CheckError("no SRAM clock pin in the netlists")
    sram_faults = sram_structure(own_pins + (partition_pins if args.partition else []), args)

    # Tap and other cells without pins, as empty modules
    physical = netlist.physical | (partition.physical if args.partition else set())
    empty = args.work / "physical_cells.v"
    empty.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(physical)))
    files.append(empty)

    chains = chain_ends(netlist, inner, args.top)
    broken = False
    for chain in range(args.chains):
        if chain not in chains:
            print(f"chain {chain}: no port scan_out[{chain}]")
            broken = True
            continue
        length, inversions, start, error = chains[chain]
        if error:
            print(f"chain {chain}: broken, {error}")
            broken = True
        elif start != f"scan_in[{chain}]":
            print(f"chain {chain}: starts at {start}")
            broken = True
        elif length == 0:
            print(f"chain {chain}: holds no flop")
            broken = True

    bench = args.work / "scan_shift_tb.sv"
    cycles = testbench(bench, args.top, netlist.ports, chains, args.clocks, args.seed)
    command = args.simulator.split() + ["scan_shift_tb"] + [str(path.resolve()) for path in files + [bench]]
    log = args.work / "shift.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    log.write_text(run.stdout)

    sram_faults |= sram_edges(run.stdout, groups, cycles)

    results = {int(chain): (int(length), int(checked), int(errors)) for chain, length, checked, errors in
               re.findall(r"^SHIFT chain (\d+) length (\d+) checked (\d+) errors (\d+)$", run.stdout, re.M)}
    verdicts = re.findall(r"^SHIFT (PASS|FAIL)$", run.stdout, re.M)
    for chain in range(args.chains):
        if chain in results:
            length, checked, errors = results[chain]
            inversions = chains[chain][1]
            verdict = "pass" if errors == 0 and not chains[chain][3] else "FAIL"
            print(f"chain {chain:2d} length {length:4d} inversions {inversions:4d} checked {checked:3d} "
                  f"errors {errors:3d} {verdict}")
            broken |= errors != 0
        elif chain in chains and not chains[chain][3]:
            print(f"chain {chain:2d} no result from the simulation")
            broken = True
    if run.returncode != 0 or len(verdicts) != 1:
        print(run.stdout[-3000:])
        raise CheckError(f"the simulation ended with status {run.returncode} and {len(verdicts)} verdicts (log {log})")
    if broken or sram_faults or verdicts[0] != "PASS":
        print(f"scan check FAIL ({cycles} shift cycles, log {log})")
        return 1
    print(f"scan check PASS: {args.chains} chains, {cycles} shift cycles, every SRAM clock pin rising on each")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan check FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"scan check FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
