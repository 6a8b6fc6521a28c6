#!/usr/bin/env python3
"""Spare cells of a placed block"""

import argparse
import math
import re

from placed_design import CannotRun, area, box_of, core_box, is_logic, is_macro, read_placed, read_settings, run


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def grid(low, high, step):
    count = max(1, math.ceil((high - low) / step))
    return [low + index * (high - low) / count for index in range(count + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for the core margins")
    parser.add_argument("--reach", type=float, required=True, help="farthest a spare flop and gate group may lie, in um")
    parser.add_argument("--share", type=float, required=True, help="spare share of the cell area")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--step", type=float, default=0.5, help="pitch of the points checked, in um")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    print(f"spare check: reading {options.def_file}")
    design, masters = read_placed(options.def_file, options.lef)
    components = design["components"]

    # Collect the groups: cells named spare_ROW_COLUMN_ROLE, one flop each
    groups = {}
    spare_area = 0.0
    for name, entry in components.items():
        match = re.match(r"(spare_\d+_\d+)_(\w+)$", name)
        if not match:
            continue
        group = groups.setdefault(match.group(1), {"flops": [], "gates": []})
        spare_area += area(masters[entry["master"]])
        if match.group(2) == "flop":
            group["flops"].append(centre(box_of(entry, masters)))
        elif match.group(2) != "tie":
            group["gates"].append(centre(box_of(entry, masters)))
    print(f"spare check: {len(groups)} groups of {sum(len(group['gates']) for group in groups.values())} gates"
          f" and {sum(len(group['flops']) for group in groups.values())} flops")
    if not groups:
        print("spare check: FAIL, no spare cell")
        return 1
    failures = 0
    incomplete = sorted(name for name, group in groups.items() if len(group["flops"]) != 1 or not group["gates"])
    if incomplete:
        print(f"  FAIL {len(incomplete)} groups lack their flop or gates, such as {incomplete[0]}")
        failures += 1

    # Compare the spare area with the cells of the sign-off placement figure
    cell_area = sum(area(masters[entry["master"]]) for entry in components.values() if is_logic(masters[entry["master"]]))
    share = spare_area / cell_area
    print(f"spare check: {spare_area:.1f} um2 of {cell_area:.1f} um2 cell area, {100 * share:.2f}%"
          f" (about {100 * options.share:.0f}%, {100 * (options.share - options.tolerance):.1f}"
          f" to {100 * (options.share + options.tolerance):.1f})")

    # Sort the groups into buckets by their first cell, so that a point needs
    # only the groups of its own and the eight neighbouring buckets. A bucket
    # is as wide as the reach and the spread of a group together.
    anchors = {name: (group["flops"] + group["gates"])[0] for name, group in groups.items()}
    spread = max(math.hypot(x - anchors[name][0], y - anchors[name][1])
                 for name, group in groups.items() for x, y in group["flops"] + group["gates"])
    bucket_size = options.reach + spread + 0.1
    buckets = {}
    for name, (x, y) in anchors.items():
        buckets.setdefault((int(x // bucket_size), int(y // bucket_size)), []).append(name)

    def distances(x, y, names):
        flop = {name: min((math.hypot(x - fx, y - fy) for fx, fy in groups[name]["flops"]), default=math.inf)
                for name in names}
        gates = {name: max((math.hypot(x - gx, y - gy) for gx, gy in groups[name]["gates"]), default=math.inf)
                 for name in names}
        return flop, gates

    # Walk a grid over the core outside the macros. A group is needed when
    # some point has no other flop or no other gate group within reach.
    core = core_box(design, settings)
    macros = [box_of(entry, masters) for entry in components.values() if is_macro(masters[entry["master"]])]
    worst_flop = (0.0, None)
    worst_gates = (0.0, None)
    needed = set()
    points = 0
    for y in grid(core[1], core[3], options.step):
        for x in grid(core[0], core[2], options.step):
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in macros):
                continue
            points += 1
            column, row = int(x // bucket_size), int(y // bucket_size)
            near = [name for dx in (-1, 0, 1) for dy in (-1, 0, 1) for name in buckets.get((column + dx, row + dy), [])]
            flop, gates = distances(x, y, near)
            flop_reach = [name for name, distance in flop.items() if distance <= options.reach]
            gate_reach = [name for name, distance in gates.items() if distance <= options.reach]
            if not flop_reach or not gate_reach:
                flop, gates = distances(x, y, groups)
            if len(flop_reach) == 1:
                needed.add(flop_reach[0])
            if len(gate_reach) == 1:
                needed.add(gate_reach[0])
            nearest = min(flop.values(), default=math.inf)
            if nearest > worst_flop[0]:
                worst_flop = (nearest, (x, y))
            nearest = min(gates.values(), default=math.inf)
            if nearest > worst_gates[0]:
                worst_gates = (nearest, (x, y))

    print(f"spare check: {points} points on a {options.step:g} um grid over the core outside {len(macros)} macros")
    if not points:
        raise CannotRun("no point of the core lies outside the macros")
    for what, (distance, point) in (("flop", worst_flop), ("gate group", worst_gates)):
        where = f" at ({point[0]:.2f}, {point[1]:.2f})" if point else ""
        print(f"spare check: nearest {what} {distance:.2f} um from the farthest point{where} (at most {options.reach:g})")
        if distance > options.reach:
            print(f"  FAIL a point of the core has no spare {what} within {options.reach:g} um")
            failures += 1

    # Pass a share above the band only where every group is needed for the
    # reach, because coverage binds before the share.
    unneeded = len(groups) - len(needed)
    if share < options.share - options.tolerance:
        print("  FAIL the spare share is below the band")
        failures += 1
    elif share > options.share + options.tolerance:
        if unneeded:
            print(f"  FAIL the spare share is above the band, while {unneeded} of {len(groups)} groups"
                  " are nowhere the only group within reach")
            failures += 1
        else:
            print("spare check: the share is above the band, but every group is needed for the reach")

    if failures:
        print(f"spare check: FAIL, {failures} violation{'s' if failures > 1 else ''}")
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    run("spare check", main)
