import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

import klayout.db as kdb

from check_support import CheckError, main, need

DESIGN = "horcajo_em"
CORNERS = ("slow", "typical", "fast")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_VALUES = {"capacitance": "pin capacitance", "max_capacitance": "max capacitance",
              "max_transition": "max transition"}
SHOWN = 12


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


# abstract

def microns(word, units, where):
    try:
        value = Decimal(word) * units
    except InvalidOperation:
        raise CheckError(f"unparsed number {word!r} at {where}")
    if value != value.to_integral_value():
        raise CheckError(f"{word} is off the {units} per micron grid at {where}")
    return int(value)


class LefReader:
    def __init__(self, path):
        self.path = path
        self.lines = need(path).read_text().splitlines()
        self.units = None

    def statement(self, number):
        if number >= len(self.lines):
            raise CheckError(f"{self.path} ends inside a MACRO")
        return " ".join(self.lines[number].split("#")[0].split())

    def fail(self, number, text="unparsed line"):
        raise CheckError(f"{text} {self.path}:{number + 1}: {self.lines[number].strip()[:80]}")

    def read(self):
        macro = None
        index = 0
        while index < len(self.lines):
            text = self.statement(index)
            words = text.split()
            if not words or words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            elif text == "UNITS":
                index += 1
                while self.statement(index) != "END UNITS":
                    found = re.fullmatch(r"DATABASE MICRONS (\d+) ;", self.statement(index))
                    if not found:
                        self.fail(index)
                    self.units = int(found.group(1))
                    index += 1
            elif words[0] == "MACRO" and len(words) == 2:
                if macro or self.units is None:
                    self.fail(index, "second MACRO, or MACRO before UNITS, at")
                macro, index = self.macro(index)
            elif text == "END LIBRARY":
                rest = [number for number in range(index + 1, len(self.lines)) if self.statement(number)]
                if rest:
                    self.fail(rest[0], "text after END LIBRARY at")
            else:
                self.fail(index)
            index += 1
        if not macro:
            raise CheckError(f"no MACRO in {self.path}")
        macro["units"] = self.units
        return macro

    def macro(self, index):
        name = self.statement(index).split()[1]
        macro = {"name": name, "origin": (0, 0), "pins": {}, "obs": None}
        index += 1
        while (text := self.statement(index)) != f"END {name}":
            words = text.split()
            where = f"{self.path}:{index + 1}"
            if not words:
                pass
            elif words[0] == "CLASS" and words[-1] == ";":
                macro["class"] = " ".join(words[1:-1])
            elif words[0] == "FOREIGN" and words[-1] == ";":
                macro["foreign"] = " ".join(words[1:-1])
            elif re.fullmatch(r"SIZE \S+ BY \S+ ;", text):
                macro["size"] = (microns(words[1], self.units, where), microns(words[3], self.units, where))
            elif re.fullmatch(r"ORIGIN \S+ \S+ ;", text):
                macro["origin"] = (microns(words[1], self.units, where), microns(words[2], self.units, where))
            elif words[0] in ("SYMMETRY", "SITE") and words[-1] == ";":
                macro[words[0].lower()] = " ".join(words[1:-1])
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    self.fail(index, "second PIN of one name at")
                macro["pins"][words[1]], index = self.pin(index)
            elif text == "OBS":
                if macro["obs"] is not None:
                    self.fail(index, "second OBS at")
                macro["obs"], index = self.shapes(index + 1)
                if not macro["obs"]:
                    self.fail(index, "empty OBS ending at")
            else:
                self.fail(index)
            index += 1

        for key in ("class", "size"):
            if key not in macro:
                raise CheckError(f"no {key.upper()} in MACRO {name} of {self.path}")
        if not macro["pins"]:
            raise CheckError(f"no PIN in MACRO {name} of {self.path}")
        if macro["obs"] is None:
            raise CheckError(f"no OBS in MACRO {name} of {self.path}")
        return macro, index

    def pin(self, index):
        name = self.statement(index).split()[1]
        pin = {"ports": []}
        index += 1
        while (text := self.statement(index)) != f"END {name}":
            if re.fullmatch(r"(DIRECTION|USE|SHAPE) [\w ]+ ;", text):
                pin[text.split()[0].lower()] = " ".join(text.split()[1:-1])
            elif text == "PORT":
                shapes, index = self.shapes(index + 1)
                if not shapes:
                    self.fail(index, f"empty PORT of pin {name} ending at")
                pin["ports"].append(tuple(sorted((layer, rect) for layer, rects in shapes.items() for rect in rects)))
            elif text:
                self.fail(index)
            index += 1
        if "direction" not in pin or not pin["ports"]:
            self.fail(index, f"pin {name} without DIRECTION or PORT, ending at")
        pin["ports"].sort()
        return pin, index

    def shapes(self, index):
        """LAYER and RECT lines up to END; returns {layer: [rect]} and the index of the END line."""
        shapes = {}
        layer = None
        while (text := self.statement(index)) != "END":
            found = re.fullmatch(r"LAYER (\S+) ;", text)
            if found:
                if layer is not None and not shapes[layer]:
                    self.fail(index, f"no RECT on {layer} before")
                layer = found.group(1)
                shapes.setdefault(layer, [])
            elif re.fullmatch(r"RECT \S+ \S+ \S+ \S+ ;", text) and layer:
                where = f"{self.path}:{index + 1}"
                x0, y0, x1, y1 = (microns(word, self.units, where) for word in text.split()[1:5])
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif text:
                self.fail(index)
            index += 1
        if layer is not None and not shapes[layer]:
            self.fail(index, f"no RECT on {layer} before")
        return shapes, index


