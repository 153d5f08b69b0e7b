#!/usr/bin/env python3
# ============================================================================
# reset_tree.py : asynchronous clears of the elaborated design in operation
# ============================================================================

import argparse
import json
import sys

CLOCKS = {"clk_core": "core", "clk_cfg": "cfg", "rx_fclk": "rx"}
SYNCHRONISED = {"core": "u_core_reset_sync.stage2", "cfg": "u_cfg_reset_sync.stage2",
                "rx": "u_rx_reset_sync.stage2"}
CHECKED = ("core", "cfg", "rx")
POINTERS = ("u_fifo.write_gray", "u_fifo.read_gray")

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
             "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
ASYNC_PINS = ("ARST", "AD", "ALOAD", "SET", "CLR")
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
STOPS = {"$memrd", "$memrd_v2", "$mem", "$mem_v2"}


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.ports[bit] = name
        self.names = {}
        self.aliases = {}
        for name, net in sorted(module["netnames"].items(),
                                 key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), item[0])):
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                self.names.setdefault(bit, label)
                self.aliases.setdefault(bit, set()).add(name)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = name

    def name(self, bit):
        return self.names.get(bit, "bit %s" % bit)

    def sources(self, bits):
        """Registers, ports and memories behind the given bits, through logic."""
        found = set()
        seen = set()
        work = [bit for bit in bits if bit not in ("0", "1", "x", "z")]
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                found.add(("port", self.ports[bit]))
                continue
            cell_name = self.driver.get(bit)
            if cell_name is None:
                found.add(("undriven", self.name(bit)))
                continue
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind in LATCHES:
                found.add(("latch", self.name(bit)))
                continue
            if kind in REGISTERS:
                found.add(("register", bit))
                continue
            if kind in STOPS or not kind.startswith("$"):
                found.add(("cell", cell_name))
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    work.extend(b for b in cell["connections"][pin] if b not in ("0", "1", "x", "z"))
        return found


def main():
    parser = argparse.ArgumentParser(description="Check the asynchronous clears of an elaborated netlist.")
    parser.add_argument("netlist", help="JSON netlist, flattened, with scan_mode and scan_en tied to 0")
    parser.add_argument("--top", default="carnlough_trk")
    args = parser.parse_args()
    net = Netlist(args.netlist, args.top)

    # Registers by the bit of each Q
    registers = {}
    for name, cell in net.cells.items():
        if cell["type"] in REGISTERS and cell["type"] not in LATCHES:
            for index, bit in enumerate(cell["connections"]["Q"]):
                registers[bit] = (name, index)

    def domain_of(cell):
        ports = {source[1] for source in net.sources(cell["connections"]["CLK"]) if source[0] == "port"}
        domains = {CLOCKS[port] for port in ports if port in CLOCKS}
        if len(domains) != 1 or ports - set(CLOCKS):
            return "clock from %s" % ", ".join(sorted(ports)) if ports else "no clock port"
        return domains.pop()

    domains = {}
    for name, cell in net.cells.items():
        if cell["type"] in REGISTERS and cell["type"] not in LATCHES:
            domains[name] = domain_of(cell)

    def describe(source):
        kind, item = source
        if kind == "register":
            return "%s (%s)" % (net.name(item), domains[registers[item][0]])
        return "%s %s" % (kind, item)

    failures = []

    # Clears that can act in operation
    cleared = {domain: 0 for domain in CHECKED}
    for name, cell in sorted(net.cells.items()):
        if name not in domains:
            continue
        pins = [pin for pin in ASYNC_PINS if pin in cell["connections"]]
        bits = [bit for pin in pins for bit in cell["connections"][pin]]
        sources = net.sources(bits)
        if not sources:
            continue
        domain = domains[name]
        label = net.name(cell["connections"]["Q"][0])
        if domain not in CHECKED:
            failures.append("%s: asynchronous clear on a register with %s" % (label, domain))
            continue
        cleared[domain] += len(cell["connections"]["Q"])
        foreign = [describe(s) for s in sources
                   if s[0] != "register" or domains[registers[s[1]][0]] != domain]
        own = set()
        for source in sources:
            if source[0] == "register":
                own |= net.aliases.get(source[1], set())
        if foreign:
            failures.append("%s (%s): asynchronous clear from %s" % (label, domain, ", ".join(sorted(foreign))))
        elif SYNCHRONISED[domain] not in own:
            failures.append("%s (%s): asynchronous clear from %s, not from the domain's synchronised reset"
                            % (label, domain, ", ".join(sorted(describe(s) for s in sources))))

    # FIFO pointers and the two registers behind each of their bits
    pointer_bits = [bit for bit in registers if net.aliases.get(bit, set()) & set(POINTERS)]
    first = [bit for bit, (name, index) in registers.items()
             if net.cells[name]["connections"]["D"][index] in pointer_bits]
    second = [bit for bit, (name, index) in registers.items()
              if net.cells[name]["connections"]["D"][index] in first]
    if len(pointer_bits) != 8 or len(first) != 8 or len(second) != 8:
        failures.append("FIFO pointers: %d pointer bits, %d and %d synchroniser registers found, expected 8 each"
                        % (len(pointer_bits), len(first), len(second)))
    for bit in pointer_bits + first + second:
        name, index = registers[bit]
        cell = net.cells[name]
        pins = [pin for pin in ASYNC_PINS if pin in cell["connections"]]
        bits = [cell["connections"][pin][index if len(cell["connections"][pin]) > 1 else 0] for pin in pins]
        sources = net.sources(bits)
        if sources:
            failures.append("%s: FIFO pointer or synchroniser with an asynchronous clear from %s"
                            % (net.name(bit), ", ".join(sorted(describe(s) for s in sources))))

    for domain in CHECKED:
        print("reset tree: %-4s %4d register bits with an asynchronous clear" % (domain, cleared[domain]))
    print("reset tree: %d FIFO pointer bits and %d synchroniser registers checked"
          % (len(pointer_bits), len(first) + len(second)))
    for line in failures[:40]:
        print("reset tree: " + line)
    if len(failures) > 40:
        print("reset tree: %d more" % (len(failures) - 40))
    print("reset tree: %s" % ("FAIL, %d findings" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
