#!/usr/bin/env python3
"""West and east pins of a layout against the block's pin-order file."""

import argparse

from layout_files import CheckFailure, Def, run

CHECK = "bus_pins"
SIDES = ("W", "E")


def block_pins(path):
    """Pin name to (edge, layer, offset in um) for the west and east edges of the pin order."""
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckFailure(f"missing file {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in ("N", "S", "W", "E"):
            raise CheckFailure(f"{path}:{number}: unparsed line")
        if words[1] in SIDES:
            pins[words[0]] = (words[1], words[2], float(words[3]))
    if not pins:
        raise CheckFailure(f"{path}: no west or east pins")
    return pins


def layout_pins(path):
    """Pin name to (edge, layer, offset in um) from a DEF's placed pins, with its die width."""
    layout = Def(path)
    width = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                words = line.replace("(", " ").replace(")", " ").split()
                width = int(words[3]) - int(words[1])
                break
    if width is None:
        raise CheckFailure(f"{path}: no DIEAREA line")
    pins = {}
    for _, tokens in layout.statements({"PINS"}):
        if tokens[0] != "-" or "LAYER" not in tokens:
            raise CheckFailure(f"{path}: unparsed pin {' '.join(tokens[:3])}")
        status = next((word for word in ("FIXED", "PLACED") if word in tokens), None)
        if status is None:
            raise CheckFailure(f"{path}: pin {tokens[1]} is not placed")
        at = tokens.index(status)
        x, y = int(tokens[at + 2]), int(tokens[at + 3])
        layer = tokens[tokens.index("LAYER") + 1]
        if x <= 0 or x >= width:
            edge = None
        else:
            edge = "W" if x < width / 2 else "E"
        pins[tokens[1]] = (edge, layer, y / layout.units, x)
    layout.require("PINS")
    return pins, width / layout.units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True, help="the block's pin-order file")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    arguments = parser.parse_args()

    expected = block_pins(arguments.pins)
    placed, width = layout_pins(arguments.def_path)
    moved = []
    for name, (edge, layer, offset) in sorted(expected.items()):
        if name not in placed:
            moved.append(f"{name} missing")
            continue
        placed_edge, placed_layer, placed_offset, _ = placed[name]
        if placed_edge != edge:
            moved.append(f"{name} on {placed_edge}, not {edge}")
        elif placed_layer != layer:
            moved.append(f"{name} on {placed_layer}, not {layer}")
        elif abs(placed_offset - offset) > arguments.tolerance:
            moved.append(f"{name} at {placed_offset:.3f} um, not {offset:.3f}")
    print(f"FIGURE bus_pins_checked {len(expected)}")
    print(f"FIGURE bus_pins_moved {len(moved)}")
    if moved:
        raise CheckFailure(f"{len(moved)} of {len(expected)} west and east pins not at the block's place, "
                           f"first {moved[0]}")
    print(f"PASS {CHECK}: {len(expected)} west and east pins at the block's place and layer")


if __name__ == "__main__":
    run(CHECK, main)
