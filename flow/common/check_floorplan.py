#!/usr/bin/env python3
# Placed design and flow settings against the floorplan and scan targets (bad inputs: make check-floorplan-selftest)

import argparse
import os
import re
import subprocess
import sys
import tempfile


class CheckError(Exception):
    pass


# Floorplan and scan targets of each level
TARGETS = {
    "louver_bank": {
        "short": "bank",
        "utilization": (0.615, 0.625),
        "chains": 4,
        "signal_top": "M6",
        "supply_pin_layer": "M6",
        "grid_top": "M6",
    },
    "louver_src": {
        "short": "top",
        "utilization": None,
        "chains": 33,
        "signal_top": "M7",
        "supply_pin_layer": None,
        "grid_top": "M9",
    },
}

SETTINGS = ["DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "SCAN_CHAINS", "LOUVER_CORE_SPACE"]

SIDES = ("west", "east", "south", "north")


# Tokens of a LEF or DEF file, with line numbers
def tokens(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"missing file {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            for token in line.split():
                yield token, number


class Stream:
    def __init__(self, path):
        self.path = path
        self.source = tokens(path)
        self.ahead = []
        self.line = 0

    def peek(self):
        if not self.ahead:
            try:
                self.ahead.append(next(self.source))
            except StopIteration:
                return None
        return self.ahead[0][0]

    def take(self):
        if self.peek() is None:
            raise CheckError(f"{self.path} ends early after line {self.line}")
        token, self.line = self.ahead.pop(0)
        return token

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def fail(self, what):
        raise CheckError(f"unparsed line {self.line} of {os.path.basename(self.path)}: {what}")


# LEF: macros with their class, size and pin shapes; routing layers and via extents from the technology
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = self.height = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


MACRO_WORDS = {"FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
PIN_WORDS = {"SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
             "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
             "ANTENNAMAXCUTCAR", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY"}
HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}


def skip_block(stream, name):
    while True:
        word = stream.take()
        if word == "END" and stream.peek() == name:
            stream.take()
            return


def read_macro_lef(path, macros):
    stream = Stream(path)
    while stream.peek() is not None:
        word = stream.take()
        if word in HEADER_WORDS:
            stream.statement()
        elif word == "UNITS":
            skip_block(stream, "UNITS")
        elif word in ("SITE", "PROPERTYDEFINITIONS"):
            skip_block(stream, stream.take() if word == "SITE" else "PROPERTYDEFINITIONS")
        elif word == "MACRO":
            macro = read_macro(stream, stream.take())
            macros[macro.name] = macro
        elif word == "END" and stream.peek() == "LIBRARY":
            stream.take()
        else:
            stream.fail(word)


def read_macro(stream, name):
    macro = Macro(name)
    while True:
        word = stream.take()
        if word == "END":
            if stream.take() != name:
                stream.fail(f"END of macro {name}")
            break
        if word == "CLASS":
            macro.kind = " ".join(stream.statement())
        elif word == "SIZE":
            size = stream.statement()
            if len(size) != 3 or size[1] != "BY":
                stream.fail("SIZE")
            macro.width, macro.height = float(size[0]), float(size[2])
        elif word in MACRO_WORDS:
            stream.statement()
        elif word == "PIN":
            pin = read_pin(stream, stream.take())
            macro.pins[pin.name] = pin
        elif word == "OBS":
            skip_block_plain(stream)
        else:
            stream.fail(f"{word} in macro {name}")
    if macro.kind is None or macro.width is None:
        raise CheckError(f"macro {name} has no CLASS or SIZE in {stream.path}")
    return macro


def skip_block_plain(stream):
    while stream.take() != "END":
        pass


def read_pin(stream, name):
    pin = Pin(name)
    while True:
        word = stream.take()
        if word == "END":
            if stream.take() != name:
                stream.fail(f"END of pin {name}")
            return pin
        if word == "DIRECTION":
            pin.direction = stream.statement()[0]
        elif word == "USE":
            pin.use = stream.statement()[0]
        elif word in PIN_WORDS:
            stream.statement()
        elif word == "PORT":
            layer = None
            while True:
                word = stream.take()
                if word == "END":
                    break
                words = stream.statement()
                if word == "LAYER":
                    layer = words[0]
                elif word == "RECT":
                    numbers = [float(value) for value in (words[2:] if words[0] == "MASK" else words)]
                    if len(numbers) != 4 or layer is None:
                        stream.fail("RECT")
                    x1, y1, x2, y2 = numbers
                    pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif word in ("POLYGON", "PATH", "VIA", "WIDTH", "CLASS"):
                    pass
                else:
                    stream.fail(f"{word} in a port of pin {name}")
        else:
            stream.fail(f"{word} in pin {name}")


def read_tech_lef(path):
    """Routing layers in order and the extent of each via (only LAYER and VIA blocks are read)."""
    layers, vias = [], {}
    stream = Stream(path)
    while stream.peek() is not None:
        word = stream.take()
        if word == "PROPERTYDEFINITIONS":
            skip_block(stream, word)
        elif word == "VIARULE":
            skip_block(stream, stream.take())
        elif word == "LAYER":
            name = stream.take()
            kind = None
            while True:
                inner = stream.take()
                if inner == "END" and stream.peek() == name:
                    stream.take()
                    break
                if inner == "TYPE":
                    kind = stream.take()
            if kind == "ROUTING":
                layers.append(name)
        elif word == "VIA":
            name = stream.take()
            box = None
            while True:
                inner = stream.take()
                if inner == "END" and stream.peek() == name:
                    stream.take()
                    break
                if inner == "RECT":
                    values = stream.statement()
                    values = [float(value) for value in values if re.match(r"^-?[0-9.]+$", value)][-4:]
                    box = grow(box, (min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])))
            if box:
                vias[name] = tuple(round(value * 1000) for value in box)
    if not layers:
        raise CheckError(f"no routing layer in {path}")
    return layers, vias


# DEF
class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.special_shapes = []
        self.wires = []
        self.vias = {}
        self.via_boxes = {}
        self.blockages = []
        self.sections = set()


def point_list(words, start):
    """( x y ) pairs from words[start], with * repeating the previous coordinate."""
    points, index, last = [], start, (None, None)
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        last = (x, y)
        index = close + 1
    return points, index


def options(words, start):
    """Split '+ KEY ...' groups of a DEF item. In wiring, + SHAPE, + STYLE and + MASK stay in the group."""
    groups, current = [], None
    for index in range(start, len(words)):
        word = words[index]
        if word == "+":
            following = words[index + 1] if index + 1 < len(words) else None
            if current and current[0] in WIRING and following in ("SHAPE", "STYLE", "MASK"):
                continue
            current = []
            groups.append(current)
        elif current is None:
            raise CheckError(f"unexpected {word}")
        else:
            current.append(word)
    return groups


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "ROUTEHALO", "HALO", "PROPERTY"}


