#!/usr/bin/env python3
"""Traces the scan chains of a level's netlist and sets up their shift simulation."""

import argparse
import gzip
import os
import re
import sys

import layout
import slvt_share


class TraceError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]\'+*&|^-]+|\\\n|[(){}:;,\n]', re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, position, kind, args):
    """Parses the body of a group, from the token after its '{' to its '}'."""
    group = Group(kind, args)
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if name in (";", "\n"):
            continue
        if tokens[position] == ":":
            end = position + 1
            while tokens[end] not in (";", "}", "\n"):
                end += 1
            group.attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end if tokens[end] == "}" else end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            call_args = [word.strip('"') for word in tokens[position + 1:end] if word not in (",", "\n")]
            position = end + 1
            while tokens[position] == "\n":
                position += 1
            if tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, call_args)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, call_args)
                if tokens[position] == ";":
                    position += 1
        else:
            raise layout.ParseError(f"Liberty: unexpected '{tokens[position]}' after '{name}'")
    return group, position + 1


def liberty_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise layout.ParseError(f"{path}: {error.strerror or error}")


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.MULTILINE)


def read_liberty_cells(paths, wanted):
    """Cell groups of the wanted names, from the first file that holds each."""
    cells = {}
    for path in paths:
        text = liberty_text(path)
        starts = [(match.start(), match.end(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, body, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            tokens = [token for token in LIBERTY_TOKEN.findall(text[body:end]) if token != "\\\n"]
            try:
                cells[name], _ = parse_group(tokens, 0, "cell", [name])
            except (IndexError, ValueError):
                raise layout.ParseError(f"{path}: cell {name} ends early")
    return cells


# Boolean functions of Liberty, as trees of tuples

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^]|\s+")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        token = match.group()
        tokens.append(" " if token.isspace() else token)
    if "".join(tokens).replace(" ", "") != re.sub(r"\s", "", text):
        raise layout.ParseError(f"Liberty function '{text}' has characters that are not read")
    tokens = [token for index, token in enumerate(tokens)
              if token != " " or implicit_and(tokens, index)]
    tree, position = parse_or(tokens, 0)
    if position != len(tokens):
        raise layout.ParseError(f"Liberty function '{text}' is not read to its end")
    return tree


def implicit_and(tokens, index):
    """A space between two operands stands for AND."""
    before = next((token for token in reversed(tokens[:index]) if token != " "), None)
    after = next((token for token in tokens[index + 1:] if token != " "), None)
    return before not in (None, "!", "(", "&", "*", "|", "+", "^") and \
        after not in (None, "'", ")", "&", "*", "|", "+", "^")


def parse_or(tokens, position):
    left, position = parse_and(tokens, position)
    while position < len(tokens) and tokens[position] in ("|", "+"):
        right, position = parse_and(tokens, position + 1)
        left = ("or", left, right)
    return left, position


def parse_and(tokens, position):
    left, position = parse_xor(tokens, position)
    while position < len(tokens) and tokens[position] in ("&", "*", " "):
        right, position = parse_xor(tokens, position + 1)
        left = ("and", left, right)
    return left, position


def parse_xor(tokens, position):
    left, position = parse_unary(tokens, position)
    while position < len(tokens) and tokens[position] == "^":
        right, position = parse_unary(tokens, position + 1)
        left = ("xor", left, right)
    return left, position


def parse_unary(tokens, position):
    if position >= len(tokens):
        raise layout.ParseError("Liberty function ends early")
    token = tokens[position]
    if token == "!":
        operand, position = parse_unary(tokens, position + 1)
        tree = ("not", operand)
    elif token == "(":
        tree, position = parse_or(tokens, position + 1)
        if position >= len(tokens) or tokens[position] != ")":
            raise layout.ParseError("Liberty function has an open parenthesis")
        position += 1
    elif token in ("0", "1"):
        tree = ("const", int(token))
        position += 1
    elif re.fullmatch(r"[A-Za-z_]\w*", token):
        tree = ("var", token)
        position += 1
    else:
        raise layout.ParseError(f"Liberty function has '{token}' where an operand belongs")
    while position < len(tokens) and tokens[position] == "'":
        tree = ("not", tree)
        position += 1
    return tree, position


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1])} {operator} {verilog_of(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


def prime_sum(names, on, dont_care):
    """Sum of every prime implicant that covers a minterm of on. Unlike a minimal cover,
    it keeps the consensus terms, so a known result stays known in four states when an
    input it does not need is unknown."""
    if not on:
        return ("const", 0)
    terms = {(minterm, 0) for minterm in on | dont_care}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first in terms:
            for second in terms:
                difference = first[0] ^ second[0]
                if first[1] == second[1] and difference and not difference & (difference - 1):
                    merged.add((first[0] & ~difference, first[1] | difference))
                    used.update((first, second))
        primes |= terms - used
        terms = merged
    chosen = sorted(prime for prime in primes if any((minterm & ~prime[1]) == prime[0] for minterm in on))
    products = []
    for value, mask in chosen:
        literals = [("var", name) if value >> bit & 1 else ("not", ("var", name))
                    for bit, name in enumerate(names) if not mask >> bit & 1]
        if not literals:
            return ("const", 1)
        product = literals[0]
        for literal in literals[1:]:
            product = ("and", product, literal)
        products.append(product)
    tree = products[0]
    for product in products[1:]:
        tree = ("or", tree, product)
    return tree


# Cells as the tracer and the models see them

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.kind = "logic"
        self.gated_clock = None
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            name = pin.args[0]
            if direction == "input":
                self.inputs.append(name)
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    self.gated_clock = name
            elif direction == "output":
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                self.outputs[name] = parse_function(function) if function else None
            elif direction == "inout":
                raise layout.ParseError(f"Liberty: {self.name} has an inout pin, which no model here covers")
        flops, latches, tables = group.find("ff"), group.find("latch"), group.find("statetable")
        if len(flops) + len(latches) + len(tables) > 1:
            raise layout.ParseError(f"Liberty: {self.name} has more than one state group")
        if flops:
            self.kind = "flop"
            self.state = flops[0]
        elif latches:
            self.kind = "latch"
            self.state = latches[0]
        elif tables:
            self.kind = "table"
            self.state = tables[0]

    def state_names(self):
        if self.kind in ("flop", "latch"):
            return [name for name in self.state.args if name]
        if self.kind == "table":
            return self.state.args[1].split()
        return []

    def function_of(self, attribute):
        text = self.state.attributes.get(attribute)
        return parse_function(text) if text else None

    def single_input_polarity(self, output):
        """1 for an inverter, 0 for a buffer, None for anything else."""
        function = self.outputs.get(output)
        if self.kind != "logic" or function is None or variables(function) != set(self.inputs) \
                or len(self.inputs) != 1:
            return None
        low = evaluate(function, {self.inputs[0]: 0})
        high = evaluate(function, {self.inputs[0]: 1})
        return None if low == high else low

    def scan_polarity(self, output):
        """Inversion from SI to the output of a scan flop with SE high, or None."""
        if self.kind != "flop" or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        next_state = self.function_of("next_state")
        function = self.outputs.get(output)
        if next_state is None or function is None:
            return None
        state, complement = (self.state.args + [""])[:2]
        others = [name for name in self.inputs if name not in ("SE", "SI")]
        results = set()
        for combination in range(2 ** len(others)):
            for scan_in in (0, 1):
                values = {name: combination >> bit & 1 for bit, name in enumerate(others)}
                values.update({"SE": 1, "SI": scan_in})
                stored = evaluate(next_state, values)
                values.update({state: stored, complement: 1 - stored})
                results.add((scan_in, evaluate(function, values)))
        if results == {(0, 0), (1, 1)}:
            return 0
        if results == {(0, 1), (1, 0)}:
            return 1
        return None

    def table_functions(self):
        """Hold condition and data of a level-sensitive statetable with one state."""
        inputs = self.state.args[0].split()
        if len(self.state.args[1].split()) != 1:
            raise layout.ParseError(f"Liberty: statetable of {self.name} has more than one state")
        text = self.state.attributes.get("table", "").replace("\\", "")
        results = {}
        for row in (row.strip() for row in text.split(",")):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1 \
                    or any(level != "-" for level in fields[1]):
                raise layout.ParseError(f"Liberty: statetable row '{row}' of {self.name} is not read")
            if any(level not in ("L", "H", "-") for level in fields[0]) or fields[2][0] not in "LHNX-":
                raise layout.ParseError(f"Liberty: statetable row '{row}' of {self.name} has an edge or level "
                                        "that is not read")
            for minterm in range(2 ** len(inputs)):
                levels = ["H" if minterm >> bit & 1 else "L" for bit in range(len(inputs))]
                if all(want in ("-", level) for want, level in zip(fields[0], levels)):
                    if results.setdefault(minterm, fields[2][0]) != fields[2][0]:
                        raise layout.ParseError(f"Liberty: statetable of {self.name} has rows that disagree")
        hold = {minterm for minterm, result in results.items() if result == "N"}
        on = {minterm for minterm, result in results.items() if result == "H"}
        off = {minterm for minterm, result in results.items() if result == "L"}
        every = set(range(2 ** len(inputs)))
        return prime_sum(inputs, hold, set()), prime_sum(inputs, on, every - on - off)


# Netlist

class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.drivers = {}


def display(name):
    return name[1:] if name.startswith("\\") else name


def range_bits(words, where):
    """Bits of a declaration range such as [5:0], most significant first."""
    if not words or words[0] != "[":
        return None, words
    try:
        close = words.index("]")
        high, low = int(words[1]), int(words[3])
    except (ValueError, IndexError):
        raise layout.ParseError(f"{where}: unparsed range {' '.join(words[:5])}")
    step = -1 if high >= low else 1
    return list(range(high, low + step, step)), words[close + 1:]


def expression_bits(words, module, where):
    """Net bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", word):
            bits.extend(f"1'b{value}" for value in word.split("'")[1][1:])
            position += 1
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            raise layout.ParseError(f"{where}: unparsed connection {' '.join(words)}")
        if position + 1 < len(words) and words[position + 1] == "[":
            close = words.index("]", position)
            inside = words[position + 2:close]
            if len(inside) == 1:
                bits.append(f"{word}[{inside[0]}]")
            elif len(inside) == 3 and inside[1] == ":":
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
            else:
                raise layout.ParseError(f"{where}: unparsed select {' '.join(words)}")
            position = close + 1
            continue
        width = module.widths.get(word)
        bits.extend([f"{word}[{bit}]" for bit in width] if width else [word])
        position += 1
    return bits


def read_netlist(path):
    modules = {}
    module = None
    for words in slvt_share.verilog_statements(path):
        words = slvt_share.strip_attributes(words)
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(words[1], path)
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise layout.ParseError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            bits, rest = range_bits(words[1:], path)
            for name in (word for word in rest if word != ","):
                if bits:
                    module.widths[name] = bits
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            raise layout.ParseError(f"{path}: assign statements are not traced")
        elif len(words) > 3 and words[2] == "(":
            connections = {}
            position = 3
            while position < len(words) - 1:
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != "." or words[position + 2] != "(":
                    raise layout.ParseError(f"{path}: {display(words[1])} has a connection by position")
                pin = words[position + 1]
                depth, end = 1, position + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    end += 1
                connections[pin] = expression_bits(words[position + 3:end - 1], module, path)
                position = end
            module.instances.append(Instance(head, words[1], connections))
        else:
            raise layout.ParseError(f"{path}: unparsed statement: {' '.join(words[:6])}")
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    return [f"{port}[{bit}]" for bit in width] if width else [port]


MODEL_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


def macro_outputs(path):
    """Output pins of a macro, from the port list of its model."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise layout.ParseError(f"{path}: {error.strerror}")
    ports = MODEL_PORT.findall(text)
    if not ports:
        raise layout.ParseError(f"{path}: no ports")
    return {name for direction, name in ports if direction == "output"}


class Design:
    """The levels' netlists, with the driver of every net bit of each module."""

    def __init__(self, top, modules, cells, macros):
        self.top = top
        self.modules = modules
        self.cells = cells
        for module in modules.values():
            for port, direction in module.ports.items():
                if direction == "input":
                    for bit in port_bits(module, port):
                        module.drivers[bit] = ("port", None, bit)
            for instance in module.instances:
                if instance.master in modules:
                    self.add_child(module, instance)
                    continue
                if instance.master in cells:
                    outputs = cells[instance.master].outputs
                elif instance.master in macros:
                    outputs = macros[instance.master]
                else:
                    raise layout.ParseError(f"{module.path}: no view of {instance.master}")
                for pin, bits in instance.connections.items():
                    if pin in outputs:
                        for bit in bits:
                            module.drivers[bit] = ("cell", instance, pin)

    def add_child(self, module, instance):
        child = self.modules[instance.master]
        for pin, bits in instance.connections.items():
            if child.ports.get(pin) != "output":
                continue
            names = port_bits(child, pin)
            if len(names) != len(bits):
                raise layout.ParseError(f"{module.path}: {display(instance.name)}.{pin} has "
                                        f"{len(bits)} bits for {len(names)}")
            for bit, name in zip(bits, names):
                module.drivers[bit] = ("child", instance, name)

    def driver(self, path, net):
        """Cell pin that drives a net bit, as (path, instance, pin, net), where path lists
        the partition instances above the net. A top port, a constant or nothing at all
        gives (path, None, "port", port), (path, None, "constant", value) or (path, None, None, net)."""
        while True:
            if net.startswith("1'b"):
                return path, None, "constant", net
            module = path[-1].master if path else self.top.name
            found = self.modules[module].drivers.get(net)
            if found is None:
                return path, None, None, net
            kind, instance, name = found
            if kind == "cell":
                return path, instance, name, net
            if kind == "child":
                path = path + [instance]
                net = name
                continue
            if not path:
                return path, None, "port", net
            instance = path[-1]
            port = net.split("[")[0]
            bits = instance.connections.get(port)
            path = path[:-1]
            if not bits:
                return path, None, None, f"{display(instance.name)}.{port}"
            net = bits[port_bits(self.modules[instance.master], port).index(net)]


def hierarchical(path, name):
    return "/".join([display(instance.name) for instance in path] + [display(name)])


def trace_chain(design, port_out, port_in):
    """Flops of a chain, from its scan_in port on, and whether the chain inverts."""
    path, net = [], port_out
    flops = []
    inverted = 0
    seen = set()
    while True:
        path, instance, pin, net = design.driver(path, net)
        if instance is None:
            if pin == "constant":
                raise TraceError(f"is tied to {net} {len(flops)} flops before {port_out}")
            if pin != "port":
                raise TraceError(f"net {hierarchical(path, net)} has no driver, {len(flops)} flops "
                                 f"before {port_out}")
            if net != port_in:
                raise TraceError(f"starts at {net}, not at {port_in}")
            return list(reversed(flops)), inverted
        name = hierarchical(path, instance.name)
        cell = design.cells.get(instance.master)
        polarity = cell.scan_polarity(pin) if cell else None
        if polarity is not None:
            if name in seen:
                raise TraceError(f"runs in a loop through {name}")
            seen.add(name)
            flops.append((path, instance))
            next_pin = "SI"
        else:
            polarity = cell.single_input_polarity(pin) if cell else None
            if polarity is None:
                raise TraceError(f"{name} ({instance.master}) drives the chain {len(flops)} flops before "
                                 f"{port_out}, and is neither a scan flop nor a buffer")
            next_pin = cell.inputs[0]
        inverted ^= polarity
        bits = instance.connections.get(next_pin)
        if not bits:
            raise TraceError(f"{name}/{next_pin} is not connected")
        net = bits[0]


def clock_root(design, path, instance):
    """Top port that clocks a flop, through buffers, inverters and clock gates."""
    pins = variables(design.cells[instance.master].function_of("clocked_on"))
    if len(pins) != 1:
        return None
    net = instance.connections.get(pins.pop(), [None])[0]
    for _ in range(256):
        if net is None:
            return None
        path, driver, pin, net = design.driver(path, net)
        if driver is None:
            return net if pin == "port" else None
        source = design.cells.get(driver.master)
        if source is None:
            return None
        if source.gated_clock:
            net = driver.connections.get(source.gated_clock, [None])[0]
        elif source.single_input_polarity(pin) is not None:
            net = driver.connections.get(source.inputs[0], [None])[0]
        else:
            return None
    return None


# Chain reports of the flow

PARTITION_CHAIN = re.compile(r"chain\s+(\d+):\s+(\S+)\s+partition chain, scan_in\[(\d+)\] to scan_out\[(\d+)\]")
OWN_CHAIN = re.compile(r"chain\s+(\d+):\s+(?:\S+\s+)?(\d+) flops")


def read_chain_report(path):
    """{chain: length or (instance, partition chain)} of a level's chain report."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise layout.ParseError(f"{path}: {error.strerror}")
    chains = {}
    for line in lines:
        if not line.startswith("chain"):
            continue
        match = PARTITION_CHAIN.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
            continue
        match = OWN_CHAIN.match(line)
        if not match:
            raise layout.ParseError(f"{path}: unparsed line: {line}")
        chains[int(match.group(1))] = int(match.group(2))
    if not chains:
        raise layout.ParseError(f"{path}: no chains")
    return chains


# Writers

def cell_model(cell):
    """Behavioural Verilog of a cell from its Liberty functions."""
    ports = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]
    states = cell.state_names()
    if states:
        lines.append(f"  reg {states[0]};")
        if len(states) > 1 and cell.kind != "table":
            lines.append(f"  wire {states[1]} = ~{states[0]};")
    state = states[0] if states else None

    if cell.kind in ("flop", "latch"):
        clear = cell.function_of("clear")
        preset = cell.function_of("preset")
        both = cell.state.attributes.get("clear_preset_var1", "X")
        both_value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
        if cell.kind == "flop":
            lines.append(f"  wire clock_event = {verilog_of(cell.function_of('clocked_on'))};")
            value = verilog_of(cell.function_of("next_state"))
            events = ["posedge clock_event"]
        else:
            lines.append(f"  wire enable = {verilog_of(cell.function_of('enable'))};")
            value = verilog_of(cell.function_of("data_in"))
        if clear is not None:
            lines.append(f"  wire clear = {verilog_of(clear)};")
        if preset is not None:
            lines.append(f"  wire preset = {verilog_of(preset)};")
        branches = []
        if clear is not None and preset is not None:
            branches.append(f"if (clear && preset) {state} <= {both_value};")
        if clear is not None:
            branches.append(f"if (clear) {state} <= 1'b0;")
        if preset is not None:
            branches.append(f"if (preset) {state} <= 1'b1;")
        if cell.kind == "flop":
            events += [f"posedge {name}" for name, function in (("clear", clear), ("preset", preset)) if function]
            lines.append(f"  always @({' or '.join(events)})")
            branches.append(f"{state} <= {value};")
        else:
            lines.append("  always @*")
            branches.append(f"if (enable) {state} <= {value};")
        lines.append("    " + "\n    else ".join(branches))

    elif cell.kind == "table":
        hold, data = cell.table_functions()
        lines.append("  always @*")
        lines.append(f"    if ({verilog_of(('not', hold))}) {state} = {verilog_of(data)};")

    for name, function in cell.outputs.items():
        if function is None:
            raise layout.ParseError(f"Liberty: output {name} of {cell.name} has no function")
        lines.append(f"  assign {name} = {verilog_of(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def chain_table(design, reports):
    """Every chain of the top: where it runs, its length, inversion and clock, and any fault."""
    top = design.top
    if not top.widths.get("scan_in") or not top.widths.get("scan_out"):
        raise layout.ParseError(f"{top.name} has no scan_in and scan_out buses")
    chains = []
    for bit in sorted(top.widths["scan_in"]):
        port_in, port_out = f"scan_in[{bit}]", f"scan_out[{bit}]"
        chain = {"bit": bit, "where": f"{port_in} to {port_out}", "length": 0, "inverted": 0,
                 "clock": None, "fault": None}
        chains.append(chain)
        entry = reports[top.name].get(bit)
        if isinstance(entry, tuple):
            name, partition_chain = entry
            instance = next((i for i in top.instances if display(i.name) == name), None)
            if instance is None or instance.master not in reports:
                chain["fault"] = f"the chain report names {name}, which has no netlist here"
                continue
            chain["where"] = f"{name} chain {partition_chain}"
            entry = reports[instance.master].get(partition_chain)
        try:
            flops, chain["inverted"] = trace_chain(design, port_out, port_in)
        except TraceError as error:
            chain["fault"] = str(error)
            continue
        chain["length"] = len(flops)
        if not flops:
            chain["fault"] = "it holds no flop"
            continue
        roots = {clock_root(design, path, instance) for path, instance in flops}
        if len(roots) != 1 or None in roots:
            chain["fault"] = f"its flops are clocked from {', '.join(sorted(map(str, roots)))}"
        elif not roots <= set(clock_ports(top)):
            chain["fault"] = f"it is clocked from {roots.pop()}, which is no clock port"
        else:
            chain["clock"] = roots.pop()
            if entry is None:
                chain["fault"] = "the chain report does not list it"
            elif entry != chain["length"]:
                chain["fault"] = f"the chain report gives {entry} flops"
    return chains


def clock_ports(module):
    return sorted(port for port, direction in module.ports.items()
                  if direction == "input" and port.startswith("clk_") and port not in module.widths)


def write_setup(folder, top, chains):
    """Bench set-up: the chains that traced, and the design with its clocks and resets."""
    clocks = clock_ports(top)
    resets = ["rst_" + clock[len("clk_"):] + "_n" for clock in clocks]
    missing = [reset for reset in resets if reset not in top.ports]
    if not clocks or missing:
        raise layout.ParseError(f"{top.name} lacks the clock or reset ports {', '.join(missing) or 'clk_*'}")
    traced = [chain for chain in chains if not chain["fault"]]
    lines = [f"// Chains of {top.name} as traced from its netlist", ""]
    lines.append(f"localparam int DOMAINS = {len(clocks)};")
    lines.append(f"localparam int SCAN_WIDTH = {len(chains)};")
    lines.append(f"localparam int CHAINS = {len(traced)};")
    lines.append(f"localparam string DOMAIN_NAME [DOMAINS] = '{{{', '.join(map(quoted, clocks))}}};")
    columns = {
        "string CHAIN_WHERE": [quoted(chain["where"]) for chain in traced],
        "int CHAIN_BIT": [chain["bit"] for chain in traced],
        "int CHAIN_LENGTH": [chain["length"] for chain in traced],
        "bit CHAIN_INVERTED": [chain["inverted"] for chain in traced],
        "int CHAIN_DOMAIN": [clocks.index(chain["clock"]) for chain in traced],
    }
    for name, values in columns.items():
        lines.append(f"localparam {name} [CHAINS] = '{{{', '.join(map(str, values))}}};")
    with open(os.path.join(folder, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    connections = []
    for port, direction in top.ports.items():
        if port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
        elif port in resets:
            connections.append(f".{port}(reset_n[{resets.index(port)}])")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines = [f"{top.name} dut ("]
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    with open(os.path.join(folder, "scan_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def quoted(text):
    return '"' + text + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NETLIST", "REPORT"),
                        help="a level's netlist and its chain report, the top first")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEF, for the physical cells")
    parser.add_argument("--bench", required=True, help="the shift bench")
    parser.add_argument("--out", required=True, help="folder for the models, the bench set-up and the file list")
    args = parser.parse_args()

    try:
        modules = {}
        reports = {}
        for netlist, report in args.level:
            read = read_netlist(netlist)
            if len(read) != 1:
                raise layout.ParseError(f"{netlist} holds {len(read)} modules, not one")
            module = next(iter(read.values()))
            modules[module.name] = module
            reports[module.name] = read_chain_report(report)
        top = modules[next(iter(modules))]

        macros = {os.path.splitext(os.path.basename(path))[0]: macro_outputs(path) for path in args.macro_models}
        masters = {instance.master for module in modules.values() for instance in module.instances}
        leaf_masters = masters - set(modules) - set(macros)
        cells = {name: Cell(group) for name, group in read_liberty_cells(args.liberty, leaf_masters).items()}
        lef = layout.read_lef(args.lef)
        physical = {name for name in leaf_masters - set(cells)
                    if name in lef.macros and lef.macros[name].is_physical()}
        missing = leaf_masters - set(cells) - physical
        if missing:
            raise layout.ParseError(f"no Liberty function for {', '.join(sorted(missing))}")
        macros.update({name: set() for name in physical})

        design = Design(top, modules, cells, macros)
        chains = chain_table(design, reports)

        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "cells.v"), "w") as handle:
            handle.write("// Models of the netlist's cells, written from their Liberty functions\n\n")
            for name in sorted(cells):
                handle.write(cell_model(cells[name]) + "\n\n")
            for name in sorted(physical):
                handle.write(f"module {name} ();\nendmodule\n\n")
        write_setup(args.out, top, chains)
    except layout.ParseError as error:
        print(f"scan_shift: cannot run: {error}")
        return 1

    # A bench with no chain to shift would pass, so it gets no file list.
    traced = [chain for chain in chains if not chain["fault"]]
    if traced:
        files = [f"+incdir+{args.out}", os.path.join(args.out, "cells.v")] + args.macro_models
        files += [netlist for netlist, _ in args.level] + [args.bench]
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write("\n".join(files) + "\n")

    for chain in chains:
        if chain["fault"]:
            print(f"chain {chain['bit']:2d} ({chain['where']}): FAIL {chain['fault']}")
        else:
            print(f"chain {chain['bit']:2d} ({chain['where']}): {chain['length']} flops, "
                  f"{'inverted' if chain['inverted'] else 'not inverted'}, {chain['clock']}")
    broken = len(chains) - len(traced)
    print(f"scan_shift: {len(traced)} of {len(chains)} chains traced" + (f", {broken} broken" if broken else ""))
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
