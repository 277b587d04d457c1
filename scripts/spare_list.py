#!/usr/bin/env python3
# Spare cell list of a layout

import argparse
import re
import sys
from fractions import Fraction

SPARE_NAME = re.compile(r"^spare_g([0-9]+)_([a-z0-9]+)$")
DECIMAL = re.compile(r"-?[0-9]+(\.[0-9]+)?")

# Spare kinds in list order, the cell that each kind must be, and the output
# pin of each gate
GATE_KINDS = ("nand2", "nor2", "inv", "buf", "ao22")
KINDS = GATE_KINDS + ("tie", "flop")
MASTERS = {
    "nand2": re.compile(r"^NAND2"),
    "nor2": re.compile(r"^NOR2"),
    "inv": re.compile(r"^INV"),
    "buf": re.compile(r"^BUF"),
    "ao22": re.compile(r"^AO22"),
    "tie": re.compile(r"^TIELO"),
    "flop": re.compile(r"^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$"),
}
OUTPUT_PINS = {kind: "Y" for kind in GATE_KINDS}

# Inputs that the group's tie net holds low, and the pins that the entry of a
# used spare gives
INPUT_PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "buf": ("A",),
              "ao22": ("A1", "A2", "B1", "B2"), "tie": (), "flop": ("D",)}
LISTED_PINS = {kind: INPUT_PINS[kind] + ("Y",) for kind in GATE_KINDS}
LISTED_PINS.update(tie=("L",), flop=("D", "SE", "SI", "CLK", "QN"))

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

# Sections that the reader passes over
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class DefError(Exception):
    pass


class ListError(Exception):
    pass


class Spare:
    def __init__(self, name, master, group, kind, status, position, orientation, line):
        self.name = name
        self.master = master
        self.group = group
        self.kind = kind
        self.status = status
        self.position = position
        self.orientation = orientation
        self.line = line


class Design:
    """The spares of one DEF and the nets that touch them."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.components = None
        self.nets = None
        self.spares = {}
        self.spare_nets = {}

    def microns(self, value):
        digits = next((digits for digits in range(7) if 10 ** digits % self.units == 0), 6)
        return f"{value / self.units:.{digits}f}"

    def groups(self):
        members = {}
        for spare in self.spares.values():
            members.setdefault(spare.group, {})[spare.kind] = spare
        return members


def spare_kind(name):
    """Return the group and kind of a spare's name, or None for another cell."""
    if not name.startswith("spare_"):
        return None
    match = SPARE_NAME.match(name)
    if match is None or match.group(2) not in KINDS:
        raise DefError(f"{name} does not read as spare_gGROUP_KIND with a known kind")
    return int(match.group(1)), match.group(2)


