#!/usr/bin/env python3
"""Wiring edits of a metal-only ECO on a routed DEF.

cut:    take the wire of each net off the pins that leave it, and the stub
        that then leads nowhere, on M1 to M4 and V1 to V3 only
splice: add the wiring that the router gave the ECO's nets to the cut DEF
next-anchor: move a branch that failed the rule check, or whose pin the
        router could not reach, to its next old pin
"""

import argparse
import collections
import re
import sys

CUT_LAYERS = {"M1", "M2", "M3", "M4"}
CUT_VIAS = {("M1", "M2"), ("M2", "M3"), ("M3", "M4")}


def fail(message):
    print(f"eco_def: FAIL {message}")
    sys.exit(1)


# Nets section
def split_nets(lines):
    """Return (head, nets, tail): nets maps a name to the lines of its statement."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = collections.OrderedDict()
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped[2:].split()[0]
            nets[current] = [line]
        elif current is None:
            fail(f"unparsed line in NETS: {line.rstrip()}")
        else:
            nets[current].append(line)
    return lines[:start + 1], nets, lines[end:]


def net_parts(statement):
    """Split a net statement into its connection text and its routing text."""
    text = "".join(statement)
    match = re.search(r"\+ ROUTED\b", text)
    if not match:
        head = text.rstrip()
        if not head.endswith(";"):
            fail(f"no end of statement in {text[:60]}")
        return head[:-1].rstrip(), ""
    head = text[:match.start()].rstrip()
    routing = text[match.end():].rstrip()
    if not routing.endswith(";"):
        fail(f"no end of statement in {text[:60]}")
    return head, routing[:-1]


def via_layers(name, def_vias):
    if name in def_vias:
        return def_vias[name]
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if match:
        return f"M{match.group(1)}", f"M{match.group(2)}"
    fail(f"via {name} has no known layers")


def read_def_vias(lines):
    vias = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside and line.strip().startswith("- "):
            name = line.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
            if layers:
                vias[name] = (layers.group(1), layers.group(2))
            else:
                metals = sorted(set(re.findall(r"RECT (M\d)", line)))
                if len(metals) != 2:
                    fail(f"via {name} has no two metal layers")
                vias[name] = (metals[0], metals[1])
    return vias


class Element:
    """One wire segment, via or patch of a net's regular wiring."""

    def __init__(self, kind, layer, points, via=None, rect=None, ext=(None, None)):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.ext = ext
        self.removed = False

    def nodes(self, def_vias):
        if self.kind == "seg":
            return [(self.layer, *self.points[0]), (self.layer, *self.points[1])]
        if self.kind == "via":
            bottom, top = via_layers(self.via, def_vias)
            return [(bottom, *self.points[0]), (top, *self.points[0])]
        return [(self.layer, *self.points[0])]

    def layers(self, def_vias):
        if self.kind == "via":
            return via_layers(self.via, def_vias)
        return (self.layer,)

    def text(self):
        x, y = self.points[0]
        if self.kind == "seg":
            ext0 = f" {self.ext[0]}" if self.ext[0] is not None else ""
            ext1 = f" {self.ext[1]}" if self.ext[1] is not None else ""
            x1, y1 = self.points[1]
            return f"{self.layer} ( {x} {y}{ext0} ) ( {x1} {y1}{ext1} )"
        if self.kind == "via":
            return f"{self.layer} ( {x} {y} ) {self.via}"
        return f"{self.layer} ( {x} {y} ) RECT ( {' '.join(str(v) for v in self.rect)} )"


def parse_routing(routing, def_vias):
    """Return a list of paths, each (text, elements)."""
    paths = []
    for text in re.split(r"\bNEW\b", routing):
        text = text.strip()
        if not text:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", text)
        layer = tokens[0]
        elements = []
        point = None
        ext = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new_ext = int(values[2]) if len(values) > 2 else None
                if point is not None and (x, y) != point:
                    elements.append(Element("seg", layer, [point, (x, y)], ext=(ext, new_ext)))
                point, ext = (x, y), new_ext
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                rect = [int(v) for v in tokens[index + 2:close]]
                elements.append(Element("patch", layer, [point], rect=rect))
                index = close + 1
            elif token == "VIRTUAL":
                fail("virtual wiring is not handled")
            else:
                bottom, top = via_layers(token, def_vias)
                elements.append(Element("via", layer, [point], via=token))
                layer = top if layer == bottom else bottom
                index += 1
        paths.append((text, elements))
    return paths


