"""Small LEF and DEF readers shared by the project's own layout checks."""

import sys
from dataclasses import dataclass, field


class CheckFailure(Exception):
    pass


def run(check, main):
    """Run main(); any failure ends in one FAIL line and exit status 1."""
    try:
        main()
    except CheckFailure as error:
        print(f"FAIL {check}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {check}: {type(error).__name__}: {error}")
        sys.exit(1)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def output_pins(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    """Masters of the LEF files (class, size, each pin's direction and use), and site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckFailure(f"missing file {path} ({error.strerror})")
        master = None
        pin = None
        site = None
        for number, line in enumerate(text.splitlines(), 1):
            words = [word for word in line.split() if word != ";"]
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and master is None:
                site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END":
                    site = None
            elif words[0] == "MACRO" and len(words) == 2:
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                master = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                master.pins[pin] = ["", "SIGNAL"]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                master.pins[pin] = tuple(master.pins[pin])
                pin = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                if len(words) != 4 or words[2] != "BY":
                    raise CheckFailure(f"{path}:{number}: unparsed SIZE line")
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin][0] = words[1]
            elif words[0] == "USE" and pin is not None:
                master.pins[pin][1] = words[1]
    if not masters:
        raise CheckFailure("no cell masters in the LEF files")
    return masters, sites


class Def:
    """The sections of a DEF file that the checks read, one statement at a time."""

    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise CheckFailure(f"missing file {path} ({error.strerror})")
        self.units = None
        self.rows = []
        self.seen = set()

    def statements(self, wanted):
        """Yield (section, tokens) for every statement in the wanted sections, in file order.

        Header lines (UNITS, ROW) are read on the way. A section that opens and
        never closes fails, so a truncated file is never taken for a whole one.
        """
        self.handle.seek(0)
        self.rows = []
        section = None
        statement = []
        number = 0
        for number, line in enumerate(self.handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    self.rows.append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                                  "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                                  "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SCANCHAINS",
                                  "PINPROPERTIES", "SLOTS"):
                    section = words[0]
                    self.seen.add(section)
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    self.seen.add("END DESIGN")
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section not in wanted:
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement[:-1]
                statement = []
            elif statement[-1].endswith(";"):
                raise CheckFailure(f"{self.path}:{number}: unparsed line in {section}")
        if section is not None:
            raise CheckFailure(f"{self.path}: section {section} never ends (truncated?)")
        if "END DESIGN" not in self.seen:
            raise CheckFailure(f"{self.path}: no END DESIGN (truncated?)")
        if self.units is None:
            raise CheckFailure(f"{self.path}: no UNITS line")

    def require(self, *sections):
        missing = [section for section in sections if section not in self.seen]
        if missing:
            raise CheckFailure(f"{self.path}: no {' or '.join(missing)} section")

    def components(self):
        """Instance name to master name."""
        components = {}
        for _, tokens in self.statements({"COMPONENTS"}):
            if tokens[0] != "-" or len(tokens) < 3:
                raise CheckFailure(f"{self.path}: unparsed component {' '.join(tokens[:4])}")
            components[tokens[1]] = tokens[2]
        self.require("COMPONENTS")
        return components


def net_connections(tokens, path):
    """Name and (instance, pin) list of one NETS statement; PIN for a port."""
    if tokens[0] != "-" or len(tokens) < 2:
        raise CheckFailure(f"{path}: unparsed net {' '.join(tokens[:4])}")
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CheckFailure(f"{path}: unparsed connection in net {tokens[1]}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    if index < len(tokens) and tokens[index] != "+":
        raise CheckFailure(f"{path}: unparsed net {tokens[1]} at '{tokens[index]}'")
    return tokens[1], connections, tokens[index:]
