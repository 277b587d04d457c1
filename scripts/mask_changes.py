# Mask layers that differ between two GDS files of one design
#
# Run as: klayout -zz -r scripts/mask_changes.py -rd old=GDS -rd new=GDS
#   -rd top=NAME -rd layers=LYP -rd expected="M2 V1 ..." [-rd out=REPORT]
#   [-rd window="X0 Y0 X1 Y1"]
# Each drawing layer of the kit's layer table is compared whole, the blocks
# inside each file included, and the area that differs is reported. The check
# passes when the layers with a difference are exactly the expected ones.

import re
import sys

import pya


def say(message):
    print("mask_changes: " + message, flush=True)


def stop(message):
    print("mask_changes: FAIL " + message, flush=True)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if value is None:
        stop("no value for " + name)
    return value


# Drawing layers of the kit, by name
names = {}
for match in re.finditer(r"<name>(\d+)\s*/\s*0\s+(\S+) drawing</name>", open(argument("layers")).read()):
    names[(int(match.group(1)), 0)] = match.group(2)
if not names:
    stop("no drawing layer in " + argument("layers"))


def read(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(argument("top"))
    if top is None:
        stop("no cell %s in %s" % (argument("top"), path))
    return layout, top


old_layout, old_top = read(argument("old"))
window = globals().get("window")
new_layout, new_top = read(argument("new"))
say("comparing %s with %s on %d drawing layers" % (argument("new"), argument("old"), len(names)))

changed = []
lines = []
store_old = pya.DeepShapeStore()
store_new = pya.DeepShapeStore()
for (number, datatype), name in sorted(names.items()):
    old_index = old_layout.find_layer(number, datatype)
    new_index = new_layout.find_layer(number, datatype)
    if window:
        box = pya.DBox(*[float(value) for value in window.split()])
        old_shapes = lambda index: old_top.begin_shapes_rec_overlapping(index, box)
        new_shapes = lambda index: new_top.begin_shapes_rec_overlapping(index, box)
    else:
        old_shapes = lambda index: old_top.begin_shapes_rec(index)
        new_shapes = lambda index: new_top.begin_shapes_rec(index)
    old_region = pya.Region(old_shapes(old_index), store_old) if old_index is not None else pya.Region()
    new_region = pya.Region(new_shapes(new_index), store_new) if new_index is not None else pya.Region()
    difference = old_region ^ new_region
    area = difference.area() * new_layout.dbu * new_layout.dbu
    if not difference.is_empty():
        changed.append(name)
        box = difference.bbox()
        lines.append("%s %d/%d differs over %.4f um2, within (%.3f %.3f) (%.3f %.3f) um" % (
            name, number, datatype, area, box.left * new_layout.dbu, box.bottom * new_layout.dbu,
            box.right * new_layout.dbu, box.top * new_layout.dbu))
    else:
        lines.append("%s %d/%d unchanged" % (name, number, datatype))
for line in lines:
    say(line)

report = globals().get("out")
if report:
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")

expected = argument("expected").split()
if sorted(changed) != sorted(expected):
    stop("layers with a change: %s; expected: %s" % (" ".join(changed) or "none", " ".join(expected) or "none"))
say("PASS layers with a change: %s" % " ".join(changed))
