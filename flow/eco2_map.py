#!/usr/bin/env python3
"""ECO 2 mapped onto the spare cells of the release 1.1 layout, in metal only.

The new field of ERR_LOG needs, for each bit, a flop whose next state is
L & part | H & field (L loads the log, H holds it, both already in the layout), and one
more term at the output of the released read logic of its result register:
D = D_old | T & field, where T is the ERR_LOG read of an access clock. The spare flop
(SDFHx1) has only QN. The next state is an AO22 with an inverter from QN, or a NOR2 of
~H and QN into an AOI21 with an inverter. The read term is an OAI21 of QN, ~T and ~D_old,
or a NOR2 of QN and ~T, a NOR2 with D_old and an inverter. ~T comes from one spare buffer
or inverter near the result registers, and a spare buffer carries QN to a read term out
of the flop's reach. The layout nets that carry L, H, part, T and D_old are found by
their signatures on the random patterns of the ECO 1 patch tool, whose netlist reader,
simulator and proof this script imports; counterexamples of the proof become patterns
of the next round.
"""

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/signoff/scripts")
sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_files import CheckFailure, Def, read_lefs  # noqa: E402
import eco_patch as base  # noqa: E402

NEW_REGISTER = "u_config.error_log_part"
SOURCE_REGISTER = "u_pipe.v1_part"
RESULT_REGISTER = "u_config.result_data"
FIELD_LOW = 28
BITS = 3
SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
DRIVE = re.compile(r"x(p?\d+)(p\d+)?f?_ASAP7")

# Reach of a driver at the slow corner under the 120 ps data slew limit, in um of wire:
# an x1 gate or a spare flop about 40, a BUFx2 about 85, and more for the stronger cells.
# Hops are held to 75% of that, since the joined nets' own wire comes on top.
REACH_X1_UM = 40.0 * 0.75
REACH_X2_UM = 85.0 * 0.75
# Candidate cells and nets stand within this distance of the logic that they join.
SEARCH_UM = 110.0
NET_SEARCH_UM = 60.0
HELD_LAYERS = {"M6", "M7", "M8", "M9"}
JOIN_LAYERS = {"M2", "M3", "M4", "M5"}
ROUNDS = 12
# A released net's branch is held to its slew: its extracted slew at the slow corner, plus
# so many ps a um of branch, within 93% of the limit. The rates of the cells below were
# measured in the first routed ECO 2 layout (AND2x2 in its timing run's estimate); other
# cells take the greatest rate seen, for x1, divided by their drive.
SLEW_RATES = {
    "AO21x1_ASAP7_75t_R": 4.7,
    "AND3x1_ASAP7_75t_R": 3.6,
    "OA332x1_ASAP7_75t_R": 2.2,
    "INVx1_ASAP7_75t_R": 2.2,
    "AND2x2_ASAP7_75t_R": 2.0,
    "BUFx3_ASAP7_75t_R": 1.1,
    "INVx2_ASAP7_75t_SL": 1.0,
    "BUFx5_ASAP7_75t_R": 0.9,
}
SLEW_PS_PER_UM_REPEATER = 3.3
SLEW_PS_PER_UM_GATE = 4.7
SLEW_BUDGET_PS = 112.0
OPTIONS = 400


def drive_of(master):
    match = DRIVE.search(master)
    if not match:
        return 1.0
    text = match.group(1)
    return float(text[1:]) / 10 if text.startswith("p") else float(text)


def reach_of(master):
    drive = drive_of(master)
    if drive <= 1:
        return REACH_X1_UM
    return REACH_X2_UM * drive / 2


