# Heat map picture of a density or global-route grid
# Run as: klayout -zz -r scripts/density_image.py -rd grid=FILE.csv -rd kind=density -rd macros=MACROS.csv
#   -rd image=FILE.png [-rd window=x0,y0,x1,y1]
# kind is density (cell area over bin area), congestion (demand over capacity, both directions),
# congestion_h or congestion_v.

import csv
import sys

import pya

if "window" not in globals():
    window = ""

steps = [0.1 * step for step in range(1, 11)]
ramp = [0xf7fbff, 0xdeebf7, 0xc6dbef, 0x9ecae1, 0x6baed6, 0xfdd49e, 0xfdbb84, 0xfc8d59, 0xe34a33, 0xb30000]
over_colour = 0x400040
blocked_colour = 0x909090
frame_colour = 0x000000


def fail(message):
    print("density_image: " + message)
    sys.exit(1)


def cell_value(row):
    if kind == "density":
        if float(row["macro_fraction"]) > 0.5:
            return None
        return float(row["cell_fraction"])
    directions = {"congestion": ("h", "v"), "congestion_h": ("h",), "congestion_v": ("v",)}[kind]
    demand = sum(float(row["demand_" + direction]) for direction in directions)
    capacity = sum(float(row["capacity_" + direction]) for direction in directions)
    if capacity <= 0:
        return None
    return demand / capacity


for name in ("grid", "kind", "macros", "image"):
    if name not in globals():
        fail("-rd %s= is missing" % name)
if kind not in ("density", "congestion", "congestion_h", "congestion_v"):
    fail("unknown kind %s" % kind)

# Read the grid and sort each box into a colour step
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layer_colours = ramp + [over_colour, blocked_colour, frame_colour]
layers = [layout.layer(number, 0) for number in range(len(layer_colours))]
values = []
try:
    with open(grid) as handle:
        for row in csv.DictReader(handle):
            box = pya.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
            value = cell_value(row)
            if value is None:
                top.shapes(layers[len(ramp) + 1]).insert(box)
                continue
            values.append(value)
            step = next((index for index, limit in enumerate(steps) if value < limit), len(ramp))
            top.shapes(layers[step]).insert(box)
except (KeyError, ValueError) as error:
    fail("unparsed value in %s: %s" % (grid, error))
if not values:
    fail("no values in %s" % grid)

# Draw the macros as frames
with open(macros) as handle:
    for row in csv.DictReader(handle):
        box = pya.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
        width = 0.3
        for edge in (pya.DBox(box.left, box.bottom, box.right, box.bottom + width),
                     pya.DBox(box.left, box.top - width, box.right, box.top),
                     pya.DBox(box.left, box.bottom, box.left + width, box.top),
                     pya.DBox(box.right - width, box.bottom, box.right, box.top)):
            top.shapes(layers[-1]).insert(edge)

# Keep the window's statistics for the caption
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view_box = pya.DBox(x0, y0, x1, y1)
else:
    view_box = top.dbbox()
inside = []
with open(grid) as handle:
    for row in csv.DictReader(handle):
        centre_x = (float(row["x0"]) + float(row["x1"])) / 2
        centre_y = (float(row["y0"]) + float(row["y1"])) / 2
        value = cell_value(row)
        if value is not None and view_box.contains(pya.DPoint(centre_x, centre_y)):
            inside.append(value)
inside.sort()
if inside:
    print("density_image: %s in window, %d boxes, median %.2f, p90 %.2f, max %.2f, %d at 1.0 or over" % (
        kind, len(inside), inside[len(inside) // 2], inside[int(0.9 * (len(inside) - 1))], inside[-1],
        sum(1 for value in inside if value >= 1.0)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
for number, colour in enumerate(layer_colours):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_box(view_box)
pixels_per_um = 6
view.save_image(image, int(view_box.width() * pixels_per_um), int(view_box.height() * pixels_per_um))
print("density_image: wrote %s (steps of 0.1 from light blue to dark red, purple at 1.0 and over, grey blocked)"
      % image)
