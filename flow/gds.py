#!/usr/bin/env python3
"""Streams the routed DEF of dhe to GDS with the kit's cell layouts merged in."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--macros", default=os.environ.get("MACROS", ""))
    parser.add_argument("--allow-empty", default="fake.*", help="cells that may have no layout (regular expression)")
    arguments = parser.parse_args()

    # Layer map and LEF views
    # The kit's technology file names its LEFs relative to a folder of its own, so the reader gets
    # absolute paths here and takes only the layer map from the technology.
    technology = db.Technology()
    technology.load(os.path.join(arguments.platform, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.join(arguments.platform, "lef/asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name + ".lef") for name in arguments.macros.split()]
    config.lef_files = lefs
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    # The abstracts that the DEF brought in are emptied and the kit's GDS fills them by name. Vias that
    # the reader made from the LEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in sorted(glob.glob(os.path.join(arguments.platform, "gds/asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(path)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top.name).copy_tree(top)

    allowed = re.compile(arguments.allow_empty)
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.name != top.name and not cell.parent_cells():
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if len(list(output.top_cells())) != 1:
        print(f"error: {len(list(output.top_cells()))} top cells")
        errors += 1

    output.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}: {sum(1 for _ in output.each_cell())} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
