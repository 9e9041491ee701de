#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or a placed design of one level."""

import argparse
import os
import re
import sys

import layout

# Vt mix of the Runner-BPR Specification, section Timing budgets
SLVT_LIMIT = 0.25
SLVT_SUFFIX = "_SL"
VT_SUFFIX = re.compile(r"_(SL|L|R)$")

VERILOG_TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|\"[^\"]*\"|`[^\n]*|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][\w?]+|\d+|\S",
                           re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "parameter",
                "localparam", "assign", "genvar"}


def verilog_statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise layout.ParseError(f"{path}: {error.strerror}")
    statement = []
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith(("/*", "//", "`")):
            continue
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise layout.ParseError(f"{path}: unparsed text before endmodule: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise layout.ParseError(f"{path}: the netlist ends inside a statement")


def strip_attributes(words):
    while len(words) > 1 and words[0] == "(" and words[1] == "*":
        end = next((i for i in range(2, len(words) - 1) if words[i] == "*" and words[i + 1] == ")"), None)
        if end is None:
            return words
        words = words[end + 2:]
    return words


def netlist_instances(path):
    """Masters of the leaf instances of a Verilog netlist."""
    defined = set()
    instances = []
    for words in verilog_statements(path):
        words = strip_attributes(words)
        if not words or words[0] == "endmodule":
            continue
        if words[0] in ("module", "macromodule"):
            defined.add(words[1])
        elif words[0] in DECLARATIONS:
            continue
        elif len(words) >= 3 and re.fullmatch(r"[A-Za-z_][\w$]*", words[0]) and (
                words[1] == "#" or (re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", words[1]) and words[2] == "(")):
            instances.append(words[0])
        else:
            raise layout.ParseError(f"{path}: unparsed statement: {' '.join(words[:8])}")
    return [master for master in instances if master not in defined]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or placed DEF (.def)")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="standard-cell LEF, and the abstracts of hardened blocks")
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF views")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block, whose cells count at its own level")
    args = parser.parse_args()
    name = args.design

    try:
        lef = layout.read_lef(args.lef)
        if args.design.endswith(".def"):
            masters = [c.master for c in layout.read_def(args.design).components.values()]
        elif args.design.endswith(".v"):
            masters = netlist_instances(args.design)
        else:
            raise layout.ParseError(f"{args.design}: neither a netlist (.v) nor a DEF")
        blocks = [master for master in masters if master in args.block]
        masters = [master for master in masters if master not in args.block]
        missing = sorted(set(masters) - set(lef.macros))
        if missing:
            layout.read_lef([os.path.join(args.lef_dir, f"{master}.lef") for master in missing], lef)
    except layout.ParseError as error:
        print(f"slvt_share {name}: cannot run: {error}")
        return 1

    counts = {}
    skipped = len(blocks)
    for master in masters:
        view = lef.macros[master]
        if view.is_block() or view.is_physical():
            skipped += 1
            continue
        vt = VT_SUFFIX.search(master)
        if vt is None:
            print(f"slvt_share {name}: cannot run: {master} has no threshold suffix")
            return 1
        counts[vt.group(1)] = counts.get(vt.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share {name}: cannot run: no standard cells found")
        return 1

    slvt = counts.get(SLVT_SUFFIX[1:], 0)
    share = slvt / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    mix = ", ".join(f"{suffix} {counts.get(suffix, 0)}" for suffix in ("L", "R", "SL"))
    print(f"slvt_share {name}: {slvt} of {total} cells SLVT ({100 * share:.1f}%, limit "
          f"{100 * SLVT_LIMIT:.0f}%), {mix}, {skipped} blocks, macros and physical cells left out: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
