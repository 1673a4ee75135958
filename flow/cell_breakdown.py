#!/usr/bin/env python3
"""Placed cells of the final netlist by kind, and the logic by unit."""

import argparse
import collections
import re
import sys

UNITS = [
    (r"gen_way\[\d+\]\.u_slice\b", "way slices"),
    (r"u_umon\.u_counters\b", "monitor hit counters"),
    (r"u_umon\.u_channel\b", "monitor channel and write-back"),
    (r"u_umon\.u_sram\b", "monitor channel and write-back"),
    (r"u_umon\.u_allocator\b", "way allocator"),
    (r"u_umon\.u_config\b", "monitor configuration"),
    (r"u_config\b", "configuration registers"),
    (r"u_umon\.u_epoch\b", "epoch counter"),
    (r"u_umon\.", "monitor, other"),
    (r"u_request\b", "request queue"),
    (r"u_response\b", "response queue"),
    (r"u_bank\b", "bank command queue"),
    (r"u_fill\b", "fill buffer"),
    (r"u_victim\b", "victim select"),
    (r"u_issue\b", "issue control"),
    (r"u_pipe\b", "request pipe"),
    (r"u_init\b", "init sequencer"),
    (r"u_bus_(we|ew)\b", "bus registers"),
    (r"u_rst_sync\b", "reset synchronizer"),
]

# Cells that the layout adds, by the names that the flow and its hooks give
ADDED = [
    (r"^TAP_\d+$", "taps"),
    (r"^(clkbuf_|clkload|sram_clock_buffer|clock_gate_buffer)", "clock tree buffers"),
    (r"^bus_(we|ew)_(in|out)_\d+_repeater\d+$", "fixed bus repeaters"),
    (r"^scan_en_buffer_\d+$", "scan enable tree"),
    (r"^hold\d+$", "hold buffers"),
    (r"^(rebuffer|load_slew|split|wire)\d+$", "timing and slew repeaters"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^remap\d+$", "logic rebuilt by timing repair"),
    (r"^spare_\d+_", "spare cells"),
    (r"^clock_gate_copy_\d+$", "clock gate copies"),
]

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL cell_breakdown: no module in {path}")
    cells = {}
    ports = set()
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("wire", "input", "output"):
            if head == "output":
                ports.update(re.sub(r"\[.*?\]", "", statement).split()[1:])
            continue
        if head == "assign":
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"FAIL cell_breakdown: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            for net in nets.strip().strip("{}").split(","):
                if net.strip():
                    pins.append((pin, net.strip()))
        cells[name.lstrip("\\")] = (master, pins)
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    kinds = collections.Counter()
    logic = {}
    macros = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master.startswith("fakeram"):
            macros[unit_of(name) or "unknown"] += 1
            continue
        for pattern, kind in ADDED:
            if re.match(pattern, name):
                kinds[kind] += 1
                break
        else:
            logic[name] = master

    # Registers and clock gates name their unit. Other logic belongs to the units of the
    # registers and macros that its outputs reach, through logic and repeaters.
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.endswith("_out")):
                outputs[name].append(net)
            else:
                loads[net].append(name)
    sequential = {name for name, (master, _) in cells.items()
                  if master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "fakeram"))}
    reach = {}
    unresolved = []
    order = [name for name in cells if name not in sequential]
    # Depth-first, iteratively, since cones run deep.
    for start in order:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            if expanded:
                units = set()
                for net in outputs[name]:
                    if re.sub(r"\[\d+\]$", "", net) in ports:
                        units.add("output logic")
                    for load in loads[net]:
                        if load in sequential:
                            units.add(unit_of(load) or "unknown")
                        elif load in reach:
                            units |= reach[load]
                reach[name] = units
                continue
            reach[name] = set()
            stack.append((name, True))
            for net in outputs[name]:
                for load in loads[net]:
                    if load not in sequential and load not in reach:
                        stack.append((load, False))

    by_unit = collections.Counter()
    registers = collections.Counter()
    for name, master in logic.items():
        if name in sequential:
            unit = unit_of(name)
            if unit is None:
                unresolved.append(name)
                continue
            if master.startswith(("SDF", "DFF")):
                registers[unit] += 1
            by_unit[unit] += 1
            continue
        units = reach.get(name, set())
        if len(units) == 1:
            by_unit[next(iter(units))] += 1
        elif len(units) > 1:
            by_unit["shared by several units"] += 1
        else:
            by_unit["driving nothing"] += 1
    if unresolved:
        sys.exit(f"FAIL cell_breakdown: {len(unresolved)} registers in no unit, first {unresolved[0]}")

    # Hold buffers, by the register pin at the end of their chain
    hold_ends = collections.Counter()
    for name in cells:
        if not re.match(r"^hold\d+$", name):
            continue
        ends = set()
        pending = [name]
        while pending:
            current = pending.pop()
            for net in outputs[current]:
                for load in loads[net]:
                    if re.match(r"^hold\d+$", load):
                        pending.append(load)
                        continue
                    pins = [pin for pin, pin_net in cells[load][1] if pin_net == net]
                    if load in sequential and "SI" in pins:
                        ends.add("scan input")
                    elif load in sequential:
                        ends.add("data input")
                    else:
                        ends.add("logic")
                if re.sub(r"\[\d+\]$", "", net) in ports:
                    ends.add("output port")
        hold_ends[" and ".join(sorted(ends)) or "nothing"] += 1

    # Taps are physical only, so they are counted in the layout.
    taps = 0
    with open(args.layout) as handle:
        for line in handle:
            if re.match(r"^\s*-\s+TAP_\d+\s+TAPCELL", line):
                taps += 1
    if taps == 0:
        sys.exit(f"FAIL cell_breakdown: no taps in {args.layout}")

    # The way slices are labelled with their number, 12 in the block and 16 in the 2 MB
    # derivative.
    ways = {match.group(1) for match in (re.match(r"gen_way\[(\d+)\]\.u_slice\b", name) for name in cells) if match}

    total_logic = sum(by_unit.values())
    total = total_logic + sum(kinds.values())
    with open(args.report, "w") as out:
        out.write(f"placed {total} cells, fillers and decaps left out; macros {sum(macros.values())}\n")
        out.write(f"kind logic {total_logic}\n")
        for kind, count in kinds.most_common():
            out.write(f"kind {kind.replace(' ', '_')} {count}\n")
        for unit, count in by_unit.most_common():
            label = f"{unit} ({len(ways)})" if unit == "way slices" else unit
            out.write(f"unit {label.replace(' ', '_')} {count} registers {registers[unit]}\n")
        for end, count in hold_ends.most_common():
            out.write(f"hold {end.replace(' ', '_')} {count}\n")
        out.write(f"taps {taps}, not counted among placed cells\n")
    print(f"FIGURE placed_cells {total}")
    print(f"PASS cell_breakdown: {args.report}")


if __name__ == "__main__":
    main()
