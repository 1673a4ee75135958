#!/usr/bin/env python3
"""Routed length per layer of the clock trunks, from a routed DEF."""

import argparse
import re
from collections import defaultdict

from layout_files import CheckFailure, Def, net_connections, read_lefs, run

CHECK = "trunk_layers"
TRUNK_LAYERS = ("M6", "M7")
LIMIT_PCT = 95.0

# ASAP7 names its buffers BUF* and HB*, and its inverters INV* and CKINVDC*.
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def classify(master):
    if master.kind.startswith("BLOCK"):
        return "macro"
    if CLOCK_GATE.match(master.name):
        return "gate"
    if REPEATER.match(master.name):
        return "repeater"
    if any(use == "CLOCK" for _, use in master.pins.values()):
        return "register"
    return "other"


def clock_trees(layout, masters, clock_ports):
    """Every net of the clock trees, and whether it drives a register or macro directly."""
    components = layout.components()
    port_nets = {}
    nets = {}
    for section, tokens in layout.statements({"PINS", "NETS"}):
        if section == "PINS":
            if "NET" in tokens:
                port_nets[tokens[1]] = tokens[tokens.index("NET") + 1]
            continue
        name, connections, _ = net_connections(tokens, layout.path)
        nets[name] = connections
    layout.require("PINS", "NETS")

    pin_net = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = name

    leaf = {}
    for port in clock_ports:
        if port not in port_nets:
            raise CheckFailure(f"no port {port} in {layout.path}")
        pending = [port_nets[port]]
        while pending:
            net = pending.pop()
            if net in leaf:
                continue
            leaf[net] = False
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise CheckFailure(f"net {net} names unknown instance {instance}")
                master_name = components[instance]
                if master_name not in masters:
                    raise CheckFailure(f"no LEF for {master_name} of {instance}")
                master = masters[master_name]
                direction, use = master.pins.get(pin, ("", ""))
                if direction == "OUTPUT":
                    continue
                kind = classify(master)
                if kind in ("macro", "register") and (kind == "macro" or use == "CLOCK"):
                    leaf[net] = True
                elif kind == "repeater" or (kind == "gate" and use == "CLOCK"):
                    for output in master.output_pins():
                        if (instance, output) in pin_net:
                            pending.append(pin_net[(instance, output)])
                else:
                    raise CheckFailure(f"clock net {net} reaches {instance}/{pin} ({master_name}), "
                                       "which is no buffer, inverter, clock gate, register or macro")
    return leaf


def routed_lengths(tokens, units, net):
    """Wire length per layer in um of one net's ROUTED, FIXED and COVER wiring."""
    lengths = defaultdict(float)
    index = 0
    while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    layer = None
    previous = None
    after_via = False
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            previous = None
            after_via = False
            index += 2
        elif word == "+":
            if tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            layer = None
            index += 2
        elif layer is None:
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            previous = None
            index += 1
        elif word == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or after_via:
                raise CheckFailure(f"unparsed wiring in net {net}: {' '.join(tokens[index:end + 1])}")
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous is not None:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
            index = end + 1
        elif re.fullmatch(r"[A-Za-z_][\w\-]*", word):
            after_via = True
            index += 1
        else:
            raise CheckFailure(f"unparsed wiring in net {net} at '{word}'")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True, help="clock ports")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masters, _ = read_lefs(arguments.lef)
    layout = Def(arguments.def_file)
    leaf = clock_trees(layout, masters, arguments.clock)
    trunks = sorted(net for net, is_leaf in leaf.items() if not is_leaf)
    if not trunks:
        raise CheckFailure("no trunk nets: every clock net drives registers or macros directly")

    # Wiring of the trunk nets
    lengths = {}
    for _, tokens in layout.statements({"NETS"}):
        name, _, rest = net_connections(tokens, layout.path)
        if name in leaf and not leaf[name]:
            lengths[name] = routed_lengths(rest, layout.units, name)
    unrouted = [net for net in trunks if not lengths.get(net)]
    if unrouted:
        raise CheckFailure(f"{len(unrouted)} trunk nets have no wiring, first {unrouted[0]}")

    layers = sorted({layer for net in trunks for layer in lengths[net]},
                    key=lambda name: (len(name), name))
    totals = defaultdict(float)
    for net in trunks:
        for layer, length in lengths[net].items():
            totals[layer] += length
    total = sum(totals.values())
    on_trunk_layers = sum(totals[layer] for layer in TRUNK_LAYERS)
    share = 100.0 * on_trunk_layers / total

    # Report
    width = max(len(net) for net in trunks + ["total"])
    header = f"{'net':<{width}}" + "".join(f"{layer:>10}" for layer in layers) + f"{'total':>10}{'M6+M7 %':>10}"
    with open(arguments.report, "w") as report:
        report.write(f"Clock trunk wiring in um, from {arguments.def_file}\n")
        report.write(f"Clock ports: {' '.join(arguments.clock)}. Trunk nets: {len(trunks)} "
                     f"of {len(leaf)} clock nets. Limit: at least {LIMIT_PCT:.0f}% on M6 and M7.\n\n")
        report.write(header + "\n")
        for net in trunks + ["total"]:
            row = totals if net == "total" else lengths[net]
            length = sum(row.values())
            net_share = 100.0 * sum(row[layer] for layer in TRUNK_LAYERS) / length if length else 0.0
            report.write(f"{net:<{width}}" + "".join(f"{row[layer]:>10.1f}" for layer in layers)
                         + f"{length:>10.1f}{net_share:>10.1f}\n")

    print(f"FIGURE trunk_m6_m7_pct {share:.1f}")
    print(f"FIGURE trunk_length_um {total:.1f}")
    print(f"FIGURE trunk_nets {len(trunks)}")
    if share < LIMIT_PCT:
        raise CheckFailure(f"{share:.1f}% of the trunks' {total:.1f} um on M6 and M7, "
                           f"under {LIMIT_PCT:.0f}% (report {arguments.report})")
    print(f"PASS {CHECK}: {share:.1f}% of {total:.1f} um on M6 and M7")


if __name__ == "__main__":
    run(CHECK, main)
