#!/usr/bin/env python3
"""Release parasitics for the mapped netlist: some nets left out, branches added to others."""

import argparse
import sys

# Signal wire of the platform's estimate, per um
OHM_PER_UM = 32.3151
PF_PER_UM = 0.173323e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("drop", help="nets to leave out, one a line")
    parser.add_argument("branches", help="net, instance, pin, instance and pin joined, length in um")
    parser.add_argument("out")
    args = parser.parse_args()

    dropped = {line.strip().replace("\\", "") for line in open(args.drop) if line.strip()}
    branches = {}
    for line in open(args.branches):
        words = line.split()
        if words:
            net, inst, pin, at_inst, at_pin, length = words
            branches.setdefault(net.replace("\\", ""), []).append(
                (inst.replace("\\", ""), pin, at_inst.replace("\\", ""), at_pin, float(length)))

    names = {}
    indices = {}
    left_out = set()
    extended = set()
    state = "copy"
    block = []
    block_name = None
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if state == "skip":
                if line.startswith("*END"):
                    state = "copy"
                continue
            if state == "extend":
                block.append(line)
                if line.startswith("*END"):
                    out.writelines(extend(block, branches[block_name], indices))
                    state = "copy"
                continue
            if line.startswith("*D_NET"):
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in dropped:
                    left_out.add(name)
                    state = "skip"
                    continue
                if name in branches:
                    block_name = name
                    block = [line]
                    extended.add(name)
                    state = "extend"
                    continue
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
                indices[words[1].replace("\\", "")] = words[0]
            out.write(line)
    missing = sorted(set(branches) - extended)
    if missing:
        print(f"FAIL eco2_spef: nets with branches but no parasitics: {' '.join(missing)}")
        sys.exit(1)
    print(f"{len(left_out)} nets left out and {len(extended)} given branches; "
          f"{len(dropped - left_out)} new nets had no parasitics")


def extend(block, added, indices):
    """One D_NET with a wire from a pin of the net to each new pin."""
    def node(inst, pin):
        return f"{indices.get(inst, inst)}:{pin}"

    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    head = block[0].split()
    current = None
    for line in block[1:-1]:
        word = line.split()[0] if line.split() else ""
        if word in sections:
            current = word
        elif current and line.strip():
            sections[current].append(line)
    total = float(head[2])
    for inst, pin, at_inst, at_pin, length in added:
        capacitance = length * PF_PER_UM
        total += capacitance
        sections["*CONN"].append(f"*I {node(inst, pin)} I\n")
        sections["*CAP"].append(f"{len(sections['*CAP']) + 1} {node(inst, pin)} {capacitance:.6g}\n")
        sections["*RES"].append(f"{len(sections['*RES']) + 1} {node(at_inst, at_pin)} {node(inst, pin)} "
                                f"{max(length, 0.01) * OHM_PER_UM:.6g}\n")
    lines = [f"*D_NET {head[1]} {total:.6g}\n"]
    for section in ("*CONN", "*CAP", "*RES"):
        lines.append(section + "\n")
        lines.extend(sections[section])
    lines.append("*END\n")
    return lines


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL eco2_spef: {error}")
        sys.exit(1)
