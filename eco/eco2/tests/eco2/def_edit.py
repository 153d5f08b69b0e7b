#!/usr/bin/env python3
# ============================================================================
# def_edit.py : one connection or placement changed in a DEF copy
# ============================================================================
"""Usage:
    def_edit.py cut  IN_DEF OUT_DEF CELL PIN        the pin leaves its net
    def_edit.py move IN_DEF OUT_DEF CELL PIN NET    the pin moves to NET
    def_edit.py shift IN_DEF OUT_DEF CELL DX        the cell moves DX database units
"""

import re
import sys


def fail(text):
    print(f"def_edit: FAIL, {text}")
    sys.exit(1)


def main():
    if len(sys.argv) < 6:
        fail(__doc__.strip())
    action, in_path, out_path, cell = sys.argv[1:5]
    with open(in_path) as stream:
        lines = stream.readlines()

    if action == "shift":
        delta = int(sys.argv[5])
        # Attributes such as "+ SOURCE DIST" may stand before the placement.
        pattern = re.compile(rf"^(\s+- {re.escape(cell)} \S+ (?:\+ (?!PLACED|FIXED|FIRM)[A-Z]+ \S+ )*"
                             rf"\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+)( -?\d+ \).*)$")
        hits = 0
        for index, line in enumerate(lines):
            match = pattern.match(line)
            if match:
                lines[index] = f"{match.group(1)}{int(match.group(2)) + delta}{match.group(3)}\n"
                hits += 1
        if hits != 1:
            fail(f"{cell} placed {hits} times in {in_path}")
        print(f"def_edit: {cell} moved by {delta} database units in x")
    elif action in ("cut", "move"):
        pin = f"( {cell} {sys.argv[5]} )"
        target = sys.argv[6] if action == "move" else None
        inside = False
        removed_from = None
        target_index = None
        for index, line in enumerate(lines):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                current = line.split()[1]
                if target is not None and current == target:
                    target_index = index
            if pin in line and removed_from is None:
                lines[index] = line.replace(f" {pin}", "", 1)
                removed_from = current
        if removed_from is None:
            fail(f"{pin} is on no net of {in_path}")
        if target is not None:
            if target_index is None:
                fail(f"no net {target} in {in_path}")
            name_line = lines[target_index]
            lines[target_index] = name_line.replace(f"- {target} ", f"- {target} {pin} ", 1)
        print(f"def_edit: {cell}/{sys.argv[5]} taken off {removed_from}"
              + (f" and put on {target}" if target else ""))
    else:
        fail(f"unknown action {action}")

    with open(out_path, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