def parse_component(design, tokens, line):
    """Read one COMPONENTS statement, and keep it if it is a spare."""
    if len(tokens) < 3 or tokens[0] != "-" or "+" in tokens[1:3]:
        raise DefError("not a component")
    name, master = tokens[1], tokens[2]
    status = None
    position = None
    orientation = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise DefError(f"unexpected {tokens[index]!r}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            fields = tokens[index:index + 5]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                raise DefError(f"{keyword} without a position and orientation")
            try:
                position = (int(fields[1]), int(fields[2]))
            except ValueError:
                raise DefError(f"{keyword} position {fields[1]} {fields[2]} is not in database units") from None
            status = keyword
            orientation = fields[4]
            index += 5
        elif keyword == "UNPLACED":
            status = keyword
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1

    kind = spare_kind(name)
    if kind is None:
        return
    if name in design.spares:
        raise DefError(f"{name} is listed twice")
    design.spares[name] = Spare(name, master, kind[0], kind[1], status, position, orientation, line)


class ComponentReader:
    """Gather each component's tokens up to its semicolon."""

    section = "COMPONENTS"

    def __init__(self, design, count):
        self.design = design
        self.count = count
        self.statements = 0
        self.tokens = []
        self.start = None

    def ended(self, words, number):
        if self.tokens or words[:2] != ["END", self.section]:
            return False
        if self.statements != self.count:
            raise DefError(f"{self.design.path}:{number}: {self.statements} statements in {self.section}, "
                           f"whose header gives {self.count}")
        return True

    def feed(self, line, number):
        """Take one line; return True when it closes the section."""
        words = line.split()
        if self.ended(words, number):
            return True
        for word in words:
            if not self.tokens:
                self.start = number
            if word == ";":
                try:
                    parse_component(self.design, self.tokens, self.start)
                except DefError as error:
                    text = " ".join(self.tokens)[:160]
                    raise DefError(f"{self.design.path}:{self.start}: cannot parse component, {error}: {text}") from None
                self.statements += 1
                self.tokens = []
            else:
                self.tokens.append(word)
        return False


class NetReader(ComponentReader):
    """Gather each net's pins, passing over its wiring."""

    section = "NETS"

    def __init__(self, design, count):
        super().__init__(design, count)
        self.depth = 0
        self.wiring = False

    def feed(self, line, number):
        # Pass over wiring lines without splitting them, which keeps a routed DEF fast
        if self.wiring:
            if ";" not in line:
                return False
            words = line.split()
            if ";" not in words:
                return False
            words = words[words.index(";") + 1:]
            self.wiring = False
            self.statements += 1
        else:
            words = line.split()
            if self.ended(words, number):
                return True

        for index, word in enumerate(words):
            if not self.tokens:
                self.start = number
            if word == ";" or (word == "+" and self.depth == 0):
                self.pins(self.tokens)
                self.tokens = []
                if word == ";":
                    self.statements += 1
                    continue
                self.wiring = True
                rest = words[index + 1:]
                return self.feed(" ".join(rest), number) if ";" in rest else False
            self.depth += (word == "(") - (word == ")")
            self.tokens.append(word)
        return False

    def pins(self, tokens):
        where = f"{self.design.path}:{self.start}"
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{where}: cannot parse net: {' '.join(tokens)[:160]}")
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "MUSTJOIN":
                index += 1
                continue
            if tokens[index] != "(" or ")" not in tokens[index:]:
                raise DefError(f"{where}: cannot parse net {name} at {tokens[index]!r}")
            end = tokens.index(")", index)
            if end - index < 3:
                raise DefError(f"{where}: cannot parse a pin of net {name}")
            pins.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        if self.depth != 0:
            raise DefError(f"{where}: unbalanced parentheses in net {name}")
        if any(instance.startswith("spare_") for instance, _ in pins):
            self.design.spare_nets[name] = pins


def section_count(words, path, number):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise DefError(f"{path}:{number}: cannot parse section header {' '.join(words)}")
    return int(words[1])


def read_def(path, nets=False):
    """Read a DEF's name, units, spares and, if asked, the nets on spare pins.
    The file is read a line at a time, because a cluster DEF runs to about 100 MB."""
    design = Design(path)
    reader = None
    skipped = None
    ended = False
    number = 0
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            if reader is not None:
                if reader.feed(line, number):
                    if isinstance(reader, NetReader):
                        design.nets = reader.statements
                    else:
                        design.components = reader.statements
                    reader = None
                continue
            if skipped is not None:
                if line.lstrip().startswith("END") and line.split()[:2] == ["END", skipped]:
                    skipped = None
                continue

            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) >= 2:
                design.name = words[1]
            elif keyword == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or int(words[3]) == 0:
                    raise DefError(f"{path}:{number}: cannot parse units: {line.strip()}")
                design.units = int(words[3])
            elif keyword == "COMPONENTS":
                if design.components is not None:
                    raise DefError(f"{path}:{number}: a second COMPONENTS section")
                reader = ComponentReader(design, section_count(words, path, number))
            elif keyword == "NETS" and nets:
                if design.nets is not None:
                    raise DefError(f"{path}:{number}: a second NETS section")
                reader = NetReader(design, section_count(words, path, number))
            elif keyword in SKIPPED:
                skipped = keyword
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break

    if number == 0:
        raise DefError(f"{path} is empty")
    if reader is not None:
        raise DefError(f"{path}: the {reader.section} section does not end")
    if skipped is not None:
        raise DefError(f"{path}: the {skipped} section does not end")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if design.components is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if nets and design.nets is None:
        raise DefError(f"{path}: no NETS section")
    return design


def tie_net(spare):
    return f"spare_g{spare.group}_low"


def pin_nets(design):
    """Map each spare pin that a net reaches to that net."""
    nets = {}
    for net, pins in design.spare_nets.items():
        for instance, pin in pins:
            if instance in design.spares:
                nets[(instance, pin)] = net
    return nets


def other_pins(design, net, instance, pin):
    return [f"{other}/{other_pin}" for other, other_pin in design.spare_nets[net] if (other, other_pin) != (instance, pin)]