def wire_cost(*lengths):
    """Wire in um, with long hops weighed more, since slew grows with the square of length."""
    return sum(length + length * length / 40.0 for length in lengths)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Placement:
    """Cell centres (um) and the routing layers of some nets, from the release DEF."""

    def __init__(self, path, masters, sites):
        self.centre = {}
        self.master = {}
        self.layers = {}
        self.segments = {}
        self.macros = []
        self.layout = Def(path)
        for _, tokens in self.layout.statements({"COMPONENTS"}):
            name, master = tokens[1].replace("\\", ""), tokens[2]
            for index, word in enumerate(tokens):
                if word in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                    x = int(tokens[index + 2]) / self.layout.units
                    y = int(tokens[index + 3]) / self.layout.units
                    size = masters[master]
                    self.centre[name] = (x + size.width / 2, y + size.height / 2)
                    self.master[name] = master
                    if size.kind.startswith("BLOCK"):
                        match = re.search(r"gen_way\[(\d+)\]", name)
                        self.macros.append((match.group(1) if match else "monitor", x, y,
                                            x + size.width, y + size.height))
                    break
        self.layout.require("COMPONENTS")
        self.rows = []
        for words in self.layout.rows:
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            height = round(sites[words[2]][1] * self.layout.units)
            self.rows.append((x, y, x + count * step, y + height))
        self.regions = self.name_regions()

    def name_regions(self):
        """Row pieces of one extent that stack without a break form a region, named after the
        macros around it, as the spare-cell script names them."""
        spans = defaultdict(list)
        for x0, y0, x1, y1 in self.rows:
            spans[(x0, x1)].append((y0, y1))
        units = self.layout.units
        regions = []
        for (x0, x1), pieces in sorted(spans.items()):
            pieces.sort()
            start, end = pieces[0]
            boxes = []
            for low, high in pieces[1:]:
                if low > end:
                    boxes.append((start, end))
                    start = low
                end = high
            boxes.append((start, end))
            for y0, y1 in boxes:
                box = (x0 / units, y0 / units, x1 / units, y1 / units)
                regions.append((self.region_name(box), box))
        return regions

    def region_name(self, box):
        x0, y0, x1, y1 = box
        west = east = None
        beside = above = False
        for name, left, bottom, right, top in self.macros:
            if left < x1 and right > x0 and bottom >= y1:
                above = True
            if bottom >= y1 or top <= y0:
                continue
            beside = True
            if right <= x0 and (west is None or right > west[1]):
                west = (name, right)
            if left >= x1 and (east is None or left < east[1]):
                east = (name, left)
        west = west and west[0]
        east = east and east[0]
        if not beside:
            return "south band" if above else "north band"
        if west is None:
            return "west strip"
        if east is None:
            return "below the monitor" if above else "east strip"
        if east == "monitor":
            return "monitor channel"
        if west.isdigit() and int(west) % 2 == 0 and east == str(int(west) + 1):
            return f"way channel {int(west) // 2}"
        return "bus column"

    def region_of(self, point):
        for name, (x0, y0, x1, y1) in self.regions:
            if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                return name
        return "outside the rows"

    def read_layers(self, nets):
        """Layers of some nets' wiring, and their wire segments on M2 to M5, where a branch
        may join them."""
        wanted = {net.replace("\\", "") for net in nets} - set(self.layers)
        if not wanted:
            return
        units = None
        for _, tokens in self.layout.statements({"NETS"}):
            name = tokens[1].replace("\\", "")
            if name not in wanted:
                continue
            units = units or self.layout.units
            used = set()
            segments = []
            layer = None
            last = None
            index = 0
            while index < len(tokens):
                word = tokens[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    used.add(layer)
                    last = None
                    index += 2
                    continue
                if word == "(" and layer is not None:
                    end = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    point = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
                    if last is not None and layer in JOIN_LAYERS:
                        segments.append((last, point))
                    last = point
                    index = end + 1
                    continue
                if word == "RECT":
                    # a patch of metal beside the last point, not a point of the path
                    index = tokens.index(")", index) + 1
                    continue
                if word == "VIRTUAL":
                    last = None
                if word == "+":
                    layer = None
                index += 1
            self.layers[name] = used
            self.segments[name] = segments
        self.layout.require("NETS")


class Mapper:
    def __init__(self, design, extra):
        self.functions, self.new, self.layout, self.place, self.slews = design
        self.extra = extra
        self.new_sim = base.Simulator(self.new, self.functions, extra)
        self.layout_sim = base.Simulator(self.layout, self.functions, extra)
        self.mask = self.layout_sim.mask
        self.edits = []
        self.lines = []
        self.virtual = {}
        self.enable_gate = None
        self.wire = {}
        self.added = defaultdict(float)

    # Positions
    def at(self, inst):
        found = self.place.centre.get(inst.replace("\\", ""))
        if found is None:
            raise CheckFailure(f"cell {inst} is not placed in the release layout")
        return found

    def pins_of(self, net):
        """Places of the cells on a layout net: driver first."""
        if net in self.virtual:
            return [self.virtual[net][0]]
        points = []
        driver = self.layout.driver.get(net)
        if driver and driver[0] != "port":
            points.append(self.at(driver[0]))
        for inst, _ in sorted(self.layout.loads.get(net, ())):
            if inst != "port":
                points.append(self.at(inst))
        return points

    # Registers of both netlists
    def register(self, netlist, key):
        name = netlist.registers.get(key)
        if name is None:
            raise CheckFailure(f"no register {key} in {netlist.path}")
        return name

    def output_pin(self, netlist, inst):
        master, pins = netlist.insts[inst]
        outputs = [pin for pin in pins if netlist.direction(master, pin) == "OUTPUT"]
        if len(outputs) != 1:
            raise CheckFailure(f"register {inst} has outputs {outputs}")
        return outputs[0]

    def source_name(self, netlist, key):
        inst = self.register(netlist, key)
        return f"{key} {self.output_pin(netlist, inst)}", self.output_pin(netlist, inst)

    def forced(self, values):
        """The new netlist's simulator with some register outputs held at 0 or 1."""
        simulator = base.Simulator(self.new, self.functions, self.extra)
        for name, value in values.items():
            simulator.cache[name] = self.mask if value else 0
        return simulator

    # Targets
    def targets(self):
        """Signatures of L, H, part and the read term for each bit, from the new netlist."""
        new_keys = sorted(set(self.new.registers) - set(self.layout.registers))
        expected = [f"{NEW_REGISTER}[{bit}]" for bit in range(BITS)]
        if new_keys != expected:
            raise CheckFailure(f"new registers {new_keys}, expected {expected}")
        self.bits = []
        for bit in range(BITS):
            key = f"{NEW_REGISTER}[{bit}]"
            field_source, field_pin = self.source_name(self.new, key)
            if field_pin != "QN":
                raise CheckFailure(f"{key} has output {field_pin}, expected QN")
            part_source, part_pin = self.source_name(self.new, f"{SOURCE_REGISTER}[{bit}]")
            part_inverted = part_pin == "QN"
            inst = self.register(self.new, key)
            d_net = self.new.insts[inst][1]["D"]

            def cofactor(field, part):
                simulator = self.forced({field_source: not field, part_source: part != part_inverted})
                return simulator.net(d_net)

            load = cofactor(0, 1)
            if cofactor(0, 0) != 0:
                raise CheckFailure(f"{key}: next state is not 0 with the field and the partition at 0")
            hold = cofactor(1, 0)
            if cofactor(1, 1) != load | hold or load & hold:
                raise CheckFailure(f"{key}: next state is not L & part | H & field with L and H apart")

            result_key = f"{RESULT_REGISTER}[{FIELD_LOW + bit}]"
            result = self.register(self.new, result_key)
            result_d = self.new.insts[result][1]["D"]
            with_field = self.forced({field_source: False}).net(result_d)
            without_field = self.forced({field_source: True}).net(result_d)
            layout_result = self.register(self.layout, result_key)
            layout_d = self.layout.insts[layout_result][1]["D"]
            if self.layout_sim.net(layout_d) != without_field:
                raise CheckFailure(f"{result_key}: the released read logic differs from the new one "
                                   f"with the field at 0")
            self.bits.append({
                "bit": bit, "key": key, "new_inst": inst, "field_source": field_source,
                "part": self.source_name(self.layout, f"{SOURCE_REGISTER}[{bit}]")[0],
                "part_inverted": part_inverted, "load": load, "hold": hold,
                "term_min": with_field & ~without_field & self.mask, "term_max": with_field,
                "result": layout_result, "result_d": layout_d,
            })

    # Layout nets by signature
    def layout_nets_near(self, centre, radius):
        found = []
        for net, (inst, _) in self.layout.driver.items():
            if inst == "port" or inst.startswith("spare_"):
                continue
            master = self.layout.insts[inst][0]
            if master.startswith(("TIE", "ICG")) or "clknet" in net or net.startswith("scan_en"):
                continue
            if distance(self.at(inst), centre) <= radius:
                found.append(net)
        return sorted(found)

    def index_nets(self, centre):
        self.by_value = defaultdict(list)
        self.candidates = self.layout_nets_near(centre, NET_SEARCH_UM + SEARCH_UM)
        for net in self.candidates:
            value = self.layout_sim.net(net)
            if net in self.layout_sim.scan_dependent or value in (0, self.mask):
                continue
            self.by_value[value].append(net)

    def read_layers(self):
        self.place.read_layers({net for nets in self.by_value.values() for net in nets})

    def nets_with(self, value, what):
        nets = self.by_value.get(value, [])
        if not nets:
            raise CheckFailure(f"no layout net near the logic carries {what}")
        return nets

    def read_enable(self, centre, free):
        """Spare cells and the layout nets that give them ~T near the result registers."""
        low = 0
        high = self.mask
        for bit in self.bits:
            low |= bit["term_min"]
            high &= bit["term_max"]
        if low & ~high:
            raise CheckFailure("the read terms of the three bits disagree")
        near = [net for net in self.candidates
                if distance(self.at(self.layout.driver[net][0]), centre) <= NET_SEARCH_UM]
        values = defaultdict(list)
        for net in near:
            value = self.layout_sim.net(net)
            if net not in self.layout_sim.scan_dependent and value not in (0, self.mask):
                values[value].append(net)
        choices = []
        for value, nets in values.items():
            term = ~value & self.mask
            if low & ~term == 0 and term & ~high == 0:
                choices.extend(self.buffered(nets, centre, free, values.get(term, [])))
        # The two inputs of the gate that makes T, into a spare NAND2 followed by a spare
        # buffer, where the nets that carry T or ~T can't take a branch
        for value, nets in values.items():
            if not (low & ~value == 0 and value & ~high == 0):
                continue
            for net in nets:
                inst = self.layout.driver[net][0]
                master, pins = self.layout.insts[inst]
                inputs = [pins[pin] for pin in sorted(pins) if self.layout.direction(master, pin) != "OUTPUT"]
                if len(inputs) != 2:
                    continue
                first, second = (self.layout_sim.net(other) for other in inputs)
                if first & second == value:
                    choices.extend(self.gated([inputs[0]], [inputs[1]], centre, free))
        if not choices:
            raise CheckFailure("no spare buffer or inverter near the result registers can take the ERR_LOG "
                               "read term from a layout net that carries it")
        return sorted(choices, key=lambda choice: choice[0])

    def buffered(self, nets, centre, free, positive):
        """~T feeds one gate of each bit, so it gets a spare cell of its own near the result
        registers, and the released net takes a single branch: a buffer on a net that carries
        ~T or an inverter on one that carries T. Returns (cost, chain) choices."""
        choices = []
        for kind, sources in (("buf", nets), ("inv", positive)):
            for source in sources:
                for gate in free.get(kind, []):
                    gate_at = self.at(gate)
                    if distance(gate_at, centre) > REACH_X2_UM / 2:
                        continue
                    join = self.joined([source], gate_at)
                    if join is not None:
                        chain = [(gate, {"A": join}, "eco2_read_enable_n")]
                        choices.append((wire_cost(join[0]) + distance(gate_at, centre), chain))
        return choices

    def gated(self, firsts, seconds, centre, free):
        """A spare NAND2 of two nets whose AND is T, and a spare buffer beside it for ~T."""
        choices = []
        for gate in free.get("nand2", []):
            gate_at = self.at(gate)
            if distance(gate_at, centre) > REACH_X2_UM / 2:
                continue
            first = self.joined(firsts, gate_at)
            second = self.joined(seconds, gate_at)
            if first is None or second is None:
                continue
            buffers = [name for name in free.get("buf", []) if distance(self.at(name), gate_at) <= REACH_X1_UM / 4]
            if not buffers:
                continue
            buffer = min(buffers, key=lambda name: distance(self.at(name), centre))
            chain = [(gate, {"A": first, "B": second}, "eco2_read_enable_raw"),
                     (buffer, {"A": (distance(self.at(buffer), gate_at), "eco2_read_enable_raw")},
                      "eco2_read_enable_n")]
            cost = wire_cost(first[0], second[0]) + distance(self.at(buffer), centre) + 5.0
            choices.append((cost, chain))
        return choices

    def use_enable(self, choice):
        _, chain = choice
        self.enable_gate = chain
        gate = chain[-1][0]
        self.virtual["eco2_read_enable_n"] = (self.at(gate), self.place.master[gate])
        return ["eco2_read_enable_n"]

    # Spare cells
    def spares(self):
        """Unused spare cells by kind: every input on a low tie, no output connected."""
        free = defaultdict(list)
        self.flop_clock = {}
        for name, (master, pins) in sorted(self.layout.insts.items()):
            match = SPARE.match(name)
            if not match or master.startswith("TIE"):
                continue
            kind = match.group(2)
            inputs = [pin for pin in pins if self.layout.direction(master, pin) != "OUTPUT"]
            outputs = [pin for pin in pins if self.layout.direction(master, pin) == "OUTPUT"]
            if kind == "sdfh":
                tied = [pins["D"]]
            else:
                tied = [pins[pin] for pin in inputs]
                if any(self.layout.loads.get(pins[pin]) for pin in outputs):
                    continue
            if not all(self.tie_low(net) for net in tied):
                continue
            if kind == "sdfh":
                clock = self.clock_root(pins["CLK"])
                self.flop_clock[name] = clock
                if clock != "clk":
                    continue
            free[kind].append(name)
        return free

    def tie_low(self, net):
        driver = self.layout.driver.get(net)
        return driver is not None and driver[0] != "port" and self.layout.insts[driver[0]][0].startswith("TIELO")

    def clock_root(self, net):
        """The clock port behind a leaf net through buffers and inverters, or 'gated'."""
        for _ in range(64):
            driver = self.layout.driver.get(net)
            if driver is None:
                return "none"
            inst, pin = driver
            if inst == "port":
                return pin
            master, pins = self.layout.insts[inst]
            if master.startswith("ICG"):
                return "gated"
            inputs = [other for other in pins if self.layout.direction(master, other) != "OUTPUT"]
            if len(inputs) != 1 or not master.startswith(("BUF", "CLKBUF", "INV", "HB")):
                return "other"
            net = pins[inputs[0]]
        return "other"

    # Assignment
    def hop(self, nets, point):
        """The nearest pin, or wire on M2 to M5, of any of the nets to the point: (distance, net)."""
        best = None
        for net in nets:
            lengths = [distance(pin, point) for pin in self.pins_of(net)]
            if net not in self.virtual:
                wire = self.wire_hop(net, point)
                if wire is not None:
                    lengths.append(wire)
            length = min(lengths)
            if best is None or length < best[0]:
                best = (length, net)
        return best

    def nearest_pin(self, net, point):
        """The released pin of a net nearest a point: (distance, instance, pin)."""
        pins = []
        driver = self.layout.driver.get(net)
        if driver and driver[0] != "port":
            pins.append(driver)
        pins.extend(load for load in sorted(self.layout.loads.get(net, ())) if load[0] != "port")
        return min((distance(self.at(inst), point), inst, pin) for inst, pin in pins)

    def wire_hop(self, net, point):
        """Distance from a point to the nearest wire of a net on M2 to M5, if it has any."""
        best = None
        for start, end in self.place.segments.get(net, ()):
            dx = max(min(start[0], end[0]) - point[0], 0, point[0] - max(start[0], end[0]))
            dy = max(min(start[1], end[1]) - point[1], 0, point[1] - max(start[1], end[1]))
            if best is None or dx + dy < best:
                best = dx + dy
        return best

    def assign(self, free, enable):
        """Cells for each bit, the cheapest in estimated new wire within every driver's reach."""
        best_total = None
        for order in itertools.permutations(range(BITS)):
            self.added = defaultdict(float)
            used = set()
            choice = {}
            total = 0.0
            for index in order:
                bit = self.bits[index]
                option = self.best_for_bit(bit, free, used, enable)
                if option is None:
                    break
                choice[index] = option
                for join in option["enable"]["joins"] + option["read"]["joins"]:
                    self.added[join[1]] += join[0]
                total += option["cost"]
                used.update(option["cells"].values())
            else:
                if best_total is None or total < best_total[0]:
                    best_total = (total, choice)
        if best_total is None:
            counts = []
            for bit in self.bits:
                anchor = self.at(bit["result"])
                near = {kind: [name for name in names if distance(self.at(name), anchor) <= SEARCH_UM]
                        for kind, names in free.items()}
                counts.append(f"bit {bit['bit']}: {len(self.read_options(bit, near, enable))} read options")
            raise CheckFailure("no spare cells within reach for every bit (" + ", ".join(counts)
                               + f"; read term from {' '.join(enable)})")
        return best_total[1]

    def joined(self, nets, point):
        """The nearest pin of a layout net to a new load, and its driver's reach: (distance, net)."""
        found = self.hop(nets, point)
        if found is None:
            return None
        length, net = found
        if net in self.virtual:
            master = self.virtual[net][1]
            wire = 0.0
        else:
            master = self.layout.insts[self.layout.driver[net][0]][0]
            wire = self.wire_of(net)
        if net in self.slews:
            rate = SLEW_RATES.get(master)
            if rate is None:
                rate = (SLEW_PS_PER_UM_REPEATER if master.startswith(("INV", "BUF")) else SLEW_PS_PER_UM_GATE) \
                    / drive_of(master)
            rise = rate * (self.added[net] + length)
            if self.slews[net] + rise > SLEW_BUDGET_PS:
                return None
        elif wire + self.added[net] + length > reach_of(master):
            return None
        return length, net

    def wire_of(self, net):
        """Estimated wire of a released net, the span of its cells."""
        if net not in self.wire:
            self.wire[net] = span(self.pins_of(net))
        return self.wire[net]

    def enable_options(self, bit, near, flop):
        """Next-state logic in front of the flop: an AO22 with an inverter from QN, or a NOR2
        of ~H and QN into an AOI21 with an inverter."""
        flop_at = self.at(flop)
        options = []
        for gate in near.get("ao22", []):
            gate_at = self.at(gate)
            if distance(gate_at, flop_at) > REACH_X1_UM:
                continue
            joins = [self.joined(bit[name], gate_at) for name in ("load_nets", "part_nets", "hold_nets")]
            if None in joins:
                continue
            for inverter in near.get("inv", []):
                inverter_at = self.at(inverter)
                if distance(inverter_at, gate_at) > REACH_X2_UM:
                    continue
                cost = wire_cost(distance(gate_at, flop_at), distance(inverter_at, gate_at), *(j[0] for j in joins))
                options.append({"form": "ao22", "cost": cost, "qn_load": inverter_at,
                                "cells": {"ao22": gate, "inv": inverter}, "joins": joins})
        if bit.get("hold_n_nets"):
            for first in near.get("nor2", []):
                first_at = self.at(first)
                hold_n = self.joined(bit["hold_n_nets"], first_at)
                if hold_n is None:
                    continue
                for gate in near.get("aoi21", []):
                    gate_at = self.at(gate)
                    if distance(first_at, gate_at) > REACH_X1_UM:
                        continue
                    joins = [self.joined(bit[name], gate_at) for name in ("load_nets", "part_nets")]
                    if None in joins:
                        continue
                    for inverter in near.get("inv", []):
                        inverter_at = self.at(inverter)
                        if distance(inverter_at, gate_at) > REACH_X1_UM or distance(inverter_at, flop_at) > REACH_X2_UM:
                            continue
                        cost = wire_cost(distance(first_at, gate_at), distance(gate_at, inverter_at),
                                         distance(inverter_at, flop_at), hold_n[0], *(j[0] for j in joins))
                        options.append({"form": "nor2_aoi21", "cost": cost, "qn_load": first_at,
                                        "cells": {"nor2": first, "aoi21": gate, "inv": inverter},
                                        "joins": [hold_n] + joins})
        return sorted(options, key=lambda option: option["cost"])[:OPTIONS]

    def read_options(self, bit, near, enable):
        """The read term in front of the result register: an OAI21 of QN, ~T and ~D_old, or a
        NOR2 of QN and ~T, a NOR2 with D_old and an inverter."""
        anchor = self.at(bit["result"])
        options = []
        for gate in near.get("oai21", []):
            gate_at = self.at(gate)
            if distance(gate_at, anchor) > REACH_X1_UM:
                continue
            joins = [self.joined(enable, gate_at), self.joined(bit["old_n_nets"], gate_at)]
            if None in joins:
                continue
            options.append({"form": "oai21", "cost": wire_cost(distance(gate_at, anchor), *(j[0] for j in joins)),
                            "qn_load": gate_at, "cells": {"oai21": gate}, "joins": joins})
        for first, second in itertools.permutations(near.get("nor2", []), 2):
            first_at, second_at = self.at(first), self.at(second)
            if distance(first_at, second_at) > REACH_X1_UM:
                continue
            join_enable = self.joined(enable, first_at)
            join_old = self.joined(bit["old_nets"], second_at)
            if join_enable is None or join_old is None:
                continue
            for inverter in near.get("inv", []):
                inverter_at = self.at(inverter)
                if distance(inverter_at, second_at) > REACH_X1_UM or distance(inverter_at, anchor) > REACH_X2_UM:
                    continue
                cost = wire_cost(distance(first_at, second_at), distance(second_at, inverter_at),
                                 distance(inverter_at, anchor), join_enable[0], join_old[0])
                options.append({"form": "nor2_nor2", "cost": cost, "qn_load": first_at,
                                "cells": {"nor2": first, "nor2_second": second, "inv": inverter},
                                "joins": [join_enable, join_old]})
        return sorted(options, key=lambda option: option["cost"])[:OPTIONS]

    def best_for_bit(self, bit, free, used, enable):
        anchor = self.at(bit["result"])
        near = {kind: [name for name in names if name not in used
                       and distance(self.at(name), anchor) <= SEARCH_UM]
                for kind, names in free.items()}
        best = None
        reads = self.read_options(bit, near, enable)
        for flop in near.get("sdfh", []):
            qn = self.layout.insts[flop][1]["QN"]
            qn_pins = self.pins_of(qn)
            for option in self.enable_options(bit, near, flop):
                if best is not None and option["cost"] >= best["cost"]:
                    break
                for read in reads:
                    if best is not None and option["cost"] + read["cost"] >= best["cost"]:
                        break
                    cells = list(option["cells"].values()) + list(read["cells"].values())
                    if len(set(cells)) != len(cells):
                        continue
                    qn_span = span(qn_pins + [option["qn_load"], read["qn_load"]])
                    buffer = None
                    if qn_span > REACH_X1_UM:
                        # A spare buffer beside the flop carries QN to a read gate out of its reach.
                        buffers = [name for name in near.get("buf", []) if name not in cells]
                        if not buffers:
                            continue
                        buffer = min(buffers, key=lambda name: distance(self.at(name), self.at(flop)))
                        buffer_at = self.at(buffer)
                        qn_span = span(qn_pins + [option["qn_load"], buffer_at])
                        far = distance(buffer_at, read["qn_load"])
                        if qn_span > REACH_X1_UM or far > REACH_X2_UM:
                            continue
                        qn_span += far
                    cost = option["cost"] + read["cost"] + wire_cost(qn_span)
                    if best is None or cost < best["cost"]:
                        best = {"cost": cost, "flop": flop, "qn": qn, "enable": option, "read": read,
                                "buffer": buffer,
                                "cells": {"flop": flop, **{f"enable {k}": v for k, v in option["cells"].items()},
                                          **{f"read {k}": v for k, v in read["cells"].items()}}}
                        if buffer:
                            best["cells"]["buffer"] = buffer
        return best

    # Edits
    def connect(self, inst, pin, net):
        self.lines.append(f"eco2_connect {{{inst}}} {pin} {{{net}}}")
        self.edits.append(("connect", inst, pin, net))

    def add_net(self, net):
        self.lines.append(f"eco2_add_net {{{net}}}")

    def write_edits(self, choice):
        self.cells = []
        if self.enable_gate:
            self.lines.append("# ~T, the ERR_LOG read of an access clock")
            for gate, inputs, output in self.enable_gate:
                self.add_net(output)
                for pin, join in sorted(inputs.items()):
                    self.connect(gate, pin, join[1])
                self.connect(gate, "Y", output)
                kind = SPARE.match(gate).group(2)
                role = "ERR_LOG read term, inverted" if output == "eco2_read_enable_n" else "ERR_LOG read term, NAND"
                self.cells.append((kind, gate, role, [join for join in inputs.values()
                                                      if not join[1].startswith("eco2_")]))
        for bit in range(BITS):
            option = choice[bit]
            info = self.bits[bit]
            flop, qn = option["flop"], option["qn"]
            enable, read = option["enable"], option["read"]
            self.lines.append(f"# ERR_LOG bit {FIELD_LOW + bit}: partition bit {bit}")
            next_state = f"eco2_part_next_{bit}"
            self.add_net(next_state)
            self.connect(flop, "D", next_state)
            self.cells.append(("sdfh", flop, f"{NEW_REGISTER}[{bit}]", []))
            cells = enable["cells"]
            if enable["form"] == "ao22":
                load, part, hold = enable["joins"]
                field = f"eco2_part_{bit}"
                self.add_net(field)
                self.connect(cells["inv"], "A", qn)
                self.connect(cells["inv"], "Y", field)
                self.connect(cells["ao22"], "A1", load[1])
                self.connect(cells["ao22"], "A2", part[1])
                self.connect(cells["ao22"], "B1", hold[1])
                self.connect(cells["ao22"], "B2", field)
                self.connect(cells["ao22"], "Y", next_state)
                self.cells.append(("inv", cells["inv"], f"{NEW_REGISTER}[{bit}] from QN", []))
                self.cells.append(("ao22", cells["ao22"], f"next state of {NEW_REGISTER}[{bit}]", [load, part, hold]))
            else:
                hold_n, load, part = enable["joins"]
                kept = f"eco2_part_kept_{bit}"
                next_n = f"eco2_part_next_n_{bit}"
                self.add_net(kept)
                self.add_net(next_n)
                self.connect(cells["nor2"], "A", hold_n[1])
                self.connect(cells["nor2"], "B", qn)
                self.connect(cells["nor2"], "Y", kept)
                self.connect(cells["aoi21"], "A1", load[1])
                self.connect(cells["aoi21"], "A2", part[1])
                self.connect(cells["aoi21"], "B", kept)
                self.connect(cells["aoi21"], "Y", next_n)
                self.connect(cells["inv"], "A", next_n)
                self.connect(cells["inv"], "Y", next_state)
                self.cells.append(("nor2", cells["nor2"], f"{NEW_REGISTER}[{bit}] held", [hold_n]))
                self.cells.append(("aoi21", cells["aoi21"], f"next state of {NEW_REGISTER}[{bit}], inverted",
                                   [load, part]))
                self.cells.append(("inv", cells["inv"], f"next state of {NEW_REGISTER}[{bit}]", []))
            read_qn = qn
            if option["buffer"]:
                read_qn = f"eco2_part_n_{bit}"
                self.add_net(read_qn)
                self.connect(option["buffer"], "A", qn)
                self.connect(option["buffer"], "Y", read_qn)
                self.cells.append(("buf", option["buffer"], f"{NEW_REGISTER}[{bit}] QN to its read term", []))
            result = f"eco2_result_next_{FIELD_LOW + bit}"
            self.add_net(result)
            cells = read["cells"]
            target = (distance(self.at(info["result"]), self.at(list(cells.values())[-1])), info["result"])
            if read["form"] == "oai21":
                enable_net, old_n = read["joins"]
                self.connect(cells["oai21"], "A1", read_qn)
                self.connect(cells["oai21"], "A2", enable_net[1])
                self.connect(cells["oai21"], "B", old_n[1])
                self.connect(cells["oai21"], "Y", result)
                self.cells.append(("oai21", cells["oai21"], f"read term of {RESULT_REGISTER}[{FIELD_LOW + bit}]",
                                   [enable_net, old_n, target]))
            else:
                enable_net, old = read["joins"]
                term = f"eco2_read_term_{FIELD_LOW + bit}"
                result_n = f"eco2_result_next_n_{FIELD_LOW + bit}"
                self.add_net(term)
                self.add_net(result_n)
                self.connect(cells["nor2"], "A", read_qn)
                self.connect(cells["nor2"], "B", enable_net[1])
                self.connect(cells["nor2"], "Y", term)
                self.connect(cells["nor2_second"], "A", old[1])
                self.connect(cells["nor2_second"], "B", term)
                self.connect(cells["nor2_second"], "Y", result_n)
                self.connect(cells["inv"], "A", result_n)
                self.connect(cells["inv"], "Y", result)
                self.cells.append(("nor2", cells["nor2"], f"read term of {RESULT_REGISTER}[{FIELD_LOW + bit}]",
                                   [enable_net]))
                self.cells.append(("nor2", cells["nor2_second"], f"{RESULT_REGISTER}[{FIELD_LOW + bit}] next, inverted",
                                   [old]))
                self.cells.append(("inv", cells["inv"], f"{RESULT_REGISTER}[{FIELD_LOW + bit}] next", [target]))
            self.connect(info["result"], "D", result)

    # Proof
    def renamed(self, netlist, choice):
        """The patched layout with each field flop under its register's name in the new netlist."""
        names = {choice[bit]["flop"]: self.bits[bit]["new_inst"] for bit in range(BITS)}
        copy = base.Netlist.__new__(base.Netlist)
        copy.path = netlist.path
        copy.ports = netlist.ports
        copy.masters = netlist.masters
        copy.insts = {names.get(name, name): entry for name, entry in netlist.insts.items()}
        copy.index()
        return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the release 1.1 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the release 1.1 layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--slews", required=True, help="slew in ps of each released net at the slow corner")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--break-edit", action="store_true",
                        help="bad input for the proof: leave out the first bit's result register "
                             "reconnection, and prove that")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    functions = base.read_functions(args.lib)
    design = (functions, base.Netlist(args.new, args.top, masters), base.Netlist(args.layout, args.top, masters),
              Placement(args.def_file, masters, sites), read_slews(args.slews))

    # Map, prove, and map again with the counterexamples as further patterns. Rare functions
    # such as the read term are 1 in few random patterns, so a net can match one by chance.
    extra = []
    for round_number in range(1, ROUNDS + 1):
        mapper, choice = map_once(design, extra)
        renamed = mapper.renamed(mapper.layout.edited(mapper.edits), choice)
        pattern = base.prove(renamed, mapper.new, mapper.functions, args.work, args.abc)
        print(f"round {round_number}: " + ("proved equal" if pattern is None else
              "counterexample at " + ", ".join(differing(mapper, renamed, pattern))))
        if pattern is None:
            break
        sinks = [mapper.new.insts[mapper.register(mapper.new, key)][1]["D"] for key in
                 [bit["key"] for bit in mapper.bits]
                 + [f"{RESULT_REGISTER}[{FIELD_LOW + bit}]" for bit in range(BITS)]]
        extra.extend(neighbours(pattern, round_number, cone_sources(mapper.new, sinks)))
    else:
        raise CheckFailure(f"no proved mapping after {ROUNDS} rounds")

    # A net that loses a pin is routed again, so it must have no wiring above M5. Nets that
    # only gain a pin keep their wiring and take a branch on M5 or below.
    touched = sorted({edit[3] for edit in mapper.edits if not edit[3].startswith("eco2_")})
    losing = sorted({mapper.layout.insts[edit[1]][1][edit[2]] for edit in mapper.edits
                     if edit[2] in mapper.layout.insts[edit[1]][1]})
    mapper.place.read_layers(set(touched) | set(losing))
    high = {net: sorted(mapper.place.layers.get(net, set()) & HELD_LAYERS) for net in losing}
    high = {net: layers for net, layers in high.items() if layers}
    if high:
        raise CheckFailure(f"nets that lose a pin have wiring above M5: {high}")
    mapper.losing = losing

    # Branches that the released nets take, for the timing run's parasitics
    with open(args.tcl + ".branches", "w") as out:
        for edit in mapper.edits:
            inst, pin, net = edit[1], edit[2], edit[3]
            if net.startswith("eco2_") or net in losing:
                continue
            point = mapper.at(inst)
            length, at_inst, at_pin = mapper.nearest_pin(net, point)
            wire = mapper.wire_hop(net, point)
            if wire is not None:
                length = min(length, wire)
            out.write(f"{net} {inst} {pin} {at_inst} {at_pin} {length:.2f}\n")

    if args.break_edit:
        first = mapper.bits[0]["result"]
        kept = [edit for edit in mapper.edits if not (edit[1] == first and edit[2] == "D")]
        print(f"bad input: {len(mapper.edits) - len(kept)} edit of {first} D left out")
        pattern = base.prove(mapper.renamed(mapper.layout.edited(kept), choice), mapper.new,
                             mapper.functions, args.work, args.abc)
        if pattern is None:
            print(f"PASS eco2_map: the mapping without {first} D proved equal")
            return
        raise CheckFailure(f"the mapping without {first} D differs from the new netlist (counterexample)")
    with open(args.tcl, "w") as out:
        out.write("# ECO 2 edits on the release 1.1 layout, generated by flow/eco2_map.py; do not edit\n")
        out.write("\n".join(mapper.lines) + "\n")
    write_report(args.report, mapper, choice, mapper.free, touched)
    print(f"PASS eco2_map: {len(mapper.cells)} spare cells, {len(mapper.edits)} connections, "
          "proved equal to the new netlist at every register, macro and output")


