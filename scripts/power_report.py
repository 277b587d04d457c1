#!/usr/bin/env python3
# Workload power and IR summary

import argparse
import csv
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import NetlistError, read_netlist

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP_ITEM = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")
IR_LOG_LINES = {
    "net": r"Net\s*:\s*(\S+)",
    "power_w": r"Total power\s*:\s*(\S+) W",
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "average_drop_v": r"Average IR drop\s*:\s*(\S+) V",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "worst_pct": r"Percentage drop\s*:\s*(\S+) %",
}

# Cells that the clock tree steps put in, by the names they give
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_(port|root|trunk|tap|delay)_)")
CLOCK_GATE = re.compile(r"^ICG")

# Unit groups by the instance name patterns of the flow's settings, by
# level and variant
# The cluster's columns and spine are not fenced, so a group's cells can lie
# outside the part of the floorplan that its pattern is named after. The
# column variant's settings name its south and north rows' units.
UNIT_PATTERNS = {
    ("vis_cluster", "row"): ["west_units", "spine_units", "east_units"],
    ("vis_cluster", "column"): ["south_units", "spine_units", "north_units"],
    ("vis_tile", "row"): ["lane_pattern"],
    ("vis_tile", "column"): ["lane_pattern"],
}
TILE_ISSUE_STRIP = re.compile(r"^(issue|outputs)\.")

# Cell kinds by instance name and master
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
SPARE = re.compile(r"^spare_")
LOCKUP = re.compile(r"^scan_lockup_")
HOLD = re.compile(r"^hold\d+$")
CLOCK_DELAY = re.compile(r"^clock_delay_")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clock_)")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_[a-z_]+|load_slew|fanout|input|output|remap|clone)\d+$")
REGFILE_ENTRY = re.compile(r"^gen_lane\[\d+\]\.regfile\.(gen_group\[\d+\]\.)?gen_entry\[\d+\]\.stored")
REGFILE_GROUP = re.compile(r"^gen_lane\[\d+\]\.regfile\.gen_group\[\d+\]\.gate\.")
REGFILE = re.compile(r"^gen_lane\[\d+\]\.regfile\.")
SPINE = re.compile(r"^u_spine\.")
HART_QUEUE = re.compile(r"^hart_issue\[\d+\]\.(u_queue|u_scoreboard)\.")
BLOCKS = "hardened blocks"

# Rows of each level in print order, and the rows that must not come out empty
# A row of register file group gates is printed only when the netlist has them.
KIND_ORDER = {
    "vis_tile": ["register file entry flops", "register file clock gates", "register file group clock gates",
                 "other registers", "other clock gates", "clock buffers", "lock-up latches", "hold cells",
                 "repair buffers", "spare cells", "other logic", BLOCKS],
    "vis_cluster": ["spine registers", "hart queue and scoreboard registers", "other registers", "clock gates",
                    "clock delay buffers", "other clock buffers", "lock-up latches", "hold cells", "repair buffers",
                    "spare cells", "other logic", BLOCKS],
}
OPTIONAL_KINDS = {"register file group clock gates", BLOCKS}
REQUIRED_KINDS = {
    "vis_tile": [("register file entry flops",), ("register file clock gates", "register file group clock gates")],
    "vis_cluster": [("spine registers",), ("hart queue and scoreboard registers",)],
}
KIND_TOLERANCE_MW = 1e-3

# Static drop scales with the load current, and so with power
POWER_SCALE = 1.25
TARGET_PCT = 3.0
AGREEMENT_PCT = 1.0
NEAR_UM = 5.0


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: cannot parse {text!r} as a number") from None


