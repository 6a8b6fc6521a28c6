#!/usr/bin/env python3
"""Spare cell usage of a revision"""

import argparse
import math
import os
import re

import numpy

from placed_design import CannotRun, run

SPARE_NAME = re.compile(r"(spare_\d+_\d+)_([a-z]+\d*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
REPEATER_PREFIXES = ("BUF", "HB", "INV")
MAX_CHAIN_REPEATERS = 20


def read_text(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"no {what} {path}")
    with open(path) as text:
        return text.read()


def read_lef(paths):
    """Size, class and pin directions of every master"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "signal": True}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["signal"] = words[1] in ("SIGNAL", "CLOCK")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise CannotRun(f"no master in {' '.join(paths)}")
    missing = sorted(name for name, master in masters.items() if master["size"] is None)
    if missing:
        raise CannotRun(f"masters without a SIZE: {', '.join(missing[:5])}")
    return masters


def section(content, keyword, path):
    """Body of a DEF section, held to the count in its header"""
    match = re.search(rf"^{keyword} (\d+) ;(.*?)^END {keyword}\b", content, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no complete {keyword} section")
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise CannotRun(f"{path} declares {match.group(1)} {keyword.lower()} and holds {len(entries)}")
    return entries


def read_def(path, masters):
    """Components as written, and the connections of every net"""
    print(f"spare usage: reading {path}", flush=True)
    content = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS line")
    design = {"path": path, "units": int(units.group(1)), "components": {}, "nets": {}, "pin_net": {}}

    for entry in section(content, "COMPONENTS", path):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise CannotRun(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        name = words[1].replace("\\", "")
        if words[2] not in masters:
            raise CannotRun(f"{path}: {name} is a {words[2]}, which no LEF holds")
        place = PLACEMENT.search(entry)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        design["components"][name] = {"master": words[2], "location": location}

    for entry in section(content, "NETS", path):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            raise CannotRun(f"{path}: cannot read the net '{entry.strip()[:60]}'")
        name = head.group(1).replace("\\", "")
        connections = entry[head.end():].split("+", 1)[0]
        design["nets"][name] = [(owner.replace("\\", ""), pin) for owner, pin in CONNECTION.findall(connections)]
        for connection in design["nets"][name]:
            design["pin_net"][connection] = name
    del content
    print(f"spare usage: {len(design['components'])} components, {len(design['nets'])} nets", flush=True)
    return design


def centre(design, masters, name):
    """Middle of a placed component, in um"""
    component = design["components"][name]
    if component["location"] is None:
        raise CannotRun(f"{design['path']}: {name} is not placed")
    x, y, orient = component["location"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / design["units"] + width / 2, y / design["units"] + height / 2)


def area(masters, name):
    width, height = masters[name]["size"]
    return width * height


def is_logic(master):
    """A standard cell with a signal pin, which leaves out fill, decap, tap and blocks"""
    return master["class"] != "BLOCK" and any(pin["signal"] for pin in master["pins"].values())


def output_pins(master):
    return [name for name, pin in master["pins"].items() if pin["direction"] == "OUTPUT" and pin["signal"]]


def input_pins(master):
    return [name for name, pin in master["pins"].items() if pin["direction"] == "INPUT" and pin["signal"]]


def spare_cells(design):
    """Spare cells by instance, as group and role, with the tie of each group"""
    spares = {}
    ties = {}
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        if match.group(2) == "tie":
            ties[match.group(1)] = name
        else:
            spares[name] = (match.group(1), match.group(2))
    if not spares:
        raise CannotRun(f"{design['path']} holds no spare cell")
    return spares, ties


def is_taken(design, masters, name, group):
    """A gate is taken once an input leaves the group's tie net or its output
    joins a net, a flop once its D pin leaves the tie net."""
    tie_net = f"{group}_low"
    master = masters[design["components"][name]["master"]]
    if "D" in master["pins"] and "SI" in master["pins"]:
        return design["pin_net"].get((name, "D")) != tie_net
    if any(design["pin_net"].get((name, pin)) != tie_net for pin in input_pins(master)):
        return True
    return any((name, pin) in design["pin_net"] for pin in output_pins(master))


def is_repeater(master_name, master):
    return (master_name.startswith(REPEATER_PREFIXES) and len(input_pins(master)) == 1
            and len(output_pins(master)) == 1)


def chain_in(design, masters, flop):
    """The scan cell or port that feeds a flop's SI, through buffers and inverters"""
    net = design["pin_net"].get((flop, "SI"))
    path = []
    while net is not None and len(path) <= MAX_CHAIN_REPEATERS:
        driver = None
        for owner, pin in design["nets"][net]:
            if owner == "PIN":
                driver = f"port {pin}"
                break
            component = design["components"].get(owner)
            if component and pin in output_pins(masters[component["master"]]):
                master = masters[component["master"]]
                if is_repeater(component["master"], master):
                    path.append(owner)
                    net = design["pin_net"].get((owner, input_pins(master)[0]))
                    break
                driver = f"{owner}/{pin}"
                break
        else:
            return "undriven"
        if driver:
            return " < ".join([driver] + path[::-1]) if path else driver
    return "undriven"


def chain_out(design, masters, flop):
    """Every SI pin or port that a flop's output reaches through buffers and inverters"""
    output = output_pins(masters[design["components"][flop]["master"]])
    reached = []
    pending = [(design["pin_net"].get((flop, pin)), []) for pin in output]
    while pending:
        net, path = pending.pop()
        if net is None or len(path) > MAX_CHAIN_REPEATERS:
            continue
        for owner, pin in design["nets"][net]:
            if owner == flop:
                continue
            if owner == "PIN":
                reached.append(" > ".join(path + [f"port {pin}"]))
                continue
            component = design["components"].get(owner)
            if component is None:
                continue
            master = masters[component["master"]]
            if pin == "SI":
                reached.append(" > ".join(path + [f"{owner}/SI"]))
            elif pin in input_pins(master) and is_repeater(component["master"], master):
                pending.append((design["pin_net"].get((owner, output_pins(master)[0])), path + [owner]))
    return ", ".join(sorted(reached)) if reached else "none"


def flop_place(design, masters, flop):
    """Clock leaf, scan enable and chain neighbours of a flop"""
    return {"clock": design["pin_net"].get((flop, "CLK"), "open"),
            "enable": design["pin_net"].get((flop, "SE"), "open"),
            "scan_in": chain_in(design, masters, flop),
            "scan_out": chain_out(design, masters, flop)}


def read_spares_record(path):
    """Rows of the change's record of the spares it took"""
    rows = []
    lines = read_text(path, "spare record").splitlines()
    if not lines or lines[0].split()[:3] != ["label", "instance", "master"]:
        raise CannotRun(f"{path} does not begin with the header of a spare record")
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 7:
            raise CannotRun(f"{path}: cannot read '{line.strip()}'")
        label, instance, master, x, y, distance, register = words
        try:
            x, y = float(x), float(y)
            distance = None if distance == "-" else float(distance)
        except ValueError:
            raise CannotRun(f"{path}: cannot read '{line.strip()}'") from None
        rows.append({"label": label, "instance": instance, "master": master, "x": x, "y": y,
                     "distance": distance, "register": register})
    if not rows:
        raise CannotRun(f"{path} lists no spare")
    return rows


def read_paths_record(path):
    """Worst setup and hold through each spare, and the closing figures"""
    lines = read_text(path, "path record").splitlines()
    if not lines or lines[0].split()[:4] != ["label", "instance", "setup_ps", "hold_ps"]:
        raise CannotRun(f"{path} does not begin with the header of a path record")
    paths = {}
    closing = []
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if ":" in line and line.rstrip().endswith("ps"):
            closing.append(line.strip())
            continue
        if len(words) > 1 and words[1] == "launch":
            words = [f"{words[0]} launch"] + words[2:]
        if len(words) != 6:
            raise CannotRun(f"{path}: cannot read '{line.strip()}'")
        label, instance, setup, hold, _, endpoint = words
        try:
            setup = None if setup == "-" else float(setup)
            hold = None if hold == "-" else float(hold)
        except ValueError:
            raise CannotRun(f"{path}: cannot read '{line.strip()}'") from None
        paths[label] = {"instance": instance, "setup": setup, "hold": hold, "endpoint": endpoint}
    if not paths or len(closing) not in (4, 8):
        raise CannotRun(f"{path} lacks its rows or its four or eight closing lines")
    return paths, closing


def table(header, rows):
    """Rows of text in aligned columns"""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def reach(points, free, roles):
    """Farthest and 95th percentile distance from the points to a free cell of
    each role, and to every role at once"""
    figures = {}
    worst = numpy.zeros(len(points))
    for role in roles:
        if not free[role]:
            nearest = numpy.full(len(points), math.inf)
        else:
            targets = numpy.array(free[role])
            nearest = numpy.full(len(points), math.inf)
            for start in range(0, len(points), 4096):
                block = points[start:start + 4096]
                distance = numpy.hypot(block[:, 0, None] - targets[None, :, 0], block[:, 1, None] - targets[None, :, 1])
                nearest[start:start + 4096] = distance.min(axis=1)
        worst = numpy.maximum(worst, nearest)
        figures[role] = nearest
    figures["every role"] = worst
    result = {}
    for role, nearest in figures.items():
        ordered = numpy.sort(nearest)
        rank = max(0, math.ceil(0.95 * len(ordered)) - 1)
        result[role] = (float(ordered[-1]), float(ordered[rank]), int(numpy.argmax(nearest)))
    return result


REACH_FIGURE = re.compile(r"Figures:\s*reach_left_um=(\d+(?:\.\d+)?)\s*$")


def listed_reach(path, key):
    """Reach figure of the pending row under the key, or None where none is listed"""
    rows = [line.rstrip("\r\n").split(None, 1) for line in read_text(path, "pending list").splitlines()]
    reasons = [row[1] if len(row) > 1 else "" for row in rows if row and row[0] == key]
    if not reasons:
        return None
    if len(reasons) > 1:
        raise CannotRun(f"{path} lists {key} {len(reasons)} times")
    figure = REACH_FIGURE.search(reasons[0])
    if not figure:
        raise CannotRun(f"the row {key} of {path} does not end in 'Figures: reach_left_um=VALUE'")
    return float(figure.group(1))


def judge_reach(left, limit, pending, key):
    """Verdict on the reach left, held to the limit and to a listed miss:
    (failure or None, note)"""
    listed = listed_reach(pending, key)
    shown = round(left, 1)
    if shown <= limit:
        if listed is not None:
            return (f"reach left {distance_text(left)} um meets the {limit:g} um target, but {pending} still"
                    f" lists {key}", None)
        return None, f"reach left {distance_text(left)} um, within the {limit:g} um target"
    if listed is None:
        return (f"reach left {distance_text(left)} um misses the {limit:g} um target, and {pending} lists no"
                f" row {key}", None)
    if shown > listed:
        return (f"reach left {distance_text(left)} um is worse than the {listed:g} um that {key} in {pending}"
                f" lists", None)
    return None, (f"MISS listed: reach left {distance_text(left)} um misses the {limit:g} um target;"
                  f" {pending} lists it as {key} at {listed:g} um")


def distance_text(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


def level(options):
    for stale in (options.report, options.line):
        if stale and os.path.exists(stale):
            os.remove(stale)
    masters = read_lef(options.lef)
    base = read_def(options.base, masters)
    changed = read_def(options.changed, masters)
    failures = []
    lines = [f"Spare cells of {options.design}, revision {options.revision}", "",
             f"base      {options.base}", f"revision  {options.changed}", ""]

    # Compare the placement
    print("spare usage: comparing the placement", flush=True)
    old = base["components"]
    new = changed["components"]
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    moved = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    lines.append("Placement")
    lines.append(f"  {len(old)} components in the base, {len(new)} in the revision: "
                 f"{len(added)} added, {len(removed)} removed, {len(moved)} moved or of another master")
    def placed(design, name):
        if name not in design["components"]:
            return "absent"
        component = design["components"][name]
        if component["location"] is None:
            return f"{component['master']} unplaced"
        x, y, orient = component["location"]
        return f"{component['master']} at ({x / design['units']:.3f}, {y / design['units']:.3f}) {orient}"

    for what, names in (("added", added), ("removed", removed), ("moved", moved)):
        for name in names[:5]:
            lines.append(f"    {what}: {name}, {placed(base, name)} -> {placed(changed, name)}")
        if names:
            failures.append(f"components {what}: {len(names)}, the first {names[0]}")
    lines.append("")

    # Collect the spares and check the base leaves every one free
    spares, ties = spare_cells(base)
    groups = sorted({group for group, _ in spares.values()})
    roles = sorted({role for _, role in spares.values()})
    for group in groups:
        held = sorted(role for spare_group, role in spares.values() if spare_group == group)
        if held != roles or group not in ties:
            raise CannotRun(f"group {group} holds {' '.join(held)}, not one tie and one each of {' '.join(roles)}")
    used_in_base = sorted(name for name, (group, _) in spares.items() if is_taken(base, masters, name, group))
    if used_in_base:
        raise CannotRun(f"the base already uses {len(used_in_base)} spares, such as {used_in_base[0]}")
    taken = sorted(name for name, (group, _) in spares.items()
                   if name in new and is_taken(changed, masters, name, group))
    print(f"spare usage: {len(groups)} groups of {' '.join(roles)}, {len(taken)} cells taken in the revision",
          flush=True)

    # Match the change's records to the layout
    records = []
    closing = []
    if options.spares:
        records = read_spares_record(options.spares)
        paths, closing = read_paths_record(options.paths)
        change_of = {}
        for pair in options.change:
            change, _, path = pair.partition("=")
            for row in read_spares_record(path):
                change_of.setdefault(row["label"], change)
        for row in records:
            if row["label"] not in change_of:
                raise CannotRun(f"no change lists the label {row['label']}")
            if row["label"] not in paths:
                raise CannotRun(f"{options.paths} has no row for {row['label']}")
            row["change"] = change_of[row["label"]]
        listed = {row["instance"] for row in records}
        unlisted = sorted(set(taken) - listed)
        untaken = sorted(listed - set(taken))
        if unlisted:
            failures.append(f"{len(unlisted)} spares taken in the layout and not in the record, such as {unlisted[0]}")
        if untaken:
            failures.append(f"{len(untaken)} spares in the record and free in the layout, such as {untaken[0]}")
        for row in records:
            if row["instance"] in new and new[row["instance"]]["master"] != row["master"]:
                failures.append(f"{row['instance']} is a {new[row['instance']]['master']}, "
                                f"the record says {row['master']}")
    elif taken:
        failures.append(f"{len(taken)} spares taken with no record of the change, such as {taken[0]}")

    # Spares taken, by change
    lines.append(f"Spare cells taken: {len(taken)}")
    if records:
        rows = []
        for row in sorted(records, key=lambda row: row["change"]):
            group, role = spares.get(row["instance"], ("-", "-"))
            timing = [paths[label] for label in (row["label"], f"{row['label']} launch") if label in paths]
            setups = [path["setup"] for path in timing if path["setup"] is not None]
            holds = [path["hold"] for path in timing if path["hold"] is not None]
            rows.append([row["change"], row["label"], row["instance"], row["master"], role, group,
                         "-" if row["distance"] is None else f"{row['distance']:.2f}",
                         f"{min(setups):.1f}" if setups else "-", f"{min(holds):.1f}" if holds else "-"])
        lines += ["  " + line for line in table(
            ["change", "label", "instance", "master", "role", "group", "from_um", "setup_ps", "hold_ps"], rows)]
        lines.append("  from_um is the distance to the nearest base cell that the spare joins, as the change recorded")
        lines.append("  it. Setup and hold are the worst paths through the cell at the corners of the path record's")
        lines.append("  closing lines, and for a flop the worse of the paths into its D pin and out of it. A cell")
        lines.append("  that holds a level has no path.")
        lines.append("")
        for change in sorted({row["change"] for row in records}):
            mine = [row for row in records if row["change"] == change]
            flops = sum(1 for row in mine if spares.get(row["instance"], ("", ""))[1] == "flop")
            mine_groups = sorted({spares[row["instance"]][0] for row in mine if row["instance"] in spares})
            lines.append(f"  {change}: {len(mine)} cells, {flops} of them flops, from {len(mine_groups)} groups")
        lines += ["  " + line for line in closing]
    lines.append("")

    # Clock leaf and chain place of every spare flop
    flops = sorted(name for name, (_, role) in spares.items() if role == "flop" and name in new)
    print(f"spare usage: tracing clock and chain of {len(flops)} spare flops", flush=True)
    changed_flops = []
    rows = []
    for flop in flops:
        before = flop_place(base, masters, flop)
        after = flop_place(changed, masters, flop)
        kept = before == after
        if not kept:
            changed_flops.append(flop)
            differs = [key for key in before if before[key] != after[key]]
            failures.append(f"{flop} changed its {' and '.join(differs)}")
        if flop in taken or not kept:
            label = next((row["label"] for row in records if row["instance"] == flop), "-")
            for key in ("clock", "enable", "scan_in", "scan_out"):
                rows.append([flop if key == "clock" else "", label if key == "clock" else "", key,
                             before[key], after[key], "same" if before[key] == after[key] else "CHANGED"])
    lines.append(f"Spare flops: {len(flops)}, {len(flops) - len(changed_flops)} keep their clock leaf, "
                 "scan enable and chain neighbours")
    if rows:
        lines += ["  " + line for line in table(["flop", "label", "pin", "base", "revision", "check"], rows)]
    lines.append("")

    # Spares left, by role, and their share of the cell area
    logic = [name for name, component in new.items() if is_logic(masters[component["master"]])]
    cell_area = sum(area(masters, new[name]["master"]) for name in logic)
    if cell_area <= 0:
        raise CannotRun("no logic cell area")
    free = [name for name in spares if name in new and name not in taken]
    whole = [group for group in groups if not any(spares[name][0] == group for name in taken)]
    partial = {spares[name][0] for name in free}
    all_area = sum(area(masters, base["components"][name]["master"]) for name in list(spares) + list(ties.values()))
    free_area = (sum(area(masters, new[name]["master"]) for name in free)
                 + sum(area(masters, new[ties[group]]["master"]) for group in partial))
    rows = []
    for role in roles:
        count = sum(1 for _, spare_role in spares.values() if spare_role == role)
        left = sum(1 for name in free if spares[name][1] == role)
        rows.append([role, count, count - left, left])
    lines.append("Spares left")
    lines += ["  " + line for line in table(["role", "base", "taken", "left"], rows)]
    lines.append(f"  groups with every cell free: {len(groups)} in the base, {len(whole)} in the revision")
    lines.append(f"  spare area: {all_area:.1f} um2 in the base, {free_area:.1f} um2 left, of {cell_area:.1f} um2"
                 f" logic cell area, {100 * all_area / cell_area:.2f}% -> {100 * free_area / cell_area:.2f}%")
    lines.append("  Spare area counts every spare cell and its group's tie cell. The area left counts the free")
    lines.append("  cells and the tie cell of every group that still has a free cell. Logic cells are standard")
    lines.append("  cells with a signal pin, which leaves out fill, decap and tap cells.")
    lines.append("")

    # Distance from every logic cell to the nearest free spare of each role
    print(f"spare usage: reach from {len(logic)} logic cells", flush=True)
    cells = [name for name in logic if name not in spares and name not in ties.values()]
    points = numpy.array([centre(changed, masters, name) for name in cells])
    if not len(points):
        raise CannotRun("no logic cell outside the spares")
    positions_before = {role: [centre(base, masters, name) for name in spares if spares[name][1] == role]
                        for role in roles}
    positions_after = {role: [centre(changed, masters, name) for name in free if spares[name][1] == role]
                       for role in roles}
    before = reach(points, positions_before, roles)
    after = reach(points, positions_after, roles)
    rows = [[role, distance_text(before[role][0]), distance_text(before[role][1]),
             distance_text(after[role][0]), distance_text(after[role][1])] for role in roles + ["every role"]]
    lines.append(f"Reach from {len(points)} logic cells to the nearest free spare, um (cell centres)")
    lines += ["  " + line for line in table(["role", "base_farthest", "base_p95", "revision_farthest", "revision_p95"],
                                            rows)]
    for name, figures in (("base", before), ("revision", after)):
        farthest = figures["every role"][2]
        lines.append(f"  farthest cell from a free spare of every role in the {name}: {cells[farthest]} at"
                     f" ({points[farthest][0]:.2f}, {points[farthest][1]:.2f})")
    lines.append("")

    # The reach left, held to the requirements' target
    reach_key = f"spare-{options.design}_{options.revision}"
    reach_failure, reach_note = judge_reach(after["every role"][0], options.reach_limit, options.pending, reach_key)
    lines.append(f"Reach target: a flop and a gate group within {options.reach_limit:g} um of every logic cell")
    if reach_failure:
        failures.append(reach_failure)
    else:
        lines.append(f"  {reach_note}")
    listed_miss = bool(reach_note and reach_note.startswith("MISS"))
    lines.append("")

    # Verdict
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if failures:
        lines.append("spare usage: FAIL")
    elif listed_miss:
        lines.append(f"spare usage: MISS listed as {reach_key} in {options.pending}")
    else:
        lines.append("spare usage: PASS")
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if options.line:
        flops_taken = sum(1 for name in taken if spares[name][1] == "flop")
        with open(options.line, "w") as line:
            line.write(" ".join(str(value) for value in [
                options.design, options.revision, len(taken), flops_taken, f"{len(whole)}/{len(groups)}",
                f"{100 * all_area / cell_area:.2f}%", f"{100 * free_area / cell_area:.2f}%",
                distance_text(before["every role"][0]), distance_text(after["every role"][0]),
                f"{len(flops) - len(changed_flops)}/{len(flops)}", "same" if not (added or removed or moved) else "CHANGED",
                "FAIL" if failures else "LISTED" if listed_miss else "PASS"]) + "\n")
    if listed_miss:
        print(reach_note)
    for line in lines[-len(failures) - 1:]:
        print(line)
    print(f"spare usage: wrote {options.report}")
    return 1 if failures else 0


def summary(options):
    header = ["design", "revision", "taken", "flops_taken", "whole_groups", "share_base", "share_left",
              "reach_base_um", "reach_left_um", "flops_kept", "placement", "result"]
    rows = []
    failed = False
    listed = 0
    for path in options.lines:
        if not os.path.isfile(path):
            design, _, revision = os.path.basename(path).rsplit(".", 1)[0].rpartition("_")
            rows.append([design, revision] + ["-"] * (len(header) - 3) + ["NOT RUN"])
            failed = True
            continue
        with open(path) as text:
            words = text.read().split()
        if len(words) != len(header):
            raise CannotRun(f"{path} holds {len(words)} fields, not {len(header)}")
        rows.append(words)
        failed = failed or words[-1] not in ("PASS", "LISTED")
        listed += words[-1] == "LISTED"
    with open(options.out, "w") as out:
        out.write("\n".join(table(header, rows)) + "\n")
    print("\n".join(table(header, rows)))
    print(f"spare usage: wrote {options.out}")
    if failed:
        print("spare usage: FAIL, a level failed or did not run")
        return 1
    if listed:
        print(f"spare usage: PASS, with {listed} reach misses listed in the pending list (result LISTED)")
    else:
        print("spare usage: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("level", help="one level and revision against its base")
    one.add_argument("--design", required=True)
    one.add_argument("--revision", required=True)
    one.add_argument("--base", required=True, help="DEF of the base layout")
    one.add_argument("--changed", required=True, help="DEF of the revision")
    one.add_argument("--lef", nargs="+", required=True)
    one.add_argument("--spares", help="record of the spares that the change took")
    one.add_argument("--paths", help="record of the paths through those spares")
    one.add_argument("--change", action="append", default=[],
                     help="CHANGE=RECORD, the spare record of a revision that made the change alone")
    one.add_argument("--report", required=True)
    one.add_argument("--line", help="file for the level's line of the summary")
    one.add_argument("--reach-limit", type=float, required=True,
                     help="um from every logic cell to a free spare of every role (requirements, Targets)")
    one.add_argument("--pending", required=True,
                     help="pending list, whose row spare-DESIGN_REVISION may list a reach miss with its figure")
    every = commands.add_parser("summary", help="one line per level and revision")
    every.add_argument("--out", required=True)
    every.add_argument("lines", nargs="+")
    options = parser.parse_args()
    if options.command == "level":
        if bool(options.spares) != bool(options.paths) or (options.spares and not options.change):
            parser.error("--spares, --paths and --change go together")
        return level(options)
    return summary(options)


if __name__ == "__main__":
    run("spare usage", main)
