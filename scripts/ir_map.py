#!/usr/bin/env python3
# Static IR drop map of a sign-off run

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from power_report import (ReportError, read_ir_log, read_lef, read_placement, read_reference_volts, read_run,
                          read_voltages)

# Blue for little drop, red for the most
PALETTE = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]
BLOCK_FILL = 0xE0E0E0
INK = 0x000000
BIN_UM = 2.16
PIXELS_PER_UM = 2.4
TEXT_UM = 7.0
GAP_UM = 14.0


def text(shapes, layer, string, x, y, size=TEXT_UM):
    """Draw upper-case text as polygons, its lower left corner at x, y in um."""
    region = db.TextGenerator.default_generator().text(string.upper(), 0.001, size)
    shapes(layer).insert(region.moved(db.Vector(round(x * 1000), round(y * 1000))))


def frame(shapes, layer, box, width=0.6):
    """Draw a box's outline alone."""
    outer = db.Region(box.to_itype(0.001))
    inner = db.Region(box.enlarged(-width, -width).to_itype(0.001))
    shapes(layer).insert(outer - inner)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of a sign-off run")
    parser.add_argument("--run", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--lef", nargs="*", type=Path, default=[], help="LEF of the hardened blocks")
    parser.add_argument("--name", required=True, help="the run's name, drawn in the title")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        print(f"ir_map: reading {arguments.run}")
        report = read_run(arguments.run)
        masters = read_lef(arguments.lef)
        blocks = {name: master["size"] for name, master in masters.items() if master["class"] == "BLOCK"}
        die, boxes = read_placement(arguments.run / "layout" / "final.def", blocks)
        nets = sorted(report["drops"])
        drops = {}
        for net in nets:
            log = read_ir_log(arguments.run / "ir" / f"{net}.log")
            volts = read_reference_volts(arguments.run / "ir" / f"{net}.tcl")
            drops[net] = read_voltages(arguments.run / "ir" / f"{net}.voltage.csv", volts, log["supply_v"] == 0.0)
    except ReportError as error:
        print(f"ir_map: FAIL {error}")
        return 1

    # Take the worst terminal of each bin, blocks aside
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    bins = {}
    for net in nets:
        grid = {}
        for name, (drop, x, y) in drops[net].items():
            if name in boxes:
                continue
            key = (int((x - die[0]) / BIN_UM), int((y - die[1]) / BIN_UM))
            grid[key] = max(grid.get(key, 0.0), drop)
        bins[net] = grid
    scale = max(max(grid.values()) for grid in bins.values())
    print(f"ir_map: {columns} x {rows} bins of {BIN_UM} um, colours up to {scale * 1e3:.3f} mV")

    # Draw one panel for each net, the first on top
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    colour_layers = [layout.layer(index + 1, 0) for index in range(len(PALETTE))]
    block_layer = layout.layer(20, 0)
    ink_layer = layout.layer(21, 0)
    outline_layer = layout.layer(22, 0)
    panel_height = height + GAP_UM + TEXT_UM
    for index, net in enumerate(nets):
        base = (len(nets) - 1 - index) * panel_height
        for (column, row), drop in bins[net].items():
            step = min(len(PALETTE) - 1, int(drop / scale * len(PALETTE)))
            box = db.DBox(column * BIN_UM, base + row * BIN_UM,
                          min(width, (column + 1) * BIN_UM), base + min(height, (row + 1) * BIN_UM))
            top.shapes(colour_layers[step]).insert(box)
        for name, (x_low, y_low, x_high, y_high) in boxes.items():
            box = db.DBox(x_low - die[0], base + y_low - die[1], x_high - die[0], base + y_high - die[1])
            top.shapes(block_layer).insert(box)
            frame(top.shapes, outline_layer, box)
            drop_mv = drops[net][name][0] * 1e3 if name in drops[net] else None
            if drop_mv is not None:
                text(top.shapes, ink_layer, f"{drop_mv:.2f}", box.center().x - 2.5 * TEXT_UM, box.center().y - TEXT_UM / 2)
        frame(top.shapes, outline_layer, db.DBox(0, base, width, base + height))

        # Ring the worst point
        worst = report["drops"][net]
        x = worst["x"] - die[0]
        y = base + worst["y"] - die[1]
        frame(top.shapes, ink_layer, db.DBox(x - 4, y - 4, x + 4, y + 4), 1.0)
        label = f"{net} WORST {worst['mv']:.2f} AT {worst['x']:.0f}, {worst['y']:.0f}"
        text(top.shapes, ink_layer, label, 0, base + height + 2)

    # Title and colour scale
    title_y = len(nets) * panel_height
    text(top.shapes, ink_layer, f"{report['top']} static IR drop, run {arguments.name}", 0, title_y)
    legend_y = -GAP_UM - 8
    step_width = 18.0
    for step, layer in enumerate(colour_layers):
        top.shapes(layer).insert(db.DBox(step * step_width, legend_y, (step + 1) * step_width, legend_y + 8))
        text(top.shapes, ink_layer, f"{scale * 1e3 * step / len(PALETTE):.1f}", step * step_width,
             legend_y - TEXT_UM - 2, TEXT_UM * 0.8)
    text(top.shapes, ink_layer, f"{scale * 1e3:.1f}", len(PALETTE) * step_width, legend_y - TEXT_UM - 2,
         TEXT_UM * 0.8)
    text(top.shapes, ink_layer, "drop in millivolts; grey: tiles, with the drop at their terminal",
         (len(PALETTE) + 2) * step_width, legend_y + 1, TEXT_UM * 0.8)

    # Render with solid fills on a white ground
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.show_layout(layout, False)
    view.max_hier()
    styles = [(layer, colour, 0) for layer, colour in zip(colour_layers, PALETTE)]
    styles += [(block_layer, BLOCK_FILL, 0), (outline_layer, 0x606060, 0), (ink_layer, INK, 0)]
    for layer, colour, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = cellview
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    picture = top.dbbox().enlarged(4, 4)
    pixels_x = round(picture.width() * PIXELS_PER_UM)
    pixels_y = round(picture.height() * PIXELS_PER_UM)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(arguments.out), pixels_x, pixels_y, 0, 1, 0, picture, False)
    print(f"ir_map: PASS wrote {arguments.out}, {pixels_x} x {pixels_y} pixels, "
          f"{arguments.out.stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