def compare_lef(base, other, label):
    findings = []
    units = base["units"]

    def um(value):
        return f"{Decimal(value) / units:f}"

    def rect_text(layer, rect):
        return f"{layer} {' '.join(um(value) for value in rect)}"

    if base["units"] != other["units"]:
        return [f"lef: DATABASE MICRONS {base['units']} against {other['units']}"]
    for key in ("name", "class", "foreign", "symmetry", "site", "size", "origin"):
        if base.get(key) != other.get(key):
            findings.append(f"lef: {key.upper()} {base.get(key)} against {other.get(key)}")

    for name in sorted(set(base["pins"]) - set(other["pins"])):
        findings.append(f"lef: pin {name} missing in {label}")
    for name in sorted(set(other["pins"]) - set(base["pins"])):
        findings.append(f"lef: pin {name} not in the base")
    for name in sorted(set(base["pins"]) & set(other["pins"])):
        ours, theirs = base["pins"][name], other["pins"][name]
        for key in ("direction", "use", "shape"):
            if ours.get(key) != theirs.get(key):
                findings.append(f"lef: pin {name} {key.upper()} {ours.get(key)} against {theirs.get(key)}")
        if ours["ports"] != theirs["ports"]:
            lost = sorted({shape for port in ours["ports"] for shape in port} -
                          {shape for port in theirs["ports"] for shape in port})
            gained = sorted({shape for port in theirs["ports"] for shape in port} -
                            {shape for port in ours["ports"] for shape in port})
            detail = "; ".join([f"base {rect_text(*shape)}" for shape in lost[:2]] +
                               [f"{label} {rect_text(*shape)}" for shape in gained[:2]])
            findings.append(f"lef: pin {name} shapes differ ({detail or 'grouping into PORTs'})")

    # Obstructions are compared as areas per layer, so a different split of the same area into rectangles passes.
    for layer in sorted(set(base["obs"]) | set(other["obs"])):
        ours = kdb.Region([kdb.Box(*rect) for rect in base["obs"].get(layer, [])])
        theirs = kdb.Region([kdb.Box(*rect) for rect in other["obs"].get(layer, [])])
        difference = (ours ^ theirs).merged()
        if not difference.is_empty():
            box = difference.bbox()
            findings.append(f"lef: obstruction on {layer} differs by {difference.area() / units ** 2:.4f} um2 in "
                            f"{plural(difference.count(), 'place')} within {um(box.left)} {um(box.bottom)} "
                            f"{um(box.right)} {um(box.top)} ({len(base['obs'].get(layer, []))} rectangles in the "
                            f"base, {len(other['obs'].get(layer, []))} in {label})")
    return findings


