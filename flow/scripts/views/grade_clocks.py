# ============================================================================
# grade_clocks.py : clocks of one mode from a grade's limits
# ============================================================================

# Usage: python3 grade_clocks.py LIMITS MODE
# Prints NAME PERIOD SETUP_UNCERTAINTY for every clock of the mode, in ns.

import sys
import tomllib

limits_file, mode = sys.argv[1:3]
with open(limits_file, "rb") as source:
    limits = tomllib.load(source)

clocks = [clock for clock in limits.get("timing", {}).get("clock", [])
          if mode in clock.get("modes", [mode])]
if not clocks:
    sys.exit(f"grade clocks: no clock of mode {mode} in {limits_file}")

fields = []
for clock in clocks:
    hold, setup = clock["uncertainty_ns"]
    fields += [clock["name"], str(clock["period_ns"]), str(setup)]
print(" ".join(fields))