def split_segments(paths, def_vias):
    """Split segments at every node of the same layer that lies inside them."""
    nodes = set()
    for _, elements in paths:
        for element in elements:
            nodes.update(element.nodes(def_vias))
    by_layer = collections.defaultdict(list)
    for node in nodes:
        by_layer[node[0]].append(node[1:])
    result = []
    for text, elements in paths:
        split = []
        for element in elements:
            if element.kind != "seg":
                split.append(element)
                continue
            (x0, y0), (x1, y1) = element.points
            inner = []
            for x, y in by_layer[element.layer]:
                if x0 == x1 == x and min(y0, y1) < y < max(y0, y1):
                    inner.append((x, y))
                elif y0 == y1 == y and min(x0, x1) < x < max(x0, x1):
                    inner.append((x, y))
            if not inner:
                split.append(element)
                continue
            inner.sort(key=lambda p: abs(p[0] - x0) + abs(p[1] - y0))
            chain = [(x0, y0)] + inner + [(x1, y1)]
            for index in range(len(chain) - 1):
                ext = (element.ext[0] if index == 0 else None, element.ext[1] if index == len(chain) - 2 else None)
                split.append(Element("seg", element.layer, [chain[index], chain[index + 1]], ext=ext))
        result.append((text, split))
    return result


# Geometry
def element_boxes(element, def_vias, widths):
    """Boxes of an element on metal layers, for the test against pin shapes."""
    if element.kind == "seg":
        (x0, y0), (x1, y1) = element.points
        half = widths[element.layer] // 2
        return [(element.layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)]
    if element.kind == "via":
        x, y = element.points[0]
        return [(layer, x, y, x, y) for layer in via_layers(element.via, def_vias)]
    x, y = element.points[0]
    dx0, dy0, dx1, dy1 = element.rect
    return [(element.layer, x + dx0, y + dy0, x + dx1, y + dy1)]


def overlaps(box, shape):
    layer, x0, y0, x1, y1 = box
    return layer == shape[0] and x0 <= shape[3] and shape[1] <= x1 and y0 <= shape[4] and shape[2] <= y1


def touches(element, shapes, def_vias, widths):
    return any(overlaps(box, shape) for box in element_boxes(element, def_vias, widths) for shape in shapes)


def removable(element, def_vias):
    if element.kind == "via":
        return tuple(via_layers(element.via, def_vias)) in CUT_VIAS
    return element.layer in CUT_LAYERS


def components(elements, def_vias):
    """Connected groups of the connecting elements, as a map element -> group."""
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for element in elements:
        if element.kind == "patch":
            continue
        nodes = element.nodes(def_vias)
        for node in nodes[1:]:
            parent[find(node)] = find(nodes[0])
    return {id(element): find(element.nodes(def_vias)[0]) for element in elements}


def pins_connected(elements, pins, def_vias, widths):
    """Number of wire groups that the pins touch, and the pins that touch none."""
    live = [element for element in elements if not element.removed]
    group = components(live, def_vias)
    groups = set()
    loose = []
    for pin, shapes in pins.items():
        touched = {group[id(element)] for element in live if touches(element, shapes, def_vias, widths)}
        if not touched:
            loose.append(pin)
        groups |= touched
    return len(groups), loose


def repair_anchors(elements, pins, def_vias, widths):
    """One pin of each wire group that the pins touch."""
    live = [element for element in elements if not element.removed]
    group = components(live, def_vias)
    anchors = {}
    for pin, shapes in sorted(pins.items()):
        for element in live:
            if touches(element, shapes, def_vias, widths):
                anchors.setdefault(group[id(element)], pin)
    return list(anchors.values())


