# ============================================================================
# gds.py    stream out: final DEF with the kit's cell layouts
# ============================================================================

import glob
import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, output, top = sys.argv[1:4]

lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(kit, "lef", name + ".lef") for name in ("fakeram7_64x256", "fakeram_256x64")]

# The kit's technology file names its LEFs relative to the DEF, so they are
# given here with full paths. The SRAMs have no layout and keep their LEF.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
tech_options = technology.load_layout_options
tech_options.lefdef_config.lef_files = lef_files
tech_options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(definition, tech_options)
top_index = layout.cell(top).cell_index()

# Standard cells come from the kit's layouts, vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.startswith("fakeram"):
        cell.clear()
for stream in sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(stream)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
result.write(output)
print(f"gds: {output}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
