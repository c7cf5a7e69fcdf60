#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and partitions."""
import argparse
import re
import sys

import klayout.db as db

PLATFORM = "/opt/orfs/flow/platforms/asap7"
PLATFORM_LEFS = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/lef/fakeregfile_128x64.lef",
    f"{PLATFORM}/lef/fakeram7_64x256.lef",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader options from the kit's KLayout technology, with
    # LEF paths given in full, because the technology's own are relative
    technology = db.Technology()
    technology.load(f"{PLATFORM}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = PLATFORM_LEFS + args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells from LEF are emptied and filled from the GDS libraries; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"empty cell {cell.name}, allowed: the kit has no layout for it")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    merged.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
