#!/usr/bin/env python3
"""SRAM timing headroom of each level, from the sessions of sram_headroom.tcl."""

import argparse
import os
import re
import sys

PIN_KINDS = {
    "rdata_out": "read data",
    "rd_out": "read data",
    "addr_in": "address",
    "raddr_in": "read address",
    "waddr_in": "write address",
    "wdata_in": "write data",
    "wd_in": "write data",
    "wmask_in": "write mask",
    "wen_in": "write enable",
    "we_in": "write enable",
    "ren_in": "read enable",
    "ce_in": "chip enable",
}
REVISION_NAMES = {"base": "Base revision", "stepping_b": "Stepping B"}
LEVEL_NAMES = {"bpr_slice": "slice", "bpr_lease": "lease", "bpr_top": "die"}
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")
SIDES = ("launch", "capture")
SIDE_NAMES = {"launch": "launched", "capture": "captured"}


class SessionError(Exception):
    pass


def pin_kind(pin):
    match = re.fullmatch(r"(\w+?)(\[\d+\])?", pin.rsplit("/", 1)[-1])
    if not match or match.group(1) not in PIN_KINDS:
        raise SessionError(f"no pin kind for {pin}")
    return PIN_KINDS[match.group(1)]


def read_session(path, level, corner):
    """Reads one session's lines into its instance counts, paths and untimed pins."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SessionError(f"{path}: {error.strerror}, so the session did not run")
    if not lines or lines[0].split() != ["session", level, corner, "func"]:
        raise SessionError(f"{path} is not the func session of {level} at {corner}")
    if lines[-1] != "end":
        raise SessionError(f"{path} has no end line, so the session did not finish")

    instances = {}
    paths = []
    untimed = []
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        try:
            if words[0] == "instances" and len(words) == 3:
                instances[words[1]] = int(words[2])
            elif words[0] == "path" and len(words) == 10 and words[2] in SIDES and words[3] in CHECKS:
                master, side, check, clock, pin = words[1:6]
                paths.append({
                    "master": master, "side": side, "check": check, "clock": clock, "pin": pin,
                    "kind": pin_kind(pin), "slack": float(words[6]), "model": float(words[7]),
                    "start": words[8], "end": words[9],
                })
            elif words[0] == "untimed" and len(words) == 6 and words[2] in SIDES and words[3] in CHECKS:
                untimed.append({"master": words[1], "side": words[2], "check": words[3],
                                "pin": words[4], "kind": pin_kind(words[4]), "reason": words[5]})
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise SessionError(f"{path}:{number}: cannot parse '{line}'")
        except SessionError as error:
            raise SessionError(f"{path}:{number}: {error}")

    if not instances:
        raise SessionError(f"{path} names no SRAM")
    for master in instances:
        for side in SIDES:
            for check in CHECKS:
                if not any(p["master"] == master and p["side"] == side and p["check"] == check for p in paths):
                    raise SessionError(f"{path}: no {check} path {SIDE_NAMES[side]} by {master}")
    return instances, paths, untimed


def limit(side, check, path):
    """The SRAM figure that would bring the path to zero slack, from the figures as shown."""
    model, slack = round(path["model"], 1), round(path["slack"], 1)
    if side == "launch" and check == "hold":
        return model - slack
    return model + slack


def binding(side, check, paths):
    """The path that sets the limit: the least headroom over all the pins."""
    if side == "launch" and check == "hold":
        return max(paths, key=lambda path: limit(side, check, path))
    return min(paths, key=lambda path: limit(side, check, path))


LIMIT_NAMES = {
    ("launch", "setup"): "clock-to-output at most",
    ("launch", "hold"): "clock-to-output at least",
    ("capture", "setup"): "setup at most",
    ("capture", "hold"): "hold at most",
}


def table_rows(level, sessions):
    """Rows of one level: per SRAM, side, pin kind and clock, each check at each corner."""
    groups = {}
    for corner in CORNERS:
        for path in sessions[corner][1]:
            key = (path["master"], path["side"], path["kind"], path["clock"])
            groups.setdefault(key, {}).setdefault((corner, path["check"]), []).append(path)

    rows = []
    for key in sorted(groups, key=lambda k: (k[0], SIDES.index(k[1]), k[2], k[3])):
        master, side, kind, clock = key
        pins = max(len(paths) for paths in groups[key].values())
        for corner in CORNERS:
            for check in CHECKS:
                paths = groups[key].get((corner, check))
                cells = [LEVEL_NAMES[level], master, f"{SIDE_NAMES[side]}, {kind} ({pins})", clock,
                         f"{check}, {CORNER_NAMES[corner]}"]
                if not paths:
                    rows.append(cells + ["no check", "", "", "", ""])
                    continue
                worst = min(paths, key=lambda path: path["slack"])
                figure = ""
                if (corner, check) in (("slow", "setup"), ("fast", "hold")):
                    figure = f"{LIMIT_NAMES[side, check]} {limit(side, check, worst):.1f}"
                rows.append(cells + [f"{worst['slack']:+.1f}", f"{worst['model']:.1f}", figure,
                                     worst["start"], worst["end"]])
                tightest = binding(side, check, paths)
                if figure and abs(limit(side, check, tightest) - limit(side, check, worst)) >= 0.05:
                    rows.append(cells[:4] + [f"limit, {CORNER_NAMES[corner]}", f"{tightest['slack']:+.1f}",
                                             f"{tightest['model']:.1f}",
                                             f"{LIMIT_NAMES[side, check]} {limit(side, check, tightest):.1f}",
                                             tightest["start"], tightest["end"]])
    return rows


def untimed_lines(level, sessions):
    counts = {}
    for corner in CORNERS:
        for pin in sessions[corner][2]:
            key = (pin["master"], pin["side"], pin["kind"], pin["reason"])
            counts.setdefault(key, set()).add(pin["pin"])
    reasons = {"tied": "tied off", "unloaded": "drive nothing",
               "unconstrained": "have no timing check on their path"}
    lines = []
    for (master, side, kind, reason), pins in sorted(counts.items()):
        first = sorted(pins)[0]
        lines.append(f"* {LEVEL_NAMES[level]}, ``{master}``: {len(pins)} {kind} pins "
                     f"{reasons.get(reason, reason)} (for example ``{first}``).")
    return lines


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the revisions' hand-off views")
    parser.add_argument("--out", required=True, help="the RST table")
    parser.add_argument("--session", nargs=4, action="append", required=True,
                        metavar=("REVISION", "LEVEL", "CORNER", "PATHS"), help="one session's output")
    args = parser.parse_args()

    results = {}
    faults = []
    unread = set()
    for revision, level, corner, path in args.session:
        if level not in LEVEL_NAMES or corner not in CORNERS:
            faults.append(f"unknown level or corner in session {revision} {level} {corner}")
            continue
        try:
            results.setdefault(revision, {}).setdefault(level, {})[corner] = read_session(path, level, corner)
        except SessionError as error:
            faults.append(str(error))
            unread.add((revision, level))
    for revision, levels in results.items():
        for level, sessions in levels.items():
            if (revision, level) in unread:
                continue
            if set(sessions) != set(CORNERS):
                faults.append(f"{revision} {level} has no session at {' and '.join(set(CORNERS) - set(sessions))}")
            elif sessions["slow"][0] != sessions["fast"][0]:
                faults.append(f"{revision} {level}: the corners see different SRAM instances")
    if faults:
        for fault in faults:
            print(f"sram_headroom: FAIL {fault}", file=sys.stderr)
        return 1

    title = "SRAM timing headroom"
    text = [title, "=" * len(title), "",
            f"Paths launched and captured by the SRAMs of each level, timed in the functional mode on",
            f"the hand-off netlist, SPEF and SDC in ``{args.views}``, one corner a session. The",
            "SRAMs have typical timing views only, which serve both corners with twice the usual",
            "derate, so every figure here is an estimate. Slacks are in ps. The SRAM figure is the",
            "clock-to-output of the path's output as timed, with the derate, or the library setup",
            "or hold time of its input. The limit is the SRAM figure at which the path's slack",
            "would be zero. A negative lower limit on the clock-to-output means that hold is met",
            "at any clock-to-output.", ""]
    header = ["Level", "SRAM", "Side, pins (count)", "Clock", "Check", "Slack", "SRAM figure", "Limit",
              "Start", "End"]
    for revision in sorted(results):
        heading = REVISION_NAMES.get(revision, revision)
        text += [heading, "-" * len(heading), ""]
        rows = []
        untimed = []
        for level in LEVEL_NAMES:
            if level in results[revision]:
                rows += table_rows(level, results[revision][level])
                untimed += untimed_lines(level, results[revision][level])
        text += list_table(header, rows) + [""]
        if untimed:
            text += ["Pins without a timed path:", ""] + untimed + [""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"sram_headroom: PASS, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
