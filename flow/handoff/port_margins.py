#!/usr/bin/env python3
"""Port margins and clock figures of each revision, from the sessions of port_margins.tcl."""

import argparse
import math
import os
import re
import sys

LEVELS = ("bpr_top", "bpr_slice", "bpr_lease")
LEVEL_NAMES = {"bpr_slice": "slice", "bpr_lease": "lease", "bpr_top": "die"}
REVISION_NAMES = {"base": "Base revision", "stepping_b": "Stepping B"}
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")
INSERTION_SLEW = 20.0
THINNEST = 5


class ViewError(Exception):
    pass


class Group:
    """Ports of one interface, found by name and direction, with the checks that each mode times."""

    def __init__(self, label, pattern, direction, func=CHECKS, shift=CHECKS):
        self.label = label
        self.pattern = re.compile(pattern)
        self.direction = direction
        self.timed = {"func": tuple(func), "shift": tuple(shift)}

    def holds(self, port, direction):
        return direction == self.direction and self.pattern.match(port) is not None


# Interfaces of each level
# Every port but the clocks must fall in exactly one group. In the functional mode the
# die's scan ports are false paths, its reset pins have no hold check, and scan_en and
# test_mode are held by case analysis in both modes.
GROUPS = {
    "bpr_top": [
        Group("admission in", r"adm_", "input"),
        Group("admission out", r"adm_", "output"),
        Group("release in", r"rel_", "input"),
        Group("die-to-die in", r"d2d_", "input"),
        Group("die-to-die out", r"d2d_", "output"),
        Group("register port in", r"reg_", "input"),
        Group("register port out", r"reg_", "output"),
        Group("scan in", r"scan_in\[", "input", func=()),
        Group("scan out", r"scan_out\[", "output", func=()),
        Group("reset", r"rst_", "input", func=("setup",), shift=("setup",)),
        Group("test", r"(scan_en|test_mode)$", "input", func=(), shift=()),
    ],
    "bpr_slice": [
        Group("admission in", r"adm_", "input"),
        Group("admission out", r"adm_", "output"),
        Group("release in", r"rel_", "input"),
        Group("ring in", r"ring_", "input"),
        Group("ring out", r"ring_", "output"),
        Group("broadcast in", r"cfg_", "input"),
        Group("broadcast out", r"cfg_", "output"),
        Group("``rst_core_n``", r"rst_core_n$", "input"),
        Group("``slice_id``", r"slice_id\[", "input"),
        Group("scan in", r"scan_in\[", "input"),
        Group("scan out", r"scan_out\[", "output"),
        Group("test", r"scan_en$", "input", func=(), shift=()),
    ],
    "bpr_lease": [
        Group("ring in", r"ring_", "input"),
        Group("ring out", r"ring_", "output"),
        Group("broadcast in", r"cfg_", "input"),
        Group("broadcast out", r"cfg_", "output"),
        Group("gateway in", r"gw_", "input"),
        Group("gateway out", r"gw_", "output"),
        Group("``rst_core_n``", r"rst_core_n$", "input"),
        Group("``die_id``", r"die_id\[", "input"),
        Group("scan in", r"scan_in\[", "input"),
        Group("scan out", r"scan_out\[", "output"),
        Group("test", r"scan_en$", "input", func=(), shift=()),
    ],
}

# Table rows: label, mode, groups. A row of two groups shows them as "in / out".
DIE_ROWS = [
    ("admission in", "func", ["admission in"]),
    ("admission out", "func", ["admission out"]),
    ("release in", "func", ["release in"]),
    ("die-to-die in", "func", ["die-to-die in"]),
    ("die-to-die out", "func", ["die-to-die out"]),
    ("register port in", "func", ["register port in"]),
    ("register port out", "func", ["register port out"]),
    ("scan in, shift", "shift", ["scan in"]),
    ("scan out, shift", "shift", ["scan out"]),
]
PARTITION_ROWS = {
    "bpr_slice": [
        ("admission in", ["admission in"]),
        ("admission out", ["admission out"]),
        ("release in", ["release in"]),
        ("ring in / out", ["ring in", "ring out"]),
        ("broadcast in / out", ["broadcast in", "broadcast out"]),
        ("``rst_core_n``", ["``rst_core_n``"]),
        ("``slice_id``", ["``slice_id``"]),
        ("scan in / out", ["scan in", "scan out"]),
    ],
    "bpr_lease": [
        ("ring in / out", ["ring in", "ring out"]),
        ("broadcast in / out", ["broadcast in", "broadcast out"]),
        ("gateway in / out", ["gateway in", "gateway out"]),
        ("``rst_core_n``", ["``rst_core_n``"]),
        ("``die_id``", ["``die_id``"]),
        ("scan in / out", ["scan in", "scan out"]),
    ],
}
SHOWN = {
    "bpr_top": {(mode, name) for _, mode, names in DIE_ROWS for name in names},
    **{level: {("func", name) for _, names in rows for name in names} for level, rows in PARTITION_ROWS.items()},
}

