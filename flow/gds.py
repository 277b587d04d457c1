# GDS of a level from its final DEF
#
# Run as: klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd top=NAME
#   -rd platform=PLATFORM_DIR [-rd blocks="NAME=GDS ..."] [-rd block_lefs="LEF ..."]
# Cells stay instances of the kit's cells, and each hardened block is merged
# from its own GDS under its own name.

import os
import sys

import pya


def say(message):
    print("gds: " + message, flush=True)


def stop(message):
    print("gds: FAIL " + message, flush=True)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        stop("no value for " + name)
    return value


def copy_cell(target_layout, target_cell, source_layout, source_cell):
    """Copy a cell's shapes and instances, finding children by name."""
    for layer in source_layout.layer_indexes():
        shapes = source_cell.shapes(layer)
        if shapes.is_empty():
            continue
        target_layer = target_layout.layer(source_layout.get_info(layer))
        target_cell.shapes(target_layer).insert(shapes)
    for instance in source_cell.each_inst():
        child = source_layout.cell(instance.cell_index)
        target_child = target_layout.cell(child.name)
        if target_child is None:
            target_child = target_layout.create_cell(child.name)
            copy_cell(target_layout, target_child, source_layout, child)
        array = instance.cell_inst.dup()
        array.cell_index = target_child.cell_index()
        properties = 0
        if instance.prop_id:
            properties = target_layout.properties_id(source_layout.properties(instance.prop_id))
        target_cell.insert(array, properties)


platform = argument("platform")
def_file = argument("def")
out_file = argument("out")
top_name = argument("top")
blocks = dict(item.split("=", 1) for item in argument("blocks", "").split())

# Give the reader whole paths, since it takes others from the DEF's folder
block_lefs = [os.path.abspath(path) for path in argument("block_lefs", "").split()]
platform = os.path.abspath(platform)

# Read the DEF with the platform's layer map and every LEF
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
options.lefdef_config.lef_files = lefs + block_lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    stop("%s has no cell %s" % (def_file, top_name))
say("read %s, %d cells below %s" % (def_file, len(list(top.each_child_cell())), top_name))

# Empty every cell but the top and the vias, which the DEF alone defines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the kit's cells from the kit's GDS
for flavor in ("R", "L", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavor)

# Merge each block from its own GDS, keeping the top's copies of shared cells
for name, path in blocks.items():
    block = layout.cell(name)
    if block is None:
        stop("the DEF places no %s" % name)
    source = pya.Layout()
    source.read(path)
    source_top = source.cell(name)
    if source_top is None:
        stop("%s has no cell %s" % (path, name))
    block.clear()
    copy_cell(layout, block, source, source_top)
    say("merged %s from %s" % (name, path))

# Keep the tree of the top alone, and check that no cell came out empty
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    stop("%d cells have no layout: %s" % (len(empty), " ".join(sorted(empty)[:20])))
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    stop("%d cells stand outside %s: %s" % (len(orphans), top_name, " ".join(orphans[:20])))

# Write without a date, so that the same DEF gives the same GDS
save_options = technology.save_layout_options
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
say("wrote %s, %d cells" % (out_file, result.cells()))
