#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

import layout

# Targets of the Runner-BPR Specification, sections Floorplan and Scan and clock gating
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
PARTITION_HEIGHT = 82.0
PARTITION_HEIGHT_TOLERANCE = 1.0
KEEP_OUT = 1.0
LEDGER_CHANNEL = 4.0
MAX_CHAIN_FLOPS = 1500
TOP_SIGNAL_LAYER = "M5"

# A macro that stands flush with an edge may be off it by up to this much.
EDGE_TOLERANCE = 1.0
# A macro side that faces the pins of another macro across a channel no wider than
# this is left to routing and hold buffers, as the ledger channel is, so it has no keep-out.
PIN_CHANNEL = 10.0

FLOP = re.compile(r"^(S?DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
RESET_SYNC_MASTER = re.compile(r"^DFFASRHQN")
RESET_SYNC_NAME = re.compile(r"reset_sync\.stage[12]_q")
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage1_q")
BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    def __init__(self, title):
        self.title = title
        self.items = []

    def item(self, name, faults, figures, details=()):
        self.items.append((name, faults, figures, list(details)))

    def print(self):
        failed = [name for name, faults, _, _ in self.items if faults]
        print(self.title)
        for name, faults, figures, details in self.items:
            print(f"  {'FAIL' if faults else 'PASS'} {name:15s} {figures}")
            for detail in details:
                print(f"       {detail}")
            for fault in faults[:20]:
                print(f"       {fault}")
            if len(faults) > 20:
                print(f"       ... {len(faults) - 20} more")
        verdict = f"FAIL ({', '.join(failed)})" if failed else "PASS"
        print(f"{self.title.split(':')[0]}: {verdict}")
        return 1 if failed else 0


# Geometry of a placed design

class Placement:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        for component in design.components.values():
            if component.master not in lef.macros:
                raise layout.ParseError(f"{design.path}: no LEF view of {component.master}")
        rows = design.row_rects(lef.sites)
        if not rows:
            raise layout.ParseError(f"{design.path}: no rows")
        self.rows = rows
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[2] for r in rows), max(r[3] for r in rows))

    def master(self, component):
        return self.lef.macros[component.master]

    def box(self, component):
        master = self.master(component)
        return layout.place_in((0.0, 0.0, master.width, master.height), master.width,
                               master.height, component.orient, component.location)

    def placed(self):
        return [c for c in self.design.components.values() if c.status != "UNPLACED"]

    def macros(self, master=None):
        return sorted((c for c in self.placed() if self.master(c).is_block()
                       and (master is None or c.master == master)),
                      key=lambda c: c.name)

    def facing(self, component):
        """Edge of the placed macro that its signal pins face."""
        master = self.master(component)
        side = master.pin_side()
        if side is None:
            return None
        width, height = master.width, master.height
        x, y = {"west": (0, height / 2), "east": (width, height / 2),
                "south": (width / 2, 0), "north": (width / 2, height)}[side]
        spot = layout.place_in((x, y, x, y), width, height, component.orient, component.location)
        box = self.box(component)
        dx = spot[0] - (box[0] + box[2]) / 2
        dy = spot[1] - (box[1] + box[3]) / 2
        if abs(dx) > abs(dy):
            return "east" if dx > 0 else "west"
        return "north" if dy > 0 else "south"

    def utilization(self):
        area = 0.0
        for component in self.design.components.values():
            master = self.master(component)
            if not master.is_physical():
                area += master.width * master.height
        core = self.core
        return area / ((core[2] - core[0]) * (core[3] - core[1]))


# Settings of the flow

def logical_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise layout.ParseError(f"{path}: {error.strerror}")
    return [line.strip() for line in text.replace("\\\n", " ").splitlines()]


def read_settings(path):
    settings = {}
    for line in logical_lines(path):
        match = re.match(r"set\s+(\w+)\s+(.+)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}\"")
    return settings


def number_setting(settings, name, faults):
    if name not in settings:
        faults.append(f"setting {name} is missing from the level's settings")
        return None
    try:
        return [float(value) for value in settings[name].split()]
    except ValueError:
        faults.append(f"setting {name} is not a number: {settings[name]}")
        return None


# Items

