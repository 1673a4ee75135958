#!/usr/bin/env python3
"""Functional patch of an ECO: the changed registers' fan-in cones, as layout edits.

Synthesis of the changed RTL maps much of the unchanged logic anew, so the two netlists are
compared by function and not by structure. Every net of the new synthesis netlist and of the
routed layout's netlist is simulated on the same 1,024 patterns, drawn for each register,
macro and input port by its name (scan_en held at 0), and gets that signature. A register,
macro or output-port input whose signature differs is a changed sink. Its new cone is
copied from the new netlist, but a net whose signature some layout net already has is taken
from the layout. The old cones of the changed sinks are then swept where nothing else reads
them. The patch is checked by simulating the edited layout netlist, and the equivalence
checks of sign-off prove the result.

The edits go to a Tcl file of eco_* calls (flow/eco.tcl defines them), with a report.
"""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/signoff/scripts")
from layout_files import CheckFailure, read_lefs  # noqa: E402

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][\w]+|\d+)|(.)", re.S)
SIZE = re.compile(r"^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB\d)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
IGNORED = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}
ECO_PREFIX = "eco1_"


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None or number is not None:
            yield name or number
        elif other is not None:
            yield other


def cell_kind(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


def register_key(name):
    return name.split("$", 1)[0]


class Netlist:
    """One flat module: ports, instances with their pins' nets, drivers and loads."""

    def __init__(self, path, top, masters):
        self.path = path
        self.ports = {}
        self.insts = {}
        self.masters = masters
        self.read(path, top)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(set)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].add(("port", name))
        for name, (master, pins) in self.insts.items():
            if IGNORED.match(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise CheckFailure(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))
        self.registers = {}
        for name, (master, _) in self.insts.items():
            if REGISTER.match(master) or (not IGNORED.match(master) and self.is_macro(master)):
                self.registers[register_key(name)] = name

    def edited(self, edits):
        """A copy of this netlist with the patch's edits applied."""
        copy = Netlist.__new__(Netlist)
        copy.path = self.path + " (patched)"
        copy.ports = self.ports
        copy.masters = self.masters
        copy.insts = {name: (master, dict(pins)) for name, (master, pins) in self.insts.items()}
        for edit in edits:
            if edit[0] == "add_cell":
                copy.insts[edit[1]] = (edit[2], {})
            elif edit[0] == "connect":
                copy.insts[edit[1]][1][edit[2]] = edit[3]
            elif edit[0] == "disconnect":
                del copy.insts[edit[1]][1][edit[2]]
            elif edit[0] == "remove_cell":
                del copy.insts[edit[1]]
        copy.index()
        return copy

    def direction(self, master, pin):
        lef = self.masters.get(master)
        if lef is None:
            raise CheckFailure(f"{self.path}: no LEF for cell {master}")
        entry = lef.pins.get(pin)
        if entry is None:
            raise CheckFailure(f"{self.path}: cell {master} has no pin {pin}")
        return entry[0]

    def is_macro(self, master):
        return self.masters[master].kind.startswith("BLOCK")

    def read(self, path, top):
        try:
            words = list(tokens_of(open(path).read()))
        except OSError as error:
            raise CheckFailure(f"missing netlist {path} ({error.strerror})")
        index = 0
        inside = False
        widths = {}
        while index < len(words):
            word = words[index]
            if word == "module":
                inside = words[index + 1] == top
                index += 2
                while words[index] != ";":
                    index += 1
                index += 1
            elif not inside:
                index += 1
            elif word == "endmodule":
                inside = False
                index += 1
            elif word in ("input", "output", "wire", "inout"):
                index += 1
                bits = None
                if words[index] == "[":
                    high, low = int(words[index + 1]), int(words[index + 3])
                    bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                    index += 5
                while True:
                    name = words[index]
                    widths[name] = list(bits) if bits is not None else None
                    if word in ("input", "output"):
                        for bit in ([None] if bits is None else bits):
                            self.ports[name if bit is None else f"{name}[{bit}]"] = word
                    index += 1
                    if words[index] == ";":
                        index += 1
                        break
                    index += 1
            elif word == "assign":
                raise CheckFailure(f"{path}: assign statements are not read")
            else:
                master, name = word, words[index + 1]
                index += 2
                if words[index] != "(":
                    raise CheckFailure(f"{path}: unparsed instance {master} {name}")
                index += 1
                pins = {}
                while words[index] != ")":
                    if words[index] == ",":
                        index += 1
                        continue
                    if words[index] != ".":
                        raise CheckFailure(f"{path}: unparsed pin list of {name}")
                    pin = words[index + 1]
                    index += 3
                    bits, index = self.read_expression(words, index, widths, path)
                    if words[index] != ")":
                        raise CheckFailure(f"{path}: unparsed pin {pin} of {name}")
                    index += 1
                    if len(bits) == 1 and not self.bus_pin(master, pin):
                        pins[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            if net is not None:
                                pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                index += 2
                self.insts[name] = (master, {pin: net for pin, net in pins.items() if net is not None})

    def bus_pin(self, master, pin):
        lef = self.masters.get(master)
        return lef is not None and pin not in lef.pins and f"{pin}[0]" in lef.pins

    def read_expression(self, words, index, widths, path):
        """Bits of one connection, from the most significant; returns them and the next index."""
        if words[index] == ")":
            return [None], index
        if words[index] == "{":
            bits = []
            index += 1
            while True:
                part, index = self.read_expression(words, index, widths, path)
                bits.extend(part)
                if words[index] == ",":
                    index += 1
                elif words[index] == "}":
                    return bits, index + 1
                else:
                    raise CheckFailure(f"{path}: unparsed concatenation at {words[index]}")
        name = words[index]
        if "'" in name:
            raise CheckFailure(f"{path}: constant {name} in a netlist")
        if words[index + 1] == "[":
            if words[index + 3] != "]":
                raise CheckFailure(f"{path}: part-select of {name} is not read")
            return [f"{name}[{words[index + 2]}]"], index + 4
        width = widths.get(name)
        if width is None:
            return [name], index + 1
        return [f"{name}[{bit}]" for bit in width], index + 1


PATTERNS = 1024
DENSITIES = [0.5] * 8 + [0.1, 0.9, 0.03, 0.97, 0.25, 0.75, 0.01, 0.99]
MASK = (1 << PATTERNS) - 1
HELD_LOW = {"scan_en"}


def read_functions(paths):
    """Output pin functions of the Liberty cells, as Python expressions over pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            raise CheckFailure(f"missing Liberty {path} ({error})")
        cell = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()]", text):
        operand = re.match(r"[A-Za-z_01(!]", token)
        if operand and previous is not None and re.match(r"[A-Za-z_\w\])]", previous[-1]):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"v[{token!r}]")
        else:
            out.append(token)
        previous = token
    return compile("(" + " ".join(out) + ") & MASK", text, "eval")


def truth_rows(function, inputs):
    """On-set of a cell function over its inputs, as BLIF rows."""
    rows = []
    for number in range(1 << len(inputs)):
        values = {name: (number >> (len(inputs) - 1 - place)) & 1 for place, name in enumerate(inputs)}
        if eval(function, {"MASK": 1}, {"v": values}):
            rows.append("".join(str(values[name]) for name in inputs))
    return rows


def pattern_of(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    chooser = random.Random(seed)
    word = 0
    chunk = PATTERNS // len(DENSITIES)
    for index, density in enumerate(DENSITIES):
        for bit in range(chunk):
            if chooser.random() < density:
                word |= 1 << (index * chunk + bit)
    return word


class Simulator:
    """Signature of every net on the shared patterns of the sources."""

    def __init__(self, netlist, functions, extra=()):
        self.netlist = netlist
        self.functions = functions
        self.extra = list(extra)
        self.mask = (1 << (PATTERNS + len(self.extra))) - 1
        self.value = {}
        self.support = {}
        self.scan_dependent = set()
        self.cache = {}

    def source(self, name):
        if name not in self.cache:
            word = pattern_of(name)
            for index, pattern in enumerate(self.extra):
                if pattern.get(name):
                    word |= 1 << (PATTERNS + index)
            self.cache[name] = word
        return self.cache[name]

    def source_support(self, name):
        digest = hashlib.sha256(name.encode()).digest()
        return (1 << (digest[0] | (digest[1] & 1) << 8)) | (1 << (digest[2] | (digest[3] & 1) << 8))

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.value[net]

    def evaluate(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            self.value[net] = 0
            self.support[net] = 0
            return []
        inst, pin = driver
        if inst == "port":
            if pin in HELD_LOW:
                self.value[net] = 0
                self.support[net] = 0
                self.scan_dependent.add(net)
                return []
            if pin.startswith("scan_in"):
                self.scan_dependent.add(net)
            self.value[net] = self.source("port " + pin)
            self.support[net] = self.source_support("port " + pin)
            return []
        master, pins = self.netlist.insts[inst]
        if REGISTER.match(master) or self.netlist.is_macro(master):
            self.value[net] = self.source(f"{register_key(inst)} {pin}")
            self.support[net] = self.source_support(f"{register_key(inst)} {pin}")
            return []
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise CheckFailure(f"no function for {master} pin {pin}")
        inputs = {name: other for name, other in pins.items()
                  if self.netlist.direction(master, name) != "OUTPUT"}
        pending = [other for other in inputs.values() if other not in self.value]
        if pending:
            return pending
        values = {name: self.value[other] for name, other in inputs.items()}
        self.value[net] = eval(function, {"MASK": self.mask}, {"v": values})
        support = 0
        for other in inputs.values():
            support |= self.support[other]
        self.support[net] = support
        if any(other in self.scan_dependent for other in inputs.values()):
            self.scan_dependent.add(net)
        return []


def sinks_of(netlist):
    """Every register, macro and output-port input, as (key, pin) -> net."""
    sinks = {}
    for name, (master, pins) in netlist.insts.items():
        if not (REGISTER.match(master) or netlist.is_macro(master)):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "OUTPUT" or pin in SCAN_PINS:
                continue
            sinks[(register_key(name), pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            sinks[("port", name)] = name
    return sinks


class Patch:
    """Edits that give the layout the new netlist's function, as Tcl lines and as tuples."""

    def __init__(self, new, layout, new_sim, layout_sim):
        self.new, self.layout = new, layout
        self.new_sim, self.layout_sim = new_sim, layout_sim
        self.by_signature = {}
        for net in sorted(layout.driver):
            value = layout_sim.net(net)
            if value in (0, layout_sim.mask) or net in layout_sim.scan_dependent:
                continue
            inst, _ = layout.driver[net]
            if inst != "port" and layout.insts[inst][0].startswith(("ICG", "TIE")):
                continue
            self.by_signature.setdefault((value, layout_sim.support[net]), net)
        self.built = {}
        self.created = set()
        self.lines = []
        self.edits = []
        self.added_cells = []
        self.reused = set()
        self.new_loads = defaultdict(set)

    def comment(self, text):
        self.lines.append(f"# {text}")

    def add_cell(self, name, master, kind):
        self.lines.append(f"eco_add_cell {{{name}}} {master}")
        self.edits.append(("add_cell", name, master))
        self.added_cells.append((name, master, kind))

    def add_net(self, name):
        self.lines.append(f"eco_add_net {{{name}}}")

    def connect(self, inst, pin, net):
        self.lines.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        self.edits.append(("connect", inst, pin, net))

    def disconnect(self, inst, pin):
        self.lines.append(f"eco_disconnect {{{inst}}} {pin}")
        self.edits.append(("disconnect", inst, pin))

    def remove_cell(self, inst):
        self.lines.append(f"eco_remove_cell {{{inst}}}")
        self.edits.append(("remove_cell", inst))

    def layout_net(self, inst, pin):
        return self.layout.insts[inst][1].get(pin)

    def build(self, net):
        """The layout net for a net of the new netlist, adding cells where none serves."""
        if net in self.built:
            return self.built[net]
        inst, pin = self.new.driver[net]
        if inst == "port":
            self.built[net] = pin
            return pin
        master, pins = self.new.insts[inst]
        if REGISTER.match(master) or self.new.is_macro(master):
            key = register_key(inst)
            if key in self.layout.registers:
                found = self.layout_net(self.layout.registers[key], pin)
                if found is None:
                    raise CheckFailure(f"register {key} has no net on {pin} in the layout")
                self.built[net] = found
                return found
            self.built[net] = ECO_PREFIX + net
            return self.built[net]
        found = self.by_signature.get((self.new_sim.net(net), self.new_sim.support[net]))
        if found is not None:
            self.reused.add(found)
            self.built[net] = found
            return found
        name = ECO_PREFIX + inst
        output = ECO_PREFIX + net
        self.built[net] = output
        if name not in self.created:
            self.created.add(name)
            self.add_cell(name, master, "logic")
            for other_pin, other in sorted(pins.items()):
                if self.new.direction(master, other_pin) == "OUTPUT":
                    continue
                source = self.build(other)
                self.connect(name, other_pin, source)
                self.new_loads[source].add((name, other_pin))
        self.add_net(output)
        self.connect(name, pin, output)
        return output


def derive(new, layout, functions, extra):
    """One patch from the signatures on the random patterns and the counterexamples so far."""
    new_sim = Simulator(new, functions, extra)
    layout_sim = Simulator(layout, functions, extra)
    layout_sinks = sinks_of(layout)
    new_sinks = sinks_of(new)
    removed = [key for key in layout_sinks if key not in new_sinks and key[0] != "port"
               and not key[0].startswith("spare")]
    if removed:
        raise CheckFailure(f"sinks removed by the change, not handled: {sorted(removed)[:5]}")
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[1] in CLOCK_PINS:
            continue
        layout_net = layout_sinks.get(key)
        if layout_net is None or layout_sim.net(layout_net) != new_sim.net(net):
            changed.append(key)
    new_registers = sorted({key[0] for key in changed if key[0] != "port" and key[0] not in layout.registers})

    patch = Patch(new, layout, new_sim, layout_sim)
    patch.changed = changed
    patch.flops = []

    # New registers, as scan flops
    patch.comment("New registers")
    for key in new_registers:
        inst = new.registers[key]
        master = new.insts[inst][0]
        match = re.match(r"^DFFHQN(x\d+)(_ASAP7_75t_[A-Z]+)$", master)
        if not match:
            raise CheckFailure(f"new register {inst} is a {master}, which has no scan twin here")
        clock = new.insts[inst][1].get("CLK")
        if clock != "clk":
            raise CheckFailure(f"new register {inst} is clocked by {clock}, not clk")
        patch.add_cell(inst, f"SDFH{match.group(1)}{match.group(2)}", "register")
        output = new.insts[inst][1].get("QN")
        if output is not None:
            patch.add_net(ECO_PREFIX + output)
            patch.connect(inst, "QN", ECO_PREFIX + output)
        patch.flops.append(inst)

    # Cones of the changed sinks
    old_nets = {}
    for key in changed:
        target, pin = key
        if target == "port":
            raise CheckFailure(f"output port {pin} changed, not handled")
        layout_inst = new.registers[target] if target in new_registers else layout.registers.get(target)
        if layout_inst is None:
            raise CheckFailure(f"sink {target} is not in the layout")
        patch.comment(f"{target} {pin}")
        source = patch.build(new_sinks[key])
        if target not in new_registers:
            old_nets[(layout_inst, pin)] = layout.insts[layout_inst][1].get(pin)
            patch.disconnect(layout_inst, pin)
        patch.connect(layout_inst, pin, source)
        patch.new_loads[source].add((layout_inst, pin))

    # Sweep of the old cones
    loads = defaultdict(set, {net: set(found) for net, found in layout.loads.items()})
    for (inst, pin), net in old_nets.items():
        if net is not None:
            loads[net].discard((inst, pin))
    for net, found in patch.new_loads.items():
        loads[net] |= found
    removed_cells = []
    gone = set()
    pending = [net for net in old_nets.values() if net is not None]
    while pending:
        net = pending.pop()
        if loads[net] or net in layout.ports:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst, pin = driver
        master, pins = layout.insts[inst]
        if inst in gone or REGISTER.match(master) or layout.is_macro(master) or inst.startswith("spare"):
            continue
        outputs = [other for name, other in pins.items() if layout.direction(master, name) == "OUTPUT"]
        if any(loads[other] for other in outputs):
            continue
        removed_cells.append((inst, master))
        gone.add(inst)
        for name, other in pins.items():
            if layout.direction(master, name) != "OUTPUT":
                loads[other].discard((inst, name))
                pending.append(other)
    if removed_cells:
        patch.comment("Old cones that nothing reads")
        for inst, master in sorted(removed_cells):
            patch.remove_cell(inst)
    patch.removed_cells = removed_cells
    return patch


def write_blif(netlist, sinks, functions, names, path):
    """The combinational logic in front of the sinks, sources as inputs, sinks as outputs."""
    lines = [".model cones"]
    body = []
    inputs = set()
    seen = set()
    rows_cache = {}

    def signal(net):
        return names.setdefault(("net", id(netlist), net), f"n{len(names)}")

    def source(name):
        inputs.add(name)
        return names.setdefault(("source", name), f"s{len(names)}")

    for key, net in sinks.items():
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = netlist.driver.get(current)
            target = signal(current)
            if driver is None:
                body.append(f".names {target}")
                continue
            inst, pin = driver
            if inst == "port":
                if pin in HELD_LOW:
                    body.append(f".names {target}")
                else:
                    body.append(f".names {source('port ' + pin)} {target}\n1 1")
                continue
            master, pins = netlist.insts[inst]
            if REGISTER.match(master) or netlist.is_macro(master):
                body.append(f".names {source(register_key(inst) + ' ' + pin)} {target}\n1 1")
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                raise CheckFailure(f"no function for {master} pin {pin}")
            order = sorted(name for name in pins if netlist.direction(master, name) != "OUTPUT")
            if (master, pin) not in rows_cache:
                rows_cache[(master, pin)] = truth_rows(function, order)
            rows = rows_cache[(master, pin)]
            body.append(f".names {' '.join(signal(pins[name]) for name in order)} {target}"
                        + "".join(f"\n{row} 1" for row in rows))
            stack.extend(pins[name] for name in order)
    outputs = []
    for key, net in sorted(sinks.items()):
        output = names.setdefault(("sink", key), f"k{len(names)}")
        outputs.append(output)
        body.append(f".names {signal(net)} {output}\n1 1")
    lines.append(".inputs " + " ".join(names[("source", name)] for name in sorted(inputs)))
    lines.append(".outputs " + " ".join(outputs))
    lines.extend(body)
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return inputs


def prove(patched, new, functions, folder, abc):
    """Combinational equivalence of every sink; returns None, or a counterexample."""
    sinks_new = {key: net for key, net in sinks_of(new).items() if key[1] not in CLOCK_PINS}
    sinks_patched = {key: net for key, net in sinks_of(patched).items() if key in sinks_new}
    missing = sorted(set(sinks_new) - set(sinks_patched))
    if missing:
        raise CheckFailure(f"sinks missing after the patch: {missing[:5]}")
    names = {}
    first = write_blif(patched, sinks_patched, functions, names, f"{folder}/patched.blif")
    second = write_blif(new, sinks_new, functions, names, f"{folder}/new.blif")
    for path, mine, other in ((f"{folder}/patched.blif", first, second), (f"{folder}/new.blif", second, first)):
        extra = sorted(other - mine)
        if extra:
            text = open(path).read().replace(".inputs ", ".inputs " + " ".join(
                names[("source", name)] for name in extra) + " ", 1)
            open(path, "w").write(text)
    result = subprocess.run([abc, "-c", f"cec -v {folder}/patched.blif {folder}/new.blif"],
                            capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    with open(f"{folder}/cec.log", "a") as log:
        log.write("\n".join(line[:300] for line in output.splitlines()) + "\n")
    if "Networks are equivalent" in output:
        return None
    match = re.search(r"^INPUT: (.*?)\.  OUTPUT:", output, re.M)
    if "NOT EQUIVALENT" not in output or not match:
        raise CheckFailure(f"the equivalence run gave no verdict (see {folder}/cec.log)")
    by_name = {value: key[1] for key, value in names.items() if key[0] == "source"}
    pattern = {}
    for item in match.group(1).split(", "):
        name, _, bit = item.partition(" = ")
        if name in by_name:
            pattern[by_name[name]] = bit.strip() == "1'h1"
    if not pattern:
        raise CheckFailure(f"unparsed counterexample (see {folder}/cec.log)")
    return pattern


def variants(pattern, patch, new, seed):
    """The counterexample, and neighbours of it that show the other sinks that it touches.

    Half of the neighbours draw the new registers' outputs afresh, so every bit of a read
    mux behind the counterexample's condition differs in some pattern. The rest flip a few
    of the other sources.
    """
    chooser = random.Random(seed)
    fresh = [f"{key} QN" for key in sorted({register_key(inst) for inst in patch.flops})]
    names = sorted(pattern)
    found = [pattern]
    for _ in range(32):
        neighbour = dict(pattern)
        for name in fresh:
            neighbour[name] = chooser.random() < 0.5
        found.append(neighbour)
    for _ in range(32):
        neighbour = dict(pattern)
        for name in names:
            if chooser.random() < 0.02:
                neighbour[name] = not neighbour[name]
        found.append(neighbour)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the equivalence runs")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--break-sink", action="store_true",
                        help="bad input for the proof: leave out the reconnection of the first changed sink "
                             "of a released register from the proved patch, and prove that again")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    functions = read_functions(args.lib)
    new = Netlist(args.new, args.top, masters)
    layout = Netlist(args.layout, args.top, masters)

    # Derive, prove, and derive again with each counterexample
    extra = []
    open(f"{args.work}/cec.log", "w").close()
    for round_number in range(1, args.rounds + 1):
        patch = derive(new, layout, functions, extra)
        patched = layout.edited(patch.edits)
        pattern = prove(patched, new, functions, args.work, args.abc)
        print(f"round {round_number}: {len(patch.changed)} changed sinks, "
              f"{len(patch.added_cells)} cells added, {len(patch.removed_cells)} removed, "
              + ("proved equal" if pattern is None else "counterexample found"))
        if pattern is None:
            break
        extra.extend(variants(pattern, patch, new, round_number))
    else:
        raise CheckFailure(f"no proved patch after {args.rounds} rounds")

    if args.break_sink:
        target, pin = next(key for key in patch.changed if key[0] in layout.registers)
        inst = layout.registers[target]
        kept = [edit for edit in patch.edits
                if not (edit[0] in ("connect", "disconnect") and edit[1] == inst and edit[2] == pin)]
        print(f"bad input: {len(patch.edits) - len(kept)} edits of {inst} {pin} left out")
        pattern = prove(layout.edited(kept), new, functions, args.work, args.abc)
        if pattern is None:
            print(f"PASS eco_patch: the patch without {inst} {pin} proved equal")
            return
        raise CheckFailure(f"the patch without {inst} {pin} differs from the new netlist (counterexample)")

    with open(args.tcl, "w") as out:
        out.write("# ECO patch, generated by flow/eco_patch.py; do not edit\n")
        out.write("\n".join(patch.lines) + "\n")

    kinds = defaultdict(int)
    for _, master, _ in patch.added_cells:
        kinds[cell_kind(master)] += 1
    with open(args.report, "w") as out:
        out.write(f"Rounds: {round_number} ({round_number - 1} counterexamples, {len(extra)} patterns added)\n")
        out.write(f"Changed sinks: {len(patch.changed)}\n")
        for key in patch.changed:
            out.write(f"  {key[0]} {key[1]}\n")
        out.write(f"New registers: {len(patch.flops)}\n")
        out.write(f"Cells added: {len(patch.added_cells)}\n")
        for kind, count in sorted(kinds.items()):
            out.write(f"  {kind} {count}\n")
        out.write(f"Layout nets reused as cone inputs: {len(patch.reused)}\n")
        out.write(f"Cells removed: {len(patch.removed_cells)}\n")
        for inst, master in sorted(patch.removed_cells):
            out.write(f"  {inst} {master}\n")
        out.write("Sinks of the patched layout proved equal to the new netlist, combinationally\n")
    print(f"PASS eco_patch: {len(patch.changed)} changed sinks, {len(patch.flops)} new registers, "
          f"{len(patch.added_cells)} cells added, {len(patch.removed_cells)} removed, proved in round {round_number}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"FAIL eco_patch: {failure}")
        sys.exit(1)
