"""Readers for the DEF and LEF views that the project's own checks use."""

import re
from dataclasses import dataclass, field


class ParseError(Exception):
    pass


TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    result = []
    for line in text.splitlines():
        if "#" in line:
            line = re.sub(r'("[^"]*")|#.*', lambda m: m.group(1) or "", line)
        result.extend(TOKEN.findall(line))
    return result


# Orientation of a placed master: the map of a point of the master in R0,
# before the result is moved so that its lower left sits on the location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
FLIPPED = {"FN", "FS", "FW", "FE"}


def transform_rect(rect, orient, origin):
    mapping = ORIENTATIONS[orient]
    corners = [mapping(rect[0], rect[1]), mapping(rect[2], rect[3])]
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    return (min(xs) + origin[0], min(ys) + origin[1], max(xs) + origin[0], max(ys) + origin[1])


def place_in(master_rect, width, height, orient, location):
    """Places a rectangle given in master coordinates for an instance at location."""
    box = transform_rect((0.0, 0.0, width, height), orient, (0.0, 0.0))
    shift = (location[0] - box[0], location[1] - box[1])
    return transform_rect(master_rect, orient, shift)


def gap(a, b):
    """Separation of two rectangles along x and y, 0 where they overlap on that axis."""
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return dx, dy


# Rectangles that merely touch, or overlap by less than this (um), do not overlap.
GRID = 0.001


def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


# LEF

@dataclass
class LefPin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class LefMacro:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def is_block(self):
        return self.cls.startswith("BLOCK")

    def is_physical(self):
        return any(word in self.cls for word in ("WELLTAP", "ENDCAP", "SPACER", "ANTENNACELL"))

    def outputs(self):
        return [p.name for p in self.pins.values() if p.direction == "OUTPUT" and p.use == "SIGNAL"]

    def inputs(self):
        return [p.name for p in self.pins.values() if p.direction == "INPUT" and p.use in ("SIGNAL", "CLOCK")]

    def pin_side(self):
        """Edge of the master, in R0, that holds its signal pins."""
        rects = [r for p in self.pins.values() if p.use in ("SIGNAL", "CLOCK") for r in p.rects]
        if not rects:
            return None
        box = (min(r[0] for r in rects), min(r[1] for r in rects),
               max(r[2] for r in rects), max(r[3] for r in rects))
        distances = {"west": box[0], "south": box[1],
                     "east": self.width - box[2], "north": self.height - box[3]}
        return min(distances, key=distances.get)


@dataclass
class Lef:
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)

    def layer_rank(self, name):
        if name not in self.routing_layers:
            raise ParseError(f"layer {name} is not a routing layer of the technology")
        return self.routing_layers.index(name)


LEF_STATEMENTS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
    "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK", "NOWIREEXTENSIONATPIN",
}
LEF_NAMED_BLOCKS = {"VIA", "VIARULE", "NONDEFAULTRULE"}
LEF_KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class TokenStream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def next(self):
        if self.done():
            raise ParseError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        return None if self.done() else self.tokens[self.index]

    def statement(self, first=None):
        words = [first] if first else []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        stream = TokenStream(tokens_of(path), path)
        while not stream.done():
            word = stream.next()
            if word == "MACRO":
                macro = read_macro(stream, stream.next())
                lef.macros[macro.name] = macro
            elif word == "SITE":
                name = stream.next()
                size = None
                while True:
                    token = stream.next()
                    if token == "END" and stream.peek() == name:
                        stream.next()
                        break
                    if token == "SIZE":
                        words = stream.statement()
                        size = (float(words[0]), float(words[2]))
                lef.sites[name] = size
            elif word == "LAYER":
                name = stream.next()
                kind = None
                while True:
                    token = stream.next()
                    if token == "END" and stream.peek() == name:
                        stream.next()
                        break
                    if token == "TYPE":
                        kind = stream.next()
                if kind == "ROUTING":
                    lef.routing_layers.append(name)
            elif word in LEF_NAMED_BLOCKS:
                stream.skip_to_end(stream.next())
            elif word in LEF_KEYWORD_BLOCKS:
                stream.skip_to_end(word)
            elif word == "END" and stream.peek() == "LIBRARY":
                break
            elif word in LEF_STATEMENTS:
                stream.statement(word)
            else:
                raise ParseError(f"{path}: unparsed LEF statement at '{word}'")
    return lef


