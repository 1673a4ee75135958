#!/usr/bin/env python3
"""Scan chains of a flat netlist, in shift order, for the scan shift testbench."""

import argparse
import re
from collections import defaultdict

from layout_files import CheckFailure, read_lefs, run

CHECK = "scan_chains"
SCAN_FLOP = re.compile(r"^SDF([HL])x")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
BUS_CLOCK = "bus_clk"
MAIN_CLOCK = "clk"

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][\w]+|\d+)|(.)", re.S)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None or number is not None:
            yield name or number
        elif other is not None:
            yield other


class Netlist:
    """One flat module: ports, cell instances with their pin nets, and net aliases."""

    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckFailure(f"missing file {path} ({error.strerror})")
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        found = False
        statement = []
        module = None
        for token in tokens_of(text):
            if token == "endmodule":
                if module == top:
                    found = True
                module = None
                statement = []
            elif token == ";":
                if statement[:1] == ["module"]:
                    module = statement[1]
                elif module == top:
                    self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if not found:
            raise CheckFailure(f"no module {top} in {path}")

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def expression(self, words):
        """Bits of a connection: a name, a bit, a part select or a concatenation."""
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                bits.append(f"{word}[{words[index + 2]}]")
                index += 4
            elif index + 5 < len(words) and words[index + 1] == "[" and words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(word)
                index += 1
        return bits

    def statement(self, words):
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            names = words[1:]
            width = None
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword
        elif keyword == "wire":
            pass
        elif keyword == "assign":
            equals = words.index("=")
            left, right = self.expression(words[1:equals]), self.expression(words[equals + 1:])
            if len(left) != len(right):
                raise CheckFailure(f"unparsed assign in {self.path}: {' '.join(words)}")
            for target, source in zip(left, right):
                if self.net(target) != self.net(source):
                    self.alias[self.net(target)] = self.net(source)
        else:
            self.instance(words)

    def instance(self, words):
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise CheckFailure(f"unparsed statement in {self.path}: {' '.join(words[:6])}")
        cell, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise CheckFailure(f"unparsed connection of {name} in {self.path}")
            pin = words[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            bits = self.expression(words[index + 3:end - 1])
            if len(bits) == 1:
                pins[pin] = bits[0]
            index = end
        self.instances[name] = (cell, pins)


class Chains:
    """Walks the netlist from each scan_in[k] to scan_out[k] through flops, buffers and inverters."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.loads = defaultdict(list)
        self.drivers = {}
        self.clocks = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in masters:
                raise CheckFailure(f"no LEF for {cell} of {name}")
            for pin, net in pins.items():
                if masters[cell].pins.get(pin, ("",))[0] == "OUTPUT":
                    self.drivers[netlist.net(net)] = (name, pin)
                else:
                    self.loads[netlist.net(net)].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[netlist.net(port)] = ("PORT", port)

    def cell(self, instance):
        return self.netlist.instances[instance][0] if instance in self.netlist.instances else ""

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return self.netlist.net(net) if net else None

    def clock_of(self, net):
        """Clock port that reaches a net, and whether it arrives inverted."""
        if net not in self.clocks:
            instance, pin = self.drivers.get(net, (None, None))
            cell = self.cell(instance)
            if instance == "PORT":
                self.clocks[net] = (pin, 0)
            elif REPEATER.match(cell) or INVERTER.match(cell):
                port, inverted = self.clock_of(self.pin_net(instance, "A"))
                self.clocks[net] = (port, inverted ^ bool(INVERTER.match(cell)))
            elif CLOCK_GATE.match(cell):
                self.clocks[net] = self.clock_of(self.pin_net(instance, "CLK"))
            else:
                raise CheckFailure(f"clock net {net} comes from {instance} ({cell}), not from a port")
        return self.clocks[net]

    def next_stage(self, net, end):
        """The one SI pin or scan output that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("scan_out", inverted))
            for instance, pin in self.loads[current]:
                cell = self.cell(instance)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((instance, inverted))
                elif (REPEATER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    following = self.pin_net(instance, "Y")
                    if following:
                        pending.append((following, inverted ^ bool(INVERTER.match(cell))))
        return found

    def trace(self, chain):
        net = self.netlist.net(f"scan_in[{chain}]")
        end = self.netlist.net(f"scan_out[{chain}]")
        inverts = 0
        flops = []
        while True:
            found = self.next_stage(net, end)
            if len(found) != 1:
                where = flops[-1][0] if flops else f"scan_in[{chain}]"
                reached = ", ".join(name for name, _ in found) or "nothing"
                raise CheckFailure(f"chain {chain} after {where} reaches {reached}")
            instance, inverted = found[0]
            inverts ^= inverted
            if instance == "scan_out":
                break
            if any(instance == flop for flop, _, _ in flops):
                raise CheckFailure(f"chain {chain} reaches {instance} a second time")

            # SDFH takes SI on the rising clock edge and SDFL on the falling one, and both
            # drive QN only, so each flop inverts the pattern once.
            port, clock_inverted = self.clock_of(self.pin_net(instance, "CLK"))
            falling = clock_inverted ^ (SCAN_FLOP.match(self.cell(instance)).group(1) == "L")
            flops.append((instance, port, falling))
            inverts ^= 1
            net = self.pin_net(instance, "QN")
            if net is None:
                raise CheckFailure(f"chain {chain} stops at {instance}, whose QN is open")

        if not flops:
            raise CheckFailure(f"chain {chain} holds no flops")
        clocks = {(port, falling) for _, port, falling in flops}
        if len(clocks) != 1:
            raise CheckFailure(f"chain {chain} mixes clocks or edges: {sorted(clocks)}")
        port, falling = clocks.pop()
        if port not in (MAIN_CLOCK, BUS_CLOCK):
            raise CheckFailure(f"chain {chain} is clocked from port {port}")
        return {"flops": [name for name, _, _ in flops], "clock": port, "falling": falling, "inverts": inverts}

    def all_chains(self):
        count = sum(1 for port in self.netlist.ports if port.startswith("scan_in["))
        if count == 0:
            raise CheckFailure(f"no scan_in ports in {self.netlist.path}")
        chains = [self.trace(chain) for chain in range(count)]

        # Every flop on some chain, once
        chained = [flop for chain in chains for flop in chain["flops"]]
        if len(set(chained)) != len(chained):
            raise CheckFailure("a flop stands on two chains")
        registers = [name for name, (cell, _) in self.netlist.instances.items()
                     if not CLOCK_GATE.match(cell)
                     and any(use == "CLOCK" for _, use in self.masters[cell].pins.values())]
        left_out = sorted(set(registers) - set(chained))
        if left_out:
            raise CheckFailure(f"{len(left_out)} of {len(registers)} flops are on no chain, first {left_out[0]}")
        return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include file to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masters, _ = read_lefs(arguments.lef)
    chains = Chains(Netlist(arguments.netlist, arguments.top), masters).all_chains()

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(arguments.include, "w") as include:
        include.write(f"// Generated by signoff/scripts/scan_chains.py from {arguments.netlist}\n")
        include.write(f"localparam int chain_count = {len(chains)};\n")
        include.write(f"localparam int chain_length [chain_count] = {array(len(c['flops']) for c in chains)};\n")
        include.write(f"localparam bit chain_inverts [chain_count] = {array(c['inverts'] for c in chains)};\n")
        include.write("localparam bit chain_on_bus_clock [chain_count] = "
                      f"{array(int(c['clock'] == BUS_CLOCK) for c in chains)};\n")
        include.write("localparam bit chain_on_falling_edge [chain_count] = "
                      f"{array(int(c['falling']) for c in chains)};\n")

    with open(arguments.report, "w") as report:
        report.write(f"Scan chains of {arguments.netlist}\n\n")
        report.write(f"{'chain':>5}  {'clock':<8}  {'flops':>6}  {'inverts':>7}  first and last flop\n")
        for index, chain in enumerate(chains):
            report.write(f"{index:>5}  {chain['clock']:<8}  {len(chain['flops']):>6}  {chain['inverts']:>7}  "
                         f"{chain['flops'][0]} ... {chain['flops'][-1]}\n")

    lengths = [len(chain["flops"]) for chain in chains]
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops {sum(lengths)}")
    print(f"FIGURE scan_chain_longest {max(lengths)}")
    print(f"PASS {CHECK}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} long")


if __name__ == "__main__":
    run(CHECK, main)