def lef_summary(macro):
    units = macro["units"]
    width, height = (f"{Decimal(value) / units:f}" for value in macro["size"])
    pin_layers = sorted({layer for pin in macro["pins"].values() for port in pin["ports"] for layer, _ in port})
    shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
    rectangles = sum(len(rects) for rects in macro["obs"].values())
    return (f"lef: {macro['name']} CLASS {macro['class']}, SIZE {width} BY {height}, ORIGIN "
            f"{' '.join(str(Decimal(value) / units) for value in macro['origin'])}, {len(macro['pins'])} pins with "
            f"{shapes} shapes on {', '.join(pin_layers)}, obstructions on {len(macro['obs'])} layers in "
            f"{rectangles} rectangles")


# timing views

class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes = {}
        self.complex = []
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def complex_values(self, name):
        return [arguments for key, arguments in self.complex if key == name]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text, path):
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.group().startswith("/*") and not match.group().endswith("*/"):
            raise CheckError(f"unparsed text at {path}:{line}: {text[position:position + 40]!r}")
        word = match.group()
        if not (word.isspace() or word == "\\\n" or word.startswith("/*")):
            found.append((word[1:-1] if word.startswith('"') else word, word.startswith('"'), line))
        line += word.count("\n")
        position = match.end()
    return found


def read_liberty(path):
    stream = tokens(need(path).read_text(), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path} ends inside a group")
        word, quoted, line = stream[position]
        if expected and (word != expected or quoted):
            raise CheckError(f"unparsed Liberty at {path}:{line}: {expected!r} expected, {word!r} found")
        if not expected and not quoted and word in "(){}:;,":
            raise CheckError(f"unparsed Liberty at {path}:{line}: {word!r}")
        position += 1
        return word, quoted, line

    def peek():
        return stream[position][0] if position < len(stream) and not stream[position][1] else None

    def body(group, top=False):
        while True:
            if position >= len(stream) and top:
                return
            if peek() == "}":
                if top:
                    raise CheckError(f"unmatched }} at {path}:{stream[position][2]}")
                return
            name, quoted, line = take()
            if quoted:
                raise CheckError(f"unparsed Liberty at {path}:{line}: {name!r}")
            if peek() == ":":
                take(":")
                value, _, _ = take()
                take(";")
                if name in group.attributes:
                    raise CheckError(f"second {name} in {group.kind}({group.name}) at {path}:{line}")
                group.attributes[name] = value
                continue
            take("(")
            arguments = []
            while peek() != ")":
                arguments.append(take()[0])
                if peek() == ",":
                    take(",")
                elif peek() != ")":
                    raise CheckError(f"unparsed arguments of {name} at {path}:{line}")
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                take(";")
                group.complex.append((name, arguments))

    top = Group("file", [])
    body(top, top=True)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.attributes or top.complex:
        raise CheckError(f"{path} must hold exactly one library group")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise CheckError(f"unparsed numbers {text[:40]!r} in {where}")


def table_of(group, templates, where):
    indices = []
    variables = []
    if group.name != "scalar":
        if group.name not in templates:
            raise CheckError(f"unknown template {group.name} in {where}")
        variables, indices = templates[group.name]
        indices = list(indices)
    for axis in (1, 2):
        given = group.complex_values(f"index_{axis}")
        if given:
            if axis > len(indices):
                raise CheckError(f"index_{axis} beyond the template of {where}")
            indices[axis - 1] = numbers(given[0][0], where)
    values = group.complex_values("values")
    if len(values) != 1:
        raise CheckError(f"no values in {where}")
    rows = [numbers(row, where) for row in values[0]]
    shape = [len(index) for index in indices]
    if (not indices and (len(rows) != 1 or len(rows[0]) != 1)) or \
            (len(indices) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0])) or \
            (len(indices) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows))):
        raise CheckError(f"values do not fit the indices of {where}")
    return {"variables": tuple(variables), "indices": indices, "rows": rows}


def interpolate(index, value):
    """Position of value between the two index points around it, extrapolated beyond the ends."""
    if len(index) == 1:
        return 0, 0.0
    low = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
    return low, (value - index[low]) / (index[low + 1] - index[low])


def lookup(table, point):
    rows = table["rows"]
    if not table["indices"]:
        return rows[0][0]
    if len(table["indices"]) == 1:
        low, fraction = interpolate(table["indices"][0], point[0])
        row = rows[0]
        return row[low] + fraction * (row[min(low + 1, len(row) - 1)] - row[low])
    first, fraction_first = interpolate(table["indices"][0], point[0])
    second, fraction_second = interpolate(table["indices"][1], point[1])
    next_first = min(first + 1, len(rows) - 1)
    next_second = min(second + 1, len(rows[0]) - 1)
    near = rows[first][second] + fraction_second * (rows[first][next_second] - rows[first][second])
    far = rows[next_first][second] + fraction_second * (rows[next_first][next_second] - rows[next_first][second])
    return near + fraction_first * (far - near)


