#!/usr/bin/env python3
"""Stacked static IR drop at each partition's place in the die.

For each supply net we take the top's worst drop among the top's own cells within a band
around the partition's outline, add the partition's own worst drop from its sign-off run,
and compare the sum with the limit. Exit 1 if a sum is over the limit, 2 if an input is
missing or cannot be read.
"""

import argparse
import csv
import os
import re
import sys

NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def supply_volts(ir_dir, net):
    text = read_text(os.path.join(ir_dir, f"{net}.tcl"))
    match = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not match:
        raise InputError(f"no supply voltage in {ir_dir}/{net}.tcl")
    return float(match.group(1))


def voltages(ir_dir, net):
    """Rows of (x, y, voltage) of one net's sign-off run."""
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    read_text(path)
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise InputError(f"{path}, line {number}: cannot read {row}")
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def worst_drop(volts, net, rows):
    if net == "VDD":
        return max(volts - voltage for _, _, _, voltage in rows)
    return max(voltage for _, _, _, voltage in rows)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placements(def_path, instances, sizes):
    text = read_text(def_path)
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise InputError(f"{def_path}: no units")
    units = float(match.group(1))
    boxes = {}
    for instance in instances:
        pattern = r"^\s*-\s+" + re.escape(instance) + r"\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
        found = re.search(pattern, text, re.M)
        if not found:
            raise InputError(f"{def_path}: no placement of {instance}")
        master, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
        if master not in sizes:
            raise InputError(f"no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[instance] = (master, x / units, y / units, x / units + width, y / units + height)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the partitions' abstract LEFs")
    parser.add_argument("--partition", nargs=2, action="append", required=True,
                        metavar=("INSTANCE", "IR_DIR"), help="a partition instance and its own ir folder")
    parser.add_argument("--band-um", type=float, default=10.0)
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        sizes = macro_sizes(args.lef)
        instances = [instance for instance, _ in args.partition]
        boxes = placements(args.def_path, instances, sizes)
        top = {net: (supply_volts(args.top_ir, net), voltages(args.top_ir, net)) for net in NETS}
        results = []
        for instance, own_dir in args.partition:
            master, x0, y0, x1, y1 = boxes[instance]
            for net in NETS:
                volts, rows = top[net]
                band = [row for row in rows
                        if x0 - args.band_um <= row[1] <= x1 + args.band_um
                        and y0 - args.band_um <= row[2] <= y1 + args.band_um]
                if not band:
                    raise InputError(f"no top cell within {args.band_um} um of {instance}")
                top_mv = 1000 * worst_drop(volts, net, band)
                own_mv = 1000 * worst_drop(supply_volts(own_dir, net), net, voltages(own_dir, net))
                results.append((instance, net, top_mv, own_mv, top_mv + own_mv))
    except InputError as error:
        print(f"stacked_drop: {error}")
        return 2

    if args.title:
        print(args.title)
    print(f"{'instance':10} {'net':4} {'top (mV)':>9} {'own (mV)':>9} {'stacked':>9} {'limit':>7}")
    over = 0
    for instance, net, top_mv, own_mv, total in results:
        flag = "" if total <= args.limit_mv else "  OVER"
        over += bool(flag)
        print(f"{instance:10} {net:4} {top_mv:9.2f} {own_mv:9.2f} {total:9.2f} {args.limit_mv:7.2f}{flag}")
    worst = max(results, key=lambda row: row[4])
    verdict = "PASS" if not over else "FAIL"
    print(f"stacked_drop: worst {worst[4]:.2f} mV at {worst[0]} {worst[1]} (limit {args.limit_mv} mV): {verdict}")
    return 0 if not over else 1


if __name__ == "__main__":
    sys.exit(main())
