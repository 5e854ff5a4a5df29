#!/usr/bin/env python3
# ============================================================================
# check_macro_spacing.py    M4 horizontal space beyond the SRAM abstract
# ============================================================================

import argparse
import sys

import klayout.db as db

SPACE_UM = 0.040
MACRO = "fakeram_256x64"
M4_LAYERS = [(40, 0), (40, 251)]
MARGIN_UM = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--fault", choices=["stub"])
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
macro = layout.cell(MACRO)
if top is None or macro is None:
    sys.exit(f"FAIL  {args.gds} holds no cell {args.top if top is None else MACRO}")

layers = [layout.find_layer(layer, datatype) for layer, datatype in M4_LAYERS]
layers = [index for index in layers if index is not None]
if not layers:
    sys.exit("FAIL  no M4 layer in the GDS")
space = int(round(SPACE_UM / layout.dbu))
margin = int(round(MARGIN_UM / layout.dbu))


def horizontal_space(region):
    # Facing vertical edges closer than the rule, as projected in x
    pairs = region.space_check(space, False, db.Metrics.Projection)
    return {str(pair.normalized()) for pair in pairs
            if pair.first.dx() == 0 and pair.second.dx() == 0}


def m4_region(cell, window, trans=db.ICplxTrans()):
    region = db.Region()
    for index in layers:
        region.insert(db.Region(cell.begin_shapes_rec_touching(index, window.transformed(trans.inverted()))).transformed(trans))
    return (region & db.Region(window)).merged()


instances = [inst for inst in top.each_inst() if inst.cell_index == macro.cell_index()]
if not instances:
    sys.exit(f"FAIL  no instance of {MACRO} in {args.top}")

# A routed stub 30 nm from the end of the first instance's lowest M4 rail
if args.fault == "stub":
    first = instances[0]
    rail = min((shape.bbox().transformed(first.cplx_trans) for index in layers
                for shape in macro.shapes(index).each() if 2 * shape.bbox().width() > macro.bbox().width()),
               key=lambda box: box.bottom, default=None)
    if rail is None:
        sys.exit(f"FAIL  no M4 rail in {MACRO}")
    gap = int(round(0.030 / layout.dbu))
    stub = db.Box(rail.right + gap, rail.bottom, rail.right + gap + 10 * gap, rail.bottom + rail.height())
    if rail.right + gap > first.bbox().right:
        stub = db.Box(rail.left - gap - 10 * gap, rail.bottom, rail.left - gap, rail.bottom + rail.height())
    top.shapes(layers[0]).insert(stub)

# Markers of the whole die's M4 against those inside each macro alone
inside = set()
for inst in instances:
    inside |= horizontal_space(m4_region(macro, inst.bbox().enlarged(margin, margin), inst.cplx_trans))
found = horizontal_space(m4_region(top, top.bbox()))
added = sorted(found - inside)

print(f"M4 markers of {SPACE_UM * 1000:.0f} nm horizontal space: {len(found)} in the die, "
      f"{len(inside)} inside {len(instances)} {MACRO} instances alone")
for pair in added[:10]:
    print(f"    added {pair}")
if added:
    print(f"MACRO-SPACING FAIL  {len(added)} markers beyond those inside the {MACRO} abstract")
    sys.exit(1)
print(f"MACRO-SPACING PASS  every marker lies inside the {MACRO} abstract")