def check_utilization(report, floorplan, settings):
    faults = []
    setting = number_setting(settings, "utilization", faults)
    if setting and abs(setting[0] - UTILIZATION) > 0.0005:
        faults.append(f"flow setting utilization {setting[0]} differs from {UTILIZATION}")
    measured = floorplan.utilization()
    if abs(measured - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"{100 * measured:.1f}% at the floorplan, target {100 * UTILIZATION:.0f}% "
                      f"within {100 * UTILIZATION_TOLERANCE:.0f} point")
    report.item("utilization", faults, f"{100 * measured:.1f}% at the floorplan (target "
                f"{100 * UTILIZATION:.0f}%)")


def check_height(report, placement):
    die = placement.design.die
    core = placement.core
    height = die[3] - die[1]
    faults = []
    if abs(height - PARTITION_HEIGHT) > PARTITION_HEIGHT_TOLERANCE:
        faults.append(f"partition height {height:.2f} um, target {PARTITION_HEIGHT:.0f} um "
                      f"within {PARTITION_HEIGHT_TOLERANCE:.0f} um")
    report.item("height", faults, f"partition {die[2] - die[0]:.3f} x {height:.3f} um, core "
                f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um (target height {PARTITION_HEIGHT:.0f} um)")


OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def pin_channels(placement):
    """Macro sides that face a neighbour macro's pins across a narrow channel."""
    open_sides = {}
    macros = [(m, placement.box(m), placement.facing(m)) for m in placement.macros()]
    for macro, box, facing in macros:
        for other, other_box, _ in macros:
            if other is macro:
                continue
            dx, dy = layout.gap(box, other_box)
            across = {"west": other_box[2] <= box[0] and dy == 0,
                      "east": other_box[0] >= box[2] and dy == 0,
                      "south": other_box[3] <= box[1] and dx == 0,
                      "north": other_box[1] >= box[3] and dx == 0}
            if facing in across and across[facing] and max(dx, dy) <= PIN_CHANNEL:
                open_sides.setdefault(macro.name, set()).add(facing)
                open_sides.setdefault(other.name, set()).add(OPPOSITE[facing])
    return open_sides


def keep_out_bands(box, open_sides):
    k = KEEP_OUT
    x0, y0, x1, y1 = box
    bands = {"west": (x0 - k, y0 - k, x0, y1 + k), "east": (x1, y0 - k, x1 + k, y1 + k),
             "south": (x0, y0 - k, x1, y0), "north": (x0, y1, x1, y1 + k)}
    return {side: band for side, band in bands.items() if side not in open_sides}


def check_keep_outs(report, placement, settings, legal):
    faults = []
    keep_out = number_setting(settings, "macro_keepout", faults)
    if keep_out and keep_out[0] < KEEP_OUT:
        faults.append(f"flow setting macro_keepout {keep_out[0]} is below {KEEP_OUT} um")
    macros = placement.macros()
    if not macros:
        faults.append("no macros placed")
    open_sides = pin_channels(placement)
    cells = [(c, placement.box(c)) for c in placement.placed() if not placement.master(c).is_block()]
    blockages = placement.design.placement_blockages
    intruders = 0
    for macro in macros:
        name = layout.unescape(macro.name)
        bands = keep_out_bands(placement.box(macro), open_sides.get(macro.name, set()))
        halo = dict(zip(("west", "south", "east", "north"), macro.halo or (0, 0, 0, 0)))
        for side, band in bands.items():
            if halo[side] >= KEEP_OUT:
                continue
            bare = [piece for row in placement.rows if layout.overlaps(row, band)
                    for piece in layout.subtract((max(row[0], band[0]), max(row[1], band[1]),
                                                  min(row[2], band[2]), min(row[3], band[3])), blockages)]
            if bare:
                area = sum((p[2] - p[0]) * (p[3] - p[1]) for p in bare)
                faults.append(f"{name}: {area:.2f} um2 of rows in the {side} keep-out are not blocked")
        inside = [c.name for c, rect in cells if any(layout.overlaps(rect, band) for band in bands.values())]
        intruders += len(inside)
        if inside and legal:
            faults.append(f"{name}: {len(inside)} cells inside the keep-out, "
                          f"{', '.join(layout.unescape(n) for n in inside[:3])}")
    channels = sorted(f"{layout.unescape(name).removesuffix('.u_macro')} {'/'.join(sorted(sides))}"
                      for name, sides in open_sides.items())
    details = [f"open pin channel sides: {', '.join(channels) or 'none'}"]
    if not legal:
        details.append("cells are not legalized yet, so those inside a keep-out are counted but not judged")
    report.item("keep-out", faults, f"{KEEP_OUT} um around {len(macros)} macros, {intruders} cells inside, "
                f"{len(blockages)} blockages", details)


def pin_side(design, pin):
    x0, y0, x1, y1 = design.die
    rects = [rect for _, rect in pin.shapes]
    box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    distances = {"west": box[0] - x0, "south": box[1] - y0, "east": x1 - box[2], "north": y1 - box[3]}
    return min(distances, key=distances.get)


def check_pin_sides(report, design, rules):
    faults = []
    counts = []
    for pattern, side in rules:
        pins = [p for p in design.pins.values() if fnmatch.fnmatchcase(layout.unescape(p.name), pattern)]
        if not pins:
            faults.append(f"no pin matches {pattern}")
            continue
        for pin in pins:
            if not pin.shapes:
                faults.append(f"{pin.name} is not placed")
            elif pin_side(design, pin) != side:
                faults.append(f"{pin.name} is on the {pin_side(design, pin)} edge, not {side}")
        counts.append(f"{pattern} {len(pins)} {side}")
    report.item("pin-sides", faults, ", ".join(counts))


def stacked(placement, group):
    boxes = sorted((placement.box(m) for m in group), key=lambda b: b[1])
    same_x = max(b[0] for b in boxes) - min(b[0] for b in boxes) < 0.001
    return same_x and all(low[3] <= high[1] + 0.001 for low, high in zip(boxes, boxes[1:]))


def slice_macros(placement, faults):
    banks = placement.macros("fakeregfile_128x64")
    ledgers = placement.macros("fakeram7_256x32")
    if len(banks) != 4 or len(ledgers) != 1:
        faults.append(f"expected 4 record banks and 1 ledger, found {len(banks)} and {len(ledgers)}")
        return
    core = placement.core
    middle = (core[0] + core[2]) / 2
    west = [b for b in banks if sum(placement.box(b)[0::2]) / 2 < middle]
    east = [b for b in banks if b not in west]
    if len(west) != 2:
        faults.append(f"expected two record banks on each side, found {len(west)} west and {len(east)} east")
        return

    # Record pairs face each other across the decision unit. Only the west pair is mirrored.
    for side, pair, inward, orients in (("west", west, "east", layout.FLIPPED), ("east", east, "west", {"N"})):
        if not stacked(placement, pair):
            faults.append(f"the {side} record banks are not a stacked pair")
        for bank in pair:
            facing = placement.facing(bank)
            if facing != inward:
                faults.append(f"{side} record bank {layout.unescape(bank.name)} faces {facing}, not {inward}")
            if bank.orient not in orients:
                wanted = "mirrored" if side == "west" else "in R0"
                faults.append(f"{side} record bank {layout.unescape(bank.name)} is {bank.orient}, not {wanted}")
    west_edge = min(placement.box(b)[0] for b in west) - core[0]
    if west_edge > EDGE_TOLERANCE:
        faults.append(f"the west record pair stands {west_edge:.2f} um from the west core edge")

    # Ledger outboard of the east pair at the east edge, in R0, facing its channel
    ledger = ledgers[0]
    box = placement.box(ledger)
    pair_x1 = max(placement.box(b)[2] for b in east)
    if core[2] - box[2] > EDGE_TOLERANCE:
        faults.append(f"the ledger stands {core[2] - box[2]:.2f} um from the east core edge")
    if box[0] - pair_x1 < LEDGER_CHANNEL - 0.001:
        faults.append(f"the channel between the east record pair and the ledger is "
                      f"{box[0] - pair_x1:.2f} um, under {LEDGER_CHANNEL} um")
    if ledger.orient != "N" or placement.facing(ledger) != "west":
        faults.append(f"the ledger is {ledger.orient} facing {placement.facing(ledger)}, not N facing west")


def lease_macros(placement, faults):
    tables = placement.macros("fakeram_256x64")
    estimates = placement.macros("fakeram7_64x28")
    if len(tables) != 2 or len(estimates) != 4:
        faults.append(f"expected 2 table macros and 4 estimate banks, found {len(tables)} and {len(estimates)}")
        return
    core = placement.core
    table_boxes = sorted((placement.box(t) for t in tables), key=lambda b: b[0])

    # Table halves side by side in the north part, the western one at the west edge
    if abs(table_boxes[0][1] - table_boxes[1][1]) > 0.001 or layout.overlaps(*table_boxes):
        faults.append("the table macros do not stand side by side")
    if table_boxes[0][0] - core[0] > EDGE_TOLERANCE:
        faults.append(f"the western table macro stands {table_boxes[0][0] - core[0]:.2f} um from the west core edge")
    if core[3] - max(b[3] for b in table_boxes) > EDGE_TOLERANCE:
        faults.append("the table macros do not stand at the north core edge")
    for table in tables:
        if table.orient not in layout.FLIPPED or placement.facing(table) != "east":
            faults.append(f"table macro {layout.unescape(table.name)} is {table.orient} facing "
                          f"{placement.facing(table)}, not mirrored facing east")

    # Estimate banks in one column in the south part, near the west edge, facing the gateway
    if not stacked(placement, estimates):
        faults.append("the estimate banks do not stand in one column")
    west_quarter = core[0] + (core[2] - core[0]) / 4
    for bank in estimates:
        box = placement.box(bank)
        if box[0] > west_quarter:
            faults.append(f"estimate bank {layout.unescape(bank.name)} stands {box[0] - core[0]:.2f} um "
                          f"from the west core edge, beyond the west quarter")
        if box[3] > min(b[1] for b in table_boxes) + 0.001:
            faults.append(f"estimate bank {layout.unescape(bank.name)} is not below the table")
        if bank.orient != "N" or placement.facing(bank) != "west":
            faults.append(f"estimate bank {layout.unescape(bank.name)} is {bank.orient} facing "
                          f"{placement.facing(bank)}, not N facing west")


def check_macros(report, placement, arrange):
    faults = []
    arrange(placement, faults)
    details = []
    for macro in placement.macros():
        box = placement.box(macro)
        details.append(f"{macro.master:20s} {macro.orient:2s} at ({box[0]:.2f}, {box[1]:.2f}), "
                       f"pins face {placement.facing(macro)}")
    report.item("macros", faults, f"{len(placement.macros())} macros", details)


# Scan chains

class Connectivity:
    def __init__(self, placement):
        self.placement = placement
        design = placement.design
        self.net_of = {}
        self.loads = {}
        self.drivers = {}
        for net in design.nets.values():
            loads, drivers = [], []
            for inst, pin in net.connections:
                self.net_of[(inst, pin)] = net.name
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is None:
                        raise layout.ParseError(f"net {net.name} names a missing pin {pin}")
                    (drivers if port.direction == "INPUT" else loads).append((inst, pin))
                    continue
                component = design.components.get(inst)
                if component is None:
                    raise layout.ParseError(f"net {net.name} names a missing instance {inst}")
                lef_pin = placement.master(component).pins.get(pin)
                if lef_pin is None:
                    raise layout.ParseError(f"{component.master} has no pin {pin}")
                (drivers if lef_pin.direction == "OUTPUT" else loads).append((inst, pin))
            self.loads[net.name] = loads
            self.drivers[net.name] = drivers
        self.roots = {}

    def master_name(self, inst):
        return self.placement.design.components[inst].master

    def through_buffers(self, net):
        """Loads of a net that are not buffers or inverters, following those."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and BUFFER.match(self.master_name(inst)):
                    master = self.placement.lef.macros[self.master_name(inst)]
                    for output in master.outputs():
                        if (inst, output) in self.net_of:
                            pending.append(self.net_of[(inst, output)])
                else:
                    found.append((inst, pin))
        return found

    def clock_root(self, net):
        path = []
        while net not in self.roots:
            path.append(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                root = f"no driver on {net}"
                break
            if len(drivers) > 1:
                root = f"{len(drivers)} drivers on {net}"
                break
            inst, pin = drivers[0]
            if inst == "PIN":
                root = pin
                break
            master = self.master_name(inst)
            source = "CLK" if CLOCK_GATE.match(master) else None
            if BUFFER.match(master):
                source = self.placement.lef.macros[master].inputs()[0]
            if source is None or (inst, source) not in self.net_of:
                root = f"{layout.unescape(inst)} ({master})"
                break
            net = self.net_of[(inst, source)]
            if net in path:
                root = f"a loop through {net}"
                break
        else:
            root = self.roots[net]
        for visited in path:
            self.roots[visited] = root
        return root


def check_scan(report, placement, settings, chains_target):
    faults = []
    design = placement.design
    setting = number_setting(settings, "scan_chains", faults)
    if setting and int(setting[0]) != chains_target:
        faults.append(f"flow setting scan_chains {int(setting[0])} differs from {chains_target}")
    connectivity = Connectivity(placement)

    flops = {c.name: c for c in design.components.values() if FLOP.match(c.master)}
    def is_reset_sync(name):
        return bool(RESET_SYNC_MASTER.match(flops[name].master) or RESET_SYNC_NAME.search(layout.unescape(name)))

    ports_in = sorted((p for p in design.pins if re.fullmatch(r"scan_in\[\d+\]", p)),
                      key=lambda p: int(p[8:-1]))
    ports_out = {p for p in design.pins if re.fullmatch(r"scan_out\[\d+\]", p)}
    if len(ports_in) != chains_target or len(ports_out) != chains_target:
        faults.append(f"{len(ports_in)} scan_in and {len(ports_out)} scan_out ports, "
                      f"expected {chains_target} of each")

    on_chain = {}
    lengths = []
    clocks = []
    for index, port in enumerate(ports_in):
        chain = []
        net = design.pins[port].net
        ending = None
        while net:
            loads = connectivity.through_buffers(net)
            inputs = [(inst, pin) for inst, pin in loads
                      if inst != "PIN" and pin == "SI" and SCAN_FLOP.match(connectivity.master_name(inst))]
            outputs = [pin for inst, pin in loads if inst == "PIN" and pin in ports_out]
            if len(inputs) + len(outputs) != 1:
                faults.append(f"chain {index}: net {net} reaches {len(inputs)} scan inputs and "
                              f"{len(outputs)} scan outputs")
                break
            if outputs:
                ending = outputs[0]
                break
            flop = inputs[0][0]
            if flop in on_chain:
                faults.append(f"chain {index}: {layout.unescape(flop)} is already on chain {on_chain[flop]}")
                break
            on_chain[flop] = index
            chain.append(flop)
            output = connectivity.placement.lef.macros[connectivity.master_name(flop)].outputs()
            net = connectivity.net_of.get((flop, output[0])) if output else None
            if not net:
                faults.append(f"chain {index}: {layout.unescape(flop)} drives nothing")
        if ending is not None and ending != f"scan_out[{index}]":
            faults.append(f"chain {index} starts at {port} and ends at {ending}")
        lengths.append(len(chain))
        if len(chain) > MAX_CHAIN_FLOPS:
            faults.append(f"chain {index} holds {len(chain)} flops, over {MAX_CHAIN_FLOPS}")
        roots = set()
        for flop in chain:
            clock = connectivity.net_of.get((flop, "CLK"))
            root = connectivity.clock_root(clock) if clock else None
            if root is None or root.startswith("no driver"):
                faults.append(f"chain {index}: {layout.unescape(flop)} has no driven clock")
            roots.add(root)
        clocks.append("/".join(sorted(map(str, roots))))
        if len(roots) > 1:
            faults.append(f"chain {index} crosses clock domains: {', '.join(sorted(map(str, roots)))}")
        for flop in chain:
            if is_reset_sync(flop):
                faults.append(f"chain {index} runs through the reset synchronizer flop {layout.unescape(flop)}")
        if chain and SYNC_FIRST_STAGE.search(layout.unescape(chain[-1])):
            faults.append(f"chain {index} ends on the synchronizer first stage {layout.unescape(chain[-1])}")

    for name, flop in sorted(flops.items()):
        if name in on_chain or is_reset_sync(name):
            continue
        if SCAN_FLOP.match(flop.master):
            faults.append(f"scan flop {layout.unescape(name)} is on no chain")
        else:
            faults.append(f"flop {layout.unescape(name)} ({flop.master}) is not a scan flop")

    report.item("scan-chains", faults, f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops "
                f"(at most {MAX_CHAIN_FLOPS}), {len(on_chain)} of {len(flops)} flops stitched",
                [f"chain clocks: {', '.join(clocks)}"])


def signal_layer_commands(path, settings):
    """Yields (command, layer) for every layer that a script gives to signal routing or pins."""
    flags = {
        "set_routing_layers": [r"-signal\s+(\S+)"],
        "global_route": [r"-(?:max|top)_routing_layer\s+(\S+)"],
        "detailed_route": [r"-(?:max|top)_routing_layer\s+(\S+)"],
        "place_pins": [r"-hor_layers\s+(\{[^}]*\}|\S+)", r"-ver_layers\s+(\{[^}]*\}|\S+)"],
        "place_pin": [r"-layer\s+(\S+)"],
        "set_io_pin_constraint": [r"-layer\s+(\S+)"],
    }
    for line in logical_lines(path):
        words = line.lstrip("{[ ").split()
        if not words or words[0] not in flags:
            continue
        for pattern in flags[words[0]]:
            for value in re.findall(pattern, line):
                value = value.strip("{}")
                value = re.sub(r"\$(\w+)", lambda m: settings.get(m.group(1), m.group(0)), value)
                yield words[0], value


def check_routing_layers(report, placement, settings, scripts, lef):
    faults = []
    top = lef.layer_rank(TOP_SIGNAL_LAYER)
    signal_limit = None
    for path in scripts:
        for command, value in signal_layer_commands(path, settings):
            for layer in re.split(r"[\s-]+", value.strip()):
                if "$" in layer or layer not in lef.routing_layers:
                    faults.append(f"{os.path.basename(path)}: {command} names layer '{layer}', which is not read")
                elif lef.layer_rank(layer) > top:
                    faults.append(f"{os.path.basename(path)}: {command} uses {layer}")
            if command == "set_routing_layers":
                signal_limit = value
    if signal_limit is None:
        faults.append("no signal routing limit (set_routing_layers -signal) in the flow scripts")

    design = placement.design
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, _ in pin.shapes:
            if lef.layer_rank(layer) > top:
                faults.append(f"pin {pin.name} is on {layer}")
    for net in design.nets.values():
        for layer in net.layers:
            if lef.layer_rank(layer) > top:
                faults.append(f"net {layout.unescape(net.name)} is routed on {layer}")
    wired = sum(1 for net in design.nets.values() if net.layers)
    report.item("routing-layers", faults, f"signal limit {signal_limit or 'not set'}, "
                f"{wired} routed nets (top layer {TOP_SIGNAL_LAYER})")


LEVELS = {
    "bpr_slice": {
        "pins": [("adm_*", "south"), ("rel_*", "north"), ("ring_*", "east"), ("cfg_*", "east")],
        "macros": slice_macros,
        "chains": 6,
    },
    "bpr_lease": {
        "pins": [("ring_*", "east"), ("cfg_*", "east"), ("gw_*", "west"), ("die_id*", "west")],
        "macros": lease_macros,
        "chains": 6,
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed partition")
    parser.add_argument("--settings", required=True, help="the level's settings script")
    parser.add_argument("--scripts", nargs="+", required=True, help="stage scripts that the level runs")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and standard-cell LEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF views")
    parser.add_argument("--not-legalized", action="store_true",
                        help="the placed DEF comes before detailed placement")
    args = parser.parse_args()
    target = LEVELS[args.level]

    try:
        lef = layout.read_lef(args.lef)
        floorplan_def = layout.read_def(args.floorplan)
        placed_def = layout.read_def(args.placed)
        for design in (floorplan_def, placed_def):
            if design.design != args.level:
                raise layout.ParseError(f"{design.path} holds {design.design}, not {args.level}")
            missing = {c.master for c in design.components.values()} - set(lef.macros)
            layout.read_lef([os.path.join(args.lef_dir, f"{name}.lef") for name in sorted(missing)], lef)
        settings = read_settings(args.settings)
        floorplan = Placement(floorplan_def, lef)
        placement = Placement(placed_def, lef)

        report = Report(f"check_targets {args.level}: {args.placed}")
        check_utilization(report, floorplan, settings)
        check_height(report, placement)
        check_macros(report, placement, target["macros"])
        check_keep_outs(report, placement, settings, not args.not_legalized)
        check_pin_sides(report, placed_def, target["pins"])
        check_scan(report, placement, settings, target["chains"])
        scripts = list(dict.fromkeys([args.settings] + args.scripts))
        check_routing_layers(report, placement, settings, scripts, lef)
    except (layout.ParseError, ValueError, IndexError, KeyError) as error:
        print(f"check_targets {args.level}: cannot run: {error}")
        return 1
    return report.print()


if __name__ == "__main__":
    sys.exit(main())