def read_slews(path):
    slews = {}
    try:
        for line in open(path):
            name, value = line.rsplit(None, 1)
            slews[name.replace("\\", "")] = float(value)
    except (OSError, ValueError) as error:
        raise CheckFailure(f"unreadable slews {path} ({error})")
    if not slews:
        raise CheckFailure(f"no slews in {path}")
    return slews


def map_once(design, extra):
    """One mapping from the signatures on the random patterns and the counterexamples so far."""
    mapper = Mapper(design, extra)
    mapper.targets()
    centre_points = [mapper.at(bit["result"]) for bit in mapper.bits]
    centre = (sum(point[0] for point in centre_points) / BITS, sum(point[1] for point in centre_points) / BITS)
    mapper.index_nets(centre)
    mapper.read_layers()
    for bit in mapper.bits:
        part_value = mapper.layout_sim.source(bit["part"])
        if bit["part_inverted"]:
            part_value = ~part_value & mapper.mask
        bit["part_nets"] = mapper.nets_with(part_value, f"partition bit {bit['bit']}")
        bit["load_nets"] = mapper.nets_with(bit["load"], "the log's load enable")
        bit["hold_nets"] = mapper.nets_with(bit["hold"], "the log's hold enable")
        bit["hold_n_nets"] = mapper.by_value.get(~bit["hold"] & mapper.mask, [])
        old = mapper.layout_sim.net(bit["result_d"])
        bit["old_nets"] = mapper.nets_with(old, f"the read logic of bit {bit['bit']}")
        bit["old_n_nets"] = mapper.by_value.get(~old & mapper.mask, [])
    free = mapper.spares()
    # The read term's signature may be shared by nets that only match it by chance, so each
    # source is tried in turn, and the proof rejects a wrong one.
    failures = []
    for option in mapper.read_enable(centre, free):
        enable = mapper.use_enable(option)
        taken = {cell for cell, _, _ in option[1]}
        rest = {kind: [name for name in names if name not in taken] for kind, names in free.items()}
        try:
            choice = mapper.assign(rest, enable)
        except CheckFailure as failure:
            failures.append(str(failure))
            continue
        free = rest
        break
    else:
        raise CheckFailure(failures[0] if failures else "no read term source")
    mapper.write_edits(choice)
    mapper.free = free
    return mapper, choice


