#!/usr/bin/env python3
"""Power of a sign-off run split by unit and by cell class, with the flops' clock gating."""
import argparse
import collections
import json
import re
import sys
import tomllib

CLOCK_PERIOD_NS = 0.8333

UNITS = [
    ("u_apply.u_fp_add.", "FP32 adder"),
    ("u_apply.a5_result", "op unit"),
    ("u_apply.", "apply pipeline"),
    ("u_bins.", "bin manager"),
    ("u_ingress.", "ingress"),
    ("u_lane.", "load/drain lane"),
]
PORT_UNITS = [("lane_", "load/drain lane"), ("upd_credit", "ingress"), ("scan_out", "scan")]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "port registers"


def read_netlist(path):
    """Cells with their master and pin connections, from a flat gate-level netlist."""
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            nets = nets.strip()
            if nets.startswith("{"):
                for index, net in enumerate(nets.strip("{}").split(",")):
                    pins[f"{pin}[{index}]"] = net.strip()
            else:
                pins[pin] = nets
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        found = pattern.match(line.strip())
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def cell_class(master, name, clock_cells):
    if master.startswith(("fakeram", "fakeregfile")):
        return "SRAMs with their estimate"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")):
        return "flops"
    if name in clock_cells:
        return "clock tree buffers and inverters"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith(("FILLER", "DECAP", "TAP")):
        return "fill, tap and decap"
    return "other combinational cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    report = json.load(open(f"{arguments.run}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"figure {key} missing from {arguments.run}/report.json")
    macro_mw = tomllib.load(open(arguments.limits, "rb")).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"no [power.macro_mw] in {arguments.limits}")

    cells = read_netlist(f"{arguments.run}/layout/final.v")
    activity = read_activity(f"{arguments.run}/activity/activity.tcl")

    power = {}
    with open(f"{arguments.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("instances.tsv has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in instances.tsv: {line.strip()}")
            values = [float(value) * 1000 for value in fields[2:]]
            power[fields[0]] = (fields[1], values)
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, such as {missing[0]}")

    # Nets to their drivers and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock tree: buffers and inverters reached from the clock port through buffers, inverters and gates
    clock_cells = set()
    frontier = [arguments.clock]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith(("BUF", "INV", "CKINV", "ICG")) and name not in clock_cells:
                if not master.startswith("ICG"):
                    clock_cells.add(name)
                output = pins.get("Y", pins.get("GCLK"))
                if output:
                    frontier.append(output)

    # Units of the combinational cells, by the nearest register, SRAM or port that they feed
    unit = {}
    queue = collections.deque()
    for name, (master, pins) in cells.items():
        if master.startswith(("SDF", "DFF", "ICG", "fakeram", "fakeregfile")):
            unit[name] = unit_of(name)
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS and not pin.startswith(("CLK", "clk", "rclk", "wclk")):
                    queue.append((net, unit[name]))
    for net in list(loads) + list(drivers):
        for prefix, port_unit in PORT_UNITS:
            if net.startswith(prefix) and net not in drivers.values():
                queue.append((net, port_unit))
    seen_nets = set()
    while queue:
        net, net_unit = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver in unit:
            continue
        unit[driver] = net_unit
        for pin, input_net in cells[driver][1].items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                queue.append((input_net, net_unit))

    # Sums by class and unit
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, values) in power.items():
        cls = cell_class(master, name, clock_cells)
        total = values[-1]
        estimate = 0.0
        if cls.startswith("SRAMs"):
            estimate = macro_mw.get(master)
            if estimate is None:
                fail(f"no SRAM estimate for {master}")
            total += estimate
        row = by_class[cls]
        row[0] += 1
        row[1] += values[0]
        row[2] += values[1]
        row[3] += values[2]
        row[4] += total
        if cls.startswith("fill"):
            continue
        if cls.startswith("SRAMs"):
            owner = "SRAMs of the bin manager" if master.startswith("fakeram") else "SRAMs of the apply pipeline"
        elif cls.startswith("clock tree"):
            owner = "clock tree"
        else:
            owner = unit.get(name, "unattributed")
        by_unit[owner][0] += 1
        by_unit[owner][1] += total
    grand = sum(row[4] for row in by_class.values())
    if abs(grand - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"instance sum {grand:.3f} mW against power_mw {figures['power_mw']:.3f} mW")

    # Flops behind a clock gate, and the data activity of the others
    gated_nets = set()
    for name, (master, pins) in cells.items():
        if master.startswith("ICG"):
            frontier = [pins["GCLK"]]
            while frontier:
                net = frontier.pop()
                gated_nets.add(net)
                for load, pin in loads.get(net, []):
                    load_master, load_pins = cells[load]
                    if load_master.startswith(("BUF", "INV")):
                        frontier.append(load_pins["Y"])
    flops = {name: pins for name, (master, pins) in cells.items() if master.startswith(("SDF", "DFF"))}
    gated = [name for name, pins in flops.items() if pins.get("CLK") in gated_nets]
    frequency = 1.0 / (CLOCK_PERIOD_NS * 1e-9)
    groups = collections.defaultdict(list)
    for name in flops:
        if name in gated:
            continue
        output = f"{name}.QN" if f"{name}.QN" in activity else f"{name}.Q"
        if output not in activity:
            fail(f"no activity for {output}")
        per_cycle = activity[output][0] / 2 / frequency
        stem = re.sub(r"\[\d+\]\$.*$|\$.*$", "", name)
        groups[stem].append((per_cycle, power[name][1][-1]))

    out = sys.stdout
    out.write(f"power_mw {figures['power_mw']:.3f}\n")
    for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        out.write(f"{key} {figures.get(key, float('nan')):.3f}\n")
    out.write("\nclass cells internal_mw switching_mw leakage_mw total_mw share_pct\n")
    for cls, row in sorted(by_class.items(), key=lambda item: -item[1][4]):
        out.write(f"{cls.replace(' ', '_')} {row[0]} {row[1]:.3f} {row[2]:.3f} {row[3]:.3f} {row[4]:.3f} "
                  f"{100 * row[4] / grand:.2f}\n")
    out.write("\nunit cells total_mw share_pct\n")
    for owner, row in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        out.write(f"{owner.replace(' ', '_')} {row[0]} {row[1]:.3f} {100 * row[1] / grand:.2f}\n")
    out.write(f"\nflops {len(flops)} gated {len(gated)} share_pct {100 * len(gated) / len(flops):.1f}\n")
    out.write("\nungated_group flops max_bit_changes_per_cycle power_mw\n")
    for stem, members in sorted(groups.items(), key=lambda item: -sum(m[1] for m in item[1])):
        out.write(f"{stem} {len(members)} {max(m[0] for m in members):.4f} {sum(m[1] for m in members):.4f}\n")

    # Clock gating of the SRAMs, which only the RTL can add: each clock pin would toggle only in the
    # cycles in which its enable is high. Nearly all of an SRAM's Liberty power is its clock pins'.
    out.write("\nsram liberty_mw mean_enable_duty gated_estimate_mw saving_mw\n")
    enables = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
    total_saving = 0.0
    for name, (master, pins) in sorted(cells.items()):
        if not master.startswith(("fakeram", "fakeregfile")):
            continue
        duties = []
        for clock_pin, enable_pin in enables.items():
            if clock_pin in pins:
                key = f"{name}.{enable_pin}"
                if key not in activity:
                    fail(f"no activity for {key}")
                duties.append(activity[key][1])
        internal, leakage = power[name][1][0], power[name][1][2]
        duty = sum(duties) / len(duties)
        gated = internal * duty + leakage
        saving = internal + leakage - gated
        total_saving += saving
        out.write(f"{name} {internal + leakage:.3f} {duty:.4f} {gated:.3f} {saving:.3f}\n")
    out.write(f"sram_clock_gating_saving_mw {total_saving:.3f}\n")
    out.write(f"power_mw_with_sram_clock_gating {figures['power_mw'] - total_saving:.3f}\n")


if __name__ == "__main__":
    main()
