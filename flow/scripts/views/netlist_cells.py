#!/usr/bin/env python3
# ============================================================================
# netlist_cells.py : cells of a netlist against the placed DEF
# ============================================================================
"""Compares the instances of a Verilog netlist with the components of a DEF.

Usage: netlist_cells.py LAYOUT.def NETLIST.v

Both must hold the same number of instances of each cell. Prints the count of
each kind (decap, fill, tap, spare and the rest) and fails on any difference
or on an input without its section.
"""

import re
import sys
from collections import Counter


def def_cells(path):
    cells = Counter()
    names = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells, names
            match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
            if match:
                cells[match.group(2)] += 1
                names[match.group(1)] = match.group(2)
    sys.exit(f"netlist_cells: FAIL no complete COMPONENTS section in {path}")


def netlist_cells(path):
    cells = Counter()
    ended = False
    instance = re.compile(r"^\s*([A-Za-z_]\S*)\s+(\\\S+\s|[^\s(]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("endmodule"):
                ended = True
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                cells[match.group(1)] += 1
    if not ended:
        sys.exit(f"netlist_cells: FAIL no endmodule in {path}")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    placed, names = def_cells(sys.argv[1])
    written = netlist_cells(sys.argv[2])
    kinds = Counter()
    for name, cell in names.items():
        if name.startswith("spare_"):
            kinds["spare"] += 1
        elif "__decap_" in cell:
            kinds["decap"] += 1
        elif "__fill_" in cell:
            kinds["fill"] += 1
        elif "__tapvpwrvgnd" in cell:
            kinds["tap"] += 1
        else:
            kinds["other"] += 1
    print("netlist_cells: " + ", ".join(f"{kind} {kinds[kind]}" for kind in ("other", "spare", "decap", "fill", "tap")))
    missing = {cell: placed[cell] - written[cell] for cell in placed if placed[cell] != written[cell]}
    extra = [cell for cell in written if cell not in placed]
    if missing or extra:
        for cell, count in sorted(missing.items())[:10]:
            print(f"netlist_cells: FAIL {cell}: {placed[cell]} placed, {written[cell]} in the netlist")
        for cell in extra[:10]:
            print(f"netlist_cells: FAIL {cell}: in the netlist, not placed")
        sys.exit(1)
    print(f"netlist_cells: PASS, {sum(placed.values())} instances of {len(placed)} cells, as placed")


if __name__ == "__main__":
    main()