def use_reasons(design, spare, nets):
    """Say why the layout uses a spare: an input off its group's tie net, or a load on its output."""
    reasons = []
    low = tie_net(spare)
    for pin in INPUT_PINS[spare.kind]:
        net = nets.get((spare.name, pin))
        if net != low:
            reasons.append(f"input {spare.name}/{pin} is on {'no net' if net is None else 'net ' + net}, not {low}")

    # The flop's output is in the scan chain whatever its use
    output = OUTPUT_PINS.get(spare.kind)
    net = nets.get((spare.name, output))
    if output is not None and net is not None and len(design.spare_nets[net]) > 1:
        others = other_pins(design, net, spare.name, output)
        loads = f"{len(others)} other pins, such as {others[0]}" if len(others) > 1 else f"{others[0]}"
        reasons.append(f"output {spare.name}/{output} drives net {net} with {loads}")

    # A tie is used once its net leaves the group
    if spare.kind == "tie":
        net = nets.get((spare.name, "L"))
        if net != low:
            reasons.append(f"output {spare.name}/L is on {'no net' if net is None else 'net ' + net}, not {low}")
        else:
            outside = [f"{other}/{pin}" for other, pin in design.spare_nets[net]
                       if other not in design.spares or design.spares[other].group != spare.group]
            if outside:
                reasons.append(f"output {spare.name}/L drives {len(outside)} pins outside group g{spare.group}, "
                               f"such as {outside[0]}")
    return reasons


def used_spares(design):
    """Return the reasons for each spare that the layout uses. The DEF must be read with its nets."""
    nets = pin_nets(design)
    used = {}
    for name, spare in design.spares.items():
        reasons = use_reasons(design, spare, nets)
        if reasons:
            used[name] = reasons
    return used


def listed_pins(spare, nets):
    return [(pin, nets.get((spare.name, pin), "-")) for pin in LISTED_PINS[spare.kind]]


def read_pins(words, where):
    pins = []
    for word in words:
        pin, equals, net = word.partition("=")
        if not pin or not equals or not net:
            raise ListError(f"{where}: {word!r} does not read as PIN=NET")
        pins.append((pin, net))
    return pins


class Entry:
    def __init__(self, name, cell, x, y, orientation, group, function, pins, line):
        self.name = name
        self.cell = cell
        self.x = x
        self.y = y
        self.orientation = orientation
        self.group = group
        self.function = function
        self.pins = pins
        self.line = line


def read_list(path):
    """Read a spare list: name, cell, x, y, orientation and group, then for a
    used spare its function and PIN=NET for each pin."""
    entries = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(words) == 7 or len(words) < 6:
                raise ListError(f"{where}: cannot parse entry: {line.strip()[:160]}")
            name, cell, x, y, orientation, group = words[:6]
            try:
                kind = spare_kind(name)
            except DefError as error:
                raise ListError(f"{where}: {error}") from None
            if kind is None or group != f"g{kind[0]}":
                raise ListError(f"{where}: {name} is not a spare of group {group}")
            if orientation not in ORIENTATIONS or not all(DECIMAL.fullmatch(value) for value in (x, y)):
                raise ListError(f"{where}: cannot parse the place and orientation of {name}")
            if name in entries:
                raise ListError(f"{where}: {name} is listed twice")
            function = words[6] if len(words) > 6 else None
            entries[name] = Entry(name, cell, x, y, orientation, group, function,
                                  read_pins(words[7:], where), number)
    if not entries:
        raise ListError(f"{path}: no spare listed")
    return entries


def read_table(path):
    """Read the ECO's spare table: spare, cell, x and y in um, function and PIN=NET pins, tab-separated."""
    entries = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not all(fields):
                raise ListError(f"{where}: {len(fields)} fields, not spare, cell, x, y, function and pins")
            name, cell, x, y, function, pins = fields
            if name in entries:
                raise ListError(f"{where}: {name} is in the table twice")
            if not all(DECIMAL.fullmatch(value) for value in (x, y)):
                raise ListError(f"{where}: cannot parse the place of {name}")
            entries[name] = Entry(name, cell, x, y, None, None, function,
                                  read_pins(pins.split(), where), number)
    return entries


