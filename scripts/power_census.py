#!/usr/bin/env python3
# ============================================================================
# power_census.py : register census and clock gating estimate
# ============================================================================
"""Print the register census of the release netlist and the clock gating
estimate as reStructuredText tables. The census comes from the release's
netlists, workload activity and power report, and the banks of the estimate
from the gated netlist and the gates placed in its layout's DEF.

A missing file, figure or unreadable line stops the script with exit code 1.
"""

import argparse
import collections
import hashlib
import json
import math
import pathlib
import re
import sys
import textwrap

RELEASE = "/var/cache/carnlough/r11/build"
SIGNOFF = RELEASE + "/signoff/carnlough_trk"
LAYOUT = RELEASE + "/flow/results/sky130hd/carnlough_trk/base"
LIBRARY = "/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
CELL_PREFIX = "sky130_fd_sc_hd__"

# Functional clocks, their ports and frequencies (MHz)
CLOCKS = {
    "clk_core": 75.0,
    "clk_cfg": 37.5,
    "rx_fclk": 60.0,
}

# Supply of the tt Liberty (V)
SUPPLY = 1.8

# Reset port of each domain, whose low time opens every gate of the domain
RESET_PORTS = {
    "clk_core": "rst_core_n",
    "clk_cfg": "rst_cfg_n",
    "rx_fclk": "rst_rx_n",
}

# Random patterns for the logic simulation of the netlist
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


class InputError(Exception):
    pass


