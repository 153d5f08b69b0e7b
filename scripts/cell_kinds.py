#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py : placed cells of a DEF by kind
# ============================================================================
"""Counts the components of a DEF by kind, with their area from the LEF.

Usage: cell_kinds.py LAYOUT.def CELLS.lef [--spare-prefix spare_]
                     [--revision-prefix u_cfg.u_revision.]

Kinds: logic, spare (name prefix), revision ties (name prefix), decap, fill,
tap and SRAM. A component whose cell the LEF lacks is an error.
"""

import argparse
import re
import sys


def cell_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro and macro not in sizes:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def kind_of(name, cell, spare_prefix, revision_prefix):
    if cell.startswith("sky130_sram"):
        return "SRAM"
    if name.startswith(spare_prefix):
        return "spare"
    if name.startswith(revision_prefix):
        return "revision ties"
    if "__decap_" in cell:
        return "decap"
    if "__fill_" in cell:
        return "fill"
    if "__tapvpwrvgnd" in cell:
        return "tap"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef_path")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--revision-prefix", default="u_cfg.u_revision.")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_path)
    totals = {}
    inside = False
    ended = False
    with open(args.def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
            if not match:
                continue
            name, cell = match.groups()
            kind = kind_of(name, cell, args.spare_prefix, args.revision_prefix)
            if kind != "SRAM" and cell not in sizes:
                sys.exit(f"cell_kinds: {cell} of {name} is not in {args.lef_path}")
            count, area = totals.get(kind, (0, 0.0))
            totals[kind] = (count + 1, area + sizes.get(cell, 0.0))
    if not ended:
        sys.exit(f"cell_kinds: no complete COMPONENTS section in {args.def_path}")

    print(f"{'Kind':<15} {'Cells':>8} {'Area (um2)':>12}")
    for kind in ("logic", "spare", "revision ties", "decap", "fill", "tap", "SRAM"):
        count, area = totals.get(kind, (0, 0.0))
        print(f"{kind:<15} {count:>8,} {area:>12,.0f}")


if __name__ == "__main__":
    main()
