"""Faulty copies of a GDS"""

import argparse
import re
import sys

import klayout.db as db


def lef_cells(paths, site):
    """Width of a site and the logic cells of the cell LEFs"""
    width = None
    logic = set()
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        match = re.search(rf"^SITE\s+{re.escape(site)}\s*$.*?SIZE\s+([\d.]+)\s+BY", text, re.M | re.S)
        if match:
            width = float(match.group(1))
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]*);", macro.group(2), re.M)
            if kind and kind.group(1).split() == ["CORE"]:
                logic.add(macro.group(1))
    return width, logic


def move_instance(layout, top, args):
    """Move the logic cell nearest the middle by one site"""
    width, logic = lef_cells(args.lef, args.site)
    if width is None:
        sys.exit(f"GDS fault: no site {args.site} in {' '.join(args.lef)}")
    middle = top.bbox().center()
    candidates = [instance for instance in top.each_inst() if instance.cell.name in logic]
    if not candidates:
        sys.exit("GDS fault: the top has no logic cell")
    instance = min(candidates, key=lambda each: ((each.trans.disp - middle).length(), str(each.property(1))))
    step = round(width / layout.dbu)
    before = instance.trans.disp
    instance.transform(db.Trans(db.Vector(step, 0)))
    print(f"GDS fault: moved {instance.property(1)} ({instance.cell.name}) from "
          f"{before.x * layout.dbu:.3f},{before.y * layout.dbu:.3f} um east by {width} um")


def drop_layer(layout, top, args):
    """Delete one layer"""
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"GDS fault: no layer {args.layer}")
    layout.delete_layer(index)
    print(f"GDS fault: deleted layer {args.layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    move = faults.add_parser("move", help=move_instance.__doc__)
    move.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    move.add_argument("--site", required=True)
    move.set_defaults(apply=move_instance)
    drop = faults.add_parser("drop", help=drop_layer.__doc__)
    drop.add_argument("--layer", required=True, help="layer/datatype")
    drop.set_defaults(apply=drop_layer)
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"GDS fault: {args.gds} has {len(tops)} top cells")
    print(f"GDS fault: read {args.gds}")

    # Apply the fault and write the copy
    args.apply(layout, tops[0], args)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"GDS fault: wrote {args.out}")


if __name__ == "__main__":
    main()
