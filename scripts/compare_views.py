#!/usr/bin/env python3
"""Boundary of a level's LEF abstract and Liberty views, old release against new."""

import argparse
import math
import os
import re
import sys
from decimal import Decimal, InvalidOperation

# Exit codes
SAME = 0
DIFFERS = 1
UNREADABLE = 2

TIMING_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
CAPACITANCE_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance")
LIMIT_ATTRIBUTES = ("max_transition", "max_capacitance", "min_capacitance")
MACRO_ATTRIBUTES = ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE")


class ParseError(Exception):
    pass


def number(text, path, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ParseError(f"{path}:{line}: '{text}' is not a number") from None
    if not value.is_finite():
        raise ParseError(f"{path}:{line}: '{text}' is not a number")
    return value


def read_text(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


# LEF reader

class Shape:
    """One RECT, POLYGON or VIA on a layer, keyed by its exact coordinates."""

    def __init__(self, layer, kind, mask, values, via=None):
        self.layer = layer
        self.kind = kind
        self.mask = mask
        self.values = values
        self.via = via
        if kind == "RECT":
            x1, y1, x2, y2 = values
            self.points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        else:
            self.points = values
        self.key = (layer, kind, mask or "", tuple(value.normalize() for value in self.points), via or "")

    def area(self):
        if self.kind == "RECT":
            x1, y1, x2, y2 = self.points
            return (x2 - x1) * (y2 - y1)
        if self.kind == "POLYGON":
            xs = self.points[0::2]
            ys = self.points[1::2]
            twice = sum(xs[i] * ys[i - 1] - xs[i - 1] * ys[i] for i in range(len(xs)))
            return abs(twice) / 2
        return Decimal(0)

    def text(self):
        mask = f" MASK {self.mask}" if self.mask else ""
        coordinates = " ".join(str(value) for value in self.values)
        via = f" {self.via}" if self.via else ""
        return f"{self.layer} {self.kind}{mask} {coordinates}{via}"


class LefPin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.ports = []


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.obstructions = []


def lef_tokens(path, text):
    tokens = []
    for line_number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|#.*|[^\s"#]+|"', line):
            token = match.group(0)
            if token.startswith("#"):
                break
            if token == '"':
                raise ParseError(f"{path}:{line_number}: unterminated string")
            if token.endswith(";") and token != ";" and not token.startswith('"'):
                tokens.append((token[:-1], line_number))
                token = ";"
            tokens.append((token, line_number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path, read_text(path))
        self.position = 0
        self.units = None
        self.macros = {}

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def next(self, what):
        if self.position >= len(self.tokens):
            self.fail(f"file ends where {what} was expected, so it looks truncated")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, what):
        words = []
        while True:
            token, line = self.next(f"';' ending {what}")
            if token == ";":
                return words
            if token in ("END", "PIN", "PORT", "OBS", "MACRO", "RECT", "POLYGON"):
                self.fail(f"{token} inside {what}, a ';' is missing", line)
            words.append(token)

    def read(self):
        ended = False
        while self.position < len(self.tokens):
            keyword, line = self.next("a statement")
            if ended:
                self.fail(f"'{keyword}' after END LIBRARY", line)
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                           "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
                self.statement(keyword)
            elif keyword == "UNITS":
                self.read_units()
            elif keyword == "PROPERTYDEFINITIONS":
                self.skip_block(keyword)
            elif keyword == "MACRO":
                name, line = self.next("a macro name")
                if name in self.macros:
                    self.fail(f"macro {name} is given twice", line)
                self.macros[name] = self.read_macro(name)
            elif keyword == "END":
                token, line = self.next("END LIBRARY")
                if token != "LIBRARY":
                    self.fail(f"END {token} outside any macro", line)
                ended = True
            else:
                self.fail(f"unexpected LEF statement '{keyword}'", line)
        if not ended:
            self.fail("no END LIBRARY, so the file looks truncated")
        if not self.macros:
            self.fail("no MACRO in the file")
        return self

    def read_units(self):
        while True:
            keyword, line = self.next("END UNITS")
            if keyword == "END":
                token, line = self.next("END UNITS")
                if token != "UNITS":
                    self.fail(f"END {token} inside UNITS", line)
                return
            words = self.statement(f"UNITS {keyword}")
            if keyword == "DATABASE":
                self.units = " ".join(words)

    def skip_block(self, name):
        while True:
            token, _ = self.next(f"END {name}")
            if token == "END":
                token, _ = self.next(f"END {name}")
                if token == name:
                    return

    def read_macro(self, name):
        macro = LefMacro(name)
        while True:
            keyword, line = self.next(f"END {name}")
            if keyword == "END":
                token, line = self.next(f"END {name}")
                if token != name:
                    self.fail(f"END {token} inside macro {name}", line)
                return macro
            if keyword == "PIN":
                pin_name, line = self.next("a pin name")
                if pin_name in macro.pins:
                    self.fail(f"pin {pin_name} is given twice", line)
                macro.pins[pin_name] = self.read_pin(pin_name)
            elif keyword == "OBS":
                macro.obstructions.extend(self.read_geometry("OBS", allow_class=False))
            elif keyword in MACRO_ATTRIBUTES or keyword in ("EEQ", "LEQ", "SOURCE", "POWER", "FIXEDMASK"):
                words = self.statement(f"{keyword} of macro {name}")
                if keyword == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        self.fail(f"SIZE {' '.join(words)} is not 'SIZE w BY h'", line)
                    number(words[0], self.path, line)
                    number(words[2], self.path, line)
                elif keyword == "ORIGIN":
                    if len(words) != 2:
                        self.fail(f"ORIGIN {' '.join(words)} is not 'ORIGIN x y'", line)
                    for word in words:
                        number(word, self.path, line)
                macro.attributes[keyword] = " ".join(words)
            elif keyword == "PROPERTY":
                words = self.statement(f"PROPERTY of macro {name}")
                macro.attributes["PROPERTY " + words[0]] = " ".join(words[1:])
            else:
                self.fail(f"unexpected statement '{keyword}' in macro {name}", line)

    def read_pin(self, name):
        pin = LefPin(name)
        while True:
            keyword, line = self.next(f"END {name}")
            if keyword == "END":
                token, line = self.next(f"END {name}")
                if token != name:
                    self.fail(f"END {token} inside pin {name}", line)
                return pin
            if keyword == "PORT":
                pin.ports.append(self.read_geometry(f"PORT of pin {name}", allow_class=True))
            elif keyword in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY", "TAPERRULE") or keyword.startswith("ANTENNA"):
                words = self.statement(f"{keyword} of pin {name}")
                pin.attributes[keyword] = pin.attributes.get(keyword, ()) + (" ".join(words),)
            elif keyword == "PROPERTY":
                words = self.statement(f"PROPERTY of pin {name}")
                pin.attributes["PROPERTY " + words[0]] = (" ".join(words[1:]),)
            else:
                self.fail(f"unexpected statement '{keyword}' in pin {name}", line)

    def read_geometry(self, what, allow_class):
        shapes = []
        layer = None
        while True:
            keyword, line = self.next(f"END of {what}")
            if keyword == "END":
                return shapes
            if keyword == "LAYER":
                words = self.statement(f"LAYER in {what}")
                if not words:
                    self.fail(f"LAYER without a name in {what}", line)
                layer = " ".join(words)
            elif keyword == "CLASS" and allow_class:
                self.statement(f"CLASS in {what}")
            elif keyword == "WIDTH":
                self.statement(f"WIDTH in {what}")
            elif keyword in ("RECT", "POLYGON", "VIA"):
                if layer is None and keyword != "VIA":
                    self.fail(f"{keyword} before any LAYER in {what}", line)
                words = self.statement(f"{keyword} in {what}")
                mask = None
                if words[:1] == ["MASK"]:
                    if len(words) < 2:
                        self.fail(f"MASK without a number in {what}", line)
                    mask = words[1]
                    words = words[2:]
                if "ITERATE" in words:
                    self.fail(f"{keyword} ITERATE in {what} is not read by this script", line)
                via = None
                if keyword == "VIA":
                    if len(words) != 3:
                        self.fail(f"VIA {' '.join(words)} is not 'VIA x y name'", line)
                    via = words[2]
                    words = words[:2]
                values = tuple(number(word, self.path, line) for word in words)
                if keyword == "RECT" and len(values) != 4:
                    self.fail(f"RECT with {len(values)} coordinates in {what}", line)
                if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    self.fail(f"POLYGON with {len(values)} coordinates in {what}", line)
                shapes.append(Shape(layer or "(via)", keyword, mask, values, via))
            else:
                self.fail(f"unexpected statement '{keyword}' in {what}", line)


# Liberty reader

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                           r'|(?P<space>\\\r?\n|\s+)|(?P<word>[(){}:;,]|[^\s(){}:;,"\\]+)|(?P<other>.)', re.S)


def liberty_tokens(path, text):
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        start = line
        line += token.count("\n")
        if match.lastgroup == "string":
            tokens.append((token[1:-1].replace("\\\n", ""), start, True))
        elif match.lastgroup == "word":
            if token.startswith("/*"):
                raise ParseError(f"{path}:{start}: unterminated comment")
            tokens.append((token, start, False))
        elif match.lastgroup == "other":
            raise ParseError(f"{path}:{start}: unterminated string or comment, or a stray '{token}'")
    return tokens


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.tokens = liberty_tokens(path, read_text(path))
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def next(self, what):
        if self.position >= len(self.tokens):
            self.fail(f"file ends where {what} was expected, so it looks truncated")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, 0, False)
        return self.tokens[self.position]

    def read(self):
        token, line, quoted = self.next("the library group")
        if token != "library" or quoted:
            self.fail(f"'{token}' where the library group was expected", line)
        library = self.read_statement(token, line)
        if not isinstance(library, Group):
            self.fail("library is not a group", line)
        if self.position < len(self.tokens):
            self.fail(f"'{self.tokens[self.position][0]}' after the library group")
        return library

    def read_arguments(self, kind):
        arguments = []
        current = []
        while True:
            token, line, quoted = self.next(f"')' closing {kind}")
            if token == ")" and not quoted:
                if current:
                    arguments.append(" ".join(current))
                elif arguments:
                    self.fail(f"empty argument in {kind}", line)
                return arguments
            if token == "," and not quoted:
                if not current:
                    self.fail(f"empty argument in {kind}", line)
                arguments.append(" ".join(current))
                current = []
            elif token in "(){};:" and not quoted:
                self.fail(f"'{token}' inside the arguments of {kind}", line)
            else:
                current.append(token)

    def read_statement(self, kind, line):
        token, token_line, quoted = self.next(f"':' or '(' after {kind}")
        if token == ":" and not quoted:
            words = []
            while True:
                token, end_line, quoted = self.next(f"';' ending {kind}")
                if token == ";" and not quoted:
                    break
                if token in "{}():" and not quoted:
                    self.fail(f"'{token}' in the value of {kind}, a ';' is missing", end_line)
                words.append(token)
            if not words:
                self.fail(f"no value for {kind}", line)
            return (kind, " ".join(words))
        if token != "(" or quoted:
            self.fail(f"'{token}' after {kind}", token_line)
        arguments = self.read_arguments(kind)
        token, end_line, quoted = self.peek()
        if token == "{" and not quoted:
            self.position += 1
            return self.read_group(Group(kind, arguments, line))
        if token == ";" and not quoted:
            self.position += 1
        elif token != "}" or quoted:
            self.fail(f"no ';' after {kind}(...)", end_line)
        return (kind, arguments)

    def read_group(self, group):
        while True:
            token, line, quoted = self.next(f"'}}' closing {group.kind} from line {group.line}")
            if token == "}" and not quoted:
                break
            if quoted or token in "(){};:,":
                self.fail(f"'{token}' where a statement of {group.kind} was expected", line)
            item = self.read_statement(token, line)
            if isinstance(item, Group):
                group.groups.append(item)
            elif isinstance(item[1], list):
                group.complex.setdefault(item[0], []).append(item[1])
            elif item[0] in group.attributes:
                self.fail(f"{item[0]} is given twice in {group.kind} from line {group.line}", line)
            else:
                group.attributes[item[0]] = item[1]
        token, _, quoted = self.peek()
        if token == ";" and not quoted:
            self.position += 1
        return group