def largest_change(base, other):
    """Signed change of other against base with the largest size, at the base's index points; where the indices
    differ, other's table is interpolated there."""
    if base["indices"] == other["indices"]:
        pairs = [(ours, theirs) for row, rest in zip(base["rows"], other["rows"]) for ours, theirs in zip(row, rest)]
    else:
        points = [[]]
        for index in base["indices"]:
            points = [point + [value] for point in points for value in index]
        values = [ours for row in base["rows"] for ours in row]
        pairs = [(ours, lookup(other, point)) for ours, point in zip(values, points)]
    return max((theirs - ours for ours, theirs in pairs), key=abs)


class Changes:
    def __init__(self):
        self.largest = {}
        self.interpolated = 0

    def note(self, kind, change, where):
        if kind not in self.largest or abs(change) > abs(self.largest[kind][0]):
            self.largest[kind] = (change, where)


# The timing model writer marks its early arcs with an sdf_cond and leaves the late ones without.
def arc_kind(timing, table):
    kind = timing["type"]
    early = timing["condition"] != "-"
    if kind.startswith("setup_"):
        return "setup"
    if kind.startswith("hold_"):
        return "hold"
    if kind.startswith(("recovery_", "removal_")):
        return kind.split("_")[0]
    if kind in ("rising_edge", "falling_edge", "combinational", "three_state_enable", "three_state_disable"):
        if "transition" in table:
            return "output transition"
        prefix = "clock to output" if kind.endswith("edge") else kind.replace("_", " ")
        return f"{prefix}, {'early' if early else 'late'}"
    if kind.endswith("clock_tree_path"):
        return f"clock latency, {'early' if kind.startswith('min') else 'late'}"
    return kind.replace("_", " ")


def read_view(path):
    library = read_liberty(path)
    settings = {name: library.attributes.get(name) for name in
                ("time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit", "leakage_power_unit",
                 "delay_model", "nom_process", "nom_temperature", "nom_voltage")}
    settings["capacitive_load_unit"] = library.complex_values("capacitive_load_unit")
    settings["voltage_map"] = sorted(map(tuple, library.complex_values("voltage_map")))
    if not settings["time_unit"] or not settings["capacitive_load_unit"]:
        raise CheckError(f"no time_unit or capacitive_load_unit in {path}")

    templates = {}
    for template in library.children("lu_table_template"):
        variables = tuple(template.attributes[f"variable_{axis}"] for axis in (1, 2, 3)
                          if f"variable_{axis}" in template.attributes)
        indices = [numbers(template.complex_values(f"index_{axis}")[0][0], f"{path} {template.name}")
                   for axis in range(1, len(variables) + 1) if template.complex_values(f"index_{axis}")]
        if len(indices) != len(variables) or not variables:
            raise CheckError(f"template {template.name} of {path} has {len(variables)} variables and "
                             f"{len(indices)} indices")
        templates[template.name] = (variables, indices)
    types = {group.name: tuple(sorted(group.attributes.items())) for group in library.children("type")}

    cells = {}
    for cell in library.children("cell"):
        if cell.name in cells:
            raise CheckError(f"second cell {cell.name} in {path}")
        cells[cell.name] = read_cell(cell, templates, f"{path} cell {cell.name}")
    if not cells:
        raise CheckError(f"no cell in {path}")
    return {"name": library.name, "settings": settings, "types": types, "cells": cells}


def read_cell(cell, templates, where):
    unknown = sorted({group.kind for group in cell.groups} - {"pin", "bus", "pg_pin"})
    if unknown:
        raise CheckError(f"groups {', '.join(unknown)} in {where} are not read by this check")
    pins = {}
    buses = {}
    members = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        inside = bus.children("pin")
        if not inside:
            raise CheckError(f"bus {bus.name} without pins in {where}")
        buses[bus.name] = (bus.attributes.get("bus_type"), bus.attributes.get("direction"))
        members += [(pin, bus.name) for pin in inside]
    for pin, bus in members:
        if pin.name in pins:
            raise CheckError(f"second pin {pin.name} in {where}")
        pins[pin.name] = read_pin_timing(pin, bus, templates, f"{where} pin {pin.name}")
    if not pins:
        raise CheckError(f"no pins in {where}")
    return {**({"area": float(cell.attributes["area"])} if "area" in cell.attributes else {}),
            "pg_pins": {pin.name: pin.attributes.get("pg_type") for pin in cell.children("pg_pin")},
            "buses": buses, "pins": pins}


