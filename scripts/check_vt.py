#!/usr/bin/env python3
"""SLVT share of a placed block"""

import argparse
import collections

from placed_design import is_logic, read_placed, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest share of SLVT cells")
    options = parser.parse_args()

    print(f"vt check: reading {options.def_file}")
    design, masters = read_placed(options.def_file, options.lef)

    # Count the cells as the sign-off placement figure does
    cells = [entry["master"] for entry in design["components"].values() if is_logic(masters[entry["master"]])]
    if not cells:
        print("vt check: FAIL, the layout has no standard cell")
        return 1
    flavours = collections.Counter(master.rsplit("_", 1)[-1] for master in cells)
    print(f"vt check: {len(cells)} cells with a signal pin (fill, decap and tap cells and macros left out)")
    for flavour, count in sorted(flavours.items()):
        print(f"  {flavour:3} {count:7} {100 * count / len(cells):6.2f}%")

    share = flavours["SL"] / len(cells)
    print(f"vt check: SLVT {flavours['SL']} of {len(cells)} cells, {100 * share:.2f}% (at most {100 * options.limit:.0f}%)")
    if share > options.limit:
        print("vt check: FAIL")
        return 1
    print("vt check: PASS")
    return 0


if __name__ == "__main__":
    run("vt check", main)
