#!/usr/bin/env python3
# Spare cell list of a layout

import argparse
import re
import sys

SPARE_NAME = re.compile(r"^spare_g([0-9]+)_([a-z0-9]+)$")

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

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

# Sections that the reader passes over
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class DefError(Exception):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", required=True, choices=["vis_tile", "vis_cluster"])
    parser.add_argument("--out", required=True, help="spare list to write")
    arguments = parser.parse_args()

    try:
        print(f"spare_list: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file)
        if design.name != arguments.level:
            raise DefError(f"{arguments.def_file} holds design {design.name}, not {arguments.level}")
        if not design.spares:
            raise DefError(f"{arguments.def_file}: no spare among {design.components} components")
        for spare in design.spares.values():
            if spare.position is None:
                raise DefError(f"{arguments.def_file}:{spare.line}: spare {spare.name} is not placed")
    except (OSError, DefError) as error:
        print(f"spare_list: FAIL {error}")
        return 1

    # Write one line a spare, by group and kind
    spares = sorted(design.spares.values(), key=lambda spare: (spare.group, KINDS.index(spare.kind), spare.name))
    with open(arguments.out, "w") as listing:
        listing.write(f"# Spare cells of {arguments.level}, generated by scripts/spare_list.py from {arguments.def_file}\n")
        listing.write("#\n")
        listing.write("# x and y give the origin of the instance in um, as placed in the DEF.\n")
        listing.write("# name cell x y orientation group\n")
        for spare in spares:
            x, y = spare.position
            listing.write(f"{spare.name} {spare.master} {design.microns(x)} {design.microns(y)} "
                          f"{spare.orientation} g{spare.group}\n")

    # Summarize by kind
    groups = design.groups()
    print(f"spare_list: {arguments.level}: {len(spares)} spares in {len(groups)} groups, "
          f"{design.components} components in all")
    for kind in KINDS:
        cells = sorted({spare.master for spare in spares if spare.kind == kind})
        count = sum(spare.kind == kind for spare in spares)
        print(f"spare_list: {kind:<6} {count:>6}  {' '.join(cells) or '-'}")
    print(f"spare_list: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