def read_pin_timing(pin, bus, templates, where):
    if "direction" not in pin.attributes:
        raise CheckError(f"no direction in {where}")
    unknown = sorted({group.kind for group in pin.groups} - {"timing"})
    if unknown:
        raise CheckError(f"groups {', '.join(unknown)} in {where} are not read by this check")
    values = {}
    for name in PIN_VALUES:
        if name in pin.attributes:
            values[name] = float(pin.attributes[name])
    arcs = []
    for timing in pin.children("timing"):
        arc = {"related": timing.attributes.get("related_pin", "-"),
               "type": timing.attributes.get("timing_type", "combinational"),
               "sense": timing.attributes.get("timing_sense", "-"),
               "condition": timing.attributes.get("sdf_cond", timing.attributes.get("when", "-"))}
        label = f"{where} {arc['type']} from {arc['related']}"
        unknown = sorted({group.kind for group in timing.groups} - set(TABLES))
        if unknown:
            raise CheckError(f"groups {', '.join(unknown)} in {label} are not read by this check")
        if not timing.groups:
            raise CheckError(f"no tables in {label}")
        arc["tables"] = {}
        for group in timing.groups:
            if group.kind in arc["tables"]:
                raise CheckError(f"second {group.kind} in {label}")
            arc["tables"][group.kind] = table_of(group, templates, f"{label} {group.kind}")
        arcs.append(arc)
    repeated = [key for key, count in Counter(map(arc_key, arcs)).items() if count > 1]
    if repeated:
        raise CheckError(f"arcs of {where} that cannot be paired by related pin, type, sense and condition: "
                         f"{repeated[0]}")
    return {"direction": pin.attributes["direction"], "clock": pin.attributes.get("clock", "false"), "bus": bus,
            "attributes": tuple(sorted(pin.attributes)), "values": values, "arcs": arcs}


def arc_key(arc):
    return (arc["related"], arc["type"], arc["sense"], arc["condition"])


def compare_views(base, other, corner, label):
    findings = []
    changes = Changes()
    tag = f"{corner}:"

    if base["name"] != other["name"]:
        findings.append(f"{tag} library {base['name']} against {other['name']}")
    for key, value in base["settings"].items():
        if other["settings"].get(key) != value:
            findings.append(f"{tag} library {key} {value} against {other['settings'].get(key)}")
    if base["types"] != other["types"]:
        findings.append(f"{tag} bus types differ")
    for name in sorted(set(base["cells"]) ^ set(other["cells"])):
        findings.append(f"{tag} cell {name} only in {'the base' if name in base['cells'] else label}")

    for name in sorted(set(base["cells"]) & set(other["cells"])):
        ours, theirs = base["cells"][name], other["cells"][name]
        for key in ("pg_pins", "buses"):
            if ours[key] != theirs[key]:
                findings.append(f"{tag} cell {name} {key.replace('_', ' ')} differ")
        if "area" in ours and "area" in theirs:
            changes.note("cell area", theirs["area"] - ours["area"], name)
        for pin in sorted(set(ours["pins"]) ^ set(theirs["pins"])):
            findings.append(f"{tag} pin {pin} only in {'the base' if pin in ours['pins'] else label}")
        for pin in sorted(set(ours["pins"]) & set(theirs["pins"])):
            findings += compare_pin(ours["pins"][pin], theirs["pins"][pin], f"{tag} pin {pin}", pin, label, changes)
    return findings, changes