def read_def(path):
    design = Design()
    stream = Stream(path)
    while stream.peek() is not None:
        word = stream.take()
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY"):
            stream.statement()
        elif word == "DESIGN":
            design.name = stream.statement()[0]
        elif word == "UNITS":
            words = stream.statement()
            if words[:2] != ["DISTANCE", "MICRONS"]:
                stream.fail("UNITS")
            design.units = int(words[2])
        elif word == "DIEAREA":
            points, end = point_list(stream.statement(), 0)
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            design.die = points
            design.sections.add("DIEAREA")
        elif word == "END":
            if stream.take() != "DESIGN":
                stream.fail("END")
            design.sections.add("END DESIGN")
            if stream.peek() is not None:
                stream.fail("text after END DESIGN")
        elif word in SECTION_READERS:
            stream.statement()
            design.sections.add(word)
            while True:
                if stream.peek() == "END":
                    stream.take()
                    if stream.take() != word:
                        stream.fail(f"END of {word}")
                    break
                first = stream.line
                item = stream.statement()
                try:
                    SECTION_READERS[word](design, item)
                except (CheckError, ValueError, IndexError) as error:
                    raise CheckError(f"unparsed item at line {first} of {os.path.basename(path)} in {word}: "
                                     f"{' '.join(item)[:100]} ({error})")
        else:
            stream.fail(word)
    return design


def read_component(design, item):
    if item[0] != "-":
        raise CheckError("not an item")
    name, master = item[1], item[2]
    place = None
    for group in options(item, 3):
        key = group[0]
        if key in ("PLACED", "FIXED", "COVER"):
            points, end = point_list(group, 1)
            if group[end] not in ORIENTATIONS:
                raise CheckError("orientation")
            place = (points[0][0], points[0][1], group[end])
        elif key == "UNPLACED":
            place = None
        elif key not in COMPONENT_KEYS:
            raise CheckError(f"+ {key}")
    design.components[name] = (master, place)