def read_macro(stream, name):
    macro = LefMacro(name)
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise ParseError(f"{stream.path}: macro {name} is not closed")
            return macro
        if word == "CLASS":
            macro.cls = " ".join(stream.statement())
        elif word == "SIZE":
            words = stream.statement()
            macro.width, macro.height = float(words[0]), float(words[2])
        elif word == "PIN":
            pin = read_pin(stream, stream.next())
            macro.pins[pin.name] = pin
        elif word == "OBS":
            while stream.next() != "END":
                pass
        else:
            stream.statement(word)


def read_pin(stream, name):
    pin = LefPin(name)
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise ParseError(f"{stream.path}: pin {name} is not closed")
            return pin
        if word == "DIRECTION":
            pin.direction = stream.statement()[0]
        elif word == "USE":
            pin.use = stream.statement()[0]
        elif word == "PORT":
            while True:
                token = stream.next()
                if token == "END":
                    break
                words = stream.statement(token)
                if words[0] == "RECT":
                    values = [float(v) for v in words[1:] if not v.isalpha()][-4:]
                    pin.rects.append(tuple(values))
        else:
            stream.statement(word)


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    location: tuple = (0.0, 0.0)
    orient: str = "N"
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    layers: set = field(default_factory=set)


@dataclass
class Row:
    name: str
    site: str
    x: float
    y: float
    orient: str
    count_x: int
    count_y: int
    step_x: float
    step_y: float


@dataclass
class Def:
    path: str
    design: str = ""
    dbu: float = 1000.0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)

    def row_rects(self, sites):
        rects = []
        for row in self.rows:
            if row.site not in sites:
                raise ParseError(f"{self.path}: row {row.name} uses site {row.site}, which no LEF defines")
            width, height = sites[row.site]
            step_x = row.step_x if row.count_x > 1 else width
            step_y = row.step_y if row.count_y > 1 else height
            rects.append((row.x, row.y, row.x + (row.count_x - 1) * step_x + width,
                          row.y + (row.count_y - 1) * step_y + height))
        return rects


DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
DEF_SKIPPED_SECTIONS = {
    "VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "GROUPS", "REGIONS", "FILLS",
    "PINPROPERTIES", "SCANCHAINS", "SPECIALNETS", "COMPONENTMASKSHIFT",
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def read_def(path):
    design = Def(path)
    stream = TokenStream(tokens_of(path), path)
    while not stream.done():
        word = stream.next()
        if word == "DESIGN":
            design.design = stream.statement()[0]
        elif word == "UNITS":
            design.dbu = float(stream.statement()[-1])
        elif word == "DIEAREA":
            values = [float(v) / design.dbu for v in stream.statement() if v not in "()"]
            if len(values) != 4:
                raise ParseError(f"{path}: only a rectangular DIEAREA is read")
            design.die = tuple(values)
        elif word == "ROW":
            words = stream.statement()
            numbers = {}
            for key in ("DO", "BY", "STEP"):
                if key in words:
                    at = words.index(key)
                    numbers[key] = words[at + 1:at + 3] if key == "STEP" else words[at + 1]
            step = numbers.get("STEP", ["0", "0"])
            design.rows.append(Row(words[0], words[1], float(words[2]) / design.dbu,
                                   float(words[3]) / design.dbu, words[4],
                                   int(numbers.get("DO", 1)), int(numbers.get("BY", 1)),
                                   float(step[0]) / design.dbu, float(step[1]) / design.dbu))
        elif word == "COMPONENTS":
            stream.statement()
            for words in section(stream, "COMPONENTS"):
                component = parse_component(words, design.dbu, path)
                design.components[component.name] = component
        elif word == "PINS":
            stream.statement()
            for words in section(stream, "PINS"):
                pin = parse_pin(words, design.dbu, path)
                design.pins[pin.name] = pin
        elif word == "NETS":
            stream.statement()
            for words in section(stream, "NETS"):
                net = parse_net(words, path)
                design.nets[net.name] = net
        elif word == "BLOCKAGES":
            stream.statement()
            for words in section(stream, "BLOCKAGES"):
                design.placement_blockages.extend(parse_blockage(words, design.dbu))
        elif word in DEF_SKIPPED_SECTIONS:
            stream.skip_to_end(word)
        elif word in DEF_HEADER:
            stream.statement()
        elif word == "END" and stream.peek() == "DESIGN":
            break
        else:
            raise ParseError(f"{path}: unparsed DEF statement at '{word}'")
    if design.die is None:
        raise ParseError(f"{path}: no DIEAREA")
    return design


def section(stream, name):
    while True:
        token = stream.next()
        if token == "END":
            if stream.next() != name:
                raise ParseError(f"{stream.path}: section {name} is not closed")
            return
        words = stream.statement(token)
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"{stream.path}: unparsed line in {name}: {' '.join(words[:6])}")
        yield words[1:]


