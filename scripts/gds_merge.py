#!/usr/bin/env python3
# ==========================================================================
# gds_merge.py    Final DEF and the kit's cell layouts as GDS
# ==========================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Layer map and reader settings of the kit's technology file
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, so every LEF is given by its full path
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False

    # Every master as its LEF abstract first, which gives each macro its outline
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts by name
    libraries = []
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"GDS FAIL: {path} has a unit of {library.dbu} um, the DEF was read at {layout.dbu} um")
        libraries.append(library)

    def find_cell(name):
        for library in libraries:
            if library.has_cell(name):
                return library.cell(name)
        return None

    # --------------------------------------------------------------------------
    # Cells of the DEF
    # --------------------------------------------------------------------------

    # Each placed master so far holds its LEF abstract and takes the kit's layout in place of it. The
    # reader draws the routing's vias itself, in cells named VIA_.
    outline_layer = layout.layer(db.LayerInfo(235, 0))
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    masters = sorted(name for name in masters if not name.startswith("VIA_"))
    missing = []
    boxes = []
    for name in masters:
        cell = layout.cell(name)
        source = find_cell(name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.black_box):
            # The kit has no layout of the macros. Each stays an empty cell with its outline, so the DRC
            # deck sees only the wires, straps and vias over it, and the net trace takes it as a black
            # box with the pins of its LEF.
            outline = cell.bbox_per_layer(outline_layer)
            cell.clear()
            cell.shapes(outline_layer).insert(outline)
            boxes.append(name)
        else:
            missing.append(name)

    if missing:
        print(f"GDS FAIL: no layout for {len(missing)} masters: {' '.join(sorted(missing))}")
        sys.exit(1)

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    layout.cleanup()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(arguments.gds_file, save)

    placed = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
    print(f"GDS masters {len(masters) - len(boxes)} from the kit, {len(boxes)} black boxes ({' '.join(boxes)})")
    print(f"GDS instances {placed}, cells in the file {layout.cells()}, written to {arguments.gds_file}")


if __name__ == "__main__":
    main()
