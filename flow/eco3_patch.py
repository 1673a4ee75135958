#!/usr/bin/env python3
"""Functional patch of ECO 3, by the ECO 1 patch tool with the names of this ECO.

The new cells and nets take the prefix eco3_, so that they never meet the eco1_ cells
that the layouts already hold. The 2 MB derivative's layout holds clock gates that its
flow copied before the clock tree (clock_gate_copy_N), which synthesis never wrote, so
their inputs are left out of the sinks that the two netlists compare. The gates that
they copy are compared, and the sign-off's equivalence check proves the whole layout.

Release 1.2 holds three registers of the RTL in spare flops, which ECO 2 rewired. The
patch tool matches registers by name, so --layout-registers names the layout's instance
of each such register, and the tool reads a copy of the layout's netlist in which each
instance carries its register's name, with the spare flop's name after a $.
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/signoff/scripts")
import eco_patch as base  # noqa: E402
from layout_files import CheckFailure  # noqa: E402

base.ECO_PREFIX = "eco3_"
COPIED_GATE = "clock_gate_copy_"
compared_sinks = base.sinks_of


def sinks_of(netlist):
    return {key: net for key, net in compared_sinks(netlist).items() if not key[0].startswith(COPIED_GATE)}


base.sinks_of = sinks_of


def option(name):
    """Takes an option and its value out of the command line."""
    if name not in sys.argv:
        return None
    index = sys.argv.index(name)
    if index + 1 >= len(sys.argv):
        raise CheckFailure(f"{name} needs a value")
    value = sys.argv[index + 1]
    del sys.argv[index:index + 2]
    return value


def renamed_layout(path, pairs, work):
    """A copy of the layout's netlist with each instance named after its register."""
    text = open(path).read()
    for instance, register in pairs:
        pattern = re.compile(r"(\s)" + re.escape(instance) + r"(\s*\()")
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register}${instance} {match.group(2)}", text)
        if count != 1:
            raise CheckFailure(f"{path}: instance {instance} found {count} times, not once")
    copy = f"{work}/layout_registers.v"
    with open(copy, "w") as out:
        out.write(text)
    return copy


def main():
    mapping = option("--layout-registers")
    if mapping is not None:
        pairs = [line.split() for line in open(mapping) if line.strip() and not line.startswith("#")]
        if not pairs or any(len(pair) != 2 for pair in pairs):
            raise CheckFailure(f"{mapping}: no pairs of instance and register")
        layout = sys.argv.index("--layout") + 1
        work = sys.argv[sys.argv.index("--work") + 1]
        sys.argv[layout] = renamed_layout(sys.argv[layout], pairs, work)
        print(f"layout registers: {len(pairs)} instances renamed after their registers")
    base.main()

    # The database knows these instances by their spare names only.
    if mapping is not None and "--break-sink" not in sys.argv:
        with open(sys.argv[sys.argv.index("--tcl") + 1]) as edits:
            for line in edits:
                if any(f"${instance}" in line for instance, _ in pairs):
                    raise CheckFailure(f"an edit names a renamed register instance: {line.strip()}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"FAIL eco_patch: {failure}")
        sys.exit(1)
