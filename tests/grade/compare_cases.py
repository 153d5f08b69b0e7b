#!/usr/bin/env python3
# ============================================================================
# compare_cases.py : grade cases against the specification's cases
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Record layout of a top-level control file, as the testbench reads it: an
# 8-bit kind, a 24-bit field 0 and five 32-bit fields
RECORD_DIGITS = 48
LANE_DIGITS = 11
FIELD_DIGITS = [(2, 8)] + [(8 + 8 * index, 16 + 8 * index) for index in range(5)]

# Field names by record kind, field 0 first
RECORDS = {
    0x01: ("PARAM", ["parameter", "value"]),
    0x02: ("RXSEG", ["segment", "start lane", "start time", "period", "high time"]),
    0x03: ("RESET", ["", "time", "port", "level"]),
    0x04: ("TREADY", ["", "cycle", "value"]),
    0x05: ("WRITE", ["delay", "start edge", "strobe and address", "data", "channel lead", "handshake edge"]),
    0x06: ("READ", ["delay", "start edge", "flags and address", "expected value", "mask", "handshake edge"]),
    0x07: ("BEAT", ["", "accumulation cycle", "expected beat high", "expected beat low", "earliest cycle",
                    "latest cycle"]),
    0x08: ("PAIR", ["", "first result", "second result", "tolerance"]),
    0x09: ("HOLD", ["", "beat", "offset", "value"]),
    0x0A: ("POINT", ["", "first result", "last result", "pointing error I", "pointing error Q"]),
    0xFF: ("END", []),
}
PARAMETERS = {0: "magic", 1: "clk_core period", 2: "clk_core offset", 3: "end cycle", 4: "lane count", 5: "taps",
              6: "offered samples", 7: "flags", 8: "check start", 9: "error events"}

# Time fields, by kind and field index. A parameter is a time field when its
# field 0 is one of TIME_PARAMETERS.
TIME_FIELDS = {0x02: {2, 3, 4}, 0x03: {1}}
TIME_PARAMETERS = {1, 2}


class Unreadable(Exception):
    pass


