#!/usr/bin/env python3
"""Utilization of the slice outline, cells and macros together"""

import argparse
import re

from placed_design import CannotRun, area, core_box, is_logic, is_macro, is_tap, read_lef, read_settings, run


def read_components(def_path, lef_paths):
    """Die box and component masters of a DEF, placed or not"""
    masters = read_lef(lef_paths)
    if not masters:
        raise CannotRun(f"no master in {' '.join(lef_paths)}")
    with open(def_path) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", content, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not (units and die and section):
        raise CannotRun(f"{def_path} has no units, die area or components section")
    design = {"die": tuple(int(value) / float(units.group(1)) for value in die.groups()), "components": {}}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        design["components"][name] = {"master": master}
    if len(design["components"]) != int(section.group(1)):
        raise CannotRun(f"{def_path} declares {section.group(1)} components, of which {len(design['components'])} were read")
    unknown = sorted({entry["master"] for entry in design["components"].values() if entry["master"] not in masters})
    if unknown:
        raise CannotRun(f"masters without a LEF: {', '.join(unknown[:5])}")
    return design, masters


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
    design, masters = read_components(options.def_file, options.lef)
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