def read_text(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    return path.read_text()


def read_run(run):
    """Verdict, figures and the power and ir checks of a sign-off run's report.json."""
    path = run / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})") from None
    for key in ("name", "top", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ReportError(f"{path}: no {key!r} field")
    for check in ("power", "ir"):
        if check not in report["checks"] or "items" not in report["checks"][check]:
            raise ReportError(f"{path}: no {check} check")
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                   "ir_drop_pct", "ir_drop_mv"):
        if figure not in report["figures"]:
            raise ReportError(f"{path}: no figure {figure}")
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_ITEM.fullmatch(item["text"])
        if match is None:
            raise ReportError(f"{path}: cannot parse ir item {item['name']}: {item['text']!r}")
        drops[item["name"][5:]] = {
            "status": item["status"],
            "pct": float(match.group(1)),
            "limit_pct": float(match.group(2)),
            "mv": float(match.group(3)),
            "instance": match.group(4),
            "x": float(match.group(5)),
            "y": float(match.group(6)),
        }
    if not drops:
        raise ReportError(f"{path}: the ir check has no drop item")
    report["drops"] = drops
    return report


def read_power_log(path):
    text = read_text(path)
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if pins is None or not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise ReportError(f"{path}: the power script did not finish")
    return int(pins.group(1))


def read_ir_log(path):
    text = read_text(path)
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise ReportError(f"{path}: the IR script did not finish")
    fields = {}
    for key, pattern in IR_LOG_LINES.items():
        match = re.search(pattern, text)
        if match is None:
            raise ReportError(f"{path}: no line for {pattern.split(chr(92))[0]!r}")
        fields[key] = match.group(1) if key == "net" else number(match.group(1), path)
    return fields


def read_reference_volts(path):
    """The supply voltage that the IR script was given, from its first lines."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set ::so::volts "([^"]+)"', line)
            if match:
                return number(match.group(1), path)
            if line.startswith("if {"):
                break
    raise ReportError(f"{path}: no supply voltage")


def read_instances(path):
    """Each instance's power in W, as (name, cell, internal, switching, leakage, total)."""
    rows = []
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise ReportError(f"{path}:1: unexpected header {header}")
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                raise ReportError(f"{path}:{line_number}: cannot parse, {len(fields)} fields")
            values = [number(field, f"{path}:{line_number}") for field in fields[2:]]
            rows.append((plain(fields[0]), fields[1], *values))
    if not rows:
        raise ReportError(f"{path}: no instance")
    return rows


def read_voltages(path, supply, ground):
    """Each instance terminal's drop in V and place in um, keyed by instance."""
    terminals = {}
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ReportError(f"{path}:1: unexpected header {header}")
        for line_number, fields in enumerate(reader, start=2):
            if len(fields) != len(VOLTAGE_HEADER):
                raise ReportError(f"{path}:{line_number}: cannot parse, {len(fields)} fields")
            where = f"{path}:{line_number}"
            x, y, volts = (number(field, where) for field in fields[3:6])
            drop = volts if ground else supply - volts
            terminals[plain(fields[0])] = (drop, x, y)
    if not terminals:
        raise ReportError(f"{path}: no terminal")
    return terminals


