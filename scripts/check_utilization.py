#!/usr/bin/env python3
"""Utilization of the slice outline, cells and macros together"""

import argparse

from placed_design import CannotRun, area, core_box, is_logic, is_macro, is_tap, read_placed, read_settings, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the slice after the scan swap, before spares and placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for the core margins")
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    print(f"utilization check: reading {options.def_file}")
    design, masters = read_placed(options.def_file, options.lef)
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise CannotRun("the core has no area")
    print(f"utilization check: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")

    # Sum the logic cells and the macros, as the outline was derived. Taps,
    # fill and decap cells are physical only and are left out.
    components = design["components"].values()
    logic = sum(area(masters[entry["master"]]) for entry in components if is_logic(masters[entry["master"]]))
    macros = sum(area(masters[entry["master"]]) for entry in components if is_macro(masters[entry["master"]]))
    if logic <= 0 or macros <= 0:
        raise CannotRun("no logic cells or no macros were read")
    taps = sum(1 for entry in components if is_tap(entry["master"]))
    utilization = (logic + macros) / core_area
    print(f"utilization check: cells {logic:.1f} um2, macros {macros:.1f} um2, {taps} taps left out")
    print(f"utilization check: utilization {100 * utilization:.2f}%"
          f" (target {100 * options.target:.1f}% +- {100 * options.tolerance:.1f})")
    if abs(utilization - options.target) > options.tolerance:
        print("utilization check: FAIL")
        return 1
    print("utilization check: PASS")
    return 0


if __name__ == "__main__":
    run("utilization check", main)
