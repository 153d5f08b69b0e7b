#!/usr/bin/env python3
# ============================================================================
# splice.py : new wiring of the touched nets into the edited DEF
# ============================================================================
"""Usage: splice.py EDITED_DEF ROUTED_DEF TOUCHED_LIST FILL_LAYERS OUT_DEF

Replaces the NETS entries of the touched nets in EDITED_DEF by those of
ROUTED_DEF, and takes the fill of FILL_LAYERS (comma separated) off.
"""

import re
import sys


def fail(text):
    print(f"eco2_splice: FAIL, {text}")
    sys.exit(1)


def net_entries(lines):
    """Entries of the NETS section by net name, each a list of lines"""
    entries = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            current = entries.setdefault(name, [])
        if current is None:
            fail(f"NETS line outside an entry: {line.rstrip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            current = None
    return entries


def vias_of(lines):
    vias = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.startswith("    - "):
            vias.add(line.split()[1])
    return vias


def main():
    if len(sys.argv) != 6:
        fail("usage: splice.py EDITED_DEF ROUTED_DEF TOUCHED_LIST FILL_LAYERS OUT_DEF")
    edited_path, routed_path, touched_path, fill_layers, out_path = sys.argv[1:]
    with open(edited_path) as stream:
        edited = stream.readlines()
    with open(routed_path) as stream:
        routed = stream.readlines()
    with open(touched_path) as stream:
        touched = [line.strip() for line in stream if line.strip()]
    fill_layers = set(filter(None, fill_layers.split(",")))

    # Entries of the touched nets
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    edited_vias = vias_of(edited)
    new_entries = {}
    for name in touched:
        def_name = name.replace("[", "\\[").replace("]", "\\]") if "\\[" not in name else name
        if def_name not in edited_entries:
            fail(f"net {name} is not in {edited_path}")
        if def_name not in routed_entries:
            fail(f"net {name} is not in {routed_path}")
        old_pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(edited_entries[def_name]).split("+ USE")[0])
        new_pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(routed_entries[def_name]).split("+ USE")[0])
        if sorted(old_pins) != sorted(new_pins):
            fail(f"net {name} has other pins in {routed_path}")
        if any("ROUTED" in line for line in edited_entries[def_name]):
            fail(f"net {name} still has wiring in {edited_path}")
        new_entries[def_name] = routed_entries[def_name]

    # Vias of the block that the new wiring uses must be those of the edited DEF
    routed_vias = vias_of(routed)
    for def_name, entry in new_entries.items():
        for via in routed_vias:
            if re.search(rf"\s{re.escape(via)}(\s|$)", "".join(entry)) and via not in edited_vias:
                fail(f"net {def_name} uses the block via {via}, which {edited_path} lacks")

    # Splice
    output = []
    inside_nets = False
    inside_fills = False
    skipping = False
    fills_kept = 0
    fills_removed = 0
    replaced = 0
    fill_lines = []
    for line in edited:
        if line.startswith("NETS "):
            inside_nets = True
        elif line.startswith("END NETS"):
            inside_nets = False
        if line.startswith("FILLS "):
            inside_fills = True
            fill_lines = []
            continue
        if inside_fills:
            if line.startswith("END FILLS"):
                inside_fills = False
                output.append(f"FILLS {fills_kept} ;\n")
                output.extend(fill_lines)
                output.append(line)
                continue
            match = re.match(r"\s+- LAYER (\S+)", line)
            if not match:
                fail(f"unread FILLS line: {line.rstrip()}")
            if not line.rstrip().endswith(";"):
                fail(f"FILLS entry over several lines: {line.rstrip()}")
            if match.group(1) in fill_layers:
                fills_removed += 1
            else:
                fills_kept += 1
                fill_lines.append(line)
            continue
        if inside_nets and line.startswith("    - "):
            name = line.split()[1]
            skipping = name in new_entries
            if skipping:
                output.extend(new_entries[name])
                replaced += 1
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        output.append(line)
    if replaced != len(new_entries):
        fail(f"{replaced} of {len(new_entries)} nets replaced")
    with open(out_path, "w") as stream:
        stream.writelines(output)
    print(f"eco2_splice: {replaced} nets spliced, {fills_removed} fill shapes taken off "
          f"{','.join(sorted(fill_layers)) or 'no layer'}, {fills_kept} kept")


if __name__ == "__main__":
    main()