def compare_pin(ours, theirs, tag, pin, label, changes):
    findings = []
    for key in ("direction", "clock", "bus", "attributes"):
        if ours[key] != theirs[key]:
            findings.append(f"{tag} {key} {ours[key]} against {theirs[key]}")
    for name, value in ours["values"].items():
        if name in theirs["values"]:
            changes.note(PIN_VALUES[name], theirs["values"][name] - value, pin)

    keys, other_keys = Counter(map(arc_key, ours["arcs"])), Counter(map(arc_key, theirs["arcs"]))
    for key in sorted((keys - other_keys) + (other_keys - keys)):
        side = "the base" if keys[key] > other_keys[key] else label
        sense = f" {key[2]}" if key[2] != "-" else ""
        condition = f" with condition {key[3]}" if key[3] != "-" else ""
        findings.append(f"{tag} arc {key[1]}{sense} from {key[0]}{condition} only in {side}")
    if keys != other_keys:
        return findings

    others = {arc_key(arc): arc for arc in theirs["arcs"]}
    for arc in ours["arcs"]:
        other = others[arc_key(arc)]
        if set(arc["tables"]) != set(other["tables"]):
            findings.append(f"{tag} arc {arc['type']} from {arc['related']} has tables "
                            f"{sorted(arc['tables'])} against {sorted(other['tables'])}")
            continue
        for name, table in arc["tables"].items():
            if table["variables"] != other["tables"][name]["variables"]:
                findings.append(f"{tag} {arc['type']} {name} axes {table['variables']} against "
                                f"{other['tables'][name]['variables']}")
                continue
            if table["indices"] != other["tables"][name]["indices"]:
                changes.interpolated += 1
            changes.note(arc_kind(arc, name), largest_change(table, other["tables"][name]),
                 f"{pin} from {arc['related']}" if arc["related"] != "-" else pin)
    return findings


def view_summary(view):
    cells = view["cells"].values()
    pins = sum(len(cell["pins"]) for cell in cells)
    arcs = sum(len(pin["arcs"]) for cell in cells for pin in cell["pins"].values())
    tables = sum(len(arc["tables"]) for cell in cells for pin in cell["pins"].values() for arc in pin["arcs"])
    return f"{len(view['cells'])} cell, {pins} pins, {arcs} arcs, {tables} tables"


UNIT_OF = {"pin capacitance": "load", "max capacitance": "load", "cell area": "um2", "max transition": "time"}


def check():
    base_folder, folder = Path(sys.argv[1]), Path(sys.argv[2])
    label = folder.parent.name or str(folder)
    names = [f"{DESIGN}.lef"] + [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    for name in names:
        need(base_folder / name)
        need(folder / name)

    base_lef, lef = LefReader(base_folder / names[0]).read(), LefReader(folder / names[0]).read()
    print(f"view_dropin: {folder} against the base's {base_folder}; a change is {label}'s value less the base's")
    print(f"view_dropin: {lef_summary(base_lef)}")
    findings = compare_lef(base_lef, lef, label)

    for corner, name in zip(CORNERS, names[1:]):
        base_view, view = read_view(base_folder / name), read_view(folder / name)
        corner_findings, changes = compare_views(base_view, view, corner, label)
        findings += corner_findings
        time_unit = view["settings"]["time_unit"].lstrip("0123456789.")
        load_unit = view["settings"]["capacitive_load_unit"][0][-1]
        print(f"view_dropin: {corner}: {view_summary(base_view)} in the base, {view_summary(view)} in {label}, "
              f"{changes.interpolated} tables on other indices")
        for kind in sorted(changes.largest):
            change, where = changes.largest[kind]
            unit = {"load": load_unit, "time": time_unit}.get(UNIT_OF.get(kind, "time"), UNIT_OF.get(kind))
            if change:
                print(f"view_dropin: {corner}: largest change of {kind}: {change:+.4g} {unit} at {where}")
            else:
                print(f"view_dropin: {corner}: {kind} unchanged")

    for finding in findings[:SHOWN]:
        print(f"view_dropin: {finding}")
    if len(findings) > SHOWN:
        print(f"view_dropin: and {plural(len(findings) - SHOWN, 'more difference')}")
    if findings:
        groups = Counter(finding.split(":")[0] for finding in findings)
        return False, (f"{plural(len(findings), 'difference')} from the base's views "
                       f"({', '.join(f'{count} in {group}' for group, count in groups.items())}): {findings[0]}")
    return True, (f"{label} matches the base in outline, {len(base_lef['pins'])} pins, obstructions on "
                  f"{len(base_lef['obs'])} layers, and the cells, pins and arcs of {', '.join(CORNERS)}")


main("view_dropin", check)
