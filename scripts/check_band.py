#!/usr/bin/env python3
"""Units of a placed slice that must lie in the band between its count banks"""

import argparse
import fnmatch
import re

from placed_design import CannotRun, box_of, core_box, is_macro, read_placed, read_settings, run


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings: band_units and band_neighbours")
    parser.add_argument("--margin", type=float, required=True,
                        help="how far legalization may leave a cell outside the band, in um")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    units = settings.get("band_units") or []
    neighbours = settings.get("band_neighbours") or []
    if not units or not neighbours:
        raise CannotRun(f"{options.settings} names no band_units or no band_neighbours")
    print(f"band check: reading {options.def_file}")
    design, masters = read_placed(options.def_file, options.lef)
    components = design["components"]

    # Find the band: between the rows of bank 1 and bank 0, from the banks'
    # west edge to the core's east edge
    banks = {"0": [], "1": []}
    for name, entry in components.items():
        match = re.match(r"u_count[./]u_bank([01])_sram", name)
        if match and is_macro(masters[entry["master"]]):
            banks[match.group(1)].append(box_of(entry, masters))
    if not banks["0"] or not banks["1"]:
        raise CannotRun("the count banks were not found")
    core = core_box(design, settings)
    band = (min(box[0] for box in banks["0"] + banks["1"]), max(box[3] for box in banks["1"]),
            core[2], min(box[1] for box in banks["0"]))
    print(f"band check: band ({band[0]:.2f}, {band[1]:.2f}) to ({band[2]:.2f}, {band[3]:.2f}),"
          f" {band[3] - band[1]:.2f} um tall")

    def matching(patterns):
        return {name: box_of(entry, masters) for name, entry in components.items()
                if not is_macro(masters[entry["master"]]) and any(fnmatch.fnmatchcase(name, p) for p in patterns)}

    cells = matching(units)
    if not cells:
        raise CannotRun(f"no cell matches {' '.join(units)}")
    beside = matching(neighbours)
    if not beside:
        raise CannotRun(f"no cell matches {' '.join(neighbours)}")

    # Hold every named cell of the units to the band, less the margin
    outside = []
    for name, box in sorted(cells.items()):
        if (box[0] < band[0] - options.margin or box[2] > band[2] + options.margin
                or box[1] < band[1] - options.margin or box[3] > band[3] + options.margin):
            outside.append((name, box))
    spread = (min(box[0] for box in cells.values()), min(box[1] for box in cells.values()),
              max(box[2] for box in cells.values()), max(box[3] for box in cells.values()))
    unit_x, unit_y = (sum(centre(box)[axis] for box in cells.values()) / len(cells) for axis in (0, 1))
    side_x, side_y = (sum(centre(box)[axis] for box in beside.values()) / len(beside) for axis in (0, 1))
    print(f"band check: {len(cells)} named cells of {' '.join(units)} in ({spread[0]:.2f}, {spread[1]:.2f})"
          f" to ({spread[2]:.2f}, {spread[3]:.2f}), centred at ({unit_x:.2f}, {unit_y:.2f})")
    print(f"band check: {len(beside)} cells of {' '.join(neighbours)} centred at ({side_x:.2f}, {side_y:.2f}),"
          f" {abs(unit_x - side_x) + abs(unit_y - side_y):.2f} um away")
    for name, box in outside[:5]:
        print(f"  FAIL {name} at ({box[0]:.2f}, {box[1]:.2f}) lies outside the band by more than {options.margin:g} um")
    if outside:
        print(f"band check: FAIL, {len(outside)} of {len(cells)} cells outside the band")
        return 1
    print("band check: PASS")
    return 0


if __name__ == "__main__":
    run("band check", main)