def float_of(text, path, line):
    try:
        value = float(text)
    except (TypeError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        raise ParseError(f"{path}:{line}: '{text}' is not a number")
    return value


def numbers_of(text, path, line):
    return [float_of(word, path, line) for word in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, path):
        template = group.arguments[0] if group.arguments else "scalar"
        indices = []
        for axis in ("index_1", "index_2", "index_3"):
            if axis in group.complex:
                indices.append(numbers_of(",".join(group.complex[axis][0]), path, group.line))
            elif template != "scalar":
                if template not in templates:
                    raise ParseError(f"{path}:{group.line}: table template {template} is not defined")
                axis_values = templates[template].get(axis)
                if axis_values is not None:
                    indices.append(axis_values)
        if "values" not in group.complex:
            raise ParseError(f"{path}:{group.line}: {group.kind} has no values")
        rows = [numbers_of(row, path, group.line) for row in group.complex["values"][0]]
        if len(indices) > 2:
            raise ParseError(f"{path}:{group.line}: three-axis tables are not read by this script")
        expected_rows = len(indices[0]) if len(indices) == 2 else 1
        expected_columns = len(indices[-1]) if indices else 1
        if len(rows) != expected_rows or any(len(row) != expected_columns for row in rows):
            raise ParseError(f"{path}:{group.line}: {group.kind} values do not fit the table's indices")
        self.indices = indices
        self.rows = rows

    def value_at(self, point):
        if not self.indices:
            return self.rows[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.rows[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.rows]
        return interpolate(self.indices[0], column, point[0])

    def points(self):
        if not self.indices:
            return [((), self.rows[0][0])]
        if len(self.indices) == 1:
            return [((x,), value) for x, value in zip(self.indices[0], self.rows[0])]
        return [((x, y), value) for x, row in zip(self.indices[0], self.rows)
                for y, value in zip(self.indices[1], row)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    if x1 == x0:
        return values[segment]
    return values[segment] + (values[segment + 1] - values[segment]) * (point - x0) / (x1 - x0)


def table_change(old, new):
    """Largest change of a table, and whether it took interpolation."""
    if old.indices == new.indices:
        return max(abs(a - b) for a, b in zip(sum(old.rows, []), sum(new.rows, []))), False
    if len(old.indices) != len(new.indices):
        return None, True
    return max(abs(new.value_at(point) - value) for point, value in old.points()), True


class LibertyPin:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.structure = {}
        self.values = {}
        self.arcs = {}


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}


class LibertyView:
    def __init__(self, path):
        self.path = path
        library = LibertyReader(path).read()
        self.units = {}
        for attribute in ("time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit",
                          "leakage_power_unit"):
            self.units[attribute] = library.attributes.get(attribute)
        self.units["capacitive_load_unit"] = ";".join(",".join(arguments) for arguments
                                                     in library.complex.get("capacitive_load_unit", []))
        self.corner = {attribute: library.attributes.get(attribute)
                       for attribute in ("nom_process", "nom_temperature", "nom_voltage")}
        self.templates = {}
        for template in library.children("lu_table_template"):
            axes = {}
            for axis in ("index_1", "index_2", "index_3"):
                if axis in template.complex:
                    axes[axis] = numbers_of(",".join(template.complex[axis][0]), path, template.line)
            self.templates[template.arguments[0]] = axes
        self.bus_types = {}
        for bus_type in library.children("type"):
            self.bus_types[bus_type.arguments[0]] = tuple(
                bus_type.attributes.get(attribute) for attribute in ("bit_width", "bit_from", "bit_to"))
        self.cells = {}
        for group in library.children("cell"):
            if not group.arguments:
                raise ParseError(f"{path}:{group.line}: cell without a name")
            cell = LibertyCell(group.arguments[0])
            if cell.name in self.cells:
                raise ParseError(f"{path}:{group.line}: cell {cell.name} is given twice")
            area = group.attributes.get("area")
            cell.area = float_of(area, path, group.line) if area is not None else None
            self.read_pins(cell, group, None)
            self.cells[cell.name] = cell
        if not self.cells:
            raise ParseError(f"{path}: no cell in the library")

    def read_pins(self, cell, parent, bus):
        for group in parent.groups:
            if group.kind not in ("pin", "bus", "bundle", "pg_pin"):
                continue
            for name in group.arguments:
                if name in cell.pins:
                    raise ParseError(f"{self.path}:{group.line}: pin {name} is given twice")
                pin = LibertyPin(name, group.kind)
                self.read_pin(pin, group, bus)
                cell.pins[name] = pin
            if group.kind in ("bus", "bundle"):
                self.read_pins(cell, group, group.arguments[0])

    def read_pin(self, pin, group, bus):
        attributes = group.attributes
        pin.structure["direction"] = attributes.get("direction")
        if bus:
            pin.structure["bus"] = bus
        if group.kind == "pg_pin":
            pin.structure["pg_type"] = attributes.get("pg_type")
            pin.structure["voltage_name"] = attributes.get("voltage_name")
        if group.kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in self.bus_types:
                raise ParseError(f"{self.path}:{group.line}: bus {pin.name} has no type {bus_type}")
            width, first, last = self.bus_types[bus_type]
            pin.structure["bits"] = f"[{first}:{last}] of {width}"
        if group.kind == "bundle":
            pin.structure["members"] = ";".join(",".join(arguments) for arguments in group.complex.get("members", []))
        for attribute in ("clock", "same_signal", "function", "three_state"):
            if attribute in attributes:
                pin.structure[attribute] = attributes[attribute]
        for attribute in CAPACITANCE_ATTRIBUTES + LIMIT_ATTRIBUTES:
            if attribute in attributes:
                pin.values[attribute] = float_of(attributes[attribute], self.path, group.line)
        for timing in group.children("timing"):
            related = timing.attributes.get("related_pin") or timing.attributes.get("related_bus_pins", "")
            arc_type = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense", "")
            variant = tuple(f"{attribute} {timing.attributes[attribute]}"
                            for attribute in ("sdf_cond", "when") if attribute in timing.attributes)
            tables = {}
            for table in timing.groups:
                if table.kind in TIMING_TABLES:
                    tables[table.kind] = Table(table, self.templates, self.path)
            for related_pin in related.split() or [""]:
                arc = pin.arcs.setdefault((related_pin, arc_type, sense), {})
                key = variant
                while key in arc:
                    key = key + ("again",)
                arc[key] = tables


# Comparison

class Report:
    def __init__(self, limit):
        self.limit = limit
        self.lines = []
        self.structural = 0
        self.value_changes = 0

    def say(self, text):
        self.lines.append(text)

    def listing(self, items, indent, full=False):
        picked = items if full or self.limit <= 0 else items[:self.limit]
        for item in picked:
            self.say(f"{indent}{item}")
        if len(picked) < len(items):
            self.say(f"{indent}... and {len(items) - len(picked)} more")

    def differ(self, text, items=(), full=False):
        self.structural += len(items) or 1
        self.say(f"  DIFF {text}")
        self.listing(list(items), "       ", full)

    def change(self, text, items=(), count=1):
        self.value_changes += count
        self.say(f"  value {text}")
        self.listing(list(items), "       ")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shown(value):
    return "(none)" if value in (None, "") else str(value)


def unit_name(text):
    """A Liberty unit such as 1ps reads as ps, any other scale as written."""
    text = shown(text)
    return text[1:] if re.fullmatch(r"1[a-zA-Z]+", text) else f"x {text}"


def layer_summary(shapes):
    layers = {}
    for shape in shapes:
        count, area = layers.get(shape.layer, (0, Decimal(0)))
        layers[shape.layer] = (count + 1, area + shape.area())
    return layers


def compare_lef(old, new, report):
    report.say(f"LEF old {old.path}")
    report.say(f"    new {new.path}")
    if old.units != new.units:
        report.differ(f"DATABASE units {shown(old.units)} -> {shown(new.units)}")

    gone = sorted(set(old.macros) - set(new.macros))
    added = sorted(set(new.macros) - set(old.macros))
    if gone:
        report.differ(f"macros only in old: {' '.join(gone)}")
    if added:
        report.differ(f"macros only in new: {' '.join(added)}")

    for name in sorted(set(old.macros) & set(new.macros)):
        old_macro, new_macro = old.macros[name], new.macros[name]
        old_shapes = sum(len(port) for pin in old_macro.pins.values() for port in pin.ports)
        new_shapes = sum(len(port) for pin in new_macro.pins.values() for port in pin.ports)
        report.say(f"  macro {name}: {len(old_macro.pins)} -> {len(new_macro.pins)} pins, "
                   f"{old_shapes} -> {new_shapes} pin shapes, "
                   f"{len(old_macro.obstructions)} -> {len(new_macro.obstructions)} obstruction shapes")

        # Outline and placement attributes
        keys = sorted(set(old_macro.attributes) | set(new_macro.attributes),
                      key=lambda key: (key not in MACRO_ATTRIBUTES, key))
        for key in MACRO_ATTRIBUTES:
            if key not in keys:
                report.say(f"  {key}: given in neither")
        for key in keys:
            before = old_macro.attributes.get(key)
            after = new_macro.attributes.get(key)
            if before == after:
                report.say(f"  {key} {before}: same")
            else:
                report.differ(f"{key} {shown(before)} -> {shown(after)}")

        # Pins
        gone = sorted(set(old_macro.pins) - set(new_macro.pins), key=natural)
        added = sorted(set(new_macro.pins) - set(old_macro.pins), key=natural)
        if gone:
            report.differ(f"pins only in old: {len(gone)}", gone, full=True)
        if added:
            report.differ(f"pins only in new: {len(added)}", added, full=True)
        common = sorted(set(old_macro.pins) & set(new_macro.pins), key=natural)
        attributes, shapes, antennas = [], [], []
        for pin_name in common:
            compare_lef_pin(old_macro.pins[pin_name], new_macro.pins[pin_name], attributes, shapes, antennas)
        if attributes:
            report.differ(f"pin attributes that differ: {len(attributes)}", attributes, full=True)
        if shapes:
            report.differ(f"pins with other shapes: {len(shapes)}", shapes, full=True)
        if antennas:
            report.change(f"pin antenna or property values that differ: {len(antennas)}", antennas, len(antennas))
        if not (attributes or shapes):
            report.say(f"  pins in both: {len(common)}, all with the same attributes and shapes")

        # Obstructions
        old_layers = layer_summary(old_macro.obstructions)
        new_layers = layer_summary(new_macro.obstructions)
        for layer in sorted(set(old_layers) | set(new_layers)):
            before = old_layers.get(layer, (0, Decimal(0)))
            after = new_layers.get(layer, (0, Decimal(0)))
            report.say(f"  OBS {layer}: {before[0]} shapes {before[1]} um2 -> {after[0]} shapes {after[1]} um2")
        gone = sorted(set(old_layers) - set(new_layers))
        added = sorted(set(new_layers) - set(old_layers))
        if gone:
            report.differ(f"obstruction layers only in old: {' '.join(gone)}")
        if added:
            report.differ(f"obstruction layers only in new: {' '.join(added)}")
        old_keys = {shape.key: shape for shape in old_macro.obstructions}
        new_keys = {shape.key: shape for shape in new_macro.obstructions}
        for layer in sorted(set(old_layers) & set(new_layers)):
            removed = [shape.text() for key, shape in old_keys.items() if shape.layer == layer and key not in new_keys]
            put = [shape.text() for key, shape in new_keys.items() if shape.layer == layer and key not in old_keys]
            if removed or put:
                report.differ(f"obstructions on {layer}: {len(removed)} shapes only in old, {len(put)} only in new",
                              [f"old {text}" for text in removed] + [f"new {text}" for text in put])


def compare_lef_pin(old, new, attributes, shapes, antennas):
    for key in sorted(set(old.attributes) | set(new.attributes)):
        before = old.attributes.get(key)
        after = new.attributes.get(key)
        if before == after:
            continue
        text = f"{old.name} {key} {shown(' '.join(before or ()))} -> {shown(' '.join(after or ()))}"
        if key.startswith("ANTENNA") or key.startswith("PROPERTY"):
            antennas.append(text)
        else:
            attributes.append(text)

    # Ports compare as a multiset, each port as a set of shapes.
    old_ports = sorted(sorted(shape.key for shape in port) for port in old.ports)
    new_ports = sorted(sorted(shape.key for shape in port) for port in new.ports)
    if old_ports == new_ports:
        return
    old_shapes = {shape.key: shape for port in old.ports for shape in port}
    new_shapes = {shape.key: shape for port in new.ports for shape in port}
    removed = [shape.text() for key, shape in old_shapes.items() if key not in new_shapes]
    put = [shape.text() for key, shape in new_shapes.items() if key not in old_shapes]
    if len(removed) == 1 and len(put) == 1:
        shapes.append(f"{old.name}: {removed[0]} -> {put[0]}")
    elif removed or put:
        shapes.append(f"{old.name}: only in old {'; '.join(removed) or '(none)'}, "
                      f"only in new {'; '.join(put) or '(none)'}")
    else:
        shapes.append(f"{old.name}: the same shapes fall into {len(old.ports)} -> {len(new.ports)} ports")


def compare_liberty(old, new, report):
    report.say(f"Liberty old {old.path}")
    report.say(f"        new {new.path}")
    for attribute in sorted(old.units):
        if old.units[attribute] != new.units[attribute]:
            report.differ(f"library {attribute} {shown(old.units[attribute])} -> {shown(new.units[attribute])}")
    for attribute in sorted(old.corner):
        if old.corner[attribute] != new.corner[attribute]:
            report.change(f"library {attribute} {shown(old.corner[attribute])} -> {shown(new.corner[attribute])}")

    gone = sorted(set(old.cells) - set(new.cells))
    added = sorted(set(new.cells) - set(old.cells))
    if gone:
        report.differ(f"cells only in old: {' '.join(gone)}")
    if added:
        report.differ(f"cells only in new: {' '.join(added)}")

    units = (unit_name(new.units["capacitive_load_unit"].replace(",", "")), unit_name(new.units["time_unit"]))
    for name in sorted(set(old.cells) & set(new.cells)):
        compare_cell(old.cells[name], new.cells[name], report, units)


def compare_cell(old, new, report, units):
    old_arcs = sum(len(pin.arcs) for pin in old.pins.values())
    new_arcs = sum(len(pin.arcs) for pin in new.pins.values())
    report.say(f"  cell {old.name}: {len(old.pins)} -> {len(new.pins)} pins, buses and supplies, "
               f"{old_arcs} -> {new_arcs} arcs")
    if old.area != new.area:
        report.change(f"area {shown(old.area)} -> {shown(new.area)}")
    else:
        report.say(f"  area {old.area}: same")

    gone = sorted(set(old.pins) - set(new.pins), key=natural)
    added = sorted(set(new.pins) - set(old.pins), key=natural)
    if gone:
        report.differ(f"pins only in old: {len(gone)}", gone, full=True)
    if added:
        report.differ(f"pins only in new: {len(added)}", added, full=True)

    capacitances = []
    limits = []
    timing = []
    for name in sorted(set(old.pins) & set(new.pins), key=natural):
        old_pin, new_pin = old.pins[name], new.pins[name]
        if old_pin.kind != new_pin.kind:
            report.differ(f"{name} is a {old_pin.kind} -> {new_pin.kind}")
        for key in sorted(set(old_pin.structure) | set(new_pin.structure)):
            before = old_pin.structure.get(key)
            after = new_pin.structure.get(key)
            if before != after:
                report.differ(f"pin {name} {key} {shown(before)} -> {shown(after)}")
        for key in sorted(set(old_pin.values) | set(new_pin.values)):
            before = old_pin.values.get(key)
            after = new_pin.values.get(key)
            if before == after:
                continue
            change = abs(after - before) if before is not None and after is not None else float("inf")
            line = f"{name} {key} {shown(before)} -> {shown(after)}"
            (capacitances if key in CAPACITANCE_ATTRIBUTES else limits).append((change, line))
        compare_arcs(old_pin, new_pin, report, timing)

    for title, changes, unit in (("pin capacitance", capacitances, units[0]), ("pin limits", limits, ""),
                                 ("timing", timing, units[1])):
        if not changes:
            continue
        changes.sort(key=lambda item: (-item[0], item[1]))
        if title == "timing" and any(line.endswith("*)") or "*," in line for _, line in changes):
            report.say("  (* the new table has other indices, so it is interpolated at the old ones)")
        report.change(f"{title}: {len(changes)} changes, largest {changes[0][0]:.4g} {unit}".rstrip(),
                      [line for _, line in changes], len(changes))


def arc_name(pin, key):
    related, arc_type, sense = key
    return f"{pin} <- {shown(related)} {arc_type}{' ' + sense if sense else ''}"


def compare_arcs(old_pin, new_pin, report, timing):
    gone = sorted(set(old_pin.arcs) - set(new_pin.arcs))
    added = sorted(set(new_pin.arcs) - set(old_pin.arcs))
    for key in gone:
        report.differ(f"arc only in old: {arc_name(old_pin.name, key)}")
    for key in added:
        report.differ(f"arc only in new: {arc_name(old_pin.name, key)}")
    for key in sorted(set(old_pin.arcs) & set(new_pin.arcs)):
        old_arc, new_arc = old_pin.arcs[key], new_pin.arcs[key]
        name = arc_name(old_pin.name, key)
        if set(old_arc) != set(new_arc):
            report.differ(f"arc {name}: timing groups {sorted(old_arc)} -> {sorted(new_arc)}")
        changes = []
        for variant in sorted(set(old_arc) & set(new_arc)):
            old_tables, new_tables = old_arc[variant], new_arc[variant]
            label = f" [{', '.join(variant)}]" if variant else ""
            for kind in TIMING_TABLES:
                if (kind in old_tables) != (kind in new_tables):
                    report.differ(f"arc {name}{label}: {kind} {'only in old' if kind in old_tables else 'only in new'}")
                    continue
                if kind not in old_tables:
                    continue
                change, interpolated = table_change(old_tables[kind], new_tables[kind])
                if change is None:
                    report.differ(f"arc {name}{label}: {kind} changes its number of table axes")
                elif change > 0:
                    mark = "*" if interpolated else ""
                    changes.append((change, f"{kind}{label} {change:.4g}{mark}"))
        if changes:
            worst = max(change for change, _ in changes)
            timing.append((worst, f"{name}: {worst:.4g} ({', '.join(text for _, text in changes)})"))


# Levels

def compare_level(label, lef_pair, liberty_pairs, limit):
    report = Report(limit)
    report.say(f"== {label}")
    try:
        old_lef = LefReader(lef_pair[0]).read()
        new_lef = LefReader(lef_pair[1]).read()
        liberty = [(corner, LibertyView(old), LibertyView(new)) for corner, old, new in liberty_pairs]
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"compare_views: cannot read: {error}", file=sys.stderr, flush=True)
        report.say(f"  cannot read: {error}")
        report.say(f"{label}: boundary: unknown, an input could not be read")
        return report, UNREADABLE

    compare_lef(old_lef, new_lef, report)
    for corner, old, new in liberty:
        report.say(f"-- {corner}")
        compare_liberty(old, new, report)

    read = f"LEF and Liberty {', '.join(corner for corner, _, _ in liberty)}" if liberty else "LEF only"
    verdict = "differs" if report.structural else "same"
    report.say(f"{label}: boundary: {verdict} ({report.structural} structural differences, "
               f"{report.value_changes} value changes, compared {read})")
    return report, DIFFERS if report.structural else SAME


def level_files(folder, level, corners):
    lef = os.path.join(folder, level, f"{level}.lef")
    liberty = [(corner, os.path.join(folder, level, f"{level}_{corner}.lib")) for corner in corners]
    return lef, liberty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("OLD", "NEW"), help="two LEF abstracts of one level")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="two Liberty views of one corner, can be repeated")
    parser.add_argument("--old", help="hand-off folder of the old release")
    parser.add_argument("--new", help="hand-off folder of the new release")
    parser.add_argument("--levels", nargs="+", help="levels to compare in the two folders")
    parser.add_argument("--revisions", nargs="+",
                        help="revision folders below --old and --new, each holding the levels")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--label", help="name of the level in the report, with --lef")
    parser.add_argument("--limit", type=int, default=20,
                        help="listed items per difference, 0 lists all")
    args = parser.parse_args()

    jobs = []
    if args.lef:
        if args.old or args.new or args.levels or args.revisions:
            parser.error("give either --lef and --liberty or --old, --new and --levels")
        pairs = [(os.path.basename(new), old, new) for old, new in args.liberty]
        jobs.append((args.label or os.path.splitext(os.path.basename(args.lef[1]))[0], args.lef, pairs))
    else:
        if not (args.old and args.new and args.levels):
            parser.error("give --lef OLD NEW, or --old, --new and --levels")
        if args.liberty:
            parser.error("--liberty goes with --lef")
        for revision in args.revisions or [None]:
            old_folder = os.path.join(args.old, revision) if revision else args.old
            new_folder = os.path.join(args.new, revision) if revision else args.new
            for level in args.levels:
                old_lef, old_liberty = level_files(old_folder, level, args.corners)
                new_lef, new_liberty = level_files(new_folder, level, args.corners)
                pairs = [(corner, old, new) for (corner, old), (_, new) in zip(old_liberty, new_liberty)]
                label = level if not revision else f"{level} ({revision})"
                jobs.append((label, (old_lef, new_lef), pairs))

    status = SAME
    verdicts = []
    for label, lef_pair, liberty_pairs in jobs:
        report, level_status = compare_level(label, lef_pair, liberty_pairs, args.limit)
        print("\n".join(report.lines))
        print(flush=True)
        verdicts.append(report.lines[-1])
        status = max(status, level_status)

    print("Summary")
    for verdict in verdicts:
        print(f"  {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
