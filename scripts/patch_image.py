# Picture of a metal-only change: wires added and removed between two streams
# Run as: klayout -zz -r scripts/patch_image.py -rd before=A.gds -rd after=B.gds -rd window=x0,y0,x1,y1
#   -rd image=FILE.png
# The window is in um. The cells' outlines and the after stream's M1 to M6 are drawn grey, and every
# shape of M1 to M6 and V1 to V5 that only one stream holds is drawn in colour.

import sys
import pya

layers = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0)}
boundary = (100, 0)
x0, y0, x1, y1 = (float(value) for value in window.split(","))


def fail(message):
    print("patch_image: FAIL %s" % message)
    sys.exit(1)


# Read both streams
streams = []
for path in (before, after):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("%s cannot be read: %s" % (path, error))
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    streams.append(layout)
dbu = streams[1].dbu
clip = pya.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))


# Merged shapes of one layer inside the window
def region(layout, number):
    index = layout.find_layer(*number)
    if index is None:
        fail("layer %d/%d is missing" % number)
    shapes = pya.Region(layout.top_cells()[0].begin_shapes_rec(index))
    return (shapes & pya.Region(clip)).merged()


# Build the picture's layout: grey context, then the differences
picture = pya.Layout()
picture.dbu = dbu
top = picture.create_cell("patch")
styles = []
outline = picture.layer(0, 0)
top.shapes(outline).insert(region(streams[1], boundary))
styles.append(("0/0", 0xb0b0b0, 1, 0))
added_total = removed_total = 0
for number, (name, gds) in enumerate(layers.items(), 1):
    after_shapes = region(streams[1], gds)
    before_shapes = region(streams[0], gds)
    added = after_shapes - before_shapes
    removed = before_shapes - after_shapes
    added_total += added.count()
    removed_total += removed.count()
    if name.startswith("M"):
        context = picture.layer(100 + number, 0)
        top.shapes(context).insert(after_shapes)
        styles.append(("%d/0" % (100 + number), 0xe0e0e0, 0, 0))
    added_layer = picture.layer(200 + number, 0)
    top.shapes(added_layer).insert(added)
    styles.append(("%d/0" % (200 + number), 0xd00000 if name.startswith("M") else 0x600000, 0, 1))
    removed_layer = picture.layer(300 + number, 0)
    top.shapes(removed_layer).insert(removed)
    styles.append(("%d/0" % (300 + number), 0x0050d0 if name.startswith("M") else 0x002060, 0, 1))
    print("patch_image: %s %d shapes added, %d removed in the window" % (name, added.count(), removed.count()))
if added_total + removed_total == 0:
    fail("the streams do not differ in the window")

# Draw and save
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for source, colour, width, frame_only in styles:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if frame_only == 0 and width else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(image, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print("patch_image: wrote %s" % image)
