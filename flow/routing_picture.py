# ============================================================================
# routing_picture.py    routed signal wires, whole die and a zoomed window
# ============================================================================

import os
import re
import sys

import numpy as np

import klayout.db as db
import klayout.lay as lay

boxes_file, definition, image_file = sys.argv[1:4]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

metals = ["M2", "M3", "M4", "M5", "M6", "M7"]
colours = {"M2": 0x3060d0, "M3": 0xd04040, "M4": 0x30a050, "M5": 0xe09020, "M6": 0x8050c0, "M7": 0x604020}
clock_colour = 0x000000
window_um = 4.0

# ----------------------------------------------------------------------------
# Wire widths, outline and macros
# ----------------------------------------------------------------------------

widths = {}
with open(os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")) as lef:
    current = None
    for line in lef:
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["WIDTH"] and current in metals and current not in widths:
            widths[current] = float(words[1])

macros = []
with open(boxes_file) as dump:
    for line in dump:
        words = line.split()
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "die":
            die = [int(value) for value in words[1:5]]
        elif words[0] == "macro":
            macros.append([int(value) for value in words[3:7]])

# ----------------------------------------------------------------------------
# Routed segments of the regular nets, vias and patches left out
# ----------------------------------------------------------------------------

point = r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)"
segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)?" + point + r"\s*" + point)
wires = {metal: [] for metal in metals}
clock_wires = {metal: [] for metal in metals}
in_nets = False
clock = False
with open(definition) as lines:
    for line in lines:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            clock = False
        if "+ USE CLOCK" in line:
            clock = True
        found = segment.search(line)
        if not found or found.group(1) not in wires:
            continue
        metal, x0, y0, x1, y1 = found.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        (clock_wires if clock else wires)[metal].append((int(x0), int(y0), int(x1), int(y1)))


# Segments as boxes in um, at the layer's default width
def wire_boxes(points, metal):
    if not points:
        return np.zeros((0, 4))
    ends = np.asarray(points, dtype=float) / units
    half = widths[metal] / 2
    return np.column_stack([np.minimum(ends[:, 0], ends[:, 2]) - half, np.minimum(ends[:, 1], ends[:, 3]) - half,
                            np.maximum(ends[:, 0], ends[:, 2]) + half, np.maximum(ends[:, 1], ends[:, 3]) + half])


# ----------------------------------------------------------------------------
# Rasterized metal density
# ----------------------------------------------------------------------------

# Share of each pixel covered by the boxes, overlaps added
def density(boxes, left, bottom, pixel, columns, rows, oversample=4):
    fine = pixel / oversample
    x0 = np.clip((boxes[:, 0] - left) / fine, 0, columns * oversample)
    x1 = np.clip((boxes[:, 2] - left) / fine, 0, columns * oversample)
    y0 = np.clip((boxes[:, 1] - bottom) / fine, 0, rows * oversample)
    y1 = np.clip((boxes[:, 3] - bottom) / fine, 0, rows * oversample)
    keep = (x1 > x0) & (y1 > y0)
    x0, x1, y0, y1 = x0[keep], x1[keep], y0[keep], y1[keep]
    # Thin wires are widened to one fine pixel and weighted down, so that
    # their area is kept
    left_index = np.floor(x0).astype(int)
    right_index = np.maximum(np.ceil(x1).astype(int), left_index + 1)
    bottom_index = np.floor(y0).astype(int)
    top_index = np.maximum(np.ceil(y1).astype(int), bottom_index + 1)
    weight = (x1 - x0) * (y1 - y0) / ((right_index - left_index) * (top_index - bottom_index))
    size_x = columns * oversample + 2
    size_y = rows * oversample + 2
    steps = np.zeros(size_x * size_y)
    for xs, ys, sign in ((left_index, bottom_index, 1), (right_index, bottom_index, -1),
                         (left_index, top_index, -1), (right_index, top_index, 1)):
        steps += sign * np.bincount(ys * size_x + xs, weights=weight, minlength=size_x * size_y)
    cover = steps.reshape(size_y, size_x).cumsum(0).cumsum(1)[:rows * oversample, :columns * oversample]
    return cover.reshape(rows, oversample, columns, oversample).mean(axis=(1, 3))


# Layers over white, each given as (density, colour, strength)
def composite(layers, rows, columns):
    image = np.ones((rows, columns, 3))
    for share, colour, strength in layers:
        alpha = (1 - np.exp(-strength * share))[:, :, None]
        rgb = np.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0
        image = image * (1 - alpha) + rgb * alpha
    return image


die_um = [value / units for value in die]
die_width = die_um[2] - die_um[0]
die_height = die_um[3] - die_um[1]
boxes = {metal: wire_boxes(wires[metal], metal) for metal in metals}
all_clock = np.concatenate([wire_boxes(clock_wires[metal], metal) for metal in metals])
for metal in metals:
    print(f"{metal}: {len(wires[metal])} signal and {len(clock_wires[metal])} clock segments")

# Whole die, one panel for each pair of layers and one for the clock nets
panel_rows = 400
pixel = die_height / panel_rows
panel_columns = int(np.ceil(die_width / pixel))
panels = []
for pair in (("M2", "M3"), ("M4", "M5"), ("M6", "M7")):
    shares = [(density(boxes[metal], die_um[0], die_um[1], pixel, panel_columns, panel_rows), colours[metal], 2.5)
              for metal in pair]
    panels.append((" and ".join(pair), composite(shares, panel_rows, panel_columns)))
