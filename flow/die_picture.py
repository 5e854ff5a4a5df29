# ============================================================================
# die_picture.py    die picture by unit, with SRAMs and port sides
# ============================================================================

import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

units = [
    ("u_tracker",       0x4e79a7),
    ("u_write_buffer",  0xf28e2b),
    ("u_read_buffer",   0xe15759),
    ("u_domain_table",  0x76b7b2),
    ("u_intake",        0x59a14f),
    ("u_predictor",     0xb07aa1),
    ("u_fabric_port",   0xedc948),
    ("u_apb_bridge",    0xff9da7),
    ("u_clock_control", 0x9c755f),
    ("reset synchronizers", 0x000000),
    ("clock tree",      0x505050),
    ("unassigned",      0xbab0ac),
]
unit_colour = dict(units)

# (group, colour, test on the port name)
port_groups = [
    ("sl_*",                        0x1f5fa0, lambda name: name.startswith("sl_")),
    ("fb_*",                        0xa0302a, lambda name: name.startswith("fb_")),
    ("apb_*",                       0x2e7d32, lambda name: name.startswith("apb_")),
    ("scan_*, test_mode",           0x6a1b9a, lambda name: name.startswith("scan_") or name == "test_mode"),
    ("clocks, resets",              0x000000, lambda name: True),
]

clock_prefixes = ("clkbuf", "clkload", "delaybuf", "clock_balance", "clock_gate")
reset_units = ("u_core_reset", "u_apb_reset")

# ----------------------------------------------------------------------------
# Dump of the database
# ----------------------------------------------------------------------------

cells = {}
macros = []
pins = []
neighbours = defaultdict(list)
with open(boxes_file) as dump:
    for line in dump:
        words = line.split()
        kind = words[0]
        if kind == "database":
            database = words[1]
        elif kind == "units":
            dbu = 1.0 / int(words[1])
        elif kind == "die":
            die = db.Box(*map(int, words[1:5]))
        elif kind in ("cell", "flop"):
            cells[words[1]] = db.Box(*map(int, words[3:7]))
        elif kind == "macro":
            macros.append((words[1], db.Box(*map(int, words[3:7]))))
        elif kind == "pin":
            pins.append((words[1], db.Box(*map(int, words[2:6]))))
        elif kind == "net":
            members = words[2:]
            for member in members:
                neighbours[member].extend(other for other in members if other != member)


def named_unit(name):
    if name.startswith(clock_prefixes):
        return "clock tree"
    first = name.split(".")[0]
    if first in reset_units:
        return "reset synchronizers"
    if first in unit_colour and "." in name:
        return first
    return None


# ----------------------------------------------------------------------------
# Units of unnamed gates
# ----------------------------------------------------------------------------

# Synthesis flattens the logic, so most gates and every repair buffer carry
# no unit in their name. Each takes the unit that most of its named or
# already assigned neighbours have, one ring of the netlist at a time.
unit_of = {name: named_unit(name) for name in cells}
for name, _ in macros:
    unit_of[name] = named_unit(name)
rank = {unit: index for index, (unit, _) in enumerate(units)}
while True:
    found = {}
    for name, unit in unit_of.items():
        if unit is not None or name not in neighbours:
            continue
        votes = Counter(unit_of.get(other) for other in neighbours[name])
        votes.pop(None, None)
        votes.pop("clock tree", None)
        if votes:
            found[name] = min(votes, key=lambda unit: (-votes[unit], rank[unit]))
    if not found:
        break
    unit_of.update(found)
for name in cells:
    if unit_of[name] is None:
        unit_of[name] = "unassigned"
counts = Counter(unit_of[name] for name in cells)

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("die")
styles = []


def layer(name, fill, frame=None, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, name, fill, fill if frame is None else frame, width))
    return top.shapes(index)


def um(value):
    return int(round(value / dbu))


def label(shapes, text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    shape = db.Text(text, db.Trans(db.Point(x, y)))
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


def tint(colour, share):
    red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
    return sum(int(part + (255 - part) * share) << shift for part, shift in ((red, 16), (green, 8), (blue, 0)))


outline = layer("die", None, 0x303030, width=2)
outline.insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top), db.Point(die.right, die.top),
                        db.Point(die.right, die.bottom), db.Point(die.left, die.bottom)], 0))

# Macros, tinted by their unit
macro_shapes = {}
for name, box in macros:
    unit = unit_of[name] or "unassigned"
    if unit not in macro_shapes:
        macro_shapes[unit] = layer("macro " + unit, tint(unit_colour[unit], 0.75), 0x303030, width=1)
    macro_shapes[unit].insert(box)

# Standard cells
cell_shapes = {unit: layer(unit, colour) for unit, colour in units}
for name, box in cells.items():
    cell_shapes[unit_of[name]].insert(box)