# Sessions that each level needs
SESSIONS = {
    "bpr_top": [(mode, corner) for mode in MODES for corner in CORNERS],
    "bpr_slice": [("func", corner) for corner in CORNERS],
    "bpr_lease": [("func", corner) for corner in CORNERS],
}


# Sessions

def read_session(path, level, corner, mode):
    """Reads one session's clocks and the worst path (or the reason for none) of each port and check."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}, so the session did not run")
    if not lines or lines[0].split() != ["session", level, corner, mode]:
        raise ViewError(f"{path} is not the {mode} session of {level} at {corner}")
    if lines[-1] != "end":
        raise ViewError(f"{path} has no end line, so the session did not finish")

    clocks = {}
    ports = {}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        try:
            if words[0] == "clock" and len(words) == 6:
                clocks[words[1]] = {"ports": words[2].split(","), "period": float(words[3]),
                                    "registers": int(words[4]), "mean": float(words[5])}
            elif words[0] == "path" and len(words) == 7 and words[2] in DIRECTIONS and words[3] in CHECKS \
                    and words[6] in ("cell", "sram", "partition", "port"):
                record = ports.setdefault(words[1], {"direction": words[2]})
                if words[3] in record or record["direction"] != words[2]:
                    raise ValueError
                if not math.isfinite(float(words[4])):
                    raise ValueError
                record[words[3]] = {"slack": float(words[4]), "far": words[5], "kind": words[6]}
            elif words[0] == "untimed" and len(words) == 5 and words[2] in DIRECTIONS and words[3] in CHECKS \
                    and words[4] in ("constant", "unloaded", "unconstrained"):
                record = ports.setdefault(words[1], {"direction": words[2]})
                if words[3] in record or record["direction"] != words[2]:
                    raise ValueError
                record[words[3]] = {"untimed": words[4]}
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ViewError(f"{path}:{number}: cannot parse '{line}'")

    if not clocks:
        raise ViewError(f"{path} names no clock")
    if not ports:
        raise ViewError(f"{path} names no port")
    for port, record in ports.items():
        for check in CHECKS:
            if check not in record:
                raise ViewError(f"{path}: no {check} line for {port}")
    return {"path": path, "clocks": clocks, "ports": ports}


def timed(record, check):
    return "slack" in record[check]


# Hand-off views

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


SDC_PORTS = re.compile(r"\[get_ports \{([^}]+)\}\]")


def read_sdc(path):
    """Clocks, uncertainties, driving cells of the clock ports and the port delays of a written SDC."""
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    uncertainty = {}
    drivers = {}
    delays = {}
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        command = words[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot parse '{line}'")
            clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot parse '{line}'")
            uncertainty.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
        elif command == "set_driving_cell":
            match = re.search(r"-lib_cell (\S+)", line)
            ports = SDC_PORTS.findall(line)
            if not match or not ports:
                raise ViewError(f"{path}:{number}: cannot parse '{line}'")
            for port in ports:
                drivers[port] = match.group(1)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]", line)
            ports = SDC_PORTS.findall(line)
            if not match or not ports:
                raise ViewError(f"{path}:{number}: cannot parse '{line}'")
            sides = [side for side in ("min", "max") if f" -{side} " in line] or ["min", "max"]
            reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", line)
            for port in ports:
                for side in sides:
                    delays.setdefault(port, {})[side] = {
                        "delay": float(match.group(2)), "clock": match.group(3),
                        "reference": reference.group(1) if reference else None}
    if not clocks:
        raise ViewError(f"{path} creates no clock")
    return {"path": path, "clocks": clocks, "uncertainty": uncertainty, "drivers": drivers, "delays": delays}


def read_lef_pins(path, macro):
    """Edge and layer of every pin of a LEF macro, from where its shapes touch the outline."""
    text = read_text(path)
    match = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise ViewError(f"{path}: {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        edges = set()
        layers = set()
        for layer, shapes in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", pin.group(2)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                left, bottom, right, top = map(float, rect)
                touches = {"west": abs(left) < 1e-3, "east": abs(right - width) < 1e-3,
                           "south": abs(bottom) < 1e-3, "north": abs(top - height) < 1e-3}
                edges.update(edge for edge, touch in touches.items() if touch)
                layers.add(layer)
        pins[pin.group(1)] = {"edges": edges, "layers": layers}
    if not pins:
        raise ViewError(f"{path}: {macro} has no pin")
    return pins


def liberty_group(text, start, path):
    """The body of the Liberty group whose opening brace follows start."""
    opening = text.find("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ViewError(f"{path}: a group at character {start} is not closed")


def interpolate(index, values, point, where):
    if len(index) != len(values) or len(index) < 2:
        raise ViewError(f"{where}: index and values differ in length")
    if not index[0] <= point <= index[-1]:
        raise ViewError(f"{where}: {point} ps lies outside the table ({index[0]} to {index[-1]} ps)")
    for low in range(len(index) - 1):
        if index[low] <= point <= index[low + 1]:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def clock_insertion(path, clock):
    """Earliest and latest insertion delay of a clock pin (rising, at the table's input slew)."""
    text = read_text(path)
    match = re.search(rf'pin\("{re.escape(clock)}"\)\s*\{{', text)
    if not match:
        raise ViewError(f"{path} has no pin {clock}")
    pin = liberty_group(text, match.start(), path)
    templates = {}
    for template in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        variable = re.search(r"variable_1 : (\w+)\s*;", template.group(2))
        index = re.search(r'index_1\("([^"]+)"\)', template.group(2))
        if variable and index:
            templates[template.group(1)] = (variable.group(1), [float(value) for value in index.group(1).split(",")])

    found = {}
    for timing in re.finditer(r"timing\(\)\s*\{", pin):
        body = liberty_group(pin, timing.start(), path)
        kind = re.search(r"timing_type : (\w+)\s*;", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        where = f"{path}, {clock}, {kind.group(1)}"
        if kind.group(1) in found:
            raise ViewError(f"{where}: more than one group")
        table = re.search(r'cell_rise\((\w+)\)\s*\{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\);', body)
        if not table or table.group(1) not in templates and not table.group(2):
            raise ViewError(f"{where}: cannot read the rise table")
        if table.group(2):
            index = [float(value) for value in table.group(2).split(",")]
        else:
            variable, index = templates[table.group(1)]
            if variable != "input_net_transition":
                raise ViewError(f"{where}: the table's variable is {variable}, not the input slew")
        values = [float(value) for value in table.group(3).split(",")]
        found[kind.group(1)] = interpolate(index, values, INSERTION_SLEW, where)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in found:
            raise ViewError(f"{path}: {clock} has no {kind} group")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


# Groups and figures

def port_groups(level, mode, session):
    """Splits a session's ports into the level's groups, and checks each group against its mode."""
    members = {group.label: [] for group in GROUPS[level]}
    clock_ports = {port for clock in session["clocks"].values() for port in clock["ports"]}
    for port, record in session["ports"].items():
        if port in clock_ports:
            continue
        matches = [group for group in GROUPS[level] if group.holds(port, record["direction"])]
        if len(matches) != 1:
            raise ViewError(f"{session['path']}: {port} ({record['direction']}) falls in "
                            f"{len(matches)} groups of {level}")
        members[matches[0].label].append(port)

    for group in GROUPS[level]:
        ports = members[group.label]
        if not ports:
            raise ViewError(f"{session['path']}: group {group.label} of {level} has no port")
        for check in CHECKS:
            count = sum(timed(session["ports"][port], check) for port in ports)
            if check in group.timed[mode] and not count:
                raise ViewError(f"{session['path']}: no {check} path at {group.label}")
            if check not in group.timed[mode] and count:
                raise ViewError(f"{session['path']}: {count} {check} paths at {group.label}, "
                                f"which the {mode} mode should not time")
    return members


def worst(session, ports, check):
    """The port whose path has the least slack, with that path."""
    paths = [(session["ports"][port][check], port) for port in ports if timed(session["ports"][port], check)]
    if not paths:
        return None
    path, port = min(paths, key=lambda item: (item[0]["slack"], item[1]))
    return {"port": port, **path}


def budgets(sdc, ports, where):
    """The clocks and largest outside delays of a group's ports."""
    clocks = set()
    delays = set()
    for port in ports:
        if port not in sdc["delays"] or "max" not in sdc["delays"][port]:
            continue
        clocks.add(sdc["delays"][port]["max"]["clock"])
        delays.add(sdc["delays"][port]["max"]["delay"])
    if not delays:
        raise ViewError(f"{sdc['path']}: no port of {where} has a budget")
    return clocks, delays


def level_figures(revision, level, sessions, views):
    """Everything that the tables show of one level of one revision."""
    figures = {"groups": {}, "clocks": {}, "untimed": [], "thinnest": []}
    sdcs = {}
    for mode, corner in SESSIONS[level]:
        session = sessions[mode, corner]
        sdc = read_sdc(os.path.join(views, revision, level, f"{level}_{mode}_{corner}.sdc"))
        sdcs[mode, corner] = sdc
        for name, clock in session["clocks"].items():
            if name not in sdc["clocks"] or abs(sdc["clocks"][name]["period"] - clock["period"]) > 1e-3:
                raise ViewError(f"{sdc['path']}: {name} does not have the session's period of "
                                f"{clock['period']} ps, so its times are in another unit")
            if sdc["drivers"].get(clock["ports"][0]) != "BUFx4_ASAP7_75t_L":
                raise ViewError(f"{sdc['path']}: {clock['ports'][0]} is not driven by a BUFx4_ASAP7_75t_L")
        session["members"] = port_groups(level, mode, session)

    for mode in MODES:
        if (mode, "slow") not in sessions:
            continue
        slow, fast = sessions[mode, "slow"], sessions[mode, "fast"]
        if set(slow["ports"]) != set(fast["ports"]):
            raise ViewError(f"{level} {mode}: the corners' sessions see different ports")
        for group in GROUPS[level]:
            ports = slow["members"][group.label]
            if not group.timed[mode]:
                continue
            clocks, delays = budgets(sdcs[mode, "slow"], ports, f"{group.label} of {level}")
            if budgets(sdcs[mode, "fast"], ports, f"{group.label} of {level}") != (clocks, delays):
                raise ViewError(f"{level} {mode}: the corners' SDCs give {group.label} different budgets")
            entry = {"ports": ports, "clocks": clocks, "delays": delays}
            for check, session in (("setup", slow), ("hold", fast)):
                entry[check] = worst(session, ports, check) if check in group.timed[mode] else None
            # Hold is read at FF, so a group whose hold is thinner at SS is flagged.
            entry["hold_slow"] = worst(slow, ports, "hold") if "hold" in group.timed[mode] else None
            figures["groups"][mode, group.label] = entry
            for port in ports:
                for corner, session in (("slow", slow), ("fast", fast)):
                    for check in group.timed[mode]:
                        record = session["ports"][port][check]
                        if "untimed" in record:
                            figures["untimed"].append((mode, corner, check, port, record["untimed"]))

        for name, clock in slow["clocks"].items():
            figures["clocks"].setdefault(name, {})[mode] = {
                "period": clock["period"], "ports": clock["ports"], "registers": clock["registers"],
                "mean": (clock["mean"], fast["clocks"][name]["mean"]),
                "uncertainty": sdcs[mode, "slow"]["uncertainty"].get(name, {})}

    func_fast = sessions["func", "fast"]
    holds = []
    for port, record in func_fast["ports"].items():
        if timed(record, "hold"):
            holds.append((record["hold"]["slack"], port, record["hold"]["far"], record["hold"]["kind"]))
    figures["thinnest"] = sorted(holds)[:THINNEST]

    for name in figures["clocks"]:
        figures["clocks"][name]["insertion"] = {
            corner: clock_insertion(os.path.join(views, revision, level, f"{level}_{corner}.lib"), name)
            for corner in CORNERS}
    return figures


# Tables

def number(value, digits=1, sign=True):
    text = f"{value:,.{digits}f}"
    return f"+{text}" if sign and value >= 0 else text


def budget(value):
    return f"{value:,.1f}".removesuffix(".0")


def slack(path):
    if path is None:
        return "no check"
    mark = " (SRAM)" if path["kind"] == "sram" else ""
    return number(path["slack"]) + mark


def simple_table(header_rows, rows):
    """A reStructuredText simple table; each header row and row is a list of cells."""
    columns = len(header_rows[0])
    widths = [max(len(row[column]) for row in header_rows + rows) for column in range(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule] + [line(row) for row in header_rows] + [rule] + [line(row) for row in rows] + [rule]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def joined(values, form):
    return " / ".join(form(value) for value in sorted(values))


def edge_of(pins, ports, where):
    edges = set()
    for port in ports:
        if port not in pins:
            raise ViewError(f"the die's LEF has no pin {port} ({where})")
        edges |= pins[port]["edges"]
    if not edges:
        raise ViewError(f"no pin of {where} lies on the die's edge")
    return ", ".join(sorted(edges))


def path_text(entry, check):
    path = entry[check]
    if path is None:
        return "no check"
    return f"``{path['port']}`` to ``{path['far']}``, {path['kind']}"


def clock_rows(figures, pins):
    rows = []
    for name, clock in figures["clocks"].items():
        func = clock["func"]
        port = func["ports"][0]
        if port not in pins:
            raise ViewError(f"the die's LEF has no pin {port}")
        period = func["period"] / 1000
        uncertainty = func["uncertainty"]
        if set(uncertainty) != {"setup", "hold"}:
            raise ViewError(f"the die's functional SDC gives {name} no setup and hold uncertainty")
        low_slow, high_slow = clock["insertion"]["slow"]
        low_fast, high_fast = clock["insertion"]["fast"]
        place = sorted(pins[port]["edges"]) + sorted(pins[port]["layers"])
        rows.append([f"``{name}``", ", ".join(place),
                     f"{period:.1f} ns" if period >= 10 else f"{period:.3f} ns",
                     f"{budget(uncertainty['setup'])} / {budget(uncertainty['hold'])} ps",
                     f"{low_slow:.1f} to {high_slow:.1f}", f"{low_fast:.1f} to {high_fast:.1f}",
                     f"{func['mean'][0]:.1f} / {func['mean'][1]:.1f}"])
    return rows


def revision_text(results, pins):
    die = results["bpr_top"]
    text = []

    # Clocks
    text += ["Clocks", "~" * 6, ""]
    text += simple_table(
        [["Clock", "Pin", "Period", "Uncertainty", "Insertion at SS", "Insertion at FF", "Mean arrival"],
         ["", "", "", "setup / hold", "(ps)", "(ps)", "SS / FF (ps)"]],
        clock_rows(die, pins)) + [""]
    counts = ", ".join(f"{clock['func']['registers']} (``{name}``)" for name, clock in die["clocks"].items())
    text += [f"The mean arrival is taken over the die's own registers, {counts}.", ""]
    rows = []
    for level in ("bpr_slice", "bpr_lease"):
        clock = results[level]["clocks"]["clk_core"]
        rows.append([LEVEL_NAMES[level]] + [f"{low:.1f} to {high:.1f}" for low, high in
                                            (clock["insertion"][corner] for corner in CORNERS)]
                    + [f"{clock['func']['mean'][0]:.1f} / {clock['func']['mean'][1]:.1f}"])
    text += simple_table([["Partition", "Insertion at SS", "Insertion at FF", "Mean arrival"],
                          ["", "(ps)", "(ps)", "SS / FF (ps)"]], rows) + [""]

    # Die ports
    text += ["Port budgets", "~" * 12, ""]
    rows = []
    setters = []
    for label, mode, labels in DIE_ROWS:
        entry = die["groups"][mode, labels[0]]
        clocks = joined(entry["clocks"], lambda name: f"``{name}``")
        rows.append([label, edge_of(pins, entry["ports"], label), clocks, joined(entry["delays"], budget),
                     slack(entry["setup"]), slack(entry["hold"])])
        setters.append([label, "die", path_text(entry, "setup"), path_text(entry, "hold")])
    text += simple_table([["Interface", "Edge", "Clock", "Outside (ps)", "Setup, SS (ps)", "Hold, FF (ps)"]],
                         rows) + [""]
    reset = die["groups"]["func", "reset"]
    text += [f"The reset pins have no hold check. Their thinnest setup margin at SS is "
             f"{number(reset['setup']['slack'])} ps (``{reset['setup']['port']}``), against the bound of "
             f"one period of their own clock.", ""]

    # Partition ports
    rows = []
    for level in ("bpr_slice", "bpr_lease"):
        groups = results[level]["groups"]
        for label, labels in PARTITION_ROWS[level]:
            entries = [groups["func", name] for name in labels]
            delays = set().union(*(entry["delays"] for entry in entries))
            rows.append([label, " / ".join(joined(entry["delays"], budget) for entry in entries)
                         if len(delays) > 1 else joined(delays, budget),
                         " / ".join(slack(entry["setup"]) for entry in entries),
                         " / ".join(slack(entry["hold"]) for entry in entries), LEVEL_NAMES[level]])
            for name, entry in zip(labels, entries):
                setters.append([name, LEVEL_NAMES[level], path_text(entry, "setup"), path_text(entry, "hold")])
    text += simple_table([["Partition interface", "Outside (ps)", "Setup, SS (ps)", "Hold, FF (ps)", "Level"]],
                         rows) + [""]

    # Where each margin is set
    text += ["The ports that set each margin, and the far end of the path (the endpoint of an input's",
             "path, the startpoint of an output's), are these:", ""]
    text += list_table(["Interface", "Level", "Setup at SS", "Hold at FF"], setters) + [""]

    flagged = []
    for level in LEVELS:
        for (mode, label), entry in results[level]["groups"].items():
            if (mode, label) not in SHOWN[level]:
                continue
            if entry["hold"] and entry["hold_slow"] and entry["hold_slow"]["slack"] < entry["hold"]["slack"]:
                flagged.append(f"{label} ({LEVEL_NAMES[level]}, {mode}) has "
                               f"{number(entry['hold_slow']['slack'])} ps of hold at SS")
    if flagged:
        text += ["Hold is thinner at SS than at FF here: " + "; ".join(flagged) + ".", ""]

    # Thinnest hold margins
    rows = []
    for level in LEVELS:
        for value, port, far, kind in results[level]["thinnest"]:
            rows.append([LEVEL_NAMES[level], f"``{port}``", number(value), f"``{far}``", kind])
    text += [f"The {THINNEST} thinnest hold margins at FF in the functional mode, by port:", ""]
    text += list_table(["Level", "Port", "Hold, FF (ps)", "Far end", "Kind"], rows) + [""]

    # Ports without a timed path
    lines = []
    for level in LEVELS:
        counts = {}
        for mode, corner, check, port, reason in results[level]["untimed"]:
            counts.setdefault((mode, check, reason, re.sub(r"\[\d+\]$", "", port)), set()).add(port)
        for (mode, check, reason, base), ports in sorted(counts.items()):
            lines.append(f"* {LEVEL_NAMES[level]}, {mode}: {len(ports)} ports of ``{base}`` have no {check} path "
                         f"({reason}), for example ``{sorted(ports)[0]}``.")
    if lines:
        text += ["Ports of a timed interface without a path of their own:", ""] + lines + [""]
    return text


def compare(results):
    """Figures that differ between the revisions by 0.1 ps or more."""
    rows = []
    base, other = results["base"], results["stepping_b"]
    for level in LEVELS:
        for key, entry in base[level]["groups"].items():
            if key not in SHOWN[level]:
                continue
            for check in CHECKS:
                old, new = entry[check], other[level]["groups"][key][check]
                if old and new and abs(old["slack"] - new["slack"]) >= 0.1:
                    rows.append([LEVEL_NAMES[level], f"{key[1]}, {check}" + (", shift" if key[0] == "shift" else ""),
                                 number(old["slack"]), number(new["slack"]), number(new["slack"] - old["slack"])])
        for name, clock in base[level]["clocks"].items():
            changed = other[level]["clocks"][name]
            figures = []
            for index, corner in enumerate(CORNERS):
                for side, edge in enumerate(("min", "max")):
                    figures.append((f"insertion at {CORNER_NAMES[corner]}, {edge}", clock["insertion"][corner][side],
                                    changed["insertion"][corner][side]))
                figures.append((f"mean arrival at {CORNER_NAMES[corner]}", clock["func"]["mean"][index],
                                changed["func"]["mean"][index]))
            for label, old, new in figures:
                if abs(old - new) >= 0.1:
                    rows.append([LEVEL_NAMES[level], f"``{name}`` {label}", number(old, sign=False),
                                 number(new, sign=False), number(new - old)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the revisions' hand-off views")
    parser.add_argument("--out", required=True, help="the RST tables")
    parser.add_argument("--session", nargs=5, action="append", required=True,
                        metavar=("REVISION", "LEVEL", "MODE", "CORNER", "FILE"), help="one session's output")
    args = parser.parse_args()

    sessions = {}
    faults = []
    for revision, level, mode, corner, path in args.session:
        if level not in LEVELS or mode not in MODES or corner not in CORNERS:
            faults.append(f"unknown level, mode or corner in session {revision} {level} {mode} {corner}")
            continue
        try:
            sessions.setdefault(revision, {}).setdefault(level, {})[mode, corner] = \
                read_session(path, level, corner, mode)
        except ViewError as error:
            faults.append(str(error))

    results = {}
    for revision in sessions:
        for level in LEVELS:
            missing = [f"{mode} {corner}" for mode, corner in SESSIONS[level]
                       if (mode, corner) not in sessions[revision].get(level, {})]
            if missing:
                faults.append(f"{revision} {level} has no session for {', '.join(missing)}")
    if not faults:
        for revision in sessions:
            try:
                pins = read_lef_pins(os.path.join(args.views, revision, "bpr_top", "bpr_top.lef"), "bpr_top")
                results[revision] = {"pins": pins}
                for level in LEVELS:
                    results[revision][level] = level_figures(revision, level, sessions[revision][level], args.views)
            except ViewError as error:
                faults.append(f"{revision}: {error}")
    if faults:
        for fault in faults:
            print(f"port_margins: FAIL {fault}", file=sys.stderr)
        return 1

    title = "Port margins and clock figures"
    text = [title, "=" * len(title), "",
            f"Timed on the hand-off netlist, SPEF and SDC of each level in ``{args.views}``, the die",
            "with its partitions' timing views of the same corner, one mode and corner a session.",
            "Setup is read at SS and hold at FF, in the functional mode unless a row names the shift",
            "mode. Slacks include the clock uncertainty and are in ps. A margin marked SRAM starts or",
            "ends on an SRAM pin, whose timing view is typical only, so it is an estimate. The",
            f"insertion delays are the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of",
            f"each level's timing views at an input slew of {INSERTION_SLEW:.0f} ps. The mean arrival is the",
            "mean of the midpoint of the early and late clock arrival at the registers, with a",
            "``BUFx4_ASAP7_75t_L`` driving the clock pin.", ""]
    for revision in sorted(results, key=lambda name: (name != "base", name)):
        heading = REVISION_NAMES.get(revision, revision)
        text += [heading, "-" * len(heading), ""]
        text += revision_text(results[revision], results[revision]["pins"])
    if "base" in results and "stepping_b" in results:
        heading = "Stepping B against the base"
        text += [heading, "-" * len(heading), ""]
        rows = compare(results)
        if rows:
            text += ["Figures that differ by 0.1 ps or more:", ""]
            text += list_table(["Level", "Figure", "Base", "Stepping B", "Change"], rows) + [""]
        else:
            text += ["Every figure is the same within 0.1 ps.", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"port_margins: PASS, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
