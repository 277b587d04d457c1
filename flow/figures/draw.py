# Figure from a shapes file

import math
import os
import sys

import pya


def say(message):
    print("figure: " + message, flush=True)


def stop(message):
    print("figure: FAIL " + message, flush=True)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        stop("no value for " + name)
    return value


shapes_path = argument("shapes")
out_path = argument("out")
width = int(argument("width", "1000"))

# Read the records into one layer a style
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("figure")
styles = {}
labels = []
area = None
with open(shapes_path) as shapes:
    for number, line in enumerate(shapes, 1):
        fields = line.split()
        where = "%s:%d" % (shapes_path, number)
        if not fields:
            continue
        kind = fields[0]
        if kind == "area":
            area = pya.DBox(*[float(value) for value in fields[1:5]])
        elif kind == "style":
            name, fill, frame = fields[1:4]
            styles[name] = {
                "layer": layout.layer(len(styles) + 1, 0),
                "fill": fill,
                "frame": frame,
                "label": " ".join(fields[4:]),
                "count": 0,
            }
        elif kind in ("box", "line", "label") and fields[1] not in styles:
            stop("%s: style %s is not defined" % (where, fields[1]))
        elif kind == "box":
            box = pya.DBox(*[float(value) for value in fields[2:6]])
            top.shapes(styles[fields[1]]["layer"]).insert(box)
            styles[fields[1]]["count"] += 1
        elif kind == "line":
            x0, y0, x1, y1 = [float(value) for value in fields[3:7]]
            path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], float(fields[2]))
            top.shapes(styles[fields[1]]["layer"]).insert(path)
            styles[fields[1]]["count"] += 1
        elif kind == "label":
            labels.append((fields[1], float(fields[2]), float(fields[3]), " ".join(fields[4:])))
            styles[fields[1]]["count"] += 1
        else:
            stop("%s: unknown record %s" % (where, kind))
if area is None or not styles:
    stop("%s gives no area or no styles" % shapes_path)

# Leave a margin, so that frames on the outline are drawn
area = area.enlarged(area.width() * 0.005)

# Show each style's layer, the first style at the bottom
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, style in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(style["layer"]).layer
    node.name = name
    if style["fill"] == "none":
        node.dither_pattern = 1
    else:
        node.dither_pattern = 0
        node.fill_color = int(style["fill"][1:], 16)
    node.frame_color = int((style["frame"] if style["frame"] != "none" else style["fill"])[1:], 16)
    view.insert_layer(view.end_layers(), node)

# Draw the layout without oversampling, so that it has the styles' colours alone
height = round(width * area.height() / area.width())
image = view.get_image_with_options(width, height, 1, 1, 0.0, area, False)


# Size a scale bar of 1, 2 or 5 times a power of ten, near a sixth of the width
scale = 10 ** math.floor(math.log10(area.width() / 6))
scale *= max(step for step in (1, 2, 5) if step * scale <= area.width() / 6)
bar = round(scale / area.width() * width)
bar_text = "%g um" % scale

# Lay out the legend in rows below the layout, the scale bar at the right
# Text is drawn without antialiasing, so that the picture keeps few colours.
font = pya.QFont("DejaVu Sans")
font.setPixelSize(14)
font.setStyleStrategy(pya.QFont.NoAntialias)
metrics = pya.QFontMetrics(font)
swatch = 14
row_height = 22
gap = 24
room = width - 16 - bar - 6 - metrics.horizontalAdvance(bar_text) - gap
rows = [[]]
row_width = 0
for style in [style for style in styles.values() if style["label"]]:
    entry_width = swatch + 6 + metrics.horizontalAdvance(style["label"]) + gap
    if rows[-1] and row_width + entry_width > room:
        rows.append([])
        row_width = 0
    rows[-1].append(style)
    row_width += entry_width
legend_height = 12 + row_height * len(rows)

canvas = pya.QImage(width, height + legend_height, pya.QImage.Format_RGB32)
canvas.fill(0xFFFFFF)
painter = pya.QPainter(canvas)
painter.drawImage(0, 0, image)
painter.setFont(font)

# Write the labels centred on their points
for style_name, x, y, text in labels:
    column = round((x - area.left) / area.width() * width)
    row = round((area.top - y) / area.height() * height)
    painter.setPen(pya.QColor(styles[style_name]["frame"]))
    painter.drawText(column - metrics.horizontalAdvance(text) // 2, row + metrics.ascent() // 2, text)

# Draw each style's swatch and label
top_of_row = height + 10
for row in rows:
    column = 8
    for style in row:
        if style["fill"] != "none":
            painter.fillRect(column, top_of_row, swatch, swatch, pya.QColor(style["fill"]))
        if style["frame"] != "none":
            painter.setPen(pya.QColor(style["frame"]))
            painter.drawRect(column, top_of_row, swatch - 1, swatch - 1)
        painter.setPen(pya.QColor("#000000"))
        painter.drawText(column + swatch + 6, top_of_row + swatch - 2, style["label"])
        column += swatch + 6 + metrics.horizontalAdvance(style["label"]) + gap
    top_of_row += row_height

bar_left = width - 8 - metrics.horizontalAdvance(bar_text) - 6 - bar
bar_middle = height + 10 + swatch // 2
painter.fillRect(bar_left, bar_middle - 1, bar, 3, pya.QColor("#000000"))
painter.drawText(bar_left + bar + 6, height + 10 + swatch - 2, bar_text)
painter.end()

# Keep the few colours in a palette
# Beyond 256 colours the conversion would fall back to a fixed palette and
# change the styles' colours, so each of them is looked for in the result.
indexed = canvas.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
palette = set(colour & 0xFFFFFF for colour in indexed.colorTable())
for name, style in styles.items():
    for colour in (style["fill"], style["frame"]):
        if colour != "none" and style["count"] > 0 and int(colour[1:], 16) not in palette:
            stop("the palette lost colour %s of style %s" % (colour, name))
indexed.setText("Software", "flow/figures/draw.py, run by make figures")
if not indexed.save(out_path, "PNG", 0):
    stop("could not write " + out_path)
for name, style in styles.items():
    say("%d shapes in %s" % (style["count"], name))
say("wrote %s, %d x %d pixels, %d colours, %.0f KB" % (out_path, width, height + legend_height,
    indexed.colorCount, os.path.getsize(out_path) / 1024))
