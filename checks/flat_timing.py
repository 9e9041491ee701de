#!/usr/bin/env python3
"""Summary of the flat timing sessions of the top, one for each mode and corner."""

import argparse
import os
import sys


class SessionError(Exception):
    pass


def last_error(directory, session):
    """The last error line of a session's log, to name why it stopped."""
    try:
        with open(os.path.join(directory, f"{session}.log")) as handle:
            errors = [line.strip() for line in handle if line.startswith("Error")]
    except OSError:
        return ""
    return f": {errors[-1]}" if errors else ""


def read_figures(path):
    """Reads the figures file of one session into a dict of lists of its lines' words."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SessionError(f"no figures ({error.strerror}), so the session did not finish")
    figures = {"boundary": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "boundary":
            figures["boundary"].append(words[1:])
        else:
            figures[words[0]] = words[1:]
    for key in ("clocks", "instances", "unannotated", "setup", "hold"):
        if key not in figures:
            raise SessionError(f"{path} has no '{key}' line")
    try:
        for check in ("setup", "hold"):
            figures[check] = [float(value) for value in figures[check][:2]]
        figures["unannotated"][0] = int(figures["unannotated"][0])
        for path_words in figures["boundary"]:
            path_words[1] = float(path_words[1])
    except (ValueError, IndexError):
        raise SessionError(f"{path} has a figure that is not a number")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the sessions' figures and reports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER of each session")
    parser.add_argument("--level", nargs=3, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "PARASITICS"),
                        help="each level's netlist and the source of its parasitics")
    args = parser.parse_args()

    lines = [f"Flat timing of {args.top} with the netlists of its partitions", ""]
    faults = []
    results = {}
    for session in args.sessions:
        try:
            results[session] = read_figures(os.path.join(args.dir, f"{session}.figures"))
        except SessionError as error:
            faults.append(f"{session.replace('_', ' ')}: {error} (see {session}.log){last_error(args.dir, session)}")

    clocks = {figures["clocks"][0] for figures in results.values()}
    if clocks == {"propagated"}:
        lines.append("Clocks are propagated through the built trees.")
    else:
        lines.append("Clocks are ideal because not every level has its clock tree yet, so these")
        lines.append("figures are a rehearsal of the flat run and say nothing of skew across the")
        lines.append("partitions.")
    lines.append("")

    if args.level:
        lines.append(f"{'Level':11s}{'Netlist':42s}Parasitics")
        for module, netlist, parasitics in args.level:
            lines.append(f"{module:11s}{netlist:42s}{parasitics}")
        lines.append("")

    lines.append(f"{'Session':14s}{'Setup slack':>12s}{'Setup TNS':>11s}{'Hold slack':>12s}{'Hold TNS':>10s}   (ps)")
    for session in args.sessions:
        name = session.replace("_", " ")
        if session not in results:
            lines.append(f"{name:14s}{'did not finish':>14s}")
            continue
        figures = results[session]
        setup, hold = figures["setup"], figures["hold"]
        lines.append(f"{name:14s}{setup[0]:12.1f}{setup[1]:11.1f}{hold[0]:12.1f}{hold[1]:10.1f}")
        for check, (worst, total) in (("setup", setup), ("hold", hold)):
            if worst < 0 or total < 0:
                faults.append(f"{name}: negative {check} slack, {worst:.1f} ps worst, {total:.1f} ps in total")
        count = figures["unannotated"][0]
        if count:
            faults.append(f"{name}: {count} loaded nets have no parasitics, such as "
                          f"{', '.join(figures['unannotated'][1:])}")
    lines.append("")

    lines.append("Worst paths across a partition boundary (ps)")
    for session in args.sessions:
        for check, slack, start, end in results.get(session, {}).get("boundary", []):
            lines.append(f"  {session.replace('_', ' '):11s}{check:6s}{slack:8.1f}  {start} -> {end}")
    lines.append("")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"flat_timing: {'FAIL' if faults else 'PASS'}")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.dir, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