def options(words):
    """Splits the words after a name into its '+' options."""
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return groups


def point(words, at, dbu):
    if words[at] != "(" or words[at + 3] != ")":
        raise ParseError(f"expected a point at '{' '.join(words[at:at + 4])}'")
    return (float(words[at + 1]) / dbu, float(words[at + 2]) / dbu)


def parse_component(words, dbu, path):
    if len(words) < 2:
        raise ParseError(f"{path}: component without a master")
    component = Component(words[0], words[1])
    for group in options(words[2:]):
        key = group[0]
        if key in ("PLACED", "FIXED", "COVER"):
            component.status = key
            component.location = point(group, 1, dbu)
            component.orient = group[5]
        elif key == "UNPLACED":
            component.status = key
        elif key == "HALO":
            values = [float(v) / dbu for v in group[1:] if v != "SOFT"]
            component.halo = tuple(values)
    return component


def parse_pin(words, dbu, path):
    pin = Pin(words[0])
    shapes = []
    for group in options(words[1:]):
        key = group[0]
        if key == "NET":
            pin.net = group[1]
        elif key == "DIRECTION":
            pin.direction = group[1]
        elif key == "USE":
            pin.use = group[1]
        elif key == "PORT":
            shapes = []
        elif key == "LAYER":
            at = group.index("(")
            low = point(group, at, dbu)
            high = point(group, at + 4, dbu)
            shapes.append((group[1], (low[0], low[1], high[0], high[1])))
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = point(group, 1, dbu)
            orient = group[5]
            for layer, rect in shapes:
                pin.shapes.append((layer, transform_rect(rect, orient, origin)))
            shapes = []
        elif key in ("POLYGON", "VIA"):
            raise ParseError(f"{path}: pin {pin.name} has a {key} shape, which is not read")
    return pin


def parse_blockage(words, dbu):
    """Rectangles of a hard placement blockage; routing and soft blockages give none."""
    if words[0] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
        return []
    rects = []
    for at, word in enumerate(words):
        if word == "RECT":
            low = point(words, at + 1, dbu)
            high = point(words, at + 5, dbu)
            rects.append((min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1])))
        elif word == "POLYGON":
            raise ParseError("a placement blockage given as a polygon is not read")
    return rects


def subtract(rect, covers):
    """Parts of rect that no rectangle of covers overlaps."""
    pieces = [rect]
    for cover in covers:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cover):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            cx0, cy0, cx1, cy1 = max(x0, cover[0]), max(y0, cover[1]), min(x1, cover[2]), min(y1, cover[3])
            for part in ((x0, y0, cx0, y1), (cx1, y0, x1, y1), (cx0, y0, cx1, cy0), (cx0, cy1, cx1, y1)):
                if part[2] - part[0] > GRID and part[3] - part[1] > GRID:
                    remaining.append(part)
        pieces = remaining
    return pieces


def parse_net(words, path):
    net = Net(words[0])
    index = 1
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        inner = words[index + 1:close]
        if len(inner) < 2:
            raise ParseError(f"{path}: unparsed connection in net {net.name}")
        net.connections.append((inner[0], inner[1]))
        index = close + 1
    for group in options(words[index:]):
        for at, word in enumerate(group):
            if word in WIRING and at + 1 < len(group) and group[at + 1] != "(":
                net.layers.add(group[at + 1])
    return net


def unescape(name):
    return name.replace("\\", "")