def match_table(design, used, table, path):
    """Hold the ECO's table to the spares that the layout uses, with their cells, places and nets."""
    faults = []
    nets = pin_nets(design)
    for name in sorted(set(used) - set(table)):
        faults.append(f"{name} is used in {design.path} ({used[name][0]}), but {path} gives it no function")
    for name, entry in sorted(table.items()):
        where = f"{path}:{entry.line}"
        spare = design.spares.get(name)
        if spare is None:
            faults.append(f"{where}: {name} is not a spare of {design.path}")
            continue
        if name not in used:
            faults.append(f"{where}: {name} is used as {entry.function}, but {design.path} ties it off")
            continue
        if entry.cell != spare.master:
            faults.append(f"{where}: {name} is a {entry.cell}, but a {spare.master} in {design.path}")
        place = [Fraction(entry.x), Fraction(entry.y)]
        if spare.position is not None and place != [Fraction(value, design.units) for value in spare.position]:
            x, y = (design.microns(value) for value in spare.position)
            faults.append(f"{where}: {name} is at ({entry.x}, {entry.y}), but at ({x}, {y}) in {design.path}")
        layout = dict(listed_pins(spare, nets))
        given = dict(entry.pins)
        for pin in list(layout) + [pin for pin in given if pin not in layout]:
            if layout.get(pin, "-") != given.get(pin, "-"):
                faults.append(f"{where}: {name}/{pin} is on net {given.get(pin, '-')}, "
                              f"but on {layout.get(pin, '-')} in {design.path}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", required=True, choices=["vis_tile", "vis_cluster"])
    parser.add_argument("--eco", help="spare table of a metal-only ECO, whose used spares the list then gives")
    parser.add_argument("--out", required=True, help="spare list to write")
    arguments = parser.parse_args()

    try:
        print(f"spare_list: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file, nets=arguments.eco is not None)
        if design.name != arguments.level:
            raise DefError(f"{arguments.def_file} holds design {design.name}, not {arguments.level}")
        if not design.spares:
            raise DefError(f"{arguments.def_file}: no spare among {design.components} components")
        for spare in design.spares.values():
            if spare.position is None:
                raise DefError(f"{arguments.def_file}:{spare.line}: spare {spare.name} is not placed")
        used = {}
        table = {}
        if arguments.eco is not None:
            print(f"spare_list: reading {arguments.eco}", flush=True)
            table = read_table(arguments.eco)
            used = used_spares(design)
            faults = match_table(design, used, table, arguments.eco)
            if faults:
                for fault in faults:
                    print(f"spare_list: FAIL {fault}")
                return 1
    except (OSError, DefError, ListError) as error:
        print(f"spare_list: FAIL {error}")
        return 1

    # Write one line a spare, by group and kind
    spares = sorted(design.spares.values(), key=lambda spare: (spare.group, KINDS.index(spare.kind), spare.name))
    nets = pin_nets(design) if used else {}
    with open(arguments.out, "w") as listing:
        if arguments.eco is None:
            listing.write(f"# Spare cells of {arguments.level}, generated by scripts/spare_list.py from {arguments.def_file}\n")
            listing.write("#\n")
            listing.write("# x and y give the origin of the instance in um, as placed in the DEF.\n")
            listing.write("# name cell x y orientation group\n")
        else:
            listing.write(f"# Spare cells of {arguments.level}, generated by scripts/spare_list.py from {arguments.def_file}\n")
            listing.write(f"# with the functions of {arguments.eco}\n")
            listing.write("#\n")
            listing.write("# x and y give the origin of the instance in um, as placed in the DEF. A spare\n")
            listing.write("# that the ECO uses adds its function and the net on each of its pins.\n")
            listing.write("# name cell x y orientation group [function pin=net ...]\n")
        for spare in spares:
            x, y = spare.position
            entry = f"{spare.name} {spare.master} {design.microns(x)} {design.microns(y)} {spare.orientation} g{spare.group}"
            if spare.name in used:
                pins = " ".join(f"{pin}={net}" for pin, net in listed_pins(spare, nets))
                entry += f" {table[spare.name].function} {pins}"
            listing.write(entry + "\n")

    # Summarize by kind
    groups = design.groups()
    print(f"spare_list: {arguments.level}: {len(spares)} spares in {len(groups)} groups, "
          f"{design.components} components in all")
    for kind in KINDS:
        cells = sorted({spare.master for spare in spares if spare.kind == kind})
        count = sum(spare.kind == kind for spare in spares)
        print(f"spare_list: {kind:<6} {count:>6}  {' '.join(cells) or '-'}")
    if arguments.eco is not None:
        print(f"spare_list: {len(used)} spares used by the ECO")
        for spare in spares:
            if spare.name in used:
                print(f"spare_list: used {spare.name} as {table[spare.name].function}")
    print(f"spare_list: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