def read_words(path, digits):
    """(line number, text) of every data line; comments and blank lines are skipped."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{%d}" % digits, text):
                raise Unreadable("%s line %d: not a word of %d hex digits: %r"
                                 % (os.path.basename(path), number, digits, line.rstrip("\n")[:60]))
            words.append((number, text.lower()))
    return words


def fields_of(text):
    return [int(text[first:last], 16) for first, last in FIELD_DIGITS]


def field_name(kind, fields, index):
    name, labels = RECORDS[kind]
    if kind == 0x01 and index == 1:
        return "%s %s" % (name, PARAMETERS.get(fields[0], "parameter %d" % fields[0]))
    label = labels[index] if index < len(labels) and labels[index] else "field %d" % index
    return "%s %s" % (name, label)


def is_time(kind, fields, index):
    if kind == 0x01:
        return index == 1 and fields[0] in TIME_PARAMETERS
    return index in TIME_FIELDS.get(kind, set())


# ============================================================================
# rx_fclk edges against clk_core
# ============================================================================

def clock_of(words):
    """clk_core grid, rx_fclk segments and lane count from the records of a control file."""
    offset = period = lanes = None
    segments = []
    for _, text in words:
        kind = int(text[:2], 16)
        fields = fields_of(text)
        if kind == 0x01 and fields[0] == 1:
            period = fields[1]
        elif kind == 0x01 and fields[0] == 2:
            offset = fields[1]
        elif kind == 0x01 and fields[0] == 4:
            lanes = fields[1]
        elif kind == 0x02:
            segments.append(tuple(fields[1:5]))
    return offset, period, segments, lanes


def edge_cycles(clock):
    """For every lane edge, rising then falling, the last clk_core edge at or
    before it and the distance to it in ps, with the testbench's rule that a
    rising edge on a clk_core edge moves 1 ps later."""
    offset, period, segments, lanes = clock

    def core_time(k):
        return offset + (k * period) // 10

    def last_core_edge(time):
        k = max(0, ((time - offset) * 10) // period)
        while core_time(k + 1) <= time:
            k += 1
        while k > 0 and core_time(k) > time:
            k -= 1
        return k

    cycles = []
    segment = 0
    for lane in range(lanes):
        while segment + 1 < len(segments) and segments[segment + 1][0] <= lane:
            segment += 1
        start_lane, start_ps, period_x10, high_ps = segments[segment]
        rise = start_ps + ((lane - start_lane) * period_x10) // 10
        k = last_core_edge(rise)
        if core_time(k) == rise or core_time(k + 1) == rise:
            rise += 1
        for time in (rise, rise + high_ps):
            k = last_core_edge(time)
            cycles.append((k, time - core_time(k), core_time(k + 1) - time))
    return cycles


def order_change(grade_words, spec_words):
    """The first lane edge that falls in another clk_core cycle in the two sets, or None."""
    grade_clock = clock_of(grade_words)
    spec_clock = clock_of(spec_words)
    for offset, period, segments, lanes in (grade_clock, spec_clock):
        if None in (offset, period, lanes) or not period or not segments:
            return None
    for index, (grade_edge, spec_edge) in enumerate(zip(edge_cycles(grade_clock), edge_cycles(spec_clock))):
        if grade_edge[0] != spec_edge[0]:
            return index // 2, "rising" if index % 2 == 0 else "falling", grade_edge, spec_edge
    return None


def describe_change(change):
    lane, edge, grade_edge, spec_edge = change

    def place(edge_cycle):
        k, after, before = edge_cycle
        return "%d ps after clk_core edge %d" % (after, k) if after <= before else \
            "%d ps before clk_core edge %d" % (before, k + 1)

    return "%s rx_fclk edge of lane %d comes %s here and %s in the specification's grade" % (
        edge, lane, place(grade_edge), place(spec_edge))


# ============================================================================
# Comparison
# ============================================================================

def compare_control(grade_path, spec_path, figures):
    """Differences outside the time fields of one control file."""
    base = os.path.basename(grade_path)
    grade = read_words(grade_path, RECORD_DIGITS)
    spec = read_words(spec_path, RECORD_DIGITS)
    problems = []
    for (line, grade_text), (spec_line, spec_text) in zip(grade, spec):
        grade_fields = fields_of(grade_text)
        spec_fields = fields_of(spec_text)
        grade_kind = int(grade_text[:2], 16)
        spec_kind = int(spec_text[:2], 16)
        for kind, number, path in ((grade_kind, line, base), (spec_kind, spec_line, os.path.basename(spec_path))):
            if kind not in RECORDS:
                raise Unreadable("%s line %d: unknown record kind 0x%02x" % (path, number, kind))
        figures["records"] += 1
        if grade_kind != spec_kind:
            problems.append("%s line %d: record %s, the specification's grade has %s"
                            % (base, line, RECORDS[grade_kind][0], RECORDS[spec_kind][0]))
            continue
        for index, (grade_value, spec_value) in enumerate(zip(grade_fields, spec_fields)):
            if grade_value == spec_value:
                continue
            name = field_name(grade_kind, spec_fields, index)
            if is_time(grade_kind, spec_fields, index):
                figures["time fields"] += 1
                figures["time:" + name] += 1
                continue
            problems.append("%s line %d: %s 0x%x, the specification's grade has 0x%x"
                            % (base, line, name, grade_value, spec_value))
    if len(grade) != len(spec):
        problems.append("%s: %d records, the specification's grade has %d" % (base, len(grade), len(spec)))
    change = order_change(grade, spec) if problems else None
    return problems, change


def compare_lanes(grade_path, spec_path, figures):
    base = os.path.basename(grade_path)
    grade = read_words(grade_path, LANE_DIGITS)
    spec = read_words(spec_path, LANE_DIGITS)
    problems = []
    for (line, grade_text), (_, spec_text) in zip(grade, spec):
        figures["lanes"] += 1
        if grade_text != spec_text:
            problems.append("%s line %d: lane word %s, the specification's grade has %s"
                            % (base, line, grade_text, spec_text))
    if len(grade) != len(spec):
        problems.append("%s: %d lane words, the specification's grade has %d" % (base, len(grade), len(spec)))
    return problems, None


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_accepted(path):
    """{file: (grade digest, specification digest)} of a list of accepted pairs."""
    accepted = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or not all(re.fullmatch(r"[0-9a-f]{64}", word) for word in words[1:]):
                raise Unreadable("%s line %d: not a file name and two SHA-256 digests" % (path, number))
            accepted[words[0]] = (words[1], words[2])
    return accepted


def case_files(folder):
    return {name for name in os.listdir(folder) if re.fullmatch(r"top_\w+\.(ctl|lanes)\.hex", name)}


def main():
    parser = argparse.ArgumentParser(description="Compare the top-level cases of a speed grade with the "
                                                 "specification's, outside their time fields.")
    parser.add_argument("grade", nargs="?", default=os.path.join(ROOT, "tests", "cases_80"))
    parser.add_argument("spec", nargs="?", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--most", type=int, default=20, help="differences printed at most")
    parser.add_argument("--accepted", help="list of control file pairs, by content, whose differences follow an "
                                           "rx_fclk edge that changes its order against clk_core")
    parser.add_argument("--write-accepted", action="store_true",
                        help="print such a list for the files that differ now, and fail")
    args = parser.parse_args()

    for folder in (args.grade, args.spec):
        if not os.path.isdir(folder):
            print("compare_cases: FAIL, no case folder %s" % folder)
            return 1
    grade_files = set(os.listdir(args.grade)) - {"README.rst"}
    spec_files = case_files(args.spec)
    problems = ["%s: missing from %s" % (name, args.grade) for name in sorted(spec_files - grade_files)]
    problems += ["%s: extra, with no counterpart in %s" % (name, args.spec) for name in sorted(grade_files - spec_files)]

    figures = collections.Counter()
    notes = []
    listing = []
    try:
        accepted = read_accepted(args.accepted) if args.accepted else {}
        for name in sorted(grade_files & spec_files):
            grade_path = os.path.join(args.grade, name)
            spec_path = os.path.join(args.spec, name)
            compare = compare_control if name.endswith(".ctl.hex") else compare_lanes
            found, change = compare(grade_path, spec_path, figures)
            figures["files"] += 1
            if not found:
                continue
            pair = (digest(grade_path), digest(spec_path))
            if change:
                listing.append("%s %s %s  # %s" % (name, pair[0], pair[1], describe_change(change)))
            if accepted.get(name) == pair and change:
                figures["accepted files"] += 1
                figures["accepted differences"] += len(found)
                notes.append("%s: %d differences outside the time fields, accepted, since the %s"
                             % (name, len(found), describe_change(change)))
                continue
            if change:
                notes.append("%s: the %s" % (name, describe_change(change)))
            if name in accepted:
                problems.append("%s: accepted with other contents than these (%s)"
                                % (name, "no rx_fclk edge changes its order" if not change else "SHA-256 differs"))
            figures["files with differences"] += 1
            problems += found
        for name in sorted(set(accepted) - grade_files):
            problems.append("%s: accepted, but not in %s" % (name, args.grade))
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print("compare_cases: FAIL, unreadable: %s" % error)
        return 1

    if args.write_accepted:
        print("\n".join(listing))
        return 1
    for note in notes:
        print("compare_cases: note %s" % note)

    if problems:
        for problem in problems[:args.most]:
            print("compare_cases: FAIL %s" % problem)
        if len(problems) > args.most:
            print("compare_cases: FAIL, %d more differences" % (len(problems) - args.most))
        print("compare_cases: FAIL, %d difference%s outside the time fields or the file sets, %d of %d files "
              "differing" % (len(problems), "" if len(problems) == 1 else "s", figures["files with differences"],
                             figures["files"]))
        return 1
    if figures["files"] == 0:
        print("compare_cases: FAIL, no case file in %s" % args.grade)
        return 1

    kinds = ", ".join("%s %d" % (key[5:], count) for key, count in sorted(figures.items()) if key.startswith("time:"))
    print("compare_cases: PASS, %d files (%d records, %d lane words), %d time fields differ (%s), "
          "%d differences in %d accepted files"
          % (figures["files"], figures["records"], figures["lanes"], figures["time fields"], kinds or "none",
             figures["accepted differences"], figures["accepted files"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
