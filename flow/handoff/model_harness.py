"""Constraints and harness netlist for timing the top's Liberty view against the flat run."""

import argparse
import re
import sys

RESET_PORTS = ("core_rst_n", "fabric_rst_n")


def fail(message):
    sys.exit(f"model harness: {message}")


def commands(path):
    """The SDC's commands, each joined from its continued lines."""
    joined = []
    pending = ""
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1]
                continue
            joined.append(pending + line)
            pending = ""
    if pending:
        fail(f"{path} ends inside a command")
    return joined


def view_sdc(arguments):
    """The functional constraints as the views are written, and as they are checked."""
    # A driving cell sees the view's pin as one lumped load, where the flat run sees the port's wire,
    # so the views are written, and both sides checked, without the port drivers.
    # The reset bounds ignore clock latency, which a Liberty check always counts, so the writer gives
    # each reset's release as recovery against its clock whether they are there or not. The views are
    # written with them, and the check leaves them out on both sides.
    kept = []
    drivers = 0
    bounds = 0
    for command in commands(arguments.sdc):
        if command.startswith("set_driving_cell"):
            drivers += 1
            continue
        if command.startswith("set_max_delay") and any(
                f"-from [get_ports {{{port}}}]" in command for port in RESET_PORTS):
            bounds += 1
            if arguments.without_reset_bounds:
                continue
        kept.append(command)
    if bounds != len(RESET_PORTS) or drivers == 0:
        fail(f"{bounds} reset bounds and {drivers} driving cells in {arguments.sdc}")
    with open(arguments.output, "w") as output:
        output.write("# The functional constraints of the hand-off without port drivers"
                     f"{' and reset bounds' if arguments.without_reset_bounds else ''}\n")
        output.write("\n".join(kept) + "\n")


NUMBER = r"(-?[\d.]+)"
REFERENCE = re.compile(rf"reference (\S+) late {NUMBER} early {NUMBER}")
CLOCK = re.compile(rf"clock (\S+) late {NUMBER} early {NUMBER} slew_late {NUMBER} slew_early {NUMBER}")


def references(path):
    """Clock arrivals at each reference register and at each clock port, from the flat run."""
    arrivals = {}
    clocks = {}
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            match = REFERENCE.fullmatch(line)
            if match:
                arrivals[match[1]] = {"late": float(match[2]), "early": float(match[3])}
                continue
            match = CLOCK.fullmatch(line)
            if match:
                clocks[match[1]] = {"late": float(match[2]), "early": float(match[3]),
                                    "slew_late": float(match[4]), "slew_early": float(match[5])}
                continue
            fail(f"unparsed line in {path}: {line}")
    if not arrivals or not clocks:
        fail(f"no reference or clock arrivals in {path}")
    return arrivals, clocks


PORT_DELAY = re.compile(r"(set_(input|output)_delay) (-?[\d.]+) (.*?) -reference_pin \[get_pins \{([^}]*)\}\] (.*)")

# Exceptions that start or end at the top's own cells or pins
INNER_EXCEPTION = re.compile(r"set_(false_path|max_delay|min_delay|multicycle_path) .*\[get_(cells|pins) ")


def harness(arguments):
    arrivals, clocks = references(arguments.references)

    # Each budget counts from the flat run's clock arrival at its register, as a number. The view's
    # checks and arcs start at its clock pin, so that number is taken from the clock port's arrival
    # of the other sense (a late launch at the register against an early capture at the pin).
    lines = ["# Harness constraints for the top's timing view, from the functional constraints"]
    converted = 0
    for command in commands(arguments.sdc):
        if not command or command.startswith("#"):
            continue
        # The SRAMs' own derates are in the view's arcs already. The global ones stay, because the
        # writer divides them out of its clock to output arcs.
        if command.startswith("set_timing_derate") and "get_lib_cells" in command:
            continue
        # The only such exception, from the reset synchronizer's release to the handshake outputs, is
        # in the views already, since that register's arcs to its outputs were cut before writing.
        if INNER_EXCEPTION.match(command):
            continue
        match = PORT_DELAY.fullmatch(command)
        if match:
            name, direction, value, options, pin, ports = match[1], match[2], float(match[3]), match[4], \
                match[5], match[6]
            if pin not in arrivals:
                fail(f"no arrival for the reference {pin}")
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", options)
            if not clock or clock[1] not in clocks:
                fail(f"no clock arrival for the budget {command[:120]}")
            # A delay without -min or -max stands for both, which count from different arrivals.
            words = options.split()
            sides = [word for word in ("-max", "-min") if word in words] or ["-max", "-min"]
            port = clocks[clock[1]]
            for side in sides:
                late = side == "-max"
                if direction == "input":
                    delay = value + arrivals[pin]["late" if late else "early"] - port["early" if late else "late"]
                else:
                    delay = value - arrivals[pin]["early" if late else "late"] + port["late" if late else "early"]
                kept = " ".join(word for word in words if word not in ("-max", "-min"))
                lines.append(f"{name} {delay:.3f} {kept} {side} {ports}")
            converted += 1
            continue
        if "get_pins" in command or "get_cells" in command:
            fail(f"no rule for a command that names the top's own objects: {command[:120]}")
        lines.append(command)
    if converted == 0:
        fail(f"no port budget against a register in {arguments.sdc}")
    for name, port in clocks.items():
        lines.append(f"set_input_transition -rise -max {port['slew_late']:.3f} [get_ports {{{name}}}]")
        lines.append(f"set_input_transition -rise -min {port['slew_early']:.3f} [get_ports {{{name}}}]")
    with open(arguments.sdc_output, "w") as output:
        output.write("\n".join(lines) + "\n")

    # The netlist: the top's ports, each tied straight to the view's pin of the same name
    declarations = []
    names = []
    with open(arguments.netlist) as source:
        inside = False
        for line in source:
            if re.match(r"module louver_src\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.fullmatch(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);\s*", line)
            if match:
                declarations.append(line.strip())
                names.append(match[3])
            elif re.match(r"\s*(wire|\w+\s+\w+\s*\()", line):
                break
    if not names:
        fail(f"no ports of louver_src in {arguments.netlist}")
    with open(arguments.netlist_output, "w") as output:
        output.write(f"module louver_src_harness ({', '.join(names)});\n")
        output.write("".join(f"  {line}\n" for line in declarations))
        output.write("  louver_src u_block (\n")
        output.write(",\n".join(f"    .{name}({name})" for name in names))
        output.write("\n  );\nendmodule\n")
    print(f"model harness: {len(names)} ports, {converted} budgets against a register")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    view = steps.add_parser("view-sdc")
    view.add_argument("--sdc", required=True)
    view.add_argument("--output", required=True)
    view.add_argument("--without-reset-bounds", action="store_true")
    build = steps.add_parser("harness")
    build.add_argument("--sdc", required=True)
    build.add_argument("--references", required=True)
    build.add_argument("--netlist", required=True)
    build.add_argument("--sdc-output", required=True)
    build.add_argument("--netlist-output", required=True)
    arguments = parser.parse_args()
    if arguments.step == "view-sdc":
        view_sdc(arguments)
    else:
        harness(arguments)


if __name__ == "__main__":
    main()