# Ports, as bars outside their edge
bar = um(3.0)
port_shapes = {group: layer(group, colour) for group, colour, _ in port_groups}
side_span = defaultdict(lambda: [None, None])
for name, box in pins:
    group = next(group for group, _, test in port_groups if test(name.split("[")[0]))
    centre = box.center()
    if box.left <= die.left:
        mark = db.Box(die.left - bar, centre.y - um(0.1), die.left - um(0.5), centre.y + um(0.1))
        side = ("west", group)
    elif box.right >= die.right:
        mark = db.Box(die.right + um(0.5), centre.y - um(0.1), die.right + bar, centre.y + um(0.1))
        side = ("east", group)
    else:
        width = um(0.6) if name == "clk" else um(0.1)
        mark = db.Box(centre.x - width, die.top + um(0.5), centre.x + width, die.top + (2 * bar if name == "clk" else bar))
        side = ("north", name if name == "clk" else group)
    port_shapes[group].insert(mark)
    low, high = (mark.bottom, mark.top) if side[0] != "north" else (mark.left, mark.right)
    span = side_span[side]
    span[0] = low if span[0] is None else min(span[0], low)
    span[1] = high if span[1] is None else max(span[1], high)

# ----------------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------------

# Text takes the colour of its layer, so each port label is drawn on its
# group's layer. The font is a bitmap font of fixed size, about 2.9 um a
# character at this scale.
char = um(2.9)
row = um(4.8)
texts = layer("text", None, 0x000000, width=0)
port_texts = {group: layer(group + " text", None, colour, width=0) for group, colour, _ in port_groups}

roles = {"u_wbuf_ram": "wbuf", "u_rbuf_ram": "rbuf", "u_pred_bank": "bank"}
for name, box in macros:
    leaf = name.split(".")[1]
    role = next((short + leaf[len(key):] for key, short in roles.items() if leaf.startswith(key)), leaf)
    label(texts, role, box.center().x, box.center().y, db.HAlign.HAlignCenter)

# North labels go in the lowest row where they clear their neighbours
rows = []
for (side, group), (low, high) in sorted(side_span.items(), key=lambda item: sum(item[1])):
    middle = (low + high) // 2
    owner = "clocks, resets" if group == "clk" else group
    if side == "west":
        label(port_texts[owner], group, die.left - bar - um(1), middle, db.HAlign.HAlignRight)
    elif side == "east":
        label(port_texts[owner], group, die.right + bar + um(1), middle)
    else:
        text = {"clocks, resets": "pclk presetn rst_n", "scan_*, test_mode": "scan_* test_mode"}.get(group, group)
        extent = (middle - len(text) * char // 2 - char, middle + len(text) * char // 2 + char)
        level = 1 if group == "clk" else 0
        while any(level == used and extent[0] < right and extent[1] > left for used, left, right in rows):
            level += 1
        rows.append((level, *extent))
        label(port_texts[owner], text, middle, die.top + 2 * bar + um(1) + level * row, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)

size = um(4.0)
step = um(5.6)
x = die.right + um(22)
y = die.top - um(4)
label(texts, "standard cells by unit", x, y)
y -= step
for unit, _ in units:
    if not counts[unit]:
        continue
    cell_shapes[unit].insert(db.Box(x, y - size // 2, x + size, y + size // 2))
    label(texts, f"{unit} ({counts[unit]:,})", x + size + um(2), y)
    y -= step

y -= step // 2
label(texts, "SRAM macros", x, y)
y -= step
for short, full in (("wbuf", "u_write_buffer"), ("rbuf", "u_read_buffer"), ("bank", "u_predictor")):
    macro_shapes[full].insert(db.Box(x, y - size // 2, x + size, y + size // 2))
    label(texts, f"{short}: {full}", x + size + um(2), y)
    y -= step

y -= step // 2
label(texts, "ports", x, y)
y -= step
sides = {"sl_*": "west", "fb_*": "east"}
for group, colour, _ in port_groups:
    port_shapes[group].insert(db.Box(x, y - um(0.6), x + size, y + um(0.6)))
    label(port_texts[group], f"{group} ({sides.get(group, 'north')})", x + size + um(2), y)
    y -= step
label(texts, "M4 west and east, M5 north", x, y)
y -= step

y -= step // 2
width_um = (die.right - die.left) * dbu
height_um = (die.top - die.bottom) * dbu
for line in (f"die {width_um:.2f} x {height_um:.2f} um", f"{len(cells):,} cells, without", "taps and fill",
             "", "unnamed gates take the", "unit of their neighbours", "", "drawn by flow/die_picture.py", "from " + database):
    label(texts, line, x, y)
    y -= step * 4 // 5

window = db.Box(die.left - um(19), die.bottom - um(3), x + um(84), die.top + 2 * bar + um(3) + (max(level for level, *_ in rows) + 1) * row)

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, name, fill, frame_colour, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.frame_color = frame_colour
    node.width = width
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")

height = 860
width = int(height * window.width() / window.height())
view.save_image_with_options(image_file, width, height, 0, 3, 1.0 / 3.6, window.to_dtype(dbu), False)
