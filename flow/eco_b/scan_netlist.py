#!/usr/bin/env python3
"""Gives a resynthesized netlist of a level the scan chains of its routed base."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^{},\s]+")
SCAN_FLOP = re.compile(r"^SDFHx(\d+)_ASAP7_75t_(\w+)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
BUFFER = re.compile(r"^(BUF|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "SN", "CON", "GCLK"}


class Instance:
    def __init__(self, match):
        self.master = match.group(1)
        self.name = match.group(2).strip()
        self.pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        self.span = match.span()
        self.changed = False

    def text(self):
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in self.pins.items())
        return f"  {self.master} {self.name} (\n{connections}\n  );"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = [Instance(match) for match in INSTANCE.finditer(text)
                 if match.group(1) not in ("module", "input", "output", "wire", "assign")]
    return text, instances


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def base_chains(instances):
    """Flop names of each chain of the routed base, from scan_in to scan_out."""
    drivers = {}
    for instance in instances:
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance
    chains = {}
    for net in drivers:
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if not match:
            continue
        flops = []
        inversions = 0
        while not re.fullmatch(r"scan_in\[\d+\]", net):
            driver = drivers.get(net)
            if driver is None:
                sys.exit(f"scan_netlist: chain {match.group(1)} stops at {net}, which nothing drives")
            if SCAN_FLOP.match(driver.master):
                flops.append(driver)
                net = driver.pins["SI"]
            elif BUFFER.match(driver.master):
                net = driver.pins["A"]
            elif driver.master.startswith("INV"):
                inversions += 1
                net = driver.pins["A"]
            else:
                sys.exit(f"scan_netlist: chain {match.group(1)} passes {driver.master} {driver.name}")
        if inversions % 2:
            sys.exit(f"scan_netlist: chain {match.group(1)} passes an odd number of inverters")
        chains[int(match.group(1))] = list(reversed(flops))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    _, base_instances = read_netlist(args.base)
    chains = base_chains(base_instances)
    if not chains:
        sys.exit(f"scan_netlist: {args.base} has no scan chain")
    text, instances = read_netlist(args.netlist)
    by_name = {plain_name(instance.name): instance for instance in instances}

    # Flops of the base chains keep their own scan master and order. A register that the
    # new netlist no longer has leaves its chain, which closes around it.
    dropped = []
    for chain, flops in sorted(chains.items()):
        scan_input = f"scan_in[{chain}]"
        for base_flop in flops:
            flop = by_name.get(plain_name(base_flop.name))
            if flop is None:
                dropped.append(base_flop.name)
                continue
            if not PLAIN_FLOP.match(flop.master):
                sys.exit(f"scan_netlist: {flop.name} is a {flop.master} in the new netlist")
            flop.master = base_flop.master
            flop.changed = True
            flop.pins["SE"] = args.scan_enable
            flop.pins["SI"] = scan_input
            scan_input = flop.pins["QN"]
        outputs = [instance for instance in instances if instance.pins.get("Y") == f"scan_out[{chain}]"]
        if len(outputs) != 1 or not BUFFER.match(outputs[0].master):
            sys.exit(f"scan_netlist: scan_out[{chain}] has no buffer of its own in the new netlist")
        outputs[0].pins["A"] = scan_input
        outputs[0].changed = True

    # New flops get scan twins of their size, with the scan input left open for the
    # stitch by location after placement.
    chained = {plain_name(flop.name) for flops in chains.values() for flop in flops}
    added = []
    for instance in instances:
        match = PLAIN_FLOP.match(instance.master)
        if match and plain_name(instance.name) not in chained:
            instance.master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            instance.pins["SE"] = args.scan_enable
            instance.changed = True
            added.append(instance.name)

    # Tie cells that only fed the scan outputs go.
    loads = {}
    for instance in instances:
        for pin, net in instance.pins.items():
            if pin not in OUTPUT_PINS:
                for bit in NET.findall(net):
                    loads[bit] = loads.get(bit, 0) + 1
    unused = {instance.name for instance in instances if instance.master.startswith("TIE")
              and not any(loads.get(net) for net in instance.pins.values())}

    pieces = []
    position = 0
    for instance in instances:
        pieces.append(text[position:instance.span[0]])
        if instance.changed:
            pieces.append(instance.text())
        elif instance.name not in unused:
            pieces.append(text[instance.span[0]:instance.span[1]])
        position = instance.span[1]
    pieces.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))

    print(f"scan_netlist: {sum(len(flops) for flops in chains.values())} flops in {len(chains)} chains, "
          f"{len(added)} new, {len(dropped)} dropped")
    for name in added:
        print(f"  new flop {name}")
    for name in dropped:
        print(f"  dropped flop {name}")


if __name__ == "__main__":
    main()
