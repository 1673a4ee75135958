"""ECO 2 check and report: the patched layout against the release 1.1 layout, from their DEFs."""

import argparse
import re
import sys
from collections import Counter

UPPER = {"M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"}
LAYERS = ["V0"] + [name for level in range(1, 10) for name in (f"M{level}", f"V{level}")][:-1]


def read_lef(paths):
    """Layer widths, via shapes, cell sizes and pin shapes, in microns."""
    lef = {"widths": {}, "vias": {}, "sizes": {}, "pins": {}}
    layer = via = macro = pin = None
    shape_layer = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "END":
                    name = words[1] if len(words) > 1 else None
                    if name is None:
                        continue
                    if name == pin:
                        pin = None
                    elif name in (layer, via, macro):
                        layer = via = macro = pin = None
                elif words[0] == "LAYER" and words[-1] != ";" and not (via or macro):
                    layer = words[1]
                elif layer and words[0] == "WIDTH" and len(words) == 3 and layer not in lef["widths"]:
                    lef["widths"][layer] = float(words[1])
                elif words[0] == "VIA" and not macro:
                    via = words[1]
                    lef["vias"][via] = []
                elif words[0] == "MACRO":
                    macro = words[1]
                    lef["pins"][macro] = {}
                elif macro and words[0] == "SIZE":
                    lef["sizes"][macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    lef["pins"][macro][pin] = []
                elif macro and words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    shape_layer = words[1]
                elif words[0] == "RECT" and (via or pin):
                    rect = tuple(float(value) for value in words[1:5])
                    if via:
                        lef["vias"][via].append((shape_layer, rect))
                    else:
                        lef["pins"][macro][pin].append((shape_layer, rect))
    return lef


def statements(lines):
    """Yields each DEF statement of a section, from '-' to ';', as one string."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    sections, header = {}, []
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("#"):
                continue
            words = line.split()
            if name is None:
                if words and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                          "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS"):
                    name = words[0]
                    sections[name] = []
                elif words and words[0] != "END":
                    header.append(line.rstrip())
            elif words[:2] == ["END", name]:
                name = None
            else:
                sections[name].append(line)
    layout = {"header": header, "sections": sections}
    units = next(line for line in header if line.startswith("UNITS"))
    layout["dbu"] = int(units.split()[3])
    layout["vias"] = {}
    for statement in statements(sections.get("VIAS", [])):
        words = statement.split()
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        layers = list(match.groups()) if match else sorted(set(re.findall(r"RECT (\S+)", statement)))
        layout["vias"][words[1]] = layers
    layout["components"] = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        layout["components"][words[1]] = (words[2],) + (place.groups() if place else ("UNPLACED",))
    layout["nets"] = {}
    for statement in statements(sections["NETS"]):
        name = statement.split()[1]
        wiring = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        routing = wiring.start() if wiring else -1
        body = statement if routing < 0 else statement[:routing]
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", body))
        layout["nets"][name] = {"pins": pins, "routing": "" if routing < 0 else statement[routing:]}
    return layout


def via_layers(layout, lef, name):
    layers = layout["vias"].get(name) or sorted({layer for layer, _ in lef["vias"].get(name, [])})
    if not layers:
        sys.exit(f"FAIL eco2_check: via {name} is not defined")
    cut = next(layer for layer in layers if layer.startswith("V"))
    metals = sorted((layer for layer in layers if layer.startswith("M")), key=lambda layer: int(layer[1:]))
    return cut, metals


def shapes(layout, lef, routing):
    """The net's wires, patches and vias as (kind, layer, geometry), with the wire length in DEF units."""
    found = Counter()
    length = 0
    for statement in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", routing):
        tokens = re.findall(r"\([^)]*\)|\S+", statement.replace(";", " "))
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                end = (x, y, values[2] if len(values) > 2 else None)
                if point is not None and tokens[index - 1].startswith("("):
                    found[("wire", layer, (start, end))] += 1
                    length += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                start = end
            elif token == "RECT":
                offsets = tuple(int(value) for value in tokens[index + 1].strip("()").split())
                found[("wire", layer, ("rect", point, offsets))] += 1
                index += 1
            elif token == "VIRTUAL":
                index += 1
                values = tokens[index].strip("()").split()
                point = (int(values[0]), int(values[1]))
            elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
                index += 1
            elif token == "TAPER":
                pass
            elif token == "+":
                break
            else:
                cut, metals = via_layers(layout, lef, token)
                found[("via", cut, (token, point))] += 1
                layer = metals[-1] if layer == metals[0] else metals[0]
            index += 1
    return found, length


def shape_layers(found):
    return {shape[1] for shape in found}


def metal_layers(layout, lef, found):
    layers = set()
    for kind, layer, geometry in found:
        if kind == "wire":
            layers.add(layer)
        else:
            layers.update(via_layers(layout, lef, geometry[0])[1])
    return sorted(layers, key=lambda layer: int(layer[1:]))


def metal(layout, lef, found):
    """Metal of a net's wiring in DEF units, as one list of boxes for each wire, patch or via."""
    dbu = layout["dbu"]
    result = []
    for kind, layer, geometry in found:
        if kind == "via":
            name, (x, y) = geometry
            rects = [(via_layer, rect) for via_layer, rect in lef["vias"].get(name, []) if via_layer.startswith("M")]
            if not rects:
                rects = [(metal_layer, (0, 0, 0, 0)) for metal_layer in via_layers(layout, lef, name)[1]]
            result.append([(via_layer, x + round(rect[0] * dbu), y + round(rect[1] * dbu),
                            x + round(rect[2] * dbu), y + round(rect[3] * dbu)) for via_layer, rect in rects])
        elif geometry[0] == "rect":
            _, (x, y), (x1, y1, x2, y2) = geometry
            result.append([(layer, x + x1, y + y1, x + x2, y + y2)])
        else:
            half = round(lef["widths"][layer] * dbu / 2)
            ends = [(x, y, half if extension is None else int(extension)) for x, y, extension in geometry]
            (xa, ya, ea), (xb, yb, eb) = sorted(ends)
            if ya == yb:
                result.append([(layer, xa - ea, ya - half, xb + eb, ya + half)])
            else:
                result.append([(layer, xa - half, ya - ea, xa + half, yb + eb)])
    return result


def pin_boxes(layout, lef, cell, pin):
    master, status, x, y, orient = layout["components"][cell]
    if master not in lef["pins"]:
        sys.exit(f"FAIL eco2_check: no LEF of {master}")
    width, height = lef["sizes"].get(master, (0.0, 0.0))
    dbu = layout["dbu"]
    result = []
    for layer, (x1, y1, x2, y2) in lef["pins"].get(master, {}).get(pin, []):
        corners = []
        for px, py in ((x1, y1), (x2, y2)):
            px, py = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                      "FS": (px, height - py), "E": (py, width - px), "W": (height - py, px),
                      "FE": (py, px), "FW": (height - py, width - px)}[orient]
            corners.append((int(x) + round(px * dbu), int(y) + round(py * dbu)))
        (ax, ay), (bx, by) = corners
        result.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    return result


