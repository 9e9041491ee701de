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


def mean_value(word, count):
    """A mean arrival, which is 'none' exactly when no register counted."""
    if word == "none" and int(count) == 0:
        return None
    if int(count) == 0:
        raise ValueError(word)
    return float(word)


def read_figures(path):
    """Reads the figures file of one session into a dict of lists of its lines' words."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SessionError(f"no figures ({error.strerror}), so the session did not finish")
    figures = {"boundary": [], "arrival": [], "reference": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("boundary", "arrival", "reference"):
            figures[words[0]].append(words[1:])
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
        arrivals = {}
        for clock, group, count, mean in figures["arrival"]:
            arrivals.setdefault(clock, {})[group] = (int(count), mean_value(mean, count))
        figures["arrival"] = arrivals
        references = []
        for words in figures["reference"]:
            if words[1:] == ["none"]:
                references.append((words[0], None, None, None))
            else:
                clock, pin, early, late = words
                references.append((clock, pin, float(early), float(late)))
        figures["reference"] = references
    except (ValueError, IndexError):
        raise SessionError(f"{path} has a figure that is not a number")
    if not figures["arrival"]:
        raise SessionError(f"{path} has no 'arrival' line")
    for clock, groups in figures["arrival"].items():
        if "die" not in groups or groups["die"][1] is None:
            raise SessionError(f"{path} has no mean arrival of {clock} over the die")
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

    lines.append("Mean clock arrival at the registers (ps): over every register of the die, which")
    lines.append("flat timing refers the ports to, and over each group's registers against it")
    lines.append(f"  {'Session':12s}{'Clock':10s}{'Group':10s}{'Registers':>10s}{'Mean':>9s}{'Against die':>13s}")
    for session in args.sessions:
        for clock, groups in results.get(session, {}).get("arrival", {}).items():
            die = groups["die"][1]
            for group, (count, mean) in groups.items():
                if group != "die" and count == 0:
                    continue
                mean_text = "-" if mean is None else f"{mean:.1f}"
                against = "" if group == "die" else f"{mean - die:+.1f}"
                lines.append(f"  {session.replace('_', ' '):12s}{clock:10s}{group:10s}{count:10d}{mean_text:>9s}{against:>13s}".rstrip())
    lines.append("")

    if any(results.get(session, {}).get("reference") for session in args.sessions):
        lines.append("Register that the constraints take for the mean arrival, with its early and late")
        lines.append("arrival (ps)")
        for session in args.sessions:
            for clock, pin, early, late in results.get(session, {}).get("reference", []):
                arrival = "none" if pin is None else f"{early:.1f} / {late:.1f}  {pin}"
                lines.append(f"  {session.replace('_', ' '):12s}{clock:10s}{arrival}")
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