def read_settings(paths):
    """Settings of the files in order, a later one over an earlier, as the flow reads them.

    A value that is another setting's name, as $name, takes that setting's value."""
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set (\w+) (\{[^\n]*\}|\S+)$", read_text(path), re.M):
            value = match.group(2)
            if value.startswith("$"):
                if value[1:] not in settings:
                    raise ReportError(f"{path}: {match.group(1)} takes {value}, which no earlier setting gives")
                value = settings[value[1:]]
            elif value.startswith("{"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size, class and pin directions of each macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": None, "size": None, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_placement(path, blocks):
    """Die box and the placed box of each block instance, in um."""
    units = die = None
    boxes = {}
    components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                components = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("END COMPONENTS"):
                break
            elif components and blocks and line.lstrip().startswith("- "):
                words = line.split()
                if words[2] not in blocks:
                    continue
                place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if place is None:
                    raise ReportError(f"{path}: block {words[1]} is not placed")
                width, height = blocks[words[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(place.group(1)) / units, float(place.group(2)) / units
                boxes[plain(words[1])] = (x, y, x + width, y + height)
    if units is None or die is None:
        raise ReportError(f"{path}: no UNITS or DIEAREA line")
    return [value / units for value in die], boxes


def unit_label(level, settings, name):
    """The unit group of an instance by its name, or None."""
    for key in settings["unit keys"]:
        match = re.match(settings[key], name)
        if match:
            unit = re.sub(r"\[[0-9]+\]", "[*]", match.group(0).rstrip("."))
            return f"{key}: {unit}"
    if level == "vis_tile" and TILE_ISSUE_STRIP.match(name):
        return "issue strip: " + TILE_ISSUE_STRIP.match(name).group(1)
    return None


def cell_kind(level, name, master):
    """The kind of a cell by its instance name, and by its master where the name is not enough."""
    if SPARE.match(name):
        return "spare cells"
    if LOCKUP.match(name):
        return "lock-up latches"
    if HOLD.match(name):
        return "hold cells"
    if level == "vis_cluster" and CLOCK_DELAY.match(name):
        return "clock delay buffers"
    if CLOCK_BUFFER.match(name):
        return "other clock buffers" if level == "vis_cluster" else "clock buffers"
    if REPAIR.match(name) and REPEATER.match(master):
        return "repair buffers"
    if REGISTER.match(master):
        if level == "vis_tile" and REGFILE_ENTRY.match(name):
            return "register file entry flops"
        if level == "vis_cluster" and SPINE.match(name):
            return "spine registers"
        if level == "vis_cluster" and HART_QUEUE.match(name):
            return "hart queue and scoreboard registers"
        return "other registers"
    if CLOCK_GATE.match(master):
        if level == "vis_tile" and REGFILE_GROUP.match(name):
            return "register file group clock gates"
        if level == "vis_tile" and REGFILE.match(name):
            return "register file clock gates"
        return "other clock gates" if level == "vis_tile" else "clock gates"
    return "other logic"


def split_by_kind(level, instances, masters, macros_mw):
    """Cells and power in mW of each kind, the logic gates named by timing repair, and the blocks by master.

    Fillers, taps and decaps are left out. Hardened blocks count with the
    macro power that the sign-off gives them."""
    kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KIND_ORDER[level]}
    repair_logic = [0, 0.0]
    blocks = defaultdict(int)
    for name, cell, internal, switching, leakage, total in instances:
        if PHYSICAL_CELL.match(cell):
            continue
        if masters.get(cell, {}).get("class") == "BLOCK":
            blocks[cell] += 1
            continue
        kind = cell_kind(level, name, cell)
        row = kinds[kind]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            row[index] += value * 1e3
        if kind == "other logic" and REPAIR.match(name):
            repair_logic[0] += 1
            repair_logic[1] += total * 1e3
    kinds[BLOCKS] = [sum(blocks.values()), float("nan"), float("nan"), float("nan"), macros_mw if blocks else 0.0]

    # Hold the kinds to the instance table
    cells_mw = sum(row[5] for row in instances) * 1e3
    kinds_mw = sum(row[4] for kind, row in kinds.items() if kind != BLOCKS)
    if abs(kinds_mw - cells_mw) > KIND_TOLERANCE_MW:
        raise ReportError(f"the cell kinds give {kinds_mw:.4f} mW, and the instance table {cells_mw:.4f} mW")
    for alternatives in REQUIRED_KINDS[level]:
        if not any(kinds[kind][0] for kind in alternatives):
            raise ReportError(f"no cell is of kind {' or '.join(alternatives)}, so its names have changed")
    return kinds, repair_logic, blocks


def assign_groups(level, settings, netlist_path, masters):
    """Group of every instance of the netlist, and how it was found.

    Registers and clock gates keep their unit's name. A gate joins the unit
    whose cells alone drive it, as the floorplan does, or failing that the unit
    whose cells alone it drives. Nets wider than wide_net are not followed."""
    try:
        modules = read_netlist(str(netlist_path))
    except NetlistError as error:
        raise ReportError(str(error)) from None
    if level not in modules:
        raise ReportError(f"{netlist_path}: no module {level}")
    module = modules[level]
    wide_net = int(settings["wide_net"])

    # Name the fixed groups
    owners = {}
    how = {}
    for name, master in module.masters.items():
        if master not in masters:
            raise ReportError(f"{netlist_path}: cell {master} of {name} is in no LEF given")
        if masters[master]["class"] == "BLOCK":
            owners[name], how[name] = f"hardened {master}", "name"
        elif CLOCK_TREE.match(name):
            owners[name], how[name] = "clock tree", "name"
        else:
            label = unit_label(level, settings, name)
            if label is not None:
                owners[name], how[name] = label, "name"

    # Sort each pin as driver or load
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, pins in module.instances.items():
        directions = masters[module.masters[name]]["pins"]
        for pin, net in pins.items():
            if net.startswith("'"):
                continue
            direction = directions.get(pin if isinstance(pin, str) else f"{pin[0]}[{pin[1]}]")
            if direction is None:
                raise ReportError(f"{netlist_path}: pin {pin} of {name} is in no LEF given")
            (drivers if direction == "OUTPUT" else loads)[net].append(name)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net in set(drivers) | set(loads):
        if len(drivers[net]) + len(loads[net]) > wide_net:
            continue
        for load in loads[net]:
            inputs[load].append(net)
        for driver in drivers[net]:
            outputs[driver].append(net)

    # A gate that feeds the clock tree alone, as the test clock mux does, joins it
    def units_of(names, rule):
        joined = {owners.get(name) for name in names}
        return {owner for owner in joined
                if owner is not None and (":" in owner or (rule == "driving" and owner == "clock tree"))}

    # Spread the units over the gates, forward first
    changed = True
    while changed:
        changed = False
        for rule, nets, ends in (("driven", inputs, drivers), ("driving", outputs, loads)):
            sweep = True
            while sweep:
                sweep = False
                for name in module.instances:
                    if name in owners:
                        continue
                    found = set()
                    for net in nets[name]:
                        found |= units_of(ends[net], rule)
                    if len(found) == 1:
                        owners[name], how[name] = found.pop(), rule
                        sweep = changed = True
    for name in module.instances:
        if name not in owners:
            owners[name], how[name] = "logic of several units", "none"
    return owners, how


def near(terminals, x, y, radius):
    return [name for name, (_, other_x, other_y) in terminals.items()
            if abs(other_x - x) <= radius and abs(other_y - y) <= radius]


def region(die, boxes, x, y):
    """Where a point lies in the floorplan, in words."""
    for name, (x_low, y_low, x_high, y_high) in sorted(boxes.items()):
        if x_low <= x <= x_high and y_low <= y <= y_high:
            return f"over {name}"
    if not boxes:
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(edges, key=edges.get)
        return f"{edges[edge]:.1f} um from the {edge} edge"
    lefts = sorted({box[0] for box in boxes.values()})
    bottoms = sorted({box[1] for box in boxes.values()})
    if len(lefts) == 2 and len(bottoms) > 2:
        # Tiles in two columns, with the spine between them running north
        spine_low = max(box[2] for box in boxes.values() if box[0] == lefts[0])
        spine_high = lefts[1]
        if y < bottoms[0]:
            return "south row"
        if y > max(box[3] for box in boxes.values()):
            return "north row"
        if spine_low < x < spine_high:
            return "spine"
        return "channel between tiles"
    bottom = bottoms[0]
    spine_low = max(box[3] for box in boxes.values() if box[1] == bottom)
    spine_high = min((box[1] for box in boxes.values() if box[1] > bottom), default=die[3])
    if x < min(box[0] for box in boxes.values()):
        return "west column"
    if x > max(box[2] for box in boxes.values()):
        return "east column"
    if spine_low < y < spine_high:
        return "spine"
    return "channel between tiles"


def summarize(run, level, settings, lefs):
    lines = []
    out = lines.append
    print(f"power_report: reading {run}")
    report = read_run(run)
    if report["top"] != level:
        raise ReportError(f"{run}/report.json: the run is of {report['top']}, not {level}")
    figures = report["figures"]
    pins = read_power_log(run / "power" / "power.log")
    logs = {net: read_ir_log(run / "ir" / f"{net}.log") for net in report["drops"]}
    instances = read_instances(run / "power" / "instances.tsv")
    masters = read_lef(lefs)
    for path, digest in report["inputs"].items():
        for lef in lefs:
            if Path(path).name == lef.name and hashlib.sha256(lef.read_bytes()).hexdigest() != digest:
                raise ReportError(f"{lef}: differs from the {path} that the run read")

    # Heading
    out(f"{level}: workload power and static IR drop")
    out("")
    out(f"run           {run}")
    out(f"verdict       {report['verdict']} (signoff {report.get('version', '?')})")
    for path, digest in sorted(report["inputs"].items()):
        if path.startswith("build/") and path.endswith((".def", ".gds", ".lef")):
            out(f"input         {path} {digest[:12]}")
    items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    for name, label in (("total", "workload"), ("period/clk", "clock"), ("annotated", "annotated")):
        if name not in items:
            raise ReportError(f"{run}/report.json: no power item {name}")
        out(f"{label:<14}{items[name]}")
    for note in report["checks"]["power"].get("notes", []):
        out(f"note          {note}")
    if not re.search(rf"\b{pins}\b", items["annotated"]):
        raise ReportError(f"power/power.log counts {pins} pins, and the report {items['annotated']!r}")
    out("")

    # Totals against the sign-off figures
    cells_w = sum(row[5] for row in instances)
    macros_mw = figures["macro_power_mw"]
    total_mw = cells_w * 1e3 + macros_mw
    apart_pct = 100.0 * abs(total_mw - figures["power_mw"]) / figures["power_mw"]
    out("Power at the workload, mW")
    out(f"  sign-off total              {figures['power_mw']:9.3f}")
    out(f"  instance table              {cells_w * 1e3:9.3f}  (power/instances.tsv, {len(instances)} rows)")
    out(f"  hardened blocks             {macros_mw:9.3f}  (sign-off macro_power_mw)")
    out(f"  table and blocks            {total_mw:9.3f}  ({apart_pct:.4f}% from the sign-off total)")
    out(f"  internal, switching, leak   {figures['internal_power_mw']:.3f}, {figures['switching_power_mw']:.3f}, "
        f"{figures['leakage_power_mw']:.3f} (sign-off, blocks aside)")
    if apart_pct > AGREEMENT_PCT:
        raise ReportError(f"the instance table and blocks give {total_mw:.3f} mW, {apart_pct:.2f}% from the "
                          f"sign-off's {figures['power_mw']:.3f} mW")
    out("")
    kinds, repair_logic, block_masters = split_by_kind(level, instances, masters, macros_mw)

    # Unit groups
    print(f"power_report: grouping the instances of {run / 'layout' / 'final.v'}")
    owners, how = assign_groups(level, settings, run / "layout" / "final.v", masters)
    print(f"power_report: reading the voltage files of {run / 'ir'}")
    blocks = {name: master["size"] for name, master in masters.items() if master["class"] == "BLOCK"}
    die, boxes = read_placement(run / "layout" / "final.def", blocks)
    volts = {}
    voltages = {}
    for net in report["drops"]:
        volts[net] = read_reference_volts(run / "ir" / f"{net}.tcl")
        voltages[net] = read_voltages(run / "ir" / f"{net}.voltage.csv", volts[net], logs[net]["supply_v"] == 0.0)
    places = voltages[next(iter(voltages))]
    block_count = defaultdict(int)
    for name, owner in owners.items():
        if owner.startswith("hardened "):
            block_count[owner] += 1
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    placed = defaultdict(lambda: defaultdict(float))
    found_by = defaultdict(int)
    for name, cell, internal, switching, leakage, total in instances:
        if total == 0.0 and name not in owners:
            continue
        if name not in owners:
            raise ReportError(f"instance {name} of power/instances.tsv is not in layout/final.v")
        group = groups[owners[name]]
        group[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            group[index] += value * 1e3
        found_by[how[name]] += 1
        if boxes and name in places:
            placed[owners[name]][region(die, boxes, places[name][1], places[name][2])] += total
    for owner, count in block_count.items():
        each_mw = macros_mw / sum(block_count.values())
        groups[owner] = [count, float("nan"), float("nan"), float("nan"), each_mw * count]
    columns = settings["unit keys"]

    def rank(owner):
        if owner.startswith("hardened "):
            return (0, owner)
        if owner.split(":")[0] in columns:
            return (1 + columns.index(owner.split(":")[0]), owner)
        return (len(columns) + 1, owner == "clock tree", owner == "logic of several units", owner)

    order = sorted(groups, key=rank)
    out("Power by unit group, mW (internal, switching and leakage of each cell, with its output net)")
    out(f"  {'group':<30}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>9}{'total':>9}{'share':>8}"
        + ("  placed, by power" if boxes else ""))
    for owner in order:
        count, internal, switching, leakage, total = groups[owner]
        parts = "".join(f"{value:>{width}.3f}" if value == value else f"{'':>{width}}"
                        for value, width in ((internal, 10), (switching, 10), (leakage, 9)))
        where = sorted(placed[owner].items(), key=lambda item: -item[1])[:2]
        share = sum(placed[owner].values())
        where = ", ".join(f"{part} {100.0 * power / share:.0f}%" for part, power in where
                          if share > 0.0 and power >= 0.005 * share)
        out(f"  {owner:<30}{count:>7}{parts}{total:>9.3f}{100.0 * total / total_mw:>7.1f}%  {where}".rstrip())
    grouped_mw = sum(group[4] for group in groups.values())
    out(f"  {'total':<30}{sum(group[0] for group in groups.values()):>7}{'':>29}{grouped_mw:>9.3f}")
    out("  cells sorted by name {name}, by the unit that alone drives them {driven}, by the unit that "
        "alone loads them {driving}, in no unit {none}".format(**{key: found_by.get(key, 0) for key in
                                                                 ("name", "driven", "driving", "none")}))
    if block_count:
        out("  each hardened block counts with its own run's power, as the sign-off does")
    gates = [row for row in instances if CLOCK_GATE.match(row[1])]
    gates_mw = sum(row[5] for row in gates) * 1e3
    if "clock_power_mw" in figures:
        out(f"  clock tree {groups['clock tree'][4]:.3f} mW and {len(gates)} clock gates {gates_mw:.3f} mW (counted "
            f"in their units) make {groups['clock tree'][4] + gates_mw:.3f} mW, the sign-off's clock power "
            f"{figures['clock_power_mw']:.3f} mW")
    for key in settings["unit keys"]:
        alternatives = re.fullmatch(r"\^\((.*)\)\\\.", settings[key])
        for unit in alternatives.group(1).split("|") if alternatives else []:
            if not any(re.match(rf"^{unit}\.", name) for name in owners):
                out(f"  no instance keeps the name {unit}, so its gates count with the group that they drive "
                    "or that drives them")
    out("")

    # Cell kinds
    kinds_mw = sum(row[4] for row in kinds.values())
    out("Power by cell kind, mW (by instance name, and by master where the name is not enough)")
    out(f"  {'kind':<38}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>9}{'total':>9}{'share':>8}")
    for kind in KIND_ORDER[level]:
        count, internal, switching, leakage, total = kinds[kind]
        if count == 0 and kind in OPTIONAL_KINDS:
            continue
        parts = "".join(f"{value:>{width}.3f}" if value == value else f"{'':>{width}}"
                        for value, width in ((internal, 10), (switching, 10), (leakage, 9)))
        out(f"  {kind:<38}{count:>7}{parts}{total:>9.3f}{100.0 * total / total_mw:>7.1f}%")
    out(f"  {'total':<38}{sum(row[0] for row in kinds.values()):>7}{'':>29}{kinds_mw:>9.3f}")
    out("  fillers, taps and decaps are left out, and spare cells count as spares whatever their master")
    for master, count in sorted(block_masters.items()):
        out(f"  hardened blocks: {count} {master}, with the sign-off's macro power as in the unit groups")
    if repair_logic[0]:
        out(f"  {repair_logic[0]} cells named by timing repair are logic gates, not buffers, and count as other "
            f"logic ({repair_logic[1]:.3f} mW)")
    out("")

    # Static drop
    power = {row[0]: row[5] for row in instances}
    cells = {row[0]: row[1] for row in instances}
    limit = max(drop["limit_pct"] for drop in report["drops"].values())
    out(f"Static IR drop at the workload's power (sign-off limit {limit}% of the supply at this level)")
    out(f"  The drop is static, so it is linear in the load current: at {POWER_SCALE} times the power it is "
        f"{POWER_SCALE} times as large.")
    out(f"  {'net':<5}{'worst mV':>9}{'%':>8}{f'x{POWER_SCALE} mV':>11}{'%':>8}{'average mV':>12}  place")
    worst = {}
    for net, drop in report["drops"].items():
        log = logs[net]
        terminals = voltages[net]

        # Hold the records of the worst drop to each other
        peak = max(terminal[0] for terminal in terminals.values())
        if drop["instance"] not in terminals:
            raise ReportError(f"{net}: the worst instance {drop['instance']} is not in the voltage file")
        if abs(terminals[drop["instance"]][0] - peak) > 2e-6:
            raise ReportError(f"{net}: {drop['instance']} is not at the voltage file's worst drop")
        peak_mv = peak * 1e3
        if abs(peak_mv - drop["mv"]) > 0.006 or abs(log["worst_drop_v"] * 1e3 - peak_mv) > 0.01 * peak_mv:
            raise ReportError(f"{net}: the voltage file's worst drop {peak_mv:.3f} mV, the log's "
                              f"{log['worst_drop_v'] * 1e3:.3f} mV and the report's {drop['mv']} mV disagree")

        worst[net] = (peak_mv, volts[net])
        pct = 100.0 * peak / volts[net]
        out(f"  {net:<5}{peak_mv:>9.3f}{pct:>8.3f}{POWER_SCALE * peak_mv:>11.3f}{POWER_SCALE * pct:>8.3f}"
            f"{log['average_drop_v'] * 1e3:>12.3f}  ({drop['x']:.3f}, {drop['y']:.3f}), "
            f"{region(die, boxes, drop['x'], drop['y'])}")
        out(f"       worst at {drop['instance']} ({cells.get(drop['instance'], '?')}), "
            f"group {owners.get(drop['instance'], 'none')}")

        # Name what draws current around the worst point
        around = defaultdict(lambda: [0, 0.0])
        for name in near(terminals, drop["x"], drop["y"], NEAR_UM):
            if power.get(name, 0.0) > 0.0:
                around[owners.get(name, "none")][0] += 1
                around[owners.get(name, "none")][1] += power[name] * 1e3
        ranked = sorted(around.items(), key=lambda item: -item[1][1])[:3]
        out(f"       within {NEAR_UM:g} um: " + ", ".join(f"{owner} {count} cells {mw:.3f} mW"
                                                           for owner, (count, mw) in ranked))
        terminal_drops = {name: terminals[name][0] * 1e3 for name in boxes if name in terminals}
        if terminal_drops:
            name = max(terminal_drops, key=terminal_drops.get)
            out(f"       at the blocks' supply terminals: {min(terminal_drops.values()):.3f} to "
                f"{terminal_drops[name]:.3f} mV, the most at {name}")
    out("")
    return report, worst, len(boxes), lines


def levels(top, tile, count):
    """Both levels' drops added, against the target at the scaled power."""
    lines = [f"Both levels, drops added (target {TARGET_PCT:g}% of the supply at {POWER_SCALE:g} times "
             "the workload's power)"]
    lines.append(f"  {'net':<5}{'top %':>8}{'tile %':>8}{'sum %':>8}{f'x{POWER_SCALE:g} %':>9}{'margin':>9}")
    for net, (top_mv, volts) in top.items():
        if net not in tile:
            raise ReportError(f"the tile run has no drop on {net}")
        top_pct = 100.0 * top_mv * 1e-3 / volts
        tile_pct = 100.0 * tile[net][0] * 1e-3 / tile[net][1]
        scaled = POWER_SCALE * (top_pct + tile_pct)
        lines.append(f"  {net:<5}{top_pct:>8.3f}{tile_pct:>8.3f}{top_pct + tile_pct:>8.3f}{scaled:>9.3f}"
                     f"{TARGET_PCT - scaled:>9.3f}  {'met' if scaled <= TARGET_PCT else 'MISSED'}")
    lines.append("  The top's worst point and the tile's are added wherever they lie. The tile's drop is that of")
    lines.append(f"  its own run, fed at its pins, and stands for each of the {count} placed tiles.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Workload power and IR summary of a sign-off run")
    parser.add_argument("--run", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True, nargs="+", type=Path,
                        help="the level's settings, then its variant's")
    parser.add_argument("--variant", default="row", help="the layout's variant, row or column")
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--tile-run", type=Path, help="the tile's sign-off folder, to add the levels' drops")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        if (arguments.level, arguments.variant) not in UNIT_PATTERNS:
            raise ReportError(f"no unit groups for level {arguments.level} in the {arguments.variant} variant")
        settings = read_settings(arguments.settings)
        settings["unit keys"] = UNIT_PATTERNS[(arguments.level, arguments.variant)]
        for key in settings["unit keys"] + ["wide_net"]:
            if key not in settings:
                raise ReportError(f"{' '.join(str(path) for path in arguments.settings)}: no {key}")
        report, worst, count, lines = summarize(arguments.run, arguments.level, settings, arguments.lef)

        # Add the tile's own drops under the top's
        if arguments.tile_run is not None:
            if count == 0:
                raise ReportError(f"{arguments.run}: no hardened block is placed")
            tile = read_run(arguments.tile_run)
            each_mw = report["figures"]["macro_power_mw"] / count
            if abs(each_mw - tile["figures"]["power_mw"]) > 0.001 * tile["figures"]["power_mw"]:
                raise ReportError(f"each tile counts with {each_mw:.4f} mW in the top, and the tile run gives "
                                  f"{tile['figures']['power_mw']:.4f} mW")
            tile_drops = {}
            for net, drop in tile["drops"].items():
                folder = arguments.tile_run / "ir"
                volts = read_reference_volts(folder / f"{net}.tcl")
                ground = read_ir_log(folder / f"{net}.log")["supply_v"] == 0.0
                peak_mv = max(terminal[0] for terminal in read_voltages(folder / f"{net}.voltage.csv", volts,
                                                                         ground).values()) * 1e3
                if abs(peak_mv - drop["mv"]) > 0.006:
                    raise ReportError(f"{folder / (net + '.voltage.csv')}: worst drop {peak_mv:.3f} mV, and the "
                                      f"tile's report {drop['mv']} mV")
                tile_drops[net] = (peak_mv, volts)
            lines += levels(worst, tile_drops, count)
    except ReportError as error:
        print(f"power_report: FAIL {error}")
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"power_report: PASS wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
