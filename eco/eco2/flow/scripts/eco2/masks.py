#!/usr/bin/env python3
# ============================================================================
# masks.py : masks that a metal-only change needs, from the XOR
# ============================================================================
"""Usage: masks.py XOR_LOG TABLE

Reads the summary of a layer-by-layer XOR of two GDS files (KLayout's
strmxor) and writes the table of differing layers. Fails where a layer
outside mcon to met3 differs, or where the summary cannot be read.
"""

import re
import sys

# sky130 layer numbers: drawing, pin, label and fill of each routing layer
ROUTING = {
    67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5",
}
CUTS = {67: "mcon", 68: "via", 69: "via2", 70: "via3", 71: "via4"}
FILL = {36: "met1", 41: "met2", 34: "met3", 51: "met4"}
BASE = {
    64: "nwell", 65: "diff/tap", 66: "poly/licon1", 93: "nsdm", 94: "psdm",
    95: "npc", 78: "hvtp", 81: "areaid", 235: "prBoundary",
}

# The layers that a change of mcon to met3 may touch, in mask order
CHANGEABLE = {"mcon", "met1", "via", "met2", "via2", "met3"}
ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def fail(text):
    print(f"masks: FAIL, {text}")
    sys.exit(1)


def name_of(layer, datatype):
    if layer in ROUTING and datatype in (20, 16, 5):
        purpose = {20: "", 16: " pin", 5: " label"}[datatype]
        return ROUTING[layer] + purpose, ROUTING[layer]
    if layer in CUTS and datatype == 44:
        return CUTS[layer], CUTS[layer]
    if datatype == 28 and layer in FILL:
        return FILL[layer] + " fill", FILL[layer]
    base = BASE.get(layer, "other")
    return f"{base} {layer}/{datatype}", base


def main():
    if len(sys.argv) != 3:
        fail("usage: masks.py XOR_LOG TABLE")
    with open(sys.argv[1]) as stream:
        text = stream.read()
    if "Result summary" not in text and "No differences found" not in text:
        fail(f"no result summary in {sys.argv[1]}")
    rows = []
    for match in re.finditer(r"^\s+(\d+)/(\d+)\s+\S+\s+(\d+)\s+/\s+(\d+)\s*$", text, re.M):
        layer, datatype, _, flat = (int(value) for value in match.groups())
        rows.append((layer, datatype, flat))
    if "Result summary" in text and not rows:
        fail(f"summary of {sys.argv[1]} lists no layer")

    masks = {}
    faults = []
    for layer, datatype, flat in rows:
        name, mask = name_of(layer, datatype)
        masks.setdefault(mask, []).append((name, f"{layer}/{datatype}", flat))
        if mask not in CHANGEABLE:
            faults.append(f"{name} ({layer}/{datatype}) differs in {flat} shapes")

    with open(sys.argv[2], "w") as stream:
        stream.write("=========  ==============================  ==========\n")
        stream.write("Mask       GDS layers that differ          Shapes\n")
        stream.write("=========  ==============================  ==========\n")
        for mask in sorted(masks, key=lambda key: (ORDER.index(key) if key in ORDER else -1, key)):
            layers = ", ".join(f"{item[1]}" for item in masks[mask])
            shapes = sum(item[2] for item in masks[mask])
            stream.write(f"{mask:<9}  {layers:<30}  {shapes:>10,}\n")
        stream.write("=========  ==============================  ==========\n")
    for mask in sorted(masks):
        for name, number, flat in masks[mask]:
            print(f"masks: {mask}: {name} ({number}) differs in {flat} shapes")
    if faults:
        for fault in faults:
            print(f"masks: FAIL, {fault}")
        sys.exit(1)
    print(f"masks: PASS, {len(masks)} masks differ ({', '.join(sorted(masks))}), none outside mcon to met3")


if __name__ == "__main__":
    main()