def fail(text):
    raise InputError(text)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[(){};:,]|[^\s(){};:,"]+')


def liberty_groups(path, text, wanted):
    """Body of each wanted cell, parsed into attributes and groups."""
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    brace = re.compile(r'[{}]')
    for match in header.finditer(text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            found = brace.search(text, position)
            if found is None:
                fail(f"{path}: cell {name} is not closed")
            depth += 1 if found.group() == "{" else -1
            position = found.end()
        cells[name] = parse_liberty_body(path, name, text[match.end():position - 1])
    return cells


def parse_liberty_body(path, where, body):
    tokens = [token for token in LIBERTY_TOKEN.findall(body) if token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return node
            if token == ";":
                continue
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attributes"][token] = " ".join(value).strip('"')
            elif following == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"] = token
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(token, arguments)
            else:
                fail(f"{path}: cannot read cell {where} at '{token} {following}'")
        return node

    node = group()
    if position != len(tokens):
        fail(f"{path}: cell {where} has text after its end")
    return node


def table_values(group, path, where):
    """1-D or 2-D table of a power group as (index_1, rows)."""
    attributes = group["attributes"]
    if "values" not in attributes:
        fail(f"{path}: {where} has no values")
    rows = [[float(value) for value in row.split(",")] for row in attributes["values"]]
    index = attributes.get("index_1")
    index = [float(value) for value in index[0].split(",")] if index else []
    return index, rows


def interpolate(index, values, point):
    """Linear interpolation along one index, clamped at its ends."""
    if len(values) == 1:
        return values[0]
    if point <= index[0]:
        return values[0]
    for k in range(1, len(index)):
        if point <= index[k]:
            share = (point - index[k - 1]) / (index[k] - index[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])
    return values[-1]


class Cell:
    """Pins, logic and input energies of one library cell."""

    def __init__(self, name, node, path):
        self.name = name
        self.kind = "logic"
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()
        self.input_energy = {}
        self.output_energy = {}
        self.capacitance = {}
        for group in node["groups"]:
            if group["type"] == "ff":
                self.kind = "register"
                self.clock_pins.add(group["attributes"].get("clocked_on", "").strip("!() "))
            elif group["type"] == "latch":
                self.kind = "latch"
                self.clock_pins.add(group["attributes"].get("enable", "").strip("!() "))
        if "clock_gating_integrated_cell" in node["attributes"]:
            self.kind = "gate"
        for group in node["groups"]:
            if group["type"] not in ("pin", "bus"):
                continue
            direction = group["attributes"].get("direction", "")
            names = group["arguments"]
            if group["type"] == "bus":
                names = [group["arguments"][0]]
            for name in names:
                if direction == "output":
                    self.outputs[name] = group["attributes"].get("function", "")
                    self.output_energy[name] = self.arc_energy(group, path)
                elif direction == "input":
                    self.inputs.add(name)
                    if group["attributes"].get("clock") == "true":
                        self.clock_pins.add(name)
                    self.input_energy[name] = self.pin_energy(group, path)
                    if "capacitance" in group["attributes"]:
                        self.capacitance[name] = float(group["attributes"]["capacitance"])
        if self.kind == "logic" and self.clock_pins:
            self.kind = "macro"

    def pin_energy(self, group, path):
        """Rise and fall tables of an input pin's own internal energy (pJ)."""
        tables = {}
        for power in group["groups"]:
            if power["type"] != "internal_power" or "related_pin" in power["attributes"]:
                continue
            if "when" in power["attributes"]:
                continue
            for edge in power["groups"]:
                if edge["type"] in ("rise_power", "fall_power"):
                    index, rows = table_values(edge, path, f"{self.name} {group['arguments'][0]}")
                    tables[edge["type"]] = (index, rows[0])
        return tables

    def arc_energy(self, group, path):
        """Rise and fall tables (slew by load) of an output's internal energy, by related pin."""
        arcs = {}
        for power in group["groups"]:
            if power["type"] != "internal_power" or "when" in power["attributes"]:
                continue
            related = power["attributes"].get("related_pin")
            for edge in power["groups"]:
                if edge["type"] not in ("rise_power", "fall_power"):
                    continue
                attributes = edge["attributes"]
                if "index_1" not in attributes or "index_2" not in attributes:
                    continue
                _, rows = table_values(edge, path, f"{self.name} {group['arguments'][0]}")
                slews = [float(value) for value in attributes["index_1"][0].split(",")]
                loads = [float(value) for value in attributes["index_2"][0].split(",")]
                if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                    fail(f"{path}: {self.name} {group['arguments'][0]}: table size differs from its indices")
                arcs.setdefault(related, {})[edge["type"]] = (slews, loads, rows)
        return arcs

    def output_arc(self, pin, related, slew, load):
        """Energy (pJ) of one rising and one falling edge at an output, from a related input."""
        tables = self.output_energy.get(pin, {}).get(related, {})
        if set(("rise_power", "fall_power")) - set(tables):
            fail(f"Liberty: {self.name} pin {pin} has no internal energy table from {related}")
        total = 0.0
        for slews, loads, rows in tables.values():
            column = [interpolate(loads, row, load) for row in rows]
            total += interpolate(slews, column, slew)
        return total

    def energy(self, pin, slew, edges=("rise_power", "fall_power")):
        """Energy (pJ) of one rising and one falling edge at a pin."""
        tables = self.input_energy.get(pin, {})
        if set(edges) - set(tables):
            fail(f"Liberty: {self.name} pin {pin} has no internal energy table")
        return sum(interpolate(*tables[edge], slew) for edge in edges)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, node in liberty_groups(path, text, wanted).items():
            cells[name] = Cell(name, node, path)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"Liberty: no cell {', '.join(missing)} in {', '.join(paths)}")
    return cells


def compile_function(cell, pin, text):
    """A Liberty function as a Python expression over pattern integers."""
    if text in ("1", "0"):
        return "MASK" if text == "1" else "0"
    if not re.fullmatch(r"[A-Za-z0-9_()!&|^*+ ]+", text) or "'" in text:
        fail(f"Liberty: cannot read the function of {cell} {pin}: {text}")
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\)\s+\(", ")&(", expression)
    return expression


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """Instances, ports and assignments of a flat structural netlist."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        text = read_text(path)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = split_statements(text)
        if not statements or not statements[0].startswith("module"):
            fail(f"{path}: no module")
        if statements[-1] != "endmodule":
            fail(f"{path}: the module is not closed (endmodule missing)")
        for statement in statements[1:-1]:
            self.statement(statement)
        if not self.instances:
            fail(f"{path}: no instances")

    def statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)", statement)
            if not declared:
                fail(f"{self.path}: cannot read '{statement[:80]}'")
            name = declared.group(5).lstrip("\\")
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = declared.group(1)
            else:
                self.ports[name] = declared.group(1)
        elif keyword == "wire":
            return
        elif keyword == "assign":
            assigned = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not assigned:
                fail(f"{self.path}: cannot read '{statement[:80]}'")
            self.aliases[net_name(assigned.group(1))] = net_name(assigned.group(2))
        else:
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if not instance:
                fail(f"{self.path}: cannot read '{statement[:80]}'")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    nets = [net_name(net) for net in value.strip("{}").split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    pins[pin] = net_name(value)
            self.instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)


def split_statements(text):
    """Statements split at semicolons outside escaped names."""
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append(" ".join("".join(current).split()))
            current = []
        else:
            current.append(character)
    rest = " ".join("".join(current).split())
    if rest:
        statements.append(rest)
    return statements


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", text):
        fail(f"constant connection {text} is not supported")
    return text


# ----------------------------------------------------------------------------
# Power report and activity
# ----------------------------------------------------------------------------

def read_instance_power(path):
    """Power of each instance (W): internal, switching, leakage, total."""
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: the header is not that of the power report")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: power figure out of range")
        power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    """Toggle rate (per second) and duty (share of time high) of each pin."""
    activity = {}
    lines = read_text(path).splitlines()
    tail = [line.strip() for line in lines[-len(ACTIVITY_TAIL):]]
    if tail != ACTIVITY_TAIL:
        fail(f"{path}: the file does not end with the annotation loop (truncated?)")
    for number, line in enumerate(lines[:-len(ACTIVITY_TAIL)], start=1):
        match = ACTIVITY_LINE.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: activity is not a number")
        if rate < 0 or not 0 <= duty <= 1:
            fail(f"{path}:{number}: activity out of range")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    return figures


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"{path}: figure {name} is missing")
    return float(value)


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

class Design:
    """The netlist joined with its cells, drivers and loads."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif base in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{netlist.path}: {name} connects pin {pin}, which {cell_name} lacks")
        for alias, net in netlist.aliases.items():
            self.loads[net].append((None, alias))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def is_logic(self, instance):
        return self.cell(instance).kind == "logic" and bool(self.cell(instance).outputs)


def is_buffer(cell):
    """A cell that passes one input to one output, either polarity."""
    if cell.kind != "logic" or len(cell.outputs) != 1 or len(cell.inputs) != 1:
        return None
    pin = next(iter(cell.inputs))
    function = next(iter(cell.outputs.values())).replace(" ", "")
    if function in (pin, f"({pin})"):
        return 0
    if function in (f"!{pin}", f"(!{pin})"):
        return 1
    return None


# ----------------------------------------------------------------------------
# Logic simulation with random patterns
# ----------------------------------------------------------------------------

def pattern(name):
    """A fixed random pattern for one leaf of the logic."""
    digest = b"".join(hashlib.blake2b(f"{part}:{name}".encode()).digest() for part in range(PATTERNS // 512))
    return int.from_bytes(digest, "little")


class Simulation:
    """Values of every net for random register states and port values.

    Register and latch outputs, macro outputs and ports are the leaves, and
    the logic between them is evaluated from the Liberty functions.
    """

    def __init__(self, design, evaluate=True):
        self.design = design
        self.functions = {}
        self.value = {}
        self.state = {}
        if not evaluate:
            return
        for name, (cell_name, _) in design.netlist.instances.items():
            if design.cells[cell_name].kind in ("register", "latch"):
                self.state[name] = pattern(name)
        for name in design.netlist.ports:
            self.value[name] = pattern(name)
        for net in list(design.driver):
            self.evaluate(net)

    def compiled(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            function = cell.outputs[pin.split("[")[0]]
            if cell.kind in ("register", "latch"):
                function = function.replace("IQ_N", "~IQ")
            expression = compile_function(cell.name, pin, function)
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
            self.functions[key] = (names, compile(expression, f"{cell.name}.{pin}", "eval"))
        return self.functions[key]

    def is_leaf(self, net):
        """Nets that the simulation takes as given, not computed."""
        if net not in self.design.driver:
            return True
        instance, pin = self.design.driver[net]
        cell = self.design.cell(instance)
        return cell.kind != "logic" or not cell.outputs.get(pin.split("[")[0])

    def inputs(self, net):
        instance, pin = self.design.driver[net]
        cell = self.design.cell(instance)
        names, _ = self.compiled(cell, pin)
        pins = self.design.pins(instance)
        return [(name, pins.get(name)) for name in names]

    def compute(self, net, lookup):
        instance, pin = self.design.driver[net]
        cell = self.design.cell(instance)
        names, code = self.compiled(cell, pin)
        pins = self.design.pins(instance)
        scope = {"MASK": MASK}
        for name in names:
            if name == "IQ":
                scope[name] = self.state[instance]
            elif name not in pins:
                fail(f"netlist: {instance} leaves pin {name} of {cell.name} open")
            else:
                scope[name] = lookup(pins[name])
        return eval(code, {"__builtins__": {}}, scope) & MASK

    def leaf_value(self, net):
        if net in self.value:
            return self.value[net]
        if net in self.design.driver:
            instance, pin = self.design.driver[net]
            cell = self.design.cell(instance)
            if cell.kind in ("register", "latch") and cell.outputs.get(pin):
                value = self.compute(net, lambda other: 0)
            else:
                value = pattern(net)
        else:
            value = pattern(net)
        self.value[net] = value
        return value

    def evaluate(self, net):
        """Value of a net, computing its cone in order without recursion."""
        if net in self.value:
            return self.value[net]
        visiting = set()
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in self.value:
                continue
            if self.is_leaf(top):
                self.leaf_value(top)
                continue
            if expanded:
                visiting.discard(top)
                self.value[top] = self.compute(top, lambda other: self.value[other])
                continue
            if top in visiting:
                fail(f"netlist: combinational loop through {top}")
            visiting.add(top)
            stack.append((top, True))
            for _, other in self.inputs(top):
                if other is None:
                    continue
                if other in visiting:
                    fail(f"netlist: combinational loop through {other}")
                if other not in self.value:
                    stack.append((other, False))
        return self.value[net]

    def forced(self, net, source, level, reach):
        """Value of net with source forced to level (0 or MASK)."""
        memo = {source: level}

        def value(other):
            if other in memo:
                return memo[other]
            if other not in reach:
                return self.evaluate(other)
            stack = [other]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                if top not in reach or self.is_leaf(top):
                    memo[top] = self.evaluate(top)
                    stack.pop()
                    continue
                waiting = [net for _, net in self.inputs(top) if net is not None and net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[top] = self.compute(top, lambda net: memo[net])
                stack.pop()
            return memo[other]

        return value(net)

    def fanout_cone(self, source):
        """Nets that logic carries source to, up to the next registers."""
        reach = {source}
        stack = [source]
        while stack:
            net = stack.pop()
            for instance, _ in self.design.loads.get(net, []):
                if instance is None or not self.design.is_logic(instance):
                    continue
                for output, other in self.design.pins(instance).items():
                    if output.split("[")[0] in self.design.cell(instance).outputs and other not in reach:
                        reach.add(other)
                        stack.append(other)
        return reach

    def fanin(self, net, depth):
        """Nets of the logic cone of net by distance, up to depth cells."""
        distance = {net: 0}
        queue = collections.deque([net])
        while queue:
            top = queue.popleft()
            if self.is_leaf(top) or distance[top] >= depth:
                continue
            for _, other in self.inputs(top):
                if other is not None and other not in distance:
                    distance[other] = distance[top] + 1
                    queue.append(other)
        return distance

    def leaves(self, net):
        """Leaf nets of the whole logic cone of net."""
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            top = stack.pop()
            if self.is_leaf(top):
                found.add(top)
                continue
            for _, other in self.inputs(top):
                if other is not None and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return found


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

class ClockTree:
    """Cells and sinks of each functional clock, from its port down."""

    def __init__(self, design, clocks):
        self.domain = {}
        self.driver = {}
        self.gated = set()
        self.cells = {}
        self.sinks = collections.defaultdict(list)
        for clock in clocks:
            if clock not in design.netlist.ports:
                fail(f"{design.netlist.path}: no clock port {clock}")
            stack = [(clock, None, 0, False)]
            while stack:
                net, source, level, gated = stack.pop()
                for instance, pin in design.loads.get(net, []):
                    if instance is None:
                        continue
                    cell = design.cell(instance)
                    if cell.kind in ("register", "latch", "macro"):
                        if pin.split("[")[0] not in cell.clock_pins:
                            fail(f"clock {clock} reaches data pin {instance}/{pin}")
                        self.sink(clock, instance, source, gated)
                        continue
                    if cell.kind == "gate" and pin not in cell.clock_pins:
                        fail(f"clock {clock} reaches the enable of gate {instance}")
                    if len(cell.outputs) != 1:
                        fail(f"clock {clock} reaches {instance} ({cell.name}), which has {len(cell.outputs)} outputs")
                    if instance in self.cells:
                        fail(f"clock tree cell {instance} is reached twice")
                    output = next(iter(cell.outputs))
                    self.cells[instance] = (clock, level + 1, cell.kind == "gate")
                    stack.append((design.pins(instance)[output], instance, level + 1, gated or cell.kind == "gate"))

    def sink(self, clock, instance, source, gated):
        if instance in self.domain and self.domain[instance] != clock:
            fail(f"{instance} is reached by {self.domain[instance]} and {clock}")
        self.domain[instance] = clock
        self.driver[instance] = source
        self.sinks[source].append(instance)
        if gated:
            self.gated.add(instance)


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

# Units by instance path, first match
UNITS = [
    ("u_core.u_matched_filter.", "matched_filter"),
    ("u_core.u_timing_recovery.", "timing_recovery"),
    ("u_core.u_carrier_recovery.", "carrier_recovery"),
    ("u_core.u_delay_line.", "delay_line"),
    ("u_core.u_decision_queue.", "decision_queue"),
    ("u_core.u_diff_align.", "diff_align"),
    ("u_core.u_correlator.", "correlator"),
    ("u_core.u_normalizer.", "normalizer"),
    ("u_core.u_err_stream.", "err_stream"),
    ("u_core.", "trk_core"),
    ("u_cfg.", "cfg_regs"),
    ("u_fifo.", "rx_fifo"),
    ("u_capture.", "rx_capture"),
    ("u_core_reset_sync.", "reset_sync"),
    ("u_cfg_reset_sync.", "reset_sync"),
    ("u_rx_reset_sync.", "reset_sync"),
]

UNIT_ORDER = [unit for _, unit in UNITS]


def unit_of(instance):
    for prefix, unit in UNITS:
        if instance.startswith(prefix):
            return unit, instance[len(prefix):]
    fail(f"register {instance} belongs to no known unit")


def rtl_name(instance):
    """Register bit name as written in the RTL, without the cell suffix."""
    return instance.split("$", 1)[0]


def bus_name(relative):
    """Register name without its bit index (the last index)."""
    return re.sub(r"\[\d+\]$", "", relative.split("$", 1)[0])


class Register:
    def __init__(self, name, cell, domain):
        self.name = name
        self.cell = cell
        self.domain = domain
        self.unit, relative = unit_of(name)
        self.bus = bus_name(relative)
        self.kind = "every cycle"
        self.net = None
        self.level = None
        self.condition = None
        self.hold_cell = None


class Condition:
    """One load condition, shared by every net that computes it."""

    def __init__(self, domain):
        self.domain = domain
        self.nets = {}
        self.duty = None


def census(design, simulation, tree, activity):
    registers = []
    for name, (cell_name, _) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if cell.kind != "register":
            continue
        if name not in tree.domain:
            fail(f"register {name} has no functional clock")
        registers.append(Register(name, cell, tree.domain[name]))

    # Enable flops, and buses searched for a common hold select
    buses = collections.defaultdict(list)
    for register in registers:
        pins = design.pins(register.name)
        if "DE" in register.cell.inputs:
            register.kind = "enable flop"
            register.net = pins["DE"]
            register.level = 0
        elif not simulation.leaves(pins["D"]):
            register.kind = "constant"
        else:
            buses[(register.domain, register.unit, register.bus)].append(register)
    reach = {}
    for members in buses.values():
        found = hold_select(design, simulation, members, reach)
        if found is None:
            continue
        for register in members:
            register.kind = "hold mux"
            register.net, register.level = found
            register.hold_cell = hold_cell(design, register)

    # Conditions, merged where they are the same function
    conditions = {}
    for register in registers:
        if register.net is None:
            continue
        vector = simulation.evaluate(register.net)
        if register.level:
            vector = ~vector & MASK
        key = (register.domain, vector)
        if not 8 <= bin(vector).count("1") <= PATTERNS - 8:
            root, inverted = buffer_root(design, register.net)
            key = (register.domain, root, inverted ^ register.level)
        if key not in conditions:
            conditions[key] = Condition(register.domain)
        condition = conditions[key]
        condition.nets.setdefault(register.net, register.level)
        register.condition = condition

    # Nets merged as one condition must agree in the workload too
    for condition in conditions.values():
        duties = []
        for net, level in condition.nets.items():
            _, duty = net_activity(design, activity, net)
            duties.append(1 - duty if level else duty)
        if max(duties) - min(duties) > 0.005:
            fail(f"nets merged as one condition differ in duty ({min(duties):.4f} to {max(duties):.4f}), "
                 f"such as {next(iter(condition.nets))}")
        condition.duty = duties[0]
    return registers


def hold_select(design, simulation, members, reach):
    """Net and level at which every register of a bus keeps its value.

    The select holds the bus at one level and lets it load at the other.
    The random patterns show both for most buses, and the select is then the
    net whose hold level covers the most patterns, nearest the D pins. A bus
    that the patterns seldom load is tried with each net forced both ways.
    """
    datas = []
    distance = {}
    equal = MASK
    for register in members:
        pins = design.pins(register.name)
        outputs = {net for pin, net in pins.items() if pin in register.cell.outputs}
        cone = simulation.fanin(pins["D"], 10)
        if outputs & set(cone):
            datas.append((pins["D"], simulation.evaluate(pins["Q"])))
        for net, steps in cone.items():
            if net not in outputs and steps > 0:
                distance[net] = min(steps, distance.get(net, steps))
        equal &= ~(simulation.evaluate(pins["D"]) ^ simulation.evaluate(pins["Q"]))
    if not datas:
        return None
    for data, _ in datas:
        distance.pop(data, None)
    equal &= MASK
    candidates = sorted(distance, key=lambda net: (distance[net], net))
    best = None
    for net in candidates:
        value = simulation.evaluate(net)
        for level, holding in ((0, ~value & MASK), (1, value)):
            count = bin(holding).count("1")
            if holding & ~equal or count < 16 or bin(~holding & ~equal & MASK).count("1") < 16:
                continue
            if best is None or count > best[0]:
                best = (count, net, level)
    if best is not None:
        return best[1], best[2]
    if bin(~equal & MASK).count("1") >= 16:
        return None
    for net in candidates:
        if net not in reach:
            reach[net] = simulation.fanout_cone(net)
        for level in (0, 1):
            held = all(simulation.forced(data, net, MASK if level else 0, reach[net]) == state
                       for data, state in datas)
            if not held:
                continue
            loading = 0
            for data, state in datas:
                loading |= simulation.forced(data, net, 0 if level else MASK, reach[net]) ^ state
            if bin(loading).count("1") >= 8:
                return net, level
    return None


def hold_cell(design, register):
    """The cell in front of D that takes the register's own output."""
    pins = design.pins(register.name)
    outputs = {net for pin, net in pins.items() if pin in register.cell.outputs}
    net = buffer_root(design, pins["D"])[0]
    if net not in design.driver:
        return None
    instance, _ = design.driver[net]
    if not design.is_logic(instance):
        return None
    for pin, other in design.pins(instance).items():
        if pin in design.cell(instance).inputs and buffer_root(design, other)[0] in outputs:
            return instance
    return None


def buffer_root(design, net):
    """Net behind a chain of buffers and inverters, with its inversion."""
    inverted = 0
    while net in design.driver:
        instance, _ = design.driver[net]
        cell = design.cell(instance)
        polarity = is_buffer(cell)
        if polarity is None:
            break
        inverted ^= polarity
        net = design.pins(instance)[next(iter(cell.inputs))]
    return net, inverted


def net_activity(design, activity, net):
    """Toggle rate and duty of a net, from any pin on it."""
    keys = []
    if net in design.netlist.ports:
        keys.append(net)
    if net in design.driver:
        instance, pin = design.driver[net]
        keys.append(f"{instance}.{pin}")
    keys.extend(f"{instance}.{pin}" for instance, pin in design.loads.get(net, []) if instance)
    for key in keys:
        if key in activity:
            return activity[key]
    fail(f"activity: no figure for net {net}")


def leaf_label(design, net):
    """RTL name of a leaf net: register bit, port or macro pin."""
    if net in design.driver:
        instance, pin = design.driver[net]
        if design.cell(instance).kind in ("register", "latch"):
            name = rtl_name(instance)
            for prefix, _ in UNITS:
                if name.startswith(prefix):
                    name = name[len(prefix):]
                    break
            return name.split(".")[-1] if not name.split(".")[-1].startswith("[") else name
        return f"{instance}/{pin}"
    return net


def condition_name(design, simulation, net, level):
    """Sum of products of the load condition over its leaves, or a list of them."""
    leaves = sorted(simulation.leaves(net), key=lambda leaf: leaf_label(design, leaf))
    labels = [leaf_label(design, leaf) for leaf in leaves]
    if len(leaves) > 10:
        buses = sorted({re.sub(r"\[\d+\]", "", label) for label in labels})
        return "function of " + ", ".join(buses)
    width = 1 << len(leaves)
    columns = {}
    for position, leaf in enumerate(leaves):
        column = 0
        for row in range(width):
            if row >> position & 1:
                column |= 1 << row
        columns[leaf] = column
    table = truth_table(simulation, net, columns, (1 << width) - 1)
    if level:
        table = ~table & ((1 << width) - 1)
    minterms = [row for row in range(width) if table >> row & 1]
    return sum_of_products(minterms, labels)


def truth_table(simulation, net, columns, full):
    """Evaluate the cone of net with the given leaf columns."""
    memo = dict(columns)
    stack = [(net, False)]
    while stack:
        top, expanded = stack.pop()
        if top in memo:
            continue
        if simulation.is_leaf(top):
            fail(f"leaf {top} of {net} has no column")
        if expanded:
            instance, pin = simulation.design.driver[top]
            cell = simulation.design.cell(instance)
            names, code = simulation.compiled(cell, pin)
            pins = simulation.design.pins(instance)
            scope = {"MASK": full}
            for name in names:
                scope[name] = memo[pins[name]]
            memo[top] = eval(code, {"__builtins__": {}}, scope) & full
            continue
        stack.append((top, True))
        stack.extend((other, False) for _, other in simulation.inputs(top) if other not in memo)
    return memo[net]


def sum_of_products(minterms, labels):
    """A small sum of products for the minterms (Quine-McCluskey, greedy cover)."""
    count = len(labels)
    if not minterms:
        return "0"
    if len(minterms) == 1 << count:
        return "1"
    implicants = {(term, 0) for term in minterms}
    primes = set()
    while implicants:
        merged = set()
        used = set()
        for value, dashes in implicants:
            for bit in range(count):
                if dashes >> bit & 1 or value >> bit & 1:
                    continue
                partner = (value | 1 << bit, dashes)
                if partner in implicants:
                    merged.add((value, dashes | 1 << bit))
                    used.add((value, dashes))
                    used.add(partner)
        primes |= implicants - used
        implicants = merged
    uncovered = set(minterms)
    chosen = []
    while uncovered:
        def covers(prime):
            value, dashes = prime
            return {term for term in uncovered if term & ~dashes == value}
        prime = max(sorted(primes), key=lambda candidate: (len(covers(candidate)), bin(candidate[1]).count("1")))
        chosen.append(prime)
        uncovered -= covers(prime)
    products = []
    for value, dashes in chosen:
        literals = [("" if value >> bit & 1 else "!") + labels[bit]
                    for bit in range(count) if not dashes >> bit & 1]
        products.append(" & ".join(literals))
    if len(products) == 1:
        return products[0]
    return " | ".join(f"({product})" if " & " in product else product for product in products)


# Load conditions by their RTL names, first match by unit and register
RTL_CONDITIONS = [
    ("matched_filter", r"u_\w+\.taps\[", "shift (in_valid, FIFO read valid)"),
    ("matched_filter", r"out_index\[", "clear or out_valid"),
    ("timing_recovery", r"window_[iq]\[|u_control\.", "clear or in_valid (filter out_valid)"),
    ("timing_recovery", r"u_detector\.(integrator|loop_output)\[", "clear or valid_pipe[3]"),
    ("timing_recovery", r"u_detector\.last_", "clear or symbol_valid"),
    ("timing_recovery", r"u_detector\.stored_mid_", "clear or mid_valid"),
    ("carrier_recovery", r"(theta|frequency)\[", "clear or phase_error_valid"),
    ("carrier_recovery", r"u_amp\.amp\[", "clear, load_pending or round_end"),
    ("delay_line", r"window_[123]\[", "window_valid"),
    ("decision_queue", r"entries\[", "push_stored at write_pointer k, one net per entry"),
    ("correlator", r"^(corr_[iq]|power|count)\[", "clear or sum_valid"),
    ("correlator", r"^result_", "sum_valid, done and not clear"),
    ("normalizer", r"^(low_|carry_|negative_|zero$)", "start in IDLE"),
    ("normalizer", r"^(remainder_|dividend_)", "phase HIGH or DIVIDE"),
    ("normalizer", r"^over_", "phase CHECK"),
    ("normalizer", r"^quotient_", "phase DIVIDE"),
    ("normalizer", r"^(result_[iq]|zero_power)", "phase FINISH"),
    ("normalizer", r"^step\[", "phase CHECK or DIVIDE"),
    ("normalizer", r"^phase\[", "change of phase"),
    ("err_stream", r"err_tdata\[", "taken with waiting or in_valid, or in_valid while idle"),
    ("err_stream", r"waiting_data\[", "in_valid while offered, unless taken with none waiting"),
    ("err_stream", r"overruns\[", "replace below saturation"),
    ("err_stream", r"^(err_tvalid|waiting)$", "stream handshake"),
    ("trk_core", r"^samples\[", "in_valid below saturation"),
    ("cfg_regs", r"cfg_(enable|modulation)", "write_accept to CTRL"),
    ("cfg_regs", r"cfg_skew", "write_accept to SKEW"),
    ("cfg_regs", r"cfg_int_len", "write_accept to INT_LEN"),
    ("cfg_regs", r"cfg_timing_step", "write_accept to TIMING_STEP"),
    ("cfg_regs", r"cfg_timing_k", "write_accept to TIMING_GAIN"),
    ("cfg_regs", r"cfg_carrier_k", "write_accept to CARRIER_GAIN"),
    ("cfg_regs", r"cfg_amp_", "write_accept to AMP_CTRL"),
    ("cfg_regs", r"coef\[", "coef_write to COEF k, on coef_clk"),
    ("cfg_regs", r"s_axil_rdata", "read_accept"),
    ("cfg_regs", r"^(bvalid|rvalid)$", "AXI handshake"),
    ("rx_fifo", r"^memory\[", "write_enable at write address k, one net per word"),
    ("rx_fifo", r"^(out_word|read_gray)\[", "not empty"),
    ("rx_fifo", r"^write_gray\[", "write_enable"),
    ("rx_fifo", r"u_\w+_counter\.", "event_pulse below saturation"),
]


def rtl_condition(register):
    relative = unit_of(register.name)[1].split("$", 1)[0]
    for unit, expression, name in RTL_CONDITIONS:
        if unit == register.unit and re.search(expression, relative):
            return name
    return None


# ----------------------------------------------------------------------------
# Energy model
# ----------------------------------------------------------------------------

class EnergyModel:
    """Clock-pin energy of the registers and the clock tree's power."""

    def __init__(self, design, tree, power, activity, slew):
        self.design = design
        self.tree = tree
        self.power = power
        self.activity = activity
        self.slew = slew
        for instance in list(tree.cells) + list(tree.domain):
            if instance not in power:
                fail(f"power report: no figure for {instance}")
        self.leaf = {}
        self.upper = {}
        for instance, (clock, _, _) in tree.cells.items():
            sinks = [sink for sink in tree.sinks.get(instance, []) if design.cell(sink).kind == "register"]
            level = self.leaf if sinks else self.upper
            entry = level.setdefault(clock, {"cells": 0, "sinks": 0, "internal": 0.0, "switching": 0.0, "total": 0.0})
            entry["cells"] += 1
            entry["sinks"] += len(sinks)
            entry["internal"] += power[instance][1]
            entry["switching"] += power[instance][2]
            entry["total"] += power[instance][4]
        for clock in CLOCKS:
            if clock not in self.leaf or not self.leaf[clock]["sinks"]:
                fail(f"clock tree: {clock} has no leaf buffer")

    def clock_pin(self, cell, clock):
        """Power (W) of one register's clock pin at its clock."""
        pin = next(iter(cell.clock_pins))
        return cell.energy(pin, self.slew) * 1e-12 * CLOCKS[clock] * 1e6

    def leaf_share(self, clock):
        """Leaf buffer and leaf net power (W) per register of a domain."""
        return self.leaf[clock]["total"] / self.leaf[clock]["sinks"]

    def register_capacitance(self, clock):
        """Mean clock-pin capacitance (pF) of the registers of a domain."""
        values = []
        for instance, domain in self.tree.domain.items():
            cell = self.design.cell(instance)
            if domain == clock and cell.kind == "register":
                values.append(cell.capacitance.get(next(iter(cell.clock_pins)), 0.0))
        if not values or not all(values):
            fail(f"Liberty: a register on {clock} has no clock-pin capacitance")
        return sum(values) / len(values)

    def leaf_size(self, clock):
        return self.leaf[clock]["sinks"] / self.leaf[clock]["cells"]

    def enable_pin(self, register):
        """Internal power (W) of an enable flop's DE pin."""
        rate, _ = self.activity_of(f"{register.name}.DE")
        return register.cell.energy("DE", self.slew) / 2 * 1e-12 * rate

    def activity_of(self, key):
        if key not in self.activity:
            fail(f"activity: no figure for {key}")
        return self.activity[key]


# ----------------------------------------------------------------------------
# Gated design
# ----------------------------------------------------------------------------

# Scan cell that scan insertion puts in place of each register cell
SCAN_CELLS = [("edfxtp", "sedfxtp"), ("dfxtp", "sdfxtp"), ("dfrtp", "sdfrtp"), ("dfstp", "sdfstp")]

# Leaves of a gate enable that open it in reset or on a clear, with their
# value in normal operation
IN_RESET = {"u_core.core_active": 1, "u_cfg.active": 1, "rst_cfg_n": 1, "rst_core_n": 1}
CLEAR = {"u_core.core_enable": 1, "u_core.core_restart": 0}

# Duty of the gates whose enable has no single register behind it and whose
# registers shared no load condition in the release, by gate instance.
# "condition:REGISTER" is the release's census condition of that register,
# "register:A+B" the sum of those registers' duties, "port:NAME" a port's
# duty and "pin:INSTANCE.PIN" a pin's duty in the release's activity.
DUTY_SOURCES = [
    (r"^u_cfg\.u_coef_gate\.", "pin:u_cfg.u_coef_gate.u_gate.GATE"),
    (r"^u_cfg\.u_settings_gate\.", "port:s_axil_awready"),
    (r"^u_cfg\.u_error_q_gate\.", "condition:u_cfg.s_axil_rdata[0]"),
    (r"^u_core\.u_decision_queue\.g_entry\[(\d+)\]\.", r"condition:u_core.u_decision_queue.entries[\1][0]"),
    (r"^u_core\.u_carrier_recovery\.u_amp\.u_square_\w+\.u_(part|sum)_gate\.",
     "condition:u_core.u_carrier_recovery.u_amp.amp[0]"),
    (r"^u_core\.u_carrier_recovery\.u_amp\.u_bound_gate\.", "condition:u_core.u_carrier_recovery.u_amp.amp[0]"),
    (r"^u_core\.u_carrier_recovery\.u_table_gate\.", "condition:u_core.u_carrier_recovery.theta[0]"),
    (r"^u_core\.u_correlator\.u_result_gate\.", "register:u_core.u_correlator.sum_valid"),
    (r"^u_core\.u_delay_line\.u_fill_gate\.", "register:u_core.u_matched_filter.out_valid"),
    (r"^u_core\.u_normalizer\.u_operand_gate\.", "condition:u_core.u_normalizer.low_i[0]"),
    (r"^u_core\.u_normalizer\.u_remainder_gate\.", "condition:u_core.u_normalizer.remainder_i[0]"),
    (r"^u_core\.u_normalizer\.u_quotient_gate\.", "condition:u_core.u_normalizer.quotient_i[0]"),
    (r"^u_core\.u_normalizer\.u_result_gate\.", "condition:u_core.u_normalizer.result_i[0]"),
    (r"^u_core\.u_err_stream\.u_offered_gate\.", "register:u_core.u_err_stream.err_tvalid+u_core.u_normalizer.result_valid"),
]


# Registers that the gated RTL renamed, as (gated name, release name)
RENAMES = [
    (r"^u_core\.u_decision_queue\.g_entry\[(\d+)\]\.stored\[(\d+)\]$", r"u_core.u_decision_queue.entries[\1][\2]"),
]


def release_name(instance):
    name = rtl_name(instance)
    for pattern, replacement in RENAMES:
        name = re.sub(pattern, replacement, name)
    return name


def scan_name(name):
    base = name[len(CELL_PREFIX):] if name.startswith(CELL_PREFIX) else name
    for plain, scan in SCAN_CELLS:
        if base.startswith(plain + "_"):
            return CELL_PREFIX + scan + base[len(plain):]
    fail(f"no scan cell for register cell {name}")


def scan_cell(name, cells):
    scanned = scan_name(name)
    if scanned not in cells:
        fail(f"Liberty: no cell {scanned} for {name}")
    return cells[scanned]


def read_placed_gates(path, names):
    """Placed gates of each RTL gate, counted in the DEF's components."""
    counts = collections.Counter()
    placed = 0
    cell = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or "dlclkp" not in line:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: cannot read '{line.strip()[:80]}'")
            if cell not in (None, fields[2]):
                fail(f"{path}: placed gates of two cells, {cell} and {fields[2]}")
            cell = fields[2]
            name = fields[1].replace("\\", "")
            rtl = re.sub(r"_bank_\d+$", "", name)
            if rtl not in names:
                fail(f"{path}: placed gate {name} belongs to no gate of the netlist")
            counts[rtl] += 1
            placed += 1
        else:
            fail(f"{path}: no complete COMPONENTS section (truncated?)")
    if not placed:
        fail(f"{path}: no placed clock gate")
    missing = sorted(set(names) - set(counts))
    if missing:
        fail(f"{path}: no placed gate for {missing[0]}")
    return counts, cell


class GatedBank:
    """Registers behind one RTL gate of the gated netlist."""

    def __init__(self, gate, registers, domain):
        self.gate = gate
        self.name = re.sub(r"\.u_gate$", "", gate)
        self.unit, self.relative = unit_of(gate)
        self.relative = re.sub(r"\.u_gate$", "", self.relative)
        self.registers = registers
        self.domain = domain
        self.duty = None
        self.source = None
        self.placed = 0


def gated_banks(design, tree):
    banks = []
    for name, (cell_name, pins) in design.netlist.instances.items():
        if design.cells[cell_name].kind != "gate":
            continue
        if "GCLK" not in pins or "GATE" not in pins:
            fail(f"{design.netlist.path}: gate {name} has no GCLK or GATE connection")
        if name not in tree.cells:
            fail(f"{design.netlist.path}: gate {name} is on no functional clock")
        registers = []
        for instance, pin in design.loads.get(pins["GCLK"], []):
            if instance is None or design.cell(instance).kind != "register":
                fail(f"{design.netlist.path}: gate {name} drives {instance or pin}, which is not a register")
            registers.append(instance)
        if not registers:
            fail(f"{design.netlist.path}: gate {name} drives no register")
        banks.append(GatedBank(name, registers, tree.cells[name][0]))
    if not banks:
        fail(f"{design.netlist.path}: no clock gate")
    return banks


def leaf_name(design, net):
    """RTL name and pin of a leaf net: register output or port."""
    if net in design.driver:
        instance, pin = design.driver[net]
        return rtl_name(instance), pin
    return net, None


def enable_duty(bank, design, simulation, release, activity):
    """Duty of a bank's enable and where it comes from.

    An enable that is one register outside its reset and clear terms takes
    that register's duty in the release. Otherwise the bank's registers must
    have shared one load condition in the release, or the gate is listed in
    DUTY_SOURCES. The domain's reset share and, where the enable has a clear
    term, the share of time the core is disabled are added.
    """
    enable = design.pins(bank.gate)["GATE"]
    leaves = sorted(simulation.leaves(enable))
    names = {leaf: leaf_name(design, leaf) for leaf in leaves}
    events = [leaf for leaf in leaves if names[leaf][0] not in IN_RESET and names[leaf][0] not in CLEAR]
    extra = 0.0
    for leaf in leaves:
        name = names[leaf][0]
        if name in CLEAR:
            extra = max(extra, clear_share(name, release, activity))
    duty = None
    if len(events) == 1 and len(leaves) <= 12 and names[events[0]][0] in release.registers:
        columns = {}
        width = 1 << len(leaves)
        for position, leaf in enumerate(leaves):
            columns[leaf] = sum(1 << row for row in range(width) if row >> position & 1)
        table = truth_table(simulation, enable, columns, (1 << width) - 1)
        normal = 0
        for position, leaf in enumerate(leaves):
            name = names[leaf][0]
            normal |= (IN_RESET.get(name, CLEAR.get(name, 0))) << position
        event = leaves.index(events[0])
        low, high = table >> normal & 1, table >> (normal | 1 << event) & 1
        if (low, high) == (0, 1):
            name, pin = names[events[0]]
            rate, high_share = release.activity_of(f"{release.registers[name]}.{pin}")
            duty = 1 - high_share if pin == "Q_N" else high_share
            bank.source = f"{name.split('.')[-1]} (release)"
    if duty is None:
        conditions = set()
        for register in bank.registers:
            match = release.by_rtl.get(release_name(register))
            conditions.add(match.condition if match is not None else None)
        if len(conditions) == 1 and None not in conditions:
            duty = conditions.pop().duty
            extra = 0.0
            bank.source = "load condition (release)"
    if duty is None:
        duty = listed_duty(bank, release, activity)
    reset = RESET_PORTS[bank.domain]
    if reset not in activity:
        fail(f"activity: no figure for port {reset}")
    return min(1.0, duty + extra + 1 - activity[reset][1])


def clear_share(name, release, activity):
    if name not in release.registers:
        fail(f"release netlist: no register {name}")
    _, high = release.activity_of(f"{release.registers[name]}.Q")
    return 1 - high if CLEAR[name] else high


def listed_duty(bank, release, activity):
    for pattern, source in DUTY_SOURCES:
        match = re.match(pattern, bank.gate)
        if not match:
            continue
        source = match.expand(source)
        kind, argument = source.split(":", 1)
        if kind == "condition":
            register = release.by_rtl.get(argument)
            if register is None or register.condition is None:
                fail(f"bank {bank.name}: release register {argument} has no load condition")
            bank.source = f"load condition of {argument.split('.')[-1]} (release)"
            return register.condition.duty
        if kind == "register":
            duty = 0.0
            for name in argument.split("+"):
                if name not in release.registers:
                    fail(f"bank {bank.name}: release netlist has no register {name}")
                duty += release.activity_of(f"{release.registers[name]}.Q")[1]
            bank.source = " + ".join(name.split(".")[-1] for name in argument.split("+")) + " (release)"
            return duty
        if kind in ("port", "pin"):
            if argument not in activity:
                fail(f"activity: no figure for {argument}")
            bank.source = f"{argument} (release)"
            return activity[argument][1]
        fail(f"bank {bank.name}: unknown duty source {source}")
    fail(f"bank {bank.name}: no duty source for its enable")


class Release:
    """Registers of the release by RTL name, with the energy model."""

    def __init__(self, registers, model):
        self.by_rtl = {}
        self.registers = {}
        for register in registers:
            name = rtl_name(register.name)
            if name in self.by_rtl:
                fail(f"release netlist: two registers named {name}")
            self.by_rtl[name] = register
            self.registers[name] = register.name
        self.model = model

    def activity_of(self, key):
        return self.model.activity_of(key)


def estimate(banks, gated, release, model, cells, gate_cell, voltage):
    """Clock power of each bank before and after gating (W).

    Before: the release's register clock pins, their share of the leaf nets'
    switching and the DE pins of enable flops. After: every placed gate's
    clock pin and the net that brings it the clock in every cycle, and at the
    enable's duty the register clock pins, the gated leaf nets and the gates'
    output stages. The clock buffers keep their release power.
    """
    gate_pin = next(iter(gate_cell.clock_pins))
    gate_output = next(iter(gate_cell.outputs))
    slew = model.slew
    rows = []
    for bank in banks:
        clock = bank.domain
        frequency = CLOCKS[clock] * 1e6
        leaf_net = model.leaf[clock]["switching"] / model.leaf[clock]["sinks"]
        leaf_cap = leaf_net / (voltage * voltage * frequency) * 1e12
        pins_before = pins_after = enable_pins = 0.0
        matched = 0
        for instance in bank.registers:
            own = gated.cell(instance)
            match = release.by_rtl.get(release_name(instance))
            if match is None:
                cell = scan_cell(own.name, cells)
                pins_before += model.clock_pin(cell, clock)
                pins_after += model.clock_pin(cell, clock)
                continue
            matched += 1
            pins_before += model.clock_pin(match.cell, clock)
            if match.kind == "enable flop":
                enable_pins += model.enable_pin(match)
                if "DE" not in own.inputs:
                    pins_after += model.clock_pin(gated_cell(match.cell, cells), clock)
                    continue
            pins_after += model.clock_pin(match.cell, clock)
        count = len(bank.registers)
        enable_after = enable_pins if enable_pins and any(
            "DE" in gated.cell(instance).inputs for instance in bank.registers) else 0.0
        group_load = leaf_cap * count / bank.placed
        gate_clock = bank.placed * (gate_cell.energy(gate_pin, slew) * 1e-12 * frequency + leaf_net
                                    + (gate_cell.capacitance.get(gate_pin, 0.0) - model.register_capacitance(clock))
                                    * 1e-12 * voltage * voltage * frequency)
        gate_out = bank.placed * gate_cell.output_arc(gate_output, gate_pin, slew, group_load) * 1e-12 * frequency
        before = pins_before + count * leaf_net + enable_pins
        after = gate_clock + enable_after + bank.duty * (pins_after + count * leaf_net + gate_out)
        if bank.already:
            before = bank.duty * (pins_before + count * leaf_net + gate_out / bank.placed) \
                + gate_clock / bank.placed + enable_pins
        rows.append({"bank": bank, "count": count, "matched": matched, "before": before, "after": after,
                     "gates": bank.placed, "gate_clock": gate_clock, "gate_out": bank.duty * gate_out,
                     "enable": enable_pins - enable_after})
    return rows


def gated_cell(cell, cells):
    """The cell that an enable flop becomes once its DE pin goes."""
    name = cell.name.replace("sedfxtp", "sdfxtp").replace("edfxtp", "dfxtp")
    if name not in cells:
        fail(f"Liberty: no cell {name} to replace {cell.name}")
    return cells[name]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows, right=()):
    """A reStructuredText simple table, numbers aligned right."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[k])), *(len(row[k]) for row in rows)) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for k, cell in enumerate(cells):
            parts.append(cell.rjust(widths[k]) if k in right else cell.ljust(widths[k]))
        return "  ".join(parts).rstrip()

    for row in rows:
        if not row[0].strip():
            fail("table: a row has an empty first cell")
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def microwatts(watts):
    return f"{watts * 1e6:.3f}"


def short_list(names, limit=2):
    names = sorted(names)
    if len(names) > limit:
        return ", ".join(names[:limit]) + f" and {len(names) - limit} more"
    return ", ".join(names)


def plain_bus(register):
    """Bus name without indices and generate scopes, for lists."""
    return re.sub(r"\bu_sync\.", "", re.sub(r"\[\d+\]", "", register.bus))


def census_tables(design, simulation, registers, tree):
    out = []

    # Registers by unit
    rows = []
    by_unit = collections.defaultdict(list)
    for register in registers:
        by_unit[(register.unit, register.domain)].append(register)
    kinds = ["enable flop", "hold mux", "every cycle", "constant"]
    totals = collections.Counter()
    for unit, domain in sorted(by_unit, key=lambda key: (UNIT_ORDER.index(key[0]), key[1])):
        members = by_unit[(unit, domain)]
        counts = collections.Counter(register.kind for register in members)
        totals.update(counts)
        rows.append([unit, domain, len(members)] + [counts[kind] for kind in kinds])
    rows.append(["all", "", len(registers)] + [totals[kind] for kind in kinds])
    out.append("Registers of the release netlist by unit and clock, with the way each is loaded:")
    out.append("")
    out.append(table(["Unit", "Clock", "Registers", "Enable flop", "Hold mux", "Every cycle", "Constant D"],
                     rows, right=range(2, 7)))
    out.append("")

    # Load conditions
    groups = collections.OrderedDict()
    for register in sorted(registers, key=lambda one: (UNIT_ORDER.index(one.unit), one.domain, one.name)):
        if register.condition is None:
            key = (register.unit, register.domain, register.kind)
        else:
            key = (register.unit, register.domain, rtl_condition(register) or id(register.condition))
        groups.setdefault(key, []).append(register)
    rows = []
    for (unit, domain, name), members in groups.items():
        conditions = {id(register.condition): register.condition for register in members if register.condition}
        buses = {plain_bus(register) for register in members}
        if not conditions:
            load = "every cycle" if name == "every cycle" else "constant D (reset value only)"
            rows.append([unit, domain, short_list(buses), len(members), load, "", "1" if name == "every cycle" else "reset"])
            continue
        kind = "/".join(sorted({"DE" if register.kind == "enable flop" else "mux" for register in members}))
        form = condition_name(design, simulation, members[0].net, members[0].level)
        if isinstance(name, int):
            name = form
        netlist_form = f"{kind}: {form}" if len(form) <= 72 and not form.startswith("function") else kind
        duties = sorted(condition.duty for condition in conditions.values())
        if len(conditions) > 1 and f"{duties[0]:.4f}" == f"{duties[-1]:.4f}":
            duty = f"{duties[0]:.4f} each ({len(conditions)} nets)"
        elif len(conditions) > 1:
            duty = f"{duties[0]:.4f} to {duties[-1]:.4f} ({len(conditions)} nets)"
        else:
            duty = f"{duties[0]:.4f}"
        gated = sum(register.name in tree.gated for register in members)
        if gated:
            name += " (already gated)"
        rows.append([unit, domain, short_list(buses), len(members), name, netlist_form, duty])
    out.append("Load condition of each group of registers, named by the RTL signals it comes from, with the pin "
               "that takes it in the netlist (the DE pin or a hold multiplexer's select), its function of the "
               "registers behind it where that is short (clear is !core_enable), and the share of workload "
               "cycles in which it holds (duty of its net in the activity):")
    out.append("")
    out.append(table(["Unit", "Clock", "Registers", "Count", "Loaded by (RTL)", "Netlist", "Duty"], rows,
                     right=(3,)))
    out.append("")
    return out


def model_tables(model, registers, power):
    out = []
    rows = []
    by_cell = collections.defaultdict(list)
    for register in registers:
        by_cell[(register.cell.name, register.domain)].append(register)
    pins_total = 0.0
    internal_total = 0.0
    for (name, clock), members in sorted(by_cell.items()):
        cell = members[0].cell
        pin = next(iter(cell.clock_pins))
        energy = cell.energy(pin, model.slew)
        each = model.clock_pin(cell, clock)
        pins_total += each * sum(register.name not in model.tree.gated for register in members)
        internal_total += sum(power[register.name][1] for register in members)
        still = [power[register.name][1] for register in members
                 if model.activity_of(f"{register.name}.Q")[0] == 0 and model.activity_of(f"{register.name}.D")[0] == 0
                 and register.name not in model.tree.gated]
        if still:
            still.sort()
            check = f"{still[len(still) // 2] * 1e6:.3f} ({len(still)})"
        else:
            check = "no idle register"
        rows.append([name.replace(CELL_PREFIX, ""), clock, len(members), f"{energy * 1e3:.1f}", microwatts(each), check])
    out.append(f"Clock-pin energy of each register cell from Liberty (tt, one rising and one falling edge at "
               f"{model.slew * 1e3:.0f} ps), its power at the clock's frequency, and the median internal power in "
               f"the power report of the registers whose D and Q never toggle in the workload (their count):")
    out.append("")
    out.append(table(["Cell", "Clock", "Count", "fJ per cycle", "Clock pin (uW)", "Idle registers (uW)"],
                     rows, right=range(2, 5)))
    out.append("")
    free = len(registers) - len(model.tree.gated & {register.name for register in registers})
    out.append(f"The clock pins of the {free:,} registers on free clocks draw {milliwatts(pins_total)} mW by "
               f"Liberty. The internal power of all {len(registers):,} registers in the report is "
               f"{milliwatts(internal_total)} mW.")
    out.append("")

    rows = []
    for clock in CLOCKS:
        for level, entries in (("leaf", model.leaf), ("above", model.upper)):
            entry = entries.get(clock)
            if entry is None:
                continue
            rows.append([clock, level, entry["cells"], entry["sinks"] if level == "leaf" else "",
                         milliwatts(entry["internal"]), milliwatts(entry["switching"]), milliwatts(entry["total"])])
    total = sum(entry["total"] for level in (model.leaf, model.upper) for entry in level.values())
    rows.append(["all", "", sum(row[2] for row in rows), "", "", "", milliwatts(total)])
    out.append("Clock tree cells (buffers, inverters, muxes and the gate) and their output nets from the power "
               "report, split into the leaf level, which drives register clock pins, and the levels above:")
    out.append("")
    out.append(table(["Clock", "Level", "Cells", "Registers", "Internal (mW)", "Switching (mW)", "Total (mW)"],
                     rows, right=range(2, 7)))
    out.append("")
    return out


def estimate_tables(rows, banks, model, gate_cell, placed_cell, gated_registers, free_registers, figures,
                    report_path):
    out = []
    table_rows = []
    for row in rows:
        bank = row["bank"]
        table_rows.append([bank.relative, bank.unit, row["count"], f"{bank.duty:.4f}", bank.source, row["gates"],
                           milliwatts(row["before"]), milliwatts(row["after"]),
                           milliwatts(row["before"] - row["after"])])
    out.append("Clock power of each bank of the gated netlist before and after gating. A bank is the registers "
               "behind one gate of the RTL, and its gates are those placed for it. Before is the release: "
               "register clock pins, their share of the leaf nets' switching and the DE pins of enable flops. "
               "After adds every gate's clock pin and its input net in every cycle, and takes the register "
               "clock pins, the gated leaf nets and the gates' output stages at the enable's duty:")
    out.append("")
    out.append(table(["Bank", "Unit", "Registers", "Duty", "Duty from", "Gates", "Before (mW)", "After (mW)",
                      "Saved (mW)"], table_rows, right=(2, 3, 5, 6, 7, 8)))
    out.append("")

    # By unit
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: UNIT_ORDER.index(row["bank"].unit)):
        units.setdefault(row["bank"].unit, []).append(row)
    unit_rows = []
    for unit, parts in units.items():
        before = sum(part["before"] for part in parts)
        after = sum(part["after"] for part in parts)
        unit_rows.append([unit, len(parts), sum(part["count"] for part in parts), sum(part["gates"] for part in parts),
                          milliwatts(before), milliwatts(after), milliwatts(before - after)])
    before_total = sum(row["before"] for row in rows)
    after_total = sum(row["after"] for row in rows)
    unit_rows.append(["all", len(rows), sum(row["count"] for row in rows), sum(row["gates"] for row in rows),
                      milliwatts(before_total), milliwatts(after_total), milliwatts(before_total - after_total)])
    out.append("The same by unit:")
    out.append("")
    out.append(table(["Unit", "Banks", "Registers", "Gates", "Before (mW)", "After (mW)", "Saved (mW)"], unit_rows,
                     right=range(1, 7)))
    out.append("")

    # Totals and goal
    total = figure(figures, "power_mw", report_path)
    saved = before_total - after_total
    estimate_mw = total - saved * 1e3
    goal = min(120.0, estimate_mw * 1.03)
    gate_clock = sum(row["gate_clock"] for row in rows)
    gate_out = sum(row["gate_out"] for row in rows)
    enable = sum(row["enable"] for row in rows)
    matched = sum(row["matched"] for row in rows)
    registers = sum(row["count"] for row in rows)
    summary = [
        ["Release 1.0.1 at the workload (report)", f"{total:.2f}"],
        ["Banks before gating", milliwatts(before_total)],
        ["Banks after gating", milliwatts(after_total)],
        ["of which gate clock pins and their input nets", milliwatts(gate_clock)],
        ["of which gate output stages", milliwatts(gate_out)],
        ["Saved", milliwatts(saved)],
        ["of which DE pins that go", milliwatts(enable)],
        ["Estimate after gating", f"{estimate_mw:.2f}"],
        ["Goal: lower of 120 and estimate plus 3%", f"{goal:.2f}"],
    ]
    frequency = CLOCKS["clk_core"] * 1e6
    pin = next(iter(gate_cell.clock_pins))
    out.append(f"The gated netlist has {len(banks)} gates over {registers:,} registers, and the layout places "
               f"{sum(row['gates'] for row in rows):,} gates ({placed_cell.replace(CELL_PREFIX, '')}), "
               f"{registers / sum(row['gates'] for row in rows):.1f} registers a gate. "
               f"{matched:,} of the gated registers are found in the release by name and take their release cell "
               f"and enable pin, and the other {registers - matched:,} take the scan cell of their gated cell. "
               f"{free_registers:,} registers of the gated netlist stay on free clocks. On clk_core a gate's clock "
               f"pin costs {microwatts(gate_cell.energy(pin, model.slew) * 1e-12 * frequency)} uW and its output "
               f"stage {microwatts(gate_cell.output_arc(next(iter(gate_cell.outputs)), pin, model.slew, 0.025) * 1e-12 * frequency)} uW "
               f"at 25 fF when open, and a leaf net costs "
               f"{microwatts(model.leaf['clk_core']['switching'] / model.leaf['clk_core']['sinks'])} uW per register.")
    out.append("")
    out.append("Power at the workload (mW):")
    out.append("")
    out.append(table(["Figure", "mW"], summary, right=(1,)))
    return out


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

BANNER = """..
   ===========================================================================
   Generated by scripts/power_census.py : census and gating estimate
   ==========================================================================="""


def arguments():
    parser = argparse.ArgumentParser(description="Register census and clock gating estimate of the release.")
    parser.add_argument("--netlist", default=LAYOUT + "/6_final.v", help="routed netlist")
    parser.add_argument("--synthesis", default=RELEASE + "/synth/carnlough_trk.v", help="synthesized netlist")
    parser.add_argument("--instances", default=SIGNOFF + "/power/instances.tsv", help="power per instance")
    parser.add_argument("--activity", default=SIGNOFF + "/activity/activity.tcl", help="workload activity")
    parser.add_argument("--report", default=SIGNOFF + "/report.json", help="sign-off report")
    parser.add_argument("--liberty", default=LIBRARY, help="standard cell Liberty at tt")
    parser.add_argument("--macro-liberty", default=SIGNOFF + "/power/macro0.lib", help="SRAM Liberty")
    parser.add_argument("gated", help="synthesized netlist of the gated RTL")
    parser.add_argument("placed", help="DEF of a layout of the gated RTL, for the placed gates")
    parser.add_argument("--output", help="file for the tables (default: standard output)")
    return parser.parse_args()


def main():
    options = arguments()

    # Inputs
    figures = read_report(options.report)
    netlist = Netlist(options.netlist)
    used = {cell for cell, _ in netlist.instances.values()}
    wanted = used | {cell.replace("sedfxtp", "sdfxtp") for cell in used if "sedfxtp" in cell}
    cells = read_liberty([options.liberty, options.macro_liberty], wanted)
    design = Design(netlist, cells)
    power = read_instance_power(options.instances)
    activity = read_activity(options.activity)
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        fail(f"{options.instances}: no figure for {len(missing)} instances such as {missing[0]}")
    synthesis = read_text(options.synthesis)
    mapped = len(re.findall(r"^\s*sky130_fd_sc_hd__edfxtp_\d+\s", synthesis, re.M))
    if not mapped:
        fail(f"{options.synthesis}: no enable flop found")

    # Power report against the sign-off figure
    macros = [values for values in power.values() if not values[0].startswith(CELL_PREFIX)]
    if not macros:
        fail(f"{options.instances}: no SRAM")
    cells_mw = sum(values[4] for values in power.values()) * 1e3
    added = figure(figures, "macro_power_mw", options.report) - sum(values[4] for values in macros) * 1e3
    total = figure(figures, "power_mw", options.report)
    if abs(cells_mw + added - total) > 0.01 * total:
        fail(f"{options.instances}: the instances and the SRAM allowance give {cells_mw + added:.2f} mW, "
             f"the report {total:.2f} mW")

    # Census
    simulation = Simulation(design)
    tree = ClockTree(design, CLOCKS)
    registers = census(design, simulation, tree, activity)
    flops = sum(register.kind == "enable flop" for register in registers)

    # Banks of the gated netlist
    model = EnergyModel(design, tree, power, activity, figure(figures, "clock_slew_ps", options.report) / 1e3)
    release = Release(registers, model)
    gated_netlist = Netlist(options.gated)
    gated_used = {cell for cell, _ in gated_netlist.instances.values()}
    placed_counts, placed_cell = read_placed_gates(options.placed, {
        name for name, (cell, _) in gated_netlist.instances.items() if "dlclkp" in cell})
    gated_used.add(placed_cell)
    extra = {cell.name for cell in cells.values()}
    cells.update(read_liberty([options.liberty, options.macro_liberty], gated_used - extra))
    wanted = {scan_name(name) for name in gated_used if name.startswith(CELL_PREFIX)
              and cells[name].kind == "register"} - set(cells)
    if wanted:
        cells.update(read_liberty([options.liberty], wanted))
    gated = Design(gated_netlist, cells)
    gated_tree = ClockTree(gated, CLOCKS)
    banks = gated_banks(gated, gated_tree)
    logic = Simulation(gated, evaluate=False)
    release_gates = {name for name, (cell, _) in netlist.instances.items() if cells[cell].kind == "gate"}
    for bank in banks:
        bank.placed = placed_counts[bank.gate]
        bank.already = bank.gate in release_gates
        bank.duty = enable_duty(bank, gated, logic, release, activity)
    banks.sort(key=lambda bank: (UNIT_ORDER.index(bank.unit), bank.relative))
    gate_cell = cells[placed_cell]
    rows = estimate(banks, gated, release, model, cells, gate_cell, SUPPLY)
    free_registers = sum(1 for name, (cell, _) in gated_netlist.instances.items()
                         if cells[cell].kind == "register" and name not in gated_tree.gated)

    # Tables
    lines = [BANNER, ""]
    lines.append(f"The release netlist has {len(registers):,} registers. Synthesis mapped {mapped:,} of them to "
                 f"enable flops, and the routed netlist has {flops:,}. The power report's instances draw "
                 f"{cells_mw:.2f} mW at the workload, and the sign-off figure adds {added:.2f} mW for the SRAMs "
                 f"beyond their Liberty power ({added / len(macros):.2f} mW for each of {len(macros)}), "
                 f"{total:.2f} mW in all.")
    lines.append("")
    lines += census_tables(design, simulation, registers, tree)
    lines += model_tables(model, registers, power)
    lines += estimate_tables(rows, banks, model, gate_cell, placed_cell, gated_tree.gated, free_registers, figures,
                             options.report)
    text = "\n".join(textwrap.fill(line, 76) if line and line[0].isalpha() and "  " not in line else line
                     for line in "\n".join(lines).split("\n")) + "\n"
    if options.output:
        pathlib.Path(options.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_census: {error}", file=sys.stderr)
        sys.exit(1)