clock_share = density(all_clock, die_um[0], die_um[1], pixel, panel_columns, panel_rows)
panels.append(("clock nets, M2 to M7", composite([(clock_share, clock_colour, 6.0)], panel_rows, panel_columns)))

# The zoomed window sits where M2 and M3 are densest
lower = sum(density(boxes[metal], die_um[0], die_um[1], pixel, panel_columns, panel_rows) for metal in ("M2", "M3"))
span = int(round(window_um / pixel))
summed = np.pad(lower, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
sums = summed[span:, span:] - summed[:-span, span:] - summed[span:, :-span] + summed[:-span, :-span]
row, column = np.unravel_index(np.argmax(sums), sums.shape)
window_left = die_um[0] + column * pixel
window_bottom = die_um[1] + row * pixel
zoom_rows = panel_columns
zoom_pixel = window_um / zoom_rows
zooms = []
for pair in (("M2", "M3"), ("M4", "M5"), ("M6", "M7")):
    shares = [(density(boxes[metal], window_left, window_bottom, zoom_pixel, zoom_rows, zoom_rows, 2), colours[metal], 3.0)
              for metal in pair]
    pair_clock = np.concatenate([wire_boxes(clock_wires[metal], metal) for metal in pair])
    shares.append((density(pair_clock, window_left, window_bottom, zoom_pixel, zoom_rows, zoom_rows, 2), clock_colour, 3.0))
    zooms.append((" and ".join(pair), composite(shares, zoom_rows, zoom_rows)))

# ----------------------------------------------------------------------------
# Picture layout, in um of the die panels
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("routing")
styles = []
images = []


def layer(fill, frame, width=1):
    styles.append((len(styles) + 1, fill, frame, width))
    return top.shapes(layout.layer(len(styles), 0))


def label(shapes, text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    shape = db.DText(text, db.DTrans(db.DPoint(x, y)))
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


def image(pixels, left, bottom, step):
    rows, columns, _ = pixels.shape
    channels = [pixels[:, :, index].ravel().tolist() for index in range(3)]
    picture = lay.Image(columns, rows, db.DCplxTrans(step, 0, False, left, bottom), *channels)
    picture.min_value = 0.0
    picture.max_value = 1.0
    images.append(picture)


def frame(shapes, left, bottom, right, top_edge):
    shapes.insert(db.DPath([db.DPoint(left, bottom), db.DPoint(left, top_edge), db.DPoint(right, top_edge),
                            db.DPoint(right, bottom), db.DPoint(left, bottom)], 0))


outlines = layer(None, 0x202020, 1)
macro_lines = layer(None, 0x909090, 1)
marks = layer(None, 0x000000, 2)
texts = layer(None, 0x000000, 0)

# Die panels in the upper row, the window's below them
gap = 14.0
lower_bottom = 0.0
upper_bottom = die_width + gap
for index, (title, pixels) in enumerate(panels):
    left = index * (die_width + gap)
    image(pixels, left, upper_bottom, pixel)
    frame(outlines, left, upper_bottom, left + die_width, upper_bottom + die_height)
    for box in macros:
        x0, y0, x1, y1 = [value / units for value in box]
        frame(macro_lines, left + x0 - die_um[0], upper_bottom + y0 - die_um[1], left + x1 - die_um[0], upper_bottom + y1 - die_um[1])
    label(texts, title, left, upper_bottom + die_height + 2, valign=db.VAlign.VAlignBottom)
    frame(marks, left + window_left - die_um[0], upper_bottom + window_bottom - die_um[1],
          left + window_left - die_um[0] + window_um, upper_bottom + window_bottom - die_um[1] + window_um)

for index, (title, pixels) in enumerate(zooms):
    left = index * (die_width + gap)
    image(pixels, left, lower_bottom, die_width / zoom_rows)
    frame(outlines, left, lower_bottom, left + die_width, lower_bottom + die_width)
    label(texts, f"{title}, window", left, lower_bottom + die_width + 2, valign=db.VAlign.VAlignBottom)

# Legend
x = 3 * (die_width + gap)
y = die_width - 4
for metal in metals + ["clock"]:
    swatch = layer(colours.get(metal, clock_colour), colours.get(metal, clock_colour))
    swatch.insert(db.DBox(x, y - 3, x + 6, y + 3))
    label(texts, metal if metal != "clock" else "clock nets", x + 9, y)
    y -= 11
y -= 4
for line in (f"window: {window_um:.0f} x {window_um:.0f} um at", f"({window_left:.1f}, {window_bottom:.1f}) um, where",
             "M2 and M3 are densest"):
    label(texts, line, x, y)
    y -= 9
label(texts, f"Regular nets of {definition} at their layer's default width, vias left out. "
      "Drawn by flow/routing_picture.py.", 0, -6)

window = db.DBox(-4, -12, 4 * die_width + 3 * gap + 4, upper_bottom + die_height + 14)

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame_colour, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.frame_color = frame_colour
    node.width = width
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for picture in images:
    view.insert_image(picture)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")

height = 860
width = int(height * window.width() / window.height())
view.save_image_with_options(image_file, width, height, 0, 1, 1.0 / 1.2, window, False)