def cut_pin(net, elements, pin, pins, def_vias, widths):
    """Remove the wire at a pin and the stub behind it; return what was removed."""
    shapes = pins[pin]
    others = {name: value for name, value in pins.items() if name != pin}
    start = [element for element in elements if not element.removed and touches(element, shapes, def_vias, widths)]
    if not start:
        fail(f"{net}: no wire touches {pin}")
    for element in start:
        if not removable(element, def_vias):
            fail(f"{net}: the wire at {pin} is on {'/'.join(element.layers(def_vias))}")
        element.removed = True
    removed = list(start)

    # Follow the wire while it leads nowhere else
    incident = collections.defaultdict(list)
    for element in elements:
        for node in element.nodes(def_vias):
            incident[node].append(element)
    frontier = [node for element in start for node in element.nodes(def_vias)]
    chain = []
    while frontier:
        node = frontier.pop()
        if any(node[0] == shape[0] and shape[1] <= node[1] <= shape[3] and shape[2] <= node[2] <= shape[4]
               for value in others.values() for shape in value):
            continue
        live = [element for element in incident[node] if not element.removed and element.kind != "patch"]
        if not live:
            for element in incident[node]:
                if element.kind == "patch" and not element.removed:
                    element.removed = True
                    removed.append(element)
            continue
        if len(live) > 1:
            continue
        element = live[0]
        if not removable(element, def_vias):
            # Keep the last wire segment under a held via, so that no lone
            # via landing is left
            while chain and chain[-1].kind != "seg":
                chain.pop().removed = False
            if chain:
                chain.pop().removed = False
            continue
        element.removed = True
        removed.append(element)
        chain.append(element)
        frontier.extend(other for other in element.nodes(def_vias) if other != node)
    return [element for element in removed if element.removed]


def routing_text(paths):
    statements = []
    for text, elements in paths:
        if not any(element.removed for element in elements):
            statements.append(text)
        else:
            statements.extend(element.text() for element in elements if not element.removed)
    if not statements:
        return ""
    return "      + ROUTED " + "\n      NEW ".join(statements)


def read_pins(path):
    pins = collections.defaultdict(lambda: collections.defaultdict(list))
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        net, pin, layer, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        pins[net][pin].append((layer, int(x0), int(y0), int(x1), int(y1)))
    return pins


def read_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
    return widths


def command_cut(args):
    lines = open(args.def_in).readlines()
    def_vias = read_def_vias(lines)
    widths = read_widths(args.lef)
    head, nets, tail = split_nets(lines)
    pins = read_pins(args.pins)
    shapes_of = {pin: shapes for net_pins in pins.values() for pin, shapes in net_pins.items()}
    cuts = collections.defaultdict(list)
    for line in open(args.cuts):
        if line.startswith("#") or not line.strip():
            continue
        net, pin = line.rstrip("\n").split("\t")
        cuts[net].append(pin)

    repairs = open(args.repairs, "w")
    repairs.write("# net\tkind\tpins to join\n")
    report = open(args.report, "w")
    report.write("# net\tpin\tremoved wiring\n")
    for net, moved in cuts.items():
        if net not in nets:
            fail(f"no net {net}")
        connection, routing = net_parts(nets[net])
        if not routing:
            fail(f"{net} has no wiring to cut")
        paths = split_segments(parse_routing(routing, def_vias), def_vias)
        elements = [element for _, items in paths for element in items]

        # Shapes of the pins before the change: those that stay, and those that leave
        kept = {pin: shapes for pin, shapes in pins[net].items()}
        groups_before, loose_before = pins_connected(elements, kept, def_vias, widths)
        everything = dict(kept)
        for pin in moved:
            if pin in everything:
                fail(f"{pin} is still on {net}")
            if pin not in shapes_of:
                fail(f"no shapes of {pin}")
            everything[pin] = shapes_of[pin]
        for pin in moved:
            removed = cut_pin(net, elements, pin, everything, def_vias, widths)
            layers = collections.Counter(layer for element in removed for layer in
                                         (["-".join(element.layers(def_vias))] if element.kind == "via" else [element.layer]))
            report.write(f"{net}\t{pin}\t{' '.join(f'{layer}:{count}' for layer, count in sorted(layers.items()))}\n")
            print(f"eco_def: {net} leaves {pin}: removed {' '.join(f'{layer} x{count}' for layer, count in sorted(layers.items()))}")
        groups_after, loose_after = pins_connected(elements, kept, def_vias, widths)
        if len(loose_after) > len(loose_before):
            fail(f"{net}: the cut leaves {len(loose_after) - len(loose_before)} more pins without wire")
        if groups_after > groups_before:
            # The wire ran through a pin that left: join the parts again with a
            # branch from a pin of each part
            anchors = repair_anchors(elements, kept, def_vias, widths)
            repairs.write(f"{net}\trepair\t{' '.join(anchors)}\n")
            print(f"eco_def: {net} falls into {groups_after} parts at the cut; a branch joins {' '.join(anchors)}")
        for pin in moved:
            if any(not element.removed and touches(element, everything[pin], def_vias, widths) for element in elements):
                fail(f"{net}: wire still touches {pin}")
        text = routing_text(paths)
        nets[net] = [connection + ("\n" + text if text else "") + " ;\n"]
    report.close()
    repairs.close()

    with open(args.def_out, "w") as out:
        out.writelines(head)
        for statement in nets.values():
            out.writelines(statement)
        out.writelines(tail)
    print(f"eco_def: cut {sum(len(pins) for pins in cuts.values())} pins off {len(cuts)} nets")


