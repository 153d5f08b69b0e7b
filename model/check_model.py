#!/usr/bin/env python3
# ============================================================================
# check_model.py : consistency checks of the reference model
# ============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from trk_core_model import CoreModel, TABLE, POINTS, RADIUS, signed
from trk_top_model import TopModel

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# Tables
for a in range(1024):
    cos_v, sin_v = TABLE[a]
    check(abs(math.hypot(cos_v, sin_v) - 8191) < 1.5, "table entry %d off the circle" % a)
    check(TABLE[(a + 512) % 1024] == (-cos_v, -sin_v), "table entry %d not odd" % a)
for (modulation, ring), radius in RADIUS.items():
    for k, point in enumerate(POINTS[(modulation, ring)]):
        check(abs(math.hypot(*point) - radius) < 1.0, "point %d of ring %s off its radius" % (k, (modulation, ring)))
check(POINTS[(0, 0)][4] == (7094, 4096), "point 4 of the outer ring not rounded half away from zero")

# Top level against the core level: the FIFO output and the configuration of
# every cycle, replayed into a second core model, give the same results
for builder in (gen_cases.top_workload, gen_cases.top_skew_write, gen_cases.top_reset_core, gen_cases.top_stream):
    case = builder()
    recording = []
    top = TopModel(case.as_dict(), taps=case.taps, recording=recording).run()
    core = CoreModel(taps=case.taps)
    taken = []
    for cycle, (valid, word, cfg, restart, tready, coef, reset) in enumerate(recording):
        out = core.step(valid, word, cfg, restart, tready, coef, reset=reset)
        if out.taken is not None:
            taken.append((cycle, out.taken))
    check(taken == top.beats, "%s: replayed core gives other results" % case.name)
    check((core.samples, core.overruns, core.align_drops) == (top.core.samples, top.core.overruns,
                                                             top.core.align_drops),
          "%s: replayed core gives other counters" % case.name)
    zero_power = {index for index, result in enumerate(top.core.results) if result[2]}
    check(not zero_power & set(top.taken_results), "%s: a result without sum power was taken" % case.name)
    locked = [signed(beat, 20) for _, beat in top.beats][1:]
    check(all(abs(value - 52429) < 3000 or value == 524287 for value in locked if value > 0),
          "%s: results far from the pointing error" % case.name)
    print("%-12s %d results replayed" % (case.name, len(taken)))

for message in failures:
    print("FAIL", message)
print("%d passed, %d failed" % (0 if failures else 1, len(failures)))
sys.exit(1 if failures else 0)