def cone_sources(netlist, nets):
    """Register outputs and input ports behind some nets, named as the simulator names them."""
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        inst, pin = driver
        if inst == "port":
            found.add("port " + pin)
            continue
        master, pins = netlist.insts[inst]
        if base.REGISTER.match(master) or netlist.is_macro(master):
            found.add(f"{base.register_key(inst)} {pin}")
            continue
        stack.extend(other for name, other in pins.items() if netlist.direction(master, name) != "OUTPUT")
    return sorted(found)


def neighbours(pattern, seed, sources):
    """The counterexample, each one-source flip of it within the changed cones, and some
    random flips there, so that a net that only matched by chance now differs."""
    chooser = random.Random(seed)
    found = [pattern]
    inside = [name for name in sources if name in pattern]
    for name in inside:
        neighbour = dict(pattern)
        neighbour[name] = not neighbour[name]
        found.append(neighbour)
    for _ in range(64):
        neighbour = dict(pattern)
        for name in inside:
            if chooser.random() < 0.1:
                neighbour[name] = not neighbour[name]
        found.append(neighbour)
    return found


def differing(mapper, renamed, pattern):
    """Sinks that take different values under a counterexample."""
    new_sim = base.Simulator(mapper.new, mapper.functions, [pattern])
    patched_sim = base.Simulator(renamed, mapper.functions, [pattern])
    bit = 1 << base.PATTERNS
    sinks = base.sinks_of(renamed)
    found = []
    for key, net in sorted(base.sinks_of(mapper.new).items()):
        if key[1] in base.CLOCK_PINS or key not in sinks:
            continue
        if (new_sim.net(net) ^ patched_sim.net(sinks[key])) & bit:
            found.append(f"{key[0]} {key[1]}")
    return found[:8] or ["no sink found again by simulation"]


