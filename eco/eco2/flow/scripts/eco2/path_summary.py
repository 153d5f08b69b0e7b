#!/usr/bin/env python3
# ============================================================================
# path_summary.py : worst slack through the ECO's registers, by run
# ============================================================================
"""Usage: path_summary.py LOG...

Each LOG is the output of paths.tcl for one layout, mode and corner, named
LAYOUT_MODE_CORNER.log. Prints the worst setup and hold slack of the paths
from and to the valid and zero-power registers, and the slew at each cell.
"""

import os
import re
import sys

PATH = re.compile(r"eco2_paths: (\S+)\s+(\S+)\s+(from|to)\s+(\S+)\s+(\S+)\s+setup (\S+) hold (\S+)")
CELL = re.compile(r"eco2_paths: (\S+)\s+(\S+)\s+cell (\S+)\s+(\S+)\s+slew (\S+) ns, (\d+) loads")


def main():
    if len(sys.argv) < 2:
        sys.exit("path_summary: FAIL, no log given")
    for log in sys.argv[1:]:
        run = os.path.basename(log).rsplit(".", 1)[0]
        worst = {}
        slews = []
        done = False
        with open(log) as stream:
            for line in stream:
                match = PATH.match(line)
                if match:
                    _, _, direction, register, _, setup, hold = match.groups()
                    key = (direction, "valid" if "result_valid" in register else "zero")
                    entry = worst.setdefault(key, [float("inf"), float("inf"), 0])
                    entry[0] = min(entry[0], float(setup))
                    if hold != "-":
                        entry[1] = min(entry[1], float(hold))
                    entry[2] += 1
                match = CELL.match(line)
                if match:
                    slews.append(f"{match.group(3)} {match.group(5)}")
                done = done or line.startswith("eco2_paths: done")
        if not done or not worst:
            sys.exit(f"path_summary: FAIL, {log} is incomplete")
        for (direction, register), (setup, hold, ends) in sorted(worst.items()):
            print(f"{run:<28} {direction:<4} {register:<5} {ends:4d} ends  setup {setup:+8.3f}  hold {hold:+7.3f}")
        if slews:
            print(f"{run:<28} slew (ns): {', '.join(slews)}")


if __name__ == "__main__":
    main()
