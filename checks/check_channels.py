#!/usr/bin/env python3
"""Channels between the partitions of the placed top, and its south and north rims."""

import argparse
import sys

import layout

# Runner-BPR Specification, section Floorplan: partitions west to east, channels and
# rims at most 10 um
STRIP_ORDER = ["u_lease", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MAX_CHANNEL = 10.0
MAX_RIM = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the partitions")
    args = parser.parse_args()

    try:
        lef = layout.read_lef(args.lef)
        design = layout.read_def(args.design)
        boxes = {}
        for name in STRIP_ORDER:
            component = design.components.get(name)
            if component is None or component.status == "UNPLACED":
                raise layout.ParseError(f"partition {name} is missing or not placed")
            master = lef.macros.get(component.master)
            if master is None or not master.is_block():
                raise layout.ParseError(f"no block abstract of {component.master}")
            boxes[name] = layout.place_in((0.0, 0.0, master.width, master.height), master.width,
                                          master.height, component.orient, component.location)
    except layout.ParseError as error:
        print(f"check_channels: cannot run: {error}")
        return 1

    faults = []
    order = sorted(STRIP_ORDER, key=lambda name: boxes[name][0])
    if order != STRIP_ORDER:
        faults.append(f"west to east the partitions are {', '.join(order)}")

    print(f"check_channels: {args.design}")
    for west, east in zip(STRIP_ORDER, STRIP_ORDER[1:]):
        width = boxes[east][0] - boxes[west][2]
        _, dy = layout.gap(boxes[west], boxes[east])
        print(f"  channel {west} | {east}: {width:.2f} um")
        if dy > 0:
            faults.append(f"{west} and {east} are not in one row")
        if width < 0:
            faults.append(f"{west} and {east} overlap by {-width:.2f} um")
        elif width > MAX_CHANNEL:
            faults.append(f"channel {west} | {east} is {width:.2f} um, over {MAX_CHANNEL:.0f} um")

    die = design.die
    for name in STRIP_ORDER:
        south = boxes[name][1] - die[1]
        north = die[3] - boxes[name][3]
        print(f"  rims of {name}: south {south:.2f} um, north {north:.2f} um")
        for side, width in (("south", south), ("north", north)):
            if width > MAX_RIM:
                faults.append(f"{side} rim at {name} is {width:.2f} um, over {MAX_RIM:.0f} um")

    for fault in faults:
        print(f"  FAIL {fault}")
    print(f"check_channels: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