def write_report(path, mapper, choice, free, touched):
    used = {cell for _, cell, _, _ in mapper.cells}
    with open(path, "w") as out:
        out.write("Spare cells used\n")
        out.write(f"{'cell':<22} {'master':<22} {'x um':>8} {'y um':>8}  {'role':<44} joins (um to the nearest pin, and to wiring on M2 to M5 where nearer)\n")
        for kind, cell, role, joins in mapper.cells:
            x, y = mapper.at(cell)
            master = mapper.place.master[cell]
            parts = []
            for length, net in joins:
                wire = mapper.wire_hop(net, (x, y))
                parts.append(f"{net} {length:.1f}" + (f" (wire {wire:.1f})" if wire is not None and wire < length else ""))
            extra = ", ".join(parts)
            if kind == "sdfh":
                extra = f"clock {mapper.layout.insts[cell][1]['CLK']} (root {mapper.flop_clock[cell]})"
            out.write(f"{cell:<22} {master:<22} {x:8.2f} {y:8.2f}  {role:<44} {extra}\n")
        out.write("\nExisting nets joined (wiring layers in release 1.1)\n")
        for net in touched:
            layers = " ".join(sorted(mapper.place.layers.get(net, ()))) or "none"
            out.write(f"  {net}: {layers}\n")
        out.write("\nNew nets\n")
        for line in mapper.lines:
            if line.startswith("eco2_add_net"):
                out.write(f"  {line.split()[1].strip('{}')}\n")
        out.write("\nSpare cells left, by region where each cell stands (flops by clock)\n")
        regions = defaultdict(lambda: defaultdict(int))
        for kind, names in free.items():
            for name in names:
                if name not in used:
                    label = "sdfh on clk" if kind == "sdfh" else kind
                    regions[mapper.place.region_of(mapper.at(name))][label] += 1
        for name, clock in mapper.flop_clock.items():
            if clock != "clk" and name not in used:
                regions[mapper.place.region_of(mapper.at(name))][f"sdfh on {clock}"] += 1
        for region in sorted(regions):
            counts = ", ".join(f"{kind} {count}" for kind, count in sorted(regions[region].items()))
            out.write(f"  {region}: {counts}\n")
        out.write("\nThe mapped layout netlist is proved equal to the synthesized patched RTL at every "
                  "register, macro and output, combinationally\n")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"FAIL eco2_map: {failure}")
        sys.exit(1)
