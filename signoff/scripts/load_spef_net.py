#!/usr/bin/env python3
"""Copy of a SPEF with extra grounded capacitance on one net, as a bad input for the clock checks."""

import argparse

from layout_files import CheckFailure, run

CHECK = "load_spef_net"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--add-ff", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.spef).read().splitlines()
    except OSError as error:
        raise CheckFailure(f"missing file {arguments.spef} ({error.strerror})")

    # Capacitance unit and the net's index in the name map
    picofarads = None
    index = arguments.net
    for line in lines:
        words = line.split()
        if words[:1] == ["*C_UNIT"]:
            picofarads = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
        elif len(words) == 2 and words[1] == arguments.net and words[0].startswith("*"):
            index = words[0]
            break
    if picofarads is None:
        raise CheckFailure(f"no *C_UNIT in {arguments.spef}")
    added = arguments.add_ff * 1e-3 / picofarads

    # The extra capacitor goes on the net's first node.
    output = []
    section = None
    count = 0
    node = None
    done = False
    for line in lines:
        words = line.split()
        if words[:2] == ["*D_NET", index] and not done:
            section = "net"
            line = f"*D_NET {index} {float(words[2]) + added:g}"
        elif section and words[:1] == ["*CAP"]:
            section = "cap"
        elif section == "cap" and words and words[0].isdigit():
            count = int(words[0])
            node = node or words[1]
        elif section == "cap" and words[:1] in (["*RES"], ["*END"]):
            if node is None:
                raise CheckFailure(f"net {arguments.net} has no capacitors")
            output.append(f"{count + 1} {node} {added:g}")
            section = None
            done = True
        output.append(line)
    if not done:
        raise CheckFailure(f"no net {arguments.net} in {arguments.spef}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"{CHECK}: {arguments.add_ff:g} fF added to {arguments.net} at {node}")


if __name__ == "__main__":
    run(CHECK, main)
