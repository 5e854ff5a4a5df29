#!/usr/bin/env python3
# ============================================================================
# views_fault.py    copy of the views with one view spoilt
# ============================================================================

import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views

FAULTS = ("lef_pin", "lef_outline", "gds_label", "gds_outline", "lib_cut", "lib_late")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def lef_pin(source, target):
    text = open(source).read()
    found = re.search(r"^  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT)", text, re.M)
    if not found:
        sys.exit("no signal pin in %s" % source)
    name = found.group(1)
    text = text.replace("  PIN %s\n" % name, "  PIN %s_renamed\n" % name, 1)
    text = text.replace("  END %s\n" % name, "  END %s_renamed\n" % name, 1)
    open(target, "w").write(text)
    return "LEF pin %s renamed" % name


def lef_outline(source, target):
    text, count = re.subn(r"^(  SIZE [\d.]+ BY )([\d.]+)( ;)$",
                          lambda m: "%s%.3f%s" % (m.group(1), float(m.group(2)) + 2.16, m.group(3)),
                          open(source).read(), count=1, flags=re.M)
    if count != 1:
        sys.exit("no SIZE in %s" % source)
    open(target, "w").write(text)
    return "LEF one row taller"


def gds_edit(source, target, top, what):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    names = check_views.kit_layer_map()
    labels = {pair for name, pair in names.items() if name.endswith(".LABEL")}
    done = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if what == "label" and (info.layer, info.datatype) in labels:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                name = shape.text.string
                text = shape.text
                text.string = name + "_renamed"
                shape.text = text
                done = "GDS label %s renamed" % name
                break
        if what == "outline" and (info.layer, info.datatype) == names["DIEAREA"]:
            box = cell.bbox(index)
            cell.shapes(index).clear()
            cell.shapes(index).insert(db.Box(box.left, box.bottom, box.right, box.top + int(2.16 / layout.dbu)))
            done = "GDS die area one row taller"
        if done:
            break
    if not done:
        sys.exit("nothing to change in %s" % source)
    layout.write(target)
    return done


def lib_cut(source, target):
    text = open(source).read()
    open(target, "w").write(text[:len(text) // 2])
    return "Liberty cut in half"


def lib_late(source, target):
    """Every clock-to-output delay of the model 50 ps late."""
    def later(found):
        numbers = ",".join("%.5f" % (float(value) + 50.0) for value in found.group(2).split(","))
        return found.group(1) + numbers + found.group(3)

    chunks = open(source).read().split("timing() {")
    changed = 0
    for index, chunk in enumerate(chunks):
        if "timing_type : rising_edge;" in chunk:
            chunks[index], count = re.subn(
                r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)(")', later, chunk)
            changed += count
    if not changed:
        sys.exit("no clock-to-output table in %s" % source)
    open(target, "w").write("timing() {".join(chunks))
    return "%d clock-to-output tables 50 ps late" % changed


def main():
    args = parse_args()
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    # Every view is linked, and the spoilt one replaced by its copy
    spoilt = {
        "lef_pin": args.top + ".lef", "lef_outline": args.top + ".lef",
        "gds_label": args.top + ".gds", "gds_outline": args.top + ".gds",
        "lib_cut": args.top + "_TT.lib", "lib_late": args.top + "_TT.lib",
    }[args.fault]
    for name in os.listdir(args.views):
        path = os.path.join(args.views, name)
        if os.path.isfile(path) and name != spoilt:
            os.symlink(os.path.abspath(path), os.path.join(args.out, name))
    source = os.path.join(args.views, spoilt)
    target = os.path.join(args.out, spoilt)
    if args.fault == "lef_pin":
        said = lef_pin(source, target)
    elif args.fault == "lef_outline":
        said = lef_outline(source, target)
    elif args.fault.startswith("gds_"):
        said = gds_edit(source, target, args.top, args.fault[4:])
    elif args.fault == "lib_cut":
        said = lib_cut(source, target)
    else:
        said = lib_late(source, target)
    print("%s: %s" % (args.fault, said))


if __name__ == "__main__":
    main()
