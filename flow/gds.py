#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds.py: routed DEF merged with cell and SRAM layouts
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

import klayout.db as db

# Metal layers of sky130 by GDS number, li1 to met5
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20
FILL = 28


def technology_copy(lyt, work):
    """Copy of the platform's technology with fill mapped to each metal's fill layer."""
    shutil.copy(os.path.join(os.path.dirname(lyt), re.sub(r"\.lyt$", ".lyp", os.path.basename(lyt))), work)
    with open(lyt) as source:
        text = source.read()
    fills = "".join(";'%s.FILL : %d/%d'" % (name, number, FILL) for name, number in METALS.items() if name != "li1")
    text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\(.*?)(\)</layer-map>)", r"\g<1>" + fills + r"\2", text, flags=re.S)
    if count != 1:
        sys.exit("gds: no LEF/DEF layer map in %s" % lyt)
    copy = os.path.join(work, os.path.basename(lyt))
    with open(copy, "w") as target:
        target.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # ------------------------------------------------------------------
    # Routed DEF
    # ------------------------------------------------------------------

    technology = db.Technology()
    technology.load(technology_copy(arguments.tech, arguments.work))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given in full, because the technology's own are
    # relative to the DEF's folder and lose the vias without an error
    config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    config.read_lef_with_def = False

    # Cells come as empty placeholders, to be filled from their GDS
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit("gds: no cell %s in %s" % (arguments.top, arguments.def_file))

    # ------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------

    for gds in arguments.gds:
        layout.read(gds)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                     if layout.cell(index).is_ghost_cell()
                     or (layout.cell(index).bbox().empty() and not layout.cell(index).name.startswith("VIA")))
    if missing:
        sys.exit("gds: %d cells without a layout: %s" % (len(missing), " ".join(missing[:10])))

    # ------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------

    # Pin shapes are copied from the pin datatype to the drawing one,
    # or wires of a parent layout can stop short of them
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    # ------------------------------------------------------------------
    # Save
    # ------------------------------------------------------------------

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)

    instances = sum(1 for _ in top.each_inst())
    print("gds: %s, %d instances of %d cells, %d pin shapes copied to drawing, %.1f MB" % (
        arguments.out, instances, top.child_cells(), copied, os.path.getsize(arguments.out) / 1e6))


if __name__ == "__main__":
    main()