def read_pin_item(design, item):
    if item[0] != "-":
        raise CheckError("not an item")
    pin = {"name": item[1], "net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    for group in options(item, 2):
        key = group[0]
        if key == "NET":
            pin["net"] = group[1]
        elif key == "DIRECTION":
            pin["direction"] = group[1]
        elif key == "USE":
            pin["use"] = group[1]
        elif key in ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                     "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINGATEAREA", "ANTENNAPINDIFFAREA",
                     "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINPARTIALCUTAREA",
                     "ANTENNAPINMAXCUTCAR", "ANTENNAMODEL"):
            pass
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            index = 2
            while group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, end = point_list(group, index)
            (x1, y1), (x2, y2) = points
            port["shapes"].append((group[1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise CheckError("placement before shapes")
            points, end = point_list(group, 1)
            if group[end] not in ORIENTATIONS:
                raise CheckError("orientation")
            port["place"] = (points[0][0], points[0][1], group[end])
        else:
            raise CheckError(f"+ {key}")
    design.pins[pin["name"]] = pin


def read_blockage(design, item):
    if item[0] != "-":
        raise CheckError("not an item")
    kind = item[1]
    if kind == "LAYER":
        layer, index = item[2], 3
    elif kind == "PLACEMENT":
        layer, index = "PLACEMENT", 2
    else:
        raise CheckError(kind)
    while index < len(item) and item[index] != "RECT":
        index += 1
    while index < len(item) and item[index] == "RECT":
        points, index = point_list(item, index + 1)
        (x1, y1), (x2, y2) = points
        design.blockages.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if index != len(item):
        raise CheckError(item[index])


def connections(design, name, item):
    """( inst pin ) pairs after the net's name; returns the index of the first option."""
    index = 2
    pins = []
    while index < len(item) and item[index] == "(":
        close = item.index(")", index)
        inst, pin = item[index + 1], item[index + 2]
        pins.append((inst, pin))
        if inst == "PIN":
            design.net_of[("PIN", pin)] = name
        elif inst != "*":
            design.net_of[(inst, pin)] = name
        index = close + 1
    design.nets[name] = pins
    return index


def read_wiring(design, group, special, net):
    """One ROUTED, FIXED, COVER or NOSHIELD group with its NEW segments."""
    index = 1
    while index < len(group):
        layer = group[index]
        index += 1
        width = 0
        if special:
            width = int(group[index])
            index += 1
        while index < len(group) and group[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 1 if group[index] == "TAPER" else 2
        last = None
        while index < len(group) and group[index] != "NEW":
            word = group[index]
            if word == "(":
                close = group.index(")", index)
                values = group[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if last is not None and (x, y) != last:
                    design.wires.append((layer, width, last, (x, y), special, net, extension))
                last = (x, y)
                index = close + 1
            elif word == "RECT":
                points, index = point_list(group, index + 1)
                (x1, y1), (x2, y2) = points
                base = last or (0, 0)
                design.special_shapes.append((layer, base[0] + x1, base[1] + y1, base[0] + x2, base[1] + y2, net))
            elif word == "VIRTUAL":
                points, index = point_list(group, index + 1)
                last = points[0]
            elif word in ("MASK",):
                index += 2
            elif word in ORIENTATIONS:
                index += 1
            elif word == "DO":
                index += 6
            elif re.match(r"^[A-Za-z_][\w.\[\]$]*$", word):
                if last is None:
                    raise CheckError(f"via {word} before a point")
                design.vias.setdefault(word, []).append((last, net))
                index += 1
            else:
                raise CheckError(f"wiring word {word}")
        if index < len(group) and group[index] == "NEW":
            index += 1


NET_KEYS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE", "PROPERTY",
            "NONDEFAULTRULE", "SHIELDNET", "XTALK", "FREQUENCY", "SUBNET", "VPIN"}


def read_net(design, item, special=False):
    if item[0] != "-":
        raise CheckError("not an item")
    name = item[1]
    index = connections(design, name, item)
    for group in options(item, index):
        key = group[0]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            read_wiring(design, group, special, name)
        elif key == "SHIELD":
            read_wiring(design, group[1:], special, name)
        elif key in ("RECT", "POLYGON") and special:
            if key == "RECT":
                points, end = point_list(group, 2)
                (x1, y1), (x2, y2) = points
                design.special_shapes.append((group[1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), name))
        elif key == "SHAPE" or key == "MASK" or key == "STYLE":
            pass
        elif key not in NET_KEYS:
            raise CheckError(f"+ {key}")


def read_via(design, item):
    if item[0] != "-":
        raise CheckError("not an item")
    name = item[1]
    box = None
    groups = options(item, 2)
    settings = {group[0]: group[1:] for group in groups}
    for group in groups:
        if group[0] == "RECT":
            points, end = point_list(group, 2)
            (x1, y1), (x2, y2) = points
            box = grow(box, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if "CUTSIZE" in settings:
        cut_x, cut_y = map(int, settings["CUTSIZE"][:2])
        space_x, space_y = map(int, settings["CUTSPACING"][:2])
        rows, columns = map(int, settings.get("ROWCOL", ["1", "1"])[:2])
        enclosure = list(map(int, settings["ENCLOSURE"][:4]))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        box = (-half_x, -half_y, half_x, half_y)
    design.via_boxes[name] = box or (0, 0, 0, 0)


def read_ignored(design, item):
    pass


SECTION_READERS = {
    "COMPONENTS": read_component,
    "PINS": read_pin_item,
    "BLOCKAGES": read_blockage,
    "NETS": read_net,
    "SPECIALNETS": lambda design, item: read_net(design, item, special=True),
    "VIAS": read_via,
    "PROPERTYDEFINITIONS": read_ignored,
    "NONDEFAULTRULES": read_ignored,
    "REGIONS": read_ignored,
    "GROUPS": read_ignored,
    "SCANCHAINS": read_ignored,
}


# Geometry
def grow(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def placed_box(macro, place, units):
    x, y, orientation = place
    width, height = round(macro.width * units), round(macro.height * units)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def macro_point(macro, place, units, px, py):
    """A point of the macro's own frame in the design, in database units."""
    width, height = macro.width, macro.height
    orientation = place[2]
    mapped = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orientation]
    return (place[0] + round(mapped[0] * units), place[1] + round(mapped[1] * units))


def macro_pin_side(macro, place, units):
    """Sides of the placed macro that its signal pins touch."""
    box = placed_box(macro, place, units)
    sides = {}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin.shapes:
            ax, ay = macro_point(macro, place, units, x1, y1)
            bx, by = macro_point(macro, place, units, x2, y2)
            side = edge_side((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)), box)
            sides[side] = sides.get(side, 0) + 1
    return sides


def edge_side(rect, box):
    if rect[0] <= box[0]:
        return "west"
    if rect[2] >= box[2]:
        return "east"
    if rect[1] <= box[1]:
        return "south"
    if rect[3] >= box[3]:
        return "north"
    return "inside"


def pin_rects(pin):
    rects = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise CheckError(f"pin {pin['name']} is not placed")
        x, y, orientation = port["place"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corners = [rotate(orientation, x1, y1), rotate(orientation, x2, y2)]
            rects.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    return rects


def rotate(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
            "FW": (-y, -x), "FE": (y, x)}[orientation]


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def polygon_perimeter(points):
    return sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))


def wire_box(wire):
    layer, width, (x1, y1), (x2, y2), special, net, extension = wire
    half = width // 2
    if extension is None:
        extension = 0 if special else half
    if x1 == x2:
        return (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
    return (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)


# Flow settings, as make reads config.mk
def read_settings(config, extra):
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if not os.path.isfile(config):
        raise CheckError(f"missing file {config}")
    lines = ["print-settings:"] + [f"\t@echo '{name}=$({name})'" for name in SETTINGS]
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "-f", printer.name,
                                 "print-settings", f"LOUVER_ROOT={root}"] + extra,
                                capture_output=True, text=True)
    finally:
        os.unlink(printer.name)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()[:200]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name not in SETTINGS:
            raise CheckError(f"unparsed line of the settings: {line}")
        settings[name] = value.strip()
    return settings


# Checks
class Report:
    def __init__(self, level):
        self.level = level
        self.failed = False

    def item(self, name, passed, figure):
        self.failed |= not passed
        print(f"{'pass' if passed else 'FAIL'}  floorplan-{self.level}-{name}  {figure}")


def um(value, units):
    return value / units


def check_utilization(report, design, macros, settings, target, units, synth_report):
    area = 0
    for master, place in design.components.values():
        if master not in macros:
            raise CheckError(f"no LEF for master {master}")
        if "SPACER" in macros[master].kind:
            continue
        area += macros[master].width * macros[master].height
    if target["utilization"]:
        core = [float(value) for value in settings["CORE_AREA"].split()]
        die = [float(value) for value in settings["DIE_AREA"].split()]
        if len(core) != 4 or len(die) != 4:
            raise CheckError("CORE_AREA or DIE_AREA of config.mk is not a rectangle")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        die_points = [(round(x * units), round(y * units)) for x, y in
                      [(die[0], die[1]), (die[0], die[3]), (die[2], die[3]), (die[2], die[1])]]
        same_die = sorted(die_points) == sorted(design.die)
        if not synth_report:
            raise CheckError("no synthesis cell report for the start utilization")
        try:
            text = open(synth_report).read()
        except OSError as error:
            raise CheckError(f"missing file {synth_report}: {error.strerror}")
        match = re.search(r"^area +([\d.]+) um2 of cells and macros$", text, re.M)
        if not match:
            raise CheckError(f"{synth_report} has no area line")
        synthesized = float(match.group(1))
        low, high = target["utilization"]
        share = synthesized / core_area
        report.item("utilization", low <= share <= high and same_die,
                    f"{100 * share:.1f}% at start ({synthesized:,.0f} um2 synthesized over {core_area:,.0f} um2 "
                    f"core; band {100 * low:.1f} to {100 * high:.1f}%), {100 * area / core_area:.1f}% placed; "
                    f"DIEAREA {'equals' if same_die else 'differs from'} DIE_AREA")
    else:
        space = float(settings["LOUVER_CORE_SPACE"])
        die_area = polygon_area(design.die) / units ** 2
        perimeter = polygon_perimeter(design.die) / units
        core_area = die_area - perimeter * space + 4 * space ** 2
        report.item("utilization", True,
                    f"{100 * area / core_area:.1f}% ({area:,.0f} of {core_area:,.0f} um2 core, which is the die "
                    f"less {space} um at its edges; the partitions carry the specified band)")


def notch_of(design):
    xs = sorted({x for x, y in design.die})
    ys = sorted({y for x, y in design.die})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    if len(design.die) != 6:
        return box, None
    # The notch is the corner of the bounding box that the outline leaves out
    inner_x, inner_y = xs[1], ys[1]
    corners = {(box[2], box[3]), (box[0], box[3]), (box[2], box[1]), (box[0], box[1])}
    missing = corners - set(design.die)
    if len(missing) != 1 or len(xs) != 3 or len(ys) != 3:
        return box, None
    corner = missing.pop()
    x1, x2 = sorted((corner[0], inner_x))
    y1, y2 = sorted((corner[1], inner_y))
    return box, (x1, y1, x2, y2)


def check_keepouts(report, design, macros, settings, target, units):
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * units)
    blocks, cells = [], []
    for name, (master, place) in design.components.items():
        if place is None:
            raise CheckError(f"component {name} is not placed")
        box = placed_box(macros[master], place, units)
        (blocks if macros[master].kind.startswith("BLOCK") else cells).append((name, box))
    intruders = []
    for name, box in blocks:
        halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders += [(cell, name) for cell, cell_box in cells if overlaps(cell_box, halo)]
    crossed = [(a, b) for i, (a, box_a) in enumerate(blocks) for b, box_b in blocks[i + 1:] if overlaps(box_a, box_b)]
    figure = (f"{len(blocks)} macros with a {um(halo_x, units)} x {um(halo_y, units)} um halo, "
              f"{len(intruders)} cells inside, {len(crossed)} macro overlaps")
    if intruders:
        figure += f" (first: {intruders[0][0]} at {intruders[0][1]})"
    passed = not intruders and not crossed
    if target["short"] == "top":
        box, notch = notch_of(design)
        if notch is None:
            report.item("keepouts", False, figure + "; the outline has no single corner notch")
            return
        width, height = box[2] - box[0], box[3] - box[1]
        notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
        northeast = notch[2] == box[2] and notch[3] == box[3]
        # A site (0.054 um) and a row (0.27 um) of rounding are allowed against the fifth and the quarter
        sized = abs(notch_width - width / 5) <= 0.054 * units and abs(notch_height - height / 4) <= 0.27 * units
        inside = [name for name, cell_box in cells + blocks if overlaps(cell_box, notch)]
        pins = [name for name, pin in design.pins.items() if any(overlaps(rect[1:], notch) for rect in pin_rects(pin))]
        wires = [wire for wire in design.wires if overlaps(wire_box(wire), notch)]
        shapes = [shape for shape in design.special_shapes if overlaps(shape[1:5], notch)]
        vias = []
        for via, places in design.vias.items():
            extent = design.via_boxes.get(via) or TECH_VIAS.get(via)
            if extent is None:
                raise CheckError(f"via {via} is defined neither in the DEF nor in the technology LEF")
            vias += [via for (x, y), net in places
                     if overlaps((x + extent[0], y + extent[1], x + extent[2], y + extent[3]), notch)]
        passed = passed and northeast and sized and not (inside or pins or wires or shapes or vias)
        figure += (f"; notch {um(notch_width, units):.3f} x {um(notch_height, units):.3f} um "
                   f"({'northeast' if northeast else 'not northeast'}, W/5 x H/4 = {um(width, units) / 5:.3f} x "
                   f"{um(height, units) / 4:.3f}) holds {len(inside)} cells, {len(pins)} pins, "
                   f"{len(wires) + len(shapes) + len(vias)} wires and vias")
        if inside or pins:
            figure += f" (first: {(inside + pins)[0]})"
    report.item("keepouts", passed, figure)


def pin_group_top(name):
    if name.startswith("ig_"):
        return "ingress"
    if name.startswith("ld_"):
        return "load and drain"
    if re.match(r"^(ahb_|scan_)", name) or name in ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n"):
        return "north"
    return None


def check_pins(report, design, target, units):
    box, notch = notch_of(design)
    misplaced, counts = [], {}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rects = pin_rects(pin)
        if not rects:
            raise CheckError(f"pin {name} has no shape")
        sides = {edge_side(rect[1:], box) for rect in rects}
        if target["short"] == "bank":
            group, good = "south", sides == {"south"}
        else:
            group = pin_group_top(name)
            top_y = max(rect[4] for rect in rects)
            east_x = max(rect[3] for rect in rects)
            if group == "ingress":
                good = sides == {"west"}
            elif group == "load and drain":
                good = sides == {"east"} and notch is not None and top_y <= notch[1]
            elif group == "north":
                good = sides == {"north"} and notch is not None and east_x <= notch[0]
            else:
                good = False
        counts[group] = counts.get(group, 0) + 1
        if not good:
            misplaced.append(f"{name} ({'/'.join(sorted(sides))})")
    groups = ", ".join(f"{count} {group}" for group, count in counts.items())
    figure = f"{sum(counts.values())} signal pins ({groups}), {len(misplaced)} off their edge"
    if misplaced:
        figure += f" (first: {misplaced[0]})"
    if target["short"] == "bank":
        figure = figure.replace(" south)", " on the south edge)")
    else:
        figure += "; ig_* west, ld_* east below the notch, AHB, clocks, resets and scan north west of it"
    report.item("pins", not misplaced and bool(counts), figure)


def check_macros_bank(report, design, macros, settings, units):
    core = [round(float(value) * units) for value in settings["CORE_AREA"].split()]
    found = {"fakeram_256x64": [], "fakeregfile_128x64": []}
    faults = []
    for name, (master, place) in design.components.items():
        if not macros[master].kind.startswith("BLOCK"):
            continue
        if master not in found:
            faults.append(f"unexpected macro {name} ({master})")
            continue
        box = placed_box(macros[master], place, units)
        found[master].append((box, place[2], name, macro_pin_side(macros[master], place, units)))
    bins = sorted(found["fakeram_256x64"])
    dest = sorted(found["fakeregfile_128x64"])
    if len(bins) != 4 or len(dest) != 8:
        faults.append(f"{len(bins)} bin and {len(dest)} destination SRAMs, not 4 and 8")

    # Each row: one height, MY/R0 pairs west to east whose pins face the channel between them
    def row(entries, label):
        if not entries:
            return None
        if len({entry[0][1] for entry in entries}) > 1:
            faults.append(f"{label} SRAMs not in one row")
        orientations = [entry[1] for entry in entries]
        if orientations != ["FN", "N"] * (len(entries) // 2):
            faults.append(f"{label} SRAMs west to east are {' '.join(orientations)}, not MY/R0 pairs")
        for index in range(0, len(entries) - 1, 2):
            (west, _, west_name, west_sides), (east, _, east_name, east_sides) = entries[index:index + 2]
            if set(west_sides) != {"east"} or set(east_sides) != {"west"}:
                faults.append(f"{west_name} and {east_name} don't face their channel")
            if east[0] - west[2] < 3 * units:
                faults.append(f"channel of {(east[0] - west[2]) / units:.2f} um between {west_name} and {east_name}")
        return min(entry[0][1] for entry in entries), max(entry[0][3] for entry in entries)

    bin_rows = row(bins, "bin")
    dest_rows = row(dest, "destination")
    if bin_rows and dest_rows:
        if bin_rows[1] != core[3]:
            faults.append("bin SRAMs not flush with the north edge")
        if dest_rows[1] > bin_rows[0]:
            faults.append("destination row not below the bin row")
        if dest_rows[0] - core[1] < 20 * units:
            faults.append(f"logic strip of {(dest_rows[0] - core[1]) / units:.2f} um below the destination row")
    names = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
    figure = (f"{len(bins)} bin SRAMs along the north edge "
              f"({' '.join(names.get(entry[1], entry[1]) for entry in bins)}), {len(dest)} destination SRAMs "
              f"in a row below them ({' '.join(names.get(entry[1], entry[1]) for entry in dest)}), pairs facing "
              f"their channels")
    if dest_rows:
        figure += f", logic strip {(dest_rows[0] - core[1]) / units:.2f} um"
    if faults:
        figure += "; " + "; ".join(faults[:3])
    report.item("macros", not faults, figure)


def check_macros_top(report, design, macros, units):
    box, notch = notch_of(design)
    middle = (box[1] + box[3]) / 2
    north, south, faults = [], [], []
    for name, (master, place) in sorted(design.components.items()):
        if not macros[master].kind.startswith("BLOCK"):
            continue
        if master != "louver_bank":
            faults.append(f"unexpected macro {name} ({master})")
            continue
        placed = placed_box(macros[master], place, units)
        sides = macro_pin_side(macros[master], place, units)
        if (placed[1] + placed[3]) / 2 > middle:
            north.append(name)
            wanted, facing = "N", "south"
        else:
            south.append(name)
            wanted, facing = "FS", "north"
        if place[2] != wanted:
            faults.append(f"{name} is {place[2]}, not {'R0' if wanted == 'N' else 'MX'}")
        if set(sides) != {facing}:
            faults.append(f"{name} has its port edge {'/'.join(sorted(sides))}, not {facing} to the spine")
    if len(north) != 4 or len(south) != 4:
        faults.append(f"{len(north)} partitions north and {len(south)} south of the spine, not 4 and 4")
    figure = f"{len(north)} partitions north (R0) and {len(south)} south (MX), port edges facing the spine"
    if faults:
        figure += "; " + "; ".join(faults[:3])
    report.item("macros", not faults, figure)


def is_flop(master):
    return re.match(r"^(DFF|SDF|ASYNC_DFF)", master) is not None


def is_async(master):
    return re.match(r"^(DFFASR|ASYNC_DFF)", master) is not None


def is_scan(master):
    return re.match(r"^SDF[HL]x", master) is not None


def is_repeater(master):
    return re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master) is not None


def check_chains(report, design, macros, settings, target):
    masters = {name: master for name, (master, place) in design.components.items()}
    flops = [name for name, master in masters.items() if is_flop(master)]
    asynchronous = [name for name in flops if is_async(masters[name])]
    scan = [name for name in flops if is_scan(masters[name])]
    expected = len(flops) - len(asynchronous)
    chain_count = target["chains"]
    setting = settings.get("SCAN_CHAINS", "")
    counts = f"{len(scan)} scan flops of {len(flops)} flops less {len(asynchronous)} with asynchronous reset"
    stitched = [name for name in scan if (name, "SI") in design.net_of]
    if not stitched:
        report.item("chains", False, f"not yet stitched: {counts}, 0 of {chain_count} chains")
        return
    outputs = {}
    for name, master in masters.items():
        macro = macros[master]
        outputs[name] = [pin for pin, info in macro.pins.items() if info.direction == "OUTPUT"]

    def next_steps(net):
        """SI pins, partition chain inputs and scan_out ports behind net, through repeaters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("out", pin))
                elif inst in masters:
                    master = masters[inst]
                    if is_scan(master) and pin == "SI":
                        found.append(("flop", inst))
                    elif master == "louver_bank" and pin.startswith("scan_in"):
                        found.append(("partition", (inst, pin)))
                    elif is_repeater(master) and macros[master].pins.get(pin, Pin(pin)).direction == "INPUT":
                        for output in outputs[inst]:
                            if (inst, output) in design.net_of:
                                queue.append(design.net_of[(inst, output)])
        return found

    def clock_root(flop):
        """The port that clocks a flop, through buffers, inverters and clock gates."""
        net = design.net_of.get((flop, "CLK"))
        for depth in range(64):
            if net is None:
                return "no clock"
            driver = None
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        return pin
                elif inst in masters and macros[masters[inst]].pins.get(pin, Pin(pin)).direction == "OUTPUT":
                    driver = inst
            if driver is None:
                return "no driver"
            pins = macros[masters[driver]].pins
            clock_inputs = [name for name, info in pins.items() if info.use == "CLOCK" and info.direction == "INPUT"]
            if not clock_inputs and not is_repeater(masters[driver]):
                return driver
            net = design.net_of.get((driver, (clock_inputs or ["A"])[0]))
        return "a deep tree"

    faults, on_chain, lengths = [], set(), []
    domains = {}
    partitions = {}
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = design.net_of.get(("PIN", port))
        if net is None:
            faults.append(f"{port} is not connected")
            lengths.append(0)
            continue
        length, passed_partitions = 0, []
        while True:
            steps = next_steps(net)
            if len(steps) != 1:
                faults.append(f"chain {chain} {'ends' if not steps else 'forks'} after {length} flops")
                break
            kind, what = steps[0]
            if kind == "out":
                if what != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} reaches {what}")
                break
            if kind == "partition":
                inst, pin = what
                passed_partitions.append((inst, pin))
                net = design.net_of.get((inst, pin.replace("scan_in", "scan_out")))
                if net is None:
                    faults.append(f"chain {chain}: {inst} {pin} has no matching scan_out")
                    break
                continue
            if what in on_chain:
                faults.append(f"chain {chain} meets {what} twice")
                break
            on_chain.add(what)
            domains.setdefault(chain, set()).add(clock_root(what))
            length += 1
            output = "QN" if (what, "QN") in design.net_of else "Q"
            net = design.net_of.get((what, output))
            if net is None:
                faults.append(f"chain {chain} stops at {what}, whose output is open")
                break
        lengths.append(length)
        partitions[chain] = passed_partitions
    if target["short"] == "top":
        for chain in range(min(chain_count, 32)):
            bank = chain // 4
            wanted = f"scan_in[{chain % 4}]"
            passed = partitions.get(chain, [])
            if len(passed) != 1 or passed[0][1] != wanted or not re.search(rf"u_bank{bank}$", passed[0][0]):
                faults.append(f"chain {chain} passes {passed or 'no partition'}, not u_bank{bank} {wanted}")
        if partitions.get(32):
            faults.append("chain 32 passes a partition")
    for chain, roots in sorted(domains.items()):
        wanted = "fabric_clk" if chain == 32 else "core_clk"
        if roots != {wanted}:
            faults.append(f"chain {chain} holds flops of {', '.join(sorted(roots))}, not {wanted} alone")
    off_chain = len(scan) - len(on_chain)
    if len(scan) != expected:
        faults.append(f"{expected - len(scan)} flops without a scan twin")
    if off_chain:
        faults.append(f"{off_chain} scan flops on no chain")
    if setting and setting != str(chain_count):
        faults.append(f"SCAN_CHAINS is {setting}")
    figure = (f"{chain_count} chains of {min(lengths)} to {max(lengths)} flops, {len(on_chain)} flops on them; "
              f"{counts}")
    if faults:
        figure += "; " + "; ".join(faults[:3])
    report.item("chains", not faults, figure)


def check_layers(report, design, macros, settings, target, layers):
    def index(layer):
        if layer not in layers:
            raise CheckError(f"{layer} is no routing layer")
        return layers.index(layer)

    faults = []
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    signal_top = index(target["signal_top"])
    if index(high) != signal_top:
        faults.append(f"MAX_ROUTING_LAYER is {high}, not {target['signal_top']}")
    if index(low) > index(high):
        faults.append(f"MIN_ROUTING_LAYER {low} is above MAX_ROUTING_LAYER")
    signal_pins, supply_pins = set(), set()
    for pin in design.pins.values():
        for rect in pin_rects(pin):
            (supply_pins if pin["use"] in ("POWER", "GROUND") else signal_pins).add(rect[0])
    high_pins = sorted(layer for layer in signal_pins if index(layer) > signal_top)
    if high_pins:
        faults.append(f"signal pins on {', '.join(high_pins)}")
    wire_layers = {wire[0] for wire in design.wires if not wire[4]}
    high_wires = sorted(layer for layer in wire_layers if index(layer) > signal_top)
    if high_wires:
        faults.append(f"signal wires on {', '.join(high_wires)}")
    grid_layers = {wire[0] for wire in design.wires if wire[4]} | {shape[0] for shape in design.special_shapes}
    grid_layers = {layer for layer in grid_layers if layer in layers}
    grid_top = max((index(layer) for layer in grid_layers), default=-1)
    grid_nets = {wire[5] for wire in design.wires if wire[4] and wire[0] == target["grid_top"]}
    if grid_top != index(target["grid_top"]):
        faults.append(f"the power grid reaches {layers[grid_top] if grid_top >= 0 else 'no layer'}, "
                      f"not {target['grid_top']}")
    elif len(grid_nets) < 2:
        faults.append(f"only {', '.join(sorted(grid_nets))} on {target['grid_top']}")
    if target["supply_pin_layer"] and supply_pins != {target["supply_pin_layer"]}:
        faults.append(f"supply pins on {', '.join(sorted(supply_pins)) or 'no layer'}, "
                      f"not {target['supply_pin_layer']}")
    figure = (f"signal {low} to {high} (pins up to {max(signal_pins, key=index, default='none')}, "
              f"{len(wire_layers)} layers of routed wire), grid up to "
              f"{layers[grid_top] if grid_top >= 0 else 'none'}")
    if target["supply_pin_layer"]:
        figure += f", supply pins on {', '.join(sorted(supply_pins)) or 'none'}"
    if faults:
        figure += "; " + "; ".join(faults)
    report.item("layers", not faults, figure)


TECH_VIAS = {}


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--config-vars", nargs="*", default=[])
    parser.add_argument("--synth-report", help="synthesis cell report with the area line")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]
    report = Report(target["short"])
    try:
        layers, vias = read_tech_lef(arguments.tech_lef)
        TECH_VIAS.update(vias)
        macros = {}
        for lef in arguments.lef:
            read_macro_lef(lef, macros)
        settings = read_settings(arguments.config, arguments.config_vars)
        wanted = ["MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
        wanted += ["DIE_AREA", "CORE_AREA", "SCAN_CHAINS"] if target["short"] == "bank" else ["LOUVER_CORE_SPACE"]
        missing = [name for name in wanted if not settings.get(name)]
        if missing:
            raise CheckError(f"config.mk sets no {', '.join(missing)}")
        design = read_def(arguments.def_file)
        for section in ("DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END DESIGN"):
            if section not in design.sections:
                raise CheckError(f"{arguments.def_file} has no {section} section")
        if design.name != arguments.level:
            raise CheckError(f"{arguments.def_file} holds {design.name}, not {arguments.level}")
        units = design.units
        for master, place in design.components.values():
            if master not in macros:
                raise CheckError(f"no LEF for master {master}")
        check_utilization(report, design, macros, settings, target, units, arguments.synth_report)
        check_keepouts(report, design, macros, settings, target, units)
        check_pins(report, design, target, units)
        if target["short"] == "bank":
            check_macros_bank(report, design, macros, settings, units)
        else:
            check_macros_top(report, design, macros, units)
        check_chains(report, design, macros, settings, target)
        check_layers(report, design, macros, settings, target, layers)
    except CheckError as error:
        print(f"FAIL  floorplan-{target['short']}  {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
