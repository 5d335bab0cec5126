# ======================================================================
# stream_gds.py: routed DEF and kit cell layouts merged into GDS
# ======================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # LEF paths are given in full here, because the .lyt names them
    # relative to the DEF's folder and a miss only warns.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = args.cells

    layout = db.Layout()
    layout.read(args.def_file, options)

    # Every cell must have come with its drawn layout
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.name != args.top and cell.is_empty() and cell.child_cells() == 0)
    if empty:
        sys.exit(f"cells without layout: {', '.join(empty[:10])}")

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.gds_file)
    print(f"{args.gds_file}: {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
