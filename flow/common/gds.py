"""GDS of a routed level, merged from its DEF and the cells' layouts"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF through the technology's LEF and DEF settings. The LEF
    # files are given with full paths, because the technology file names
    # them relative to a folder that is not this one.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"GDS: read {args.def_file}, {layout.cells()} cells")

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"GDS: the DEF has no cell {args.top}")

    # Empty every cell but the top and the vias, so that the cells' own
    # layouts take their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the layouts of the cells and blocks
    for path in args.gds:
        layout.read(path)
        print(f"GDS: merged {path}")

    # Keep the top and what it uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    # Stop on a cell that has no layout, unless it may have none
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                print(f"GDS: {cell.name} has no layout and stays empty")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"GDS: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Write without a time stamp, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"GDS: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