def unjoined_pins(layout, lef, name, found):
    """Cell pins of a net that its wiring does not join to the others."""
    nodes = metal(layout, lef, found)
    pins = [(cell, pin) for cell, pin in layout["nets"][name]["pins"] if cell != "PIN"]
    nodes += [pin_boxes(layout, lef, cell, pin) for cell, pin in pins]
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
                   for a in nodes[first] for b in nodes[second]):
                parent[root(first)] = root(second)
    pin_roots = [root(len(nodes) - len(pins) + index) for index in range(len(pins))]
    main = Counter(pin_roots).most_common(1)[0][0] if pins else None
    return [f"{cell}/{pin}" for (cell, pin), pin_root in zip(pins, pin_roots) if pin_root != main]


def db_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def edited_cells(edits):
    cells = []
    with open(edits) as text:
        for line in text:
            match = re.match(r"\s*eco2_(connect|disconnect)\s+(\{[^}]*\}|\S+)", line)
            if match:
                cell = db_name(match.group(2).strip("{}"))
                if cell not in cells:
                    cells.append(cell)
    return cells


def centre(layout, lef, cell):
    master, status, x, y, orient = layout["components"][cell]
    width, height = lef["sizes"].get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = layout["dbu"]
    return int(x) / dbu + width / 2, int(y) / dbu + height / 2


