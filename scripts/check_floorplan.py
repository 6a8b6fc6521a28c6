#!/usr/bin/env python3
"""Floorplan and scan targets of a placed block"""

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib


def read_settings(path):
    """Values of the flow's settings file, one plain 'set NAME VALUE' a line.
    A file that sources another settings file beside it takes that file's
    values first, where the source line stands."""
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$", line)
            if match:
                settings.update(read_settings(os.path.join(os.path.dirname(path), match.group(1))))
                continue
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{"):
                words = value.strip("{}").split()
                try:
                    settings[match.group(1)] = [float(word) for word in words]
                except ValueError:
                    settings[match.group(1)] = words
            else:
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size and class of each master, and the pin boxes of blocks"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "signal": True, "boxes": []}
                elif words[0] == "USE" and pin is not None:
                    pin["signal"] = words[1] in ("SIGNAL", "CLOCK")
                elif words[0] == "RECT" and pin is not None:
                    pin["boxes"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    masters[name]["pins"].append(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "soft": [], "special_layers": set()}
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    design["die"] = tuple(int(value) / units for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = {
                "x": int(place.group(1)) / units, "y": int(place.group(2)) / units,
                "layer": layer.group(1) if layer else ""}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", content, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" in entry:
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                design["soft"].append(tuple(int(value) / units for value in rect.groups()))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", content, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
            design["nets"][name.group(1).replace("\\", "")] = [
                (owner.replace("\\", ""), pin) for owner, pin in connections]
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, margin=1e-3):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


# Edge of the block that an edge of the master faces in each DEF orientation
FACING = {
    "N": {"west": "west", "east": "east"},
    "FS": {"west": "west", "east": "east"},
    "S": {"west": "east", "east": "west"},
    "FN": {"west": "east", "east": "west"},
}


def pin_edge(master):
    width, height = master["size"]
    edges = set()
    for pin in master["pins"]:
        if not pin["signal"]:
            continue
        for left, bottom, right, top in pin["boxes"]:
            if left <= 0.001:
                edges.add("west")
            elif right >= width - 0.001:
                edges.add("east")
            else:
                edges.add("inside")
    return edges


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    with open(options.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    masters = read_lef(options.lef)
    print(f"floorplan check: reading {options.def_file}")
    design = read_def(options.def_file)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"  FAIL {text}")

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core = (die_x0 + settings["die_margin_x"], die_y0 + settings["die_margin_y"],
            die_x1 - settings["die_margin_x"], die_y1 - settings["die_margin_y"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = design["components"]
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    if unknown:
        fail(f"masters without a LEF: {', '.join(unknown[:5])}")
        return 1
    macros = {name: entry for name, entry in components.items() if masters[entry["master"]]["class"] == "BLOCK"}

    # Utilization of cells and macros together
    print("floorplan check: utilization")
    area = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1] for entry in components.values())
    utilization = area / core_area
    print(f"  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, utilization {utilization:.3f}"
          f" (target {settings['utilization']:.2f} +- {settings['utilization_tolerance']:.2f})")
    if abs(utilization - settings["utilization"]) > settings["utilization_tolerance"]:
        fail(f"utilization {utilization:.3f} is off the target")

    # Macros: fixed, orientation, keep-outs and channels
    print(f"floorplan check: {len(macros)} macros")
    boxes = {name: box_of(entry, masters) for name, entry in macros.items()}
    for name, entry in sorted(macros.items()):
        box = boxes[name]
        if entry["status"] not in ("FIXED", "FIRM"):
            fail(f"macro {name} is {entry['status']}, not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"macro {name} lies outside the core")
        edges = pin_edge(masters[entry["master"]])
        facing = {FACING.get(entry["orient"], {}).get(edge, edge) for edge in edges}
        if facing != {settings["macro_pin_edge"]}:
            fail(f"macro {name} in {entry['orient']} has its pins facing {', '.join(sorted(facing))}")
        halo = (box[0] - settings["macro_halo_x"], box[1] - settings["macro_halo_y"],
                box[2] + settings["macro_halo_x"], box[3] + settings["macro_halo_y"])
        for other, other_box in boxes.items():
            if other != name and overlaps(box, other_box):
                fail(f"macro {name} overlaps macro {other}")
        intruders = [cell for cell, cell_entry in components.items()
                     if cell not in macros and overlaps(halo, box_of(cell_entry, masters))]
        if intruders:
            fail(f"macro {name} has {len(intruders)} cells in its keep-out, such as {intruders[0]}")
        neighbours = [other_box for other, other_box in boxes.items()
                      if other != name and other_box[0] >= box[2] and other_box[1] < box[3] and box[1] < other_box[3]]
        if neighbours:
            nearest = min(neighbours, key=lambda other_box: other_box[0])
            gap = nearest[0] - box[2]
            if gap < 2 * settings["macro_channel"]:
                if gap < settings.get("macro_channel_min", settings["macro_channel"]) - 1e-3:
                    fail(f"macro {name} leaves a channel of {gap:.2f} um to its east neighbour")
                channel = (box[2], max(box[1], nearest[1]), nearest[0], min(box[3], nearest[3]))
                covered = any(soft[0] <= channel[0] + 1e-3 and soft[2] >= channel[2] - 1e-3 and
                              soft[1] <= channel[1] + 1e-3 and soft[3] >= channel[3] - 1e-3
                              for soft in design["soft"])
                if not covered:
                    fail(f"the channel east of macro {name} has no soft blockage")

    # Pin sides
    print(f"floorplan check: {len(design['pins'])} pins")
    width = die_x1 - die_x0
    window = [die_x0 + share * width for share in settings["edge_pin_window"]]
    bank_tops = [box[3] for name, box in boxes.items() if re.match(r"u_count[./]u_bank1_", name)]
    bank_bottoms = [box[1] for name, box in boxes.items() if re.match(r"u_count[./]u_bank0_", name)]
    band = (max(bank_tops, default=die_y0), min(bank_bottoms, default=die_y1))
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        edge = next((edge for edge in ("west", "east", "north", "south")
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings[f"pins_{edge}"])), None)
        x, y = pin["x"], pin["y"]
        if edge is None:
            fail(f"pin {name} has no edge in the settings")
        elif edge == "west" and abs(x - die_x0) > 0.5:
            fail(f"pin {name} is not on the west edge")
        elif edge == "east" and (abs(x - die_x1) > 0.5 or not band[0] <= y <= band[1]):
            fail(f"pin {name} is not on the east edge between the banks")
        elif edge == "north" and (abs(y - die_y1) > 0.5 or not window[0] <= x <= window[1]):
            fail(f"pin {name} is not on the north edge above the window")
        elif edge == "south" and (abs(y - die_y0) > 0.5 or not window[0] <= x <= window[1]):
            fail(f"pin {name} is not on the south edge below the window")

    # Routing layers
    print("floorplan check: routing layers")
    top = limits["routing"]["top_layer"]
    if layer_number(settings["routing_layer_top"]) > layer_number(top):
        fail(f"the flow routes up to {settings['routing_layer_top']}, above {top}")
    layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["special_layers"]
    for layer in sorted(layers):
        if layer_number(layer) > layer_number(top):
            fail(f"the layout uses {layer}, above {top}")
    print(f"  signal layers {settings['routing_layer_bottom']}-{settings['routing_layer_top']},"
          f" pins and supply on {', '.join(sorted(layers))}, limit {top}")

    # Scan chains, traced from scan_in through buffers to scan_out
    print("floorplan check: scan chains")
    nets_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            nets_of.setdefault((owner, pin), net)
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    chained = set()
    chains = 0
    for port in sorted(design["pins"]):
        if not port.startswith("scan_in["):
            continue
        chains += 1
        net = nets_of.get(("PIN", port))
        length = 0
        end = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            connections = design["nets"][net]
            outputs = [pin for owner, pin in connections if owner == "PIN" and pin.startswith("scan_out[")]
            if outputs:
                end = outputs[0]
                break
            following = None
            for owner, pin in connections:
                if owner in scan_flops and pin == "SI":
                    following = (owner, "QN")
                    length += 1
                    chained.add(owner)
                    break
                if owner in components and re.match(r"(BUF|INV|HB)", components[owner]["master"]) and pin == "A":
                    following = (owner, "Y")
            net = nets_of.get(following) if following else None
        if end is None:
            fail(f"chain from {port} ends nowhere after {length} flops")
        elif length > settings["scan_chain_limit"]:
            fail(f"chain {port} to {end} has {length} flops, over {settings['scan_chain_limit']:.0f}")
        print(f"  {port} -> {end}: {length} flops")
    if chains != settings["scan_chain_count"]:
        fail(f"{chains} chains, not {settings['scan_chain_count']:.0f}")
    if scan_flops - chained:
        fail(f"{len(scan_flops - chained)} scan flops are in no chain, such as {sorted(scan_flops - chained)[0]}")

    # Spare coverage: a flop and a gate group within reach of every point of
    # the rows outside the macros
    print("floorplan check: spare cells")
    flops = [(entry["x"], entry["y"]) for name, entry in components.items() if re.match(r"spare_\d+_\d+_flop$", name)]
    gates = [(entry["x"], entry["y"]) for name, entry in components.items() if re.match(r"spare_\d+_\d+_nand2$", name)]
    worst_flop = worst_gate = 0.0
    step = 2.0
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes.values()):
                worst_flop = max(worst_flop, min((math.hypot(x - fx, y - fy) for fx, fy in flops), default=math.inf))
                worst_gate = max(worst_gate, min((math.hypot(x - gx, y - gy) for gx, gy in gates), default=math.inf))
            x += step
        y += step
    print(f"  {len(flops)} spare flops, {len(gates)} gate groups, farthest {worst_flop:.1f} and {worst_gate:.1f} um"
          f" (reach {settings['spare_reach']:.0f})")
    if worst_flop > settings["spare_reach"] or worst_gate > settings["spare_reach"]:
        fail("a point of the rows lies beyond the reach of the spares")

    if failures:
        print(f"floorplan check: FAIL, {len(failures)} violations")
        return 1
    print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
