"""Stream a routed level's DEF to GDS with the layouts of its cells and macros."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEFs and the layer map by full path: the technology file would look for
    # them beside the DEF, and a DEF read without its LEFs loses its vias
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells and macros from their own GDS. The LEF views are emptied and left
    # as ghost cells, which a GDS fills; a cell that an earlier GDS filled (a
    # standard cell inside a hardened partition) is not read twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    cells_options = db.LoadLayoutOptions()
    cells_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, cells_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    orphans = [cell.name for cell in merged.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    for name in empty:
        print(f"gds: cell {name} has no layout")
    for name in orphans:
        print(f"gds: cell {name} is placed nowhere")
    if empty or orphans:
        sys.exit(1)

    # No time stamps in the library header, so a rebuild gives the same bytes
    # and a level's sign-off still names the GDS that the level above reads
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