def write_bad_copy(path, changed, copy, fault):
    """Writes a copy of a DEF with one fault: "moved", one M6 wire of a net that the edits leave
    alone moved by one M6 track (64 units), or "open", one V1 via of a changed net left out."""
    name, faulty = None, None
    in_nets = False
    with open(path) as text, open(copy, "w") as out:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets and line.startswith("    - "):
                name = line.split()[1]
            elif in_nets and faulty is None and fault == "moved" and name not in changed:
                match = re.search(r"NEW M6 \( (\d+) (\d+) \) \( (\d+) \* \)", line)
                if match:
                    x1, y, x2 = match.groups()
                    line = line.replace(match.group(0), f"NEW M6 ( {x1} {int(y) + 64} ) ( {x2} * )")
                    faulty = name
            elif in_nets and faulty is None and fault == "open" and name in changed:
                if re.match(r"\s+NEW M1 \( \d+ \d+ \) VIA12\s*$", line):
                    faulty = name
                    continue
            out.write(line)
    if faulty is None:
        sys.exit(f"FAIL eco2_check: no place for the fault {fault}")
    return faulty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="DEF of the release 1.1 layout")
    parser.add_argument("--patched", required=True, help="DEF of the patched layout")
    parser.add_argument("--changed", required=True, help="changed nets with their kind, from the stage")
    parser.add_argument("--edits", required=True, help="edit commands of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--write-bad-copy", nargs=2, metavar=("FAULT", "DEF"),
                        help="write a bad input, the patched DEF with one M6 wire of an untouched net moved "
                        "(moved) or one V1 via of a changed net left out (open), and stop")
    args = parser.parse_args()

    changed = {}
    with open(args.changed) as text:
        for line in text:
            name, kind = line.split()
            changed[name] = kind
    if args.write_bad_copy:
        fault, copy = args.write_bad_copy
        print(f"wrote {copy} with the fault {fault} on {write_bad_copy(args.patched, changed, copy, fault)}")
        return 0
    lef = read_lef(args.lef)
    release = read_def(args.release)
    patched = read_def(args.patched)
    failures = []

    # Cells, pins, outline and supplies
    cells_before, cells_after = release["components"], patched["components"]
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    moved = sorted(cell for cell in set(cells_before) & set(cells_after)
                   if cells_before[cell][1:] != cells_after[cell][1:])
    resized = sorted(cell for cell in set(cells_before) & set(cells_after)
                     if cells_before[cell][0] != cells_after[cell][0])
    for what, cells in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if cells:
            failures.append(f"{len(cells)} cells {what}, first {cells[0]}")
    if release["header"] != patched["header"]:
        failures.append("the outline, rows or tracks differ")
    for section in ("PINS", "BLOCKAGES", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
        if release["sections"].get(section) != patched["sections"].get(section):
            failures.append(f"the section {section} differs")
    for via, layers in release["vias"].items():
        if patched["vias"].get(via) != layers:
            failures.append(f"via {via} differs")

    # Nets that the edits leave alone
    nets_before, nets_after = release["nets"], patched["nets"]
    for name in sorted(set(nets_before) | set(nets_after)):
        if name in changed:
            continue
        before, after = nets_before.get(name), nets_after.get(name)
        if before is None or after is None:
            failures.append(f"net {name} is {'new' if before is None else 'gone'} and not touched by the edits")
        elif before["pins"] != after["pins"]:
            failures.append(f"net {name} changes its pins and is not touched by the edits")
        elif before["routing"] != after["routing"]:
            shapes_before, _ = shapes(release, lef, before["routing"])
            shapes_after, _ = shapes(patched, lef, after["routing"])
            layers = sorted(shape_layers((shapes_before - shapes_after) + (shapes_after - shapes_before)),
                            key=LAYERS.index)
            failures.append(f"net {name} is not touched by the edits and differs on {', '.join(layers)}")

    # Changed nets
    per_layer = {layer: [0, 0] for layer in LAYERS}
    rows = []
    total_before = total_after = 0
    for name, kind in changed.items():
        if name not in nets_after:
            failures.append(f"changed net {name} is missing")
            continue
        shapes_before, length_before = shapes(release, lef, nets_before.get(name, {"routing": ""})["routing"])
        shapes_after, length_after = shapes(patched, lef, nets_after[name]["routing"])
        gone, new = shapes_before - shapes_after, shapes_after - shapes_before
        for shape, count in gone.items():
            per_layer[shape[1]][0] += count
        for shape, count in new.items():
            per_layer[shape[1]][1] += count
        upper = sorted(shape_layers(gone + new) & UPPER, key=LAYERS.index)
        if upper:
            failures.append(f"changed net {name} changes shapes on {', '.join(upper)}")
        if len(nets_after[name]["pins"]) > 1:
            apart = unjoined_pins(patched, lef, name, shapes_after)
            if apart:
                failures.append(f"changed net {name} is open at {', '.join(apart)}")
        total_before += length_before
        total_after += length_after
        rows.append((name, kind, length_before, length_after,
                     " ".join(metal_layers(release, lef, shapes_before)) or "-",
                     " ".join(metal_layers(patched, lef, shapes_after)) or "-"))

    # Spare cells used, with the farthest cell that each joins
    dbu = release["dbu"]
    spares = []
    for cell in edited_cells(args.edits):
        if not cell.startswith("spare_"):
            continue
        if cell not in cells_after:
            failures.append(f"spare cell {cell} is not in the layout")
            continue
        here = centre(patched, lef, cell)
        farthest = (0.0, "-")
        for name in changed:
            pins = nets_after.get(name, {"pins": []})["pins"]
            if any(pin[0] == cell for pin in pins):
                for other, _ in pins:
                    if other not in (cell, "PIN") and other in cells_after:
                        there = centre(patched, lef, other)
                        reach = abs(there[0] - here[0]) + abs(there[1] - here[1])
                        farthest = max(farthest, (reach, other))
        spares.append((cell, cells_after[cell][0], here, farthest))

    with open(args.report, "w") as report:
        report.write("ECO 2 stage: the patched layout against release 1.1\n\n")
        report.write(f"Cells: {len(cells_before)} in release 1.1, {len(cells_after)} patched; "
                     f"{len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized.\n")
        if not (added or removed or moved or resized):
            report.write("No cell was added, removed, moved or resized, and the fill is that of release 1.1.\n")
        report.write(f"\nSpare cells used: {len(spares)}\n\n")
        report.write(f"{'cell':<24} {'master':<22} {'centre (um)':>18}  farthest cell joined\n")
        for cell, master, (x, y), (reach, other) in spares:
            report.write(f"{cell:<24} {master:<22} {x:>8.2f} {y:>8.2f}   {reach:6.1f} um  {other}\n")
        report.write(f"\nNets rerouted: {len(rows)}. A new net is one that the edits add, a rerouted net "
                     "lost a pin and is routed whole on M2 to M5, and an extended net keeps its wiring and gains "
                     "branches on M2 to M5 to its new pins.\n\n")
        report.write(f"{'net':<36} {'kind':<11} {'before (um)':>11} {'after (um)':>11}  layers before / after\n")
        for name, kind, before, after, layers_before, layers_after in rows:
            report.write(f"{name:<36} {kind:<11} {before / dbu:>11.1f} {after / dbu:>11.1f}  "
                         f"{layers_before} / {layers_after}\n")
        report.write(f"\nWire length added: {(total_after - total_before) / dbu:.1f} um "
                     f"({total_before / dbu:.1f} um before, {total_after / dbu:.1f} um after)\n")
        report.write("\nShapes changed per layer (wires on metal layers, vias on cut layers)\n\n")
        report.write(f"{'layer':<6} {'removed':>8} {'added':>8}\n")
        for layer in LAYERS:
            report.write(f"{layer:<6} {per_layer[layer][0]:>8} {per_layer[layer][1]:>8}\n")
        masks = set()
        for layer, (gone, new) in per_layer.items():
            if gone or new:
                masks.add(layer)
                if layer.startswith("V"):
                    masks.update({f"M{int(layer[1:])}", f"M{int(layer[1:]) + 1}"} - {"M0"})
        masks = sorted(masks, key=LAYERS.index)
        report.write(f"\nMasks changed: {', '.join(masks) or 'none'} (a via's enclosures change the "
                     "metal layers below and above it)\n")
        if not failures:
            report.write("Every other net's wiring, the special nets, the pins and the outline are those of "
                         "release 1.1, and no shape on M6 to M9 or V5 to V8 changed.\n")
        if failures:
            report.write("\nFailures:\n")
            for failure in failures:
                report.write(f"  {failure}\n")

    for failure in failures:
        print(f"FAIL eco2_check: {failure}")
    if failures:
        return 1
    print(f"PASS eco2_check: {len(rows)} nets rerouted, {len(spares)} spare cells, "
          f"{(total_after - total_before) / dbu:+.1f} um of wire, masks changed {' '.join(masks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