def command_splice(args):
    lines = open(args.def_in).readlines()
    head, nets, tail = split_nets(lines)
    routed_lines = open(args.routed).readlines()
    _, routed, _ = split_nets(routed_lines)
    count = 0
    for line in open(args.routes):
        if line.startswith("#") or not line.strip():
            continue
        net = line.rstrip("\n").split("\t")[0]
        if net not in nets or net not in routed:
            fail(f"net {net} is missing from the DEF or the routed DEF")
        _, new_routing = net_parts(routed[net])
        if not new_routing.strip():
            fail(f"the router gave {net} no wiring")
        connection, routing = net_parts(nets[net])
        statements = [text.strip() for text in re.split(r"\bNEW\b", new_routing) if text.strip()]
        if routing.strip():
            old = [text.strip() for text in re.split(r"\bNEW\b", routing) if text.strip()]
            statements = old + statements
        nets[net] = [connection + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n"]
        count += 1
    with open(args.def_out, "w") as out:
        out.writelines(head)
        for statement in nets.values():
            out.writelines(statement)
        out.writelines(tail)
    print(f"eco_def: spliced the wiring of {count} nets")


def command_next_anchor(args):
    """Give each routed net that a rule marker or a blocked pin names its next landing pin."""
    markers = set()
    blocked = set()
    for line in open(args.drc):
        markers.update(re.findall(r"net:(\S+)", line))
        blocked.update(re.findall(r"No access point for (\S+) ", line))
    attempt = {}
    try:
        for line in open(args.anchors):
            net, index = line.split()
            attempt[net] = int(index)
    except FileNotFoundError:
        pass
    routes = {}
    for line in open(args.routes):
        if line.startswith("#") or not line.strip():
            continue
        net, kind, anchors = line.rstrip("\n").split("\t")[:3]
        routes[net] = (kind, anchors.split())
    # A router log names the pin that it could not reach, not the net
    for net, (kind, anchors) in routes.items():
        if anchors and anchors[min(attempt.get(net, 0), len(anchors) - 1)] in blocked:
            markers.add(net)
    failing = sorted(net for net in markers if net in routes)
    if not failing:
        fail(f"no rule marker names a routed net: {' '.join(sorted(markers))}")
    for net in failing:
        kind, anchors = routes[net]
        index = attempt.get(net, 0) + 1
        if kind != "branch" or index >= len(anchors):
            fail(f"{net} has no other pin to land on")
        attempt[net] = index
        print(f"eco_def: {net} lands on {anchors[index]} next")
    with open(args.anchors, "w") as out:
        for net, index in sorted(attempt.items()):
            out.write(f"{net}\t{index}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    cut = sub.add_parser("cut")
    cut.add_argument("def_in")
    cut.add_argument("cuts")
    cut.add_argument("pins")
    cut.add_argument("lef")
    cut.add_argument("def_out")
    cut.add_argument("report")
    cut.add_argument("repairs")
    splice = sub.add_parser("splice")
    splice.add_argument("def_in")
    splice.add_argument("routed")
    splice.add_argument("routes")
    splice.add_argument("def_out")
    anchor = sub.add_parser("next-anchor")
    anchor.add_argument("drc")
    anchor.add_argument("routes")
    anchor.add_argument("anchors")
    args = parser.parse_args()
    {"cut": command_cut, "splice": command_splice, "next-anchor": command_next_anchor}[args.command](args)


if __name__ == "__main__":
    main()
