"""Layer XOR below M1"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def fail(message):
    print(f"layer XOR: FAIL: {message}", flush=True)
    sys.exit(1)


def lef_layers(path):
    """Layers of the technology LEF in their order, with their types"""
    layers = []
    name = None
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0]
            start = re.match(r"LAYER\s+(\S+)\s*$", line)
            if start:
                name = start.group(1)
                continue
            kind = re.match(r"\s*TYPE\s+(\w+)", line)
            if name and kind:
                layers.append((name, kind.group(1)))
                name = None
    return layers


def layers_below_m1(tech_path, lef_path):
    """Layers of the kit's map that lie under the lowest routing layer.

    Every layer number that the technology LEF uses from its lowest routing
    layer upwards belongs to the metal stack. Every other layer of the
    KLayout layer properties lies below it."""
    technology = db.Technology()
    technology.load(tech_path)

    # GDS numbers of the LEF layer names
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    gds_of_lef = {}
    for entry in lefdef.layer_map.to_string().splitlines():
        match = re.fullmatch(r"(\S+) : (\d+)/(\d+)", entry.strip())
        if match:
            gds_of_lef[match.group(1).upper()] = (int(match.group(2)), int(match.group(3)))
    names_of_gds = {layer: name for name, layer in gds_of_lef.items()}

    # Metal stack from the lowest routing layer up
    layers = lef_layers(lef_path)
    routing = [index for index, (name, kind) in enumerate(layers) if kind == "ROUTING"]
    if not routing:
        fail(f"{lef_path} has no routing layer")
    lowest = layers[routing[0]][0]
    if lowest.upper() not in gds_of_lef:
        fail(f"{lowest} has no GDS number in the map of {tech_path}")
    stack = {}
    for name, kind in layers[routing[0]:]:
        if name.upper() in gds_of_lef:
            stack[gds_of_lef[name.upper()][0]] = name
        else:
            print(f"layer XOR: LEF layer {name} has no GDS number in the map and is left out of the stack")
    under = {gds_of_lef[name.upper()][0]: (name, kind) for name, kind in layers[:routing[0]]
             if name.upper() in gds_of_lef}
    print(f"layer XOR: {lowest} is the lowest routing layer of {os.path.basename(lef_path)}; "
          f"layers {', '.join(str(number) for number in sorted(stack))} form the stack from {lowest} up")

    # The technology names its properties file relative to a folder that is
    # not this one, so take it from beside the technology file
    properties_path = os.path.join(os.path.dirname(tech_path), technology.layer_properties_file)
    below = {}
    for node in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source", ""))
        if not source:
            continue
        layer = (int(source.group(1)), int(source.group(2)))
        if layer[0] in stack:
            continue
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(\S*)", node.findtext("name") or "")
        if label:
            name = label.group(1) if label.group(2) in ("", "drawing") else f"{label.group(1)}.{label.group(2)}"
        else:
            name = names_of_gds.get(layer, "unnamed")
        if layer[0] in under:
            reason = f"{under[layer[0]][1].lower()} layer {under[layer[0]][0]} lies under {lowest} in the LEF"
        else:
            reason = f"layer {layer[0]} is not used from {lowest} up"
        below[layer] = (name, reason)
    return below, stack, lowest


def read_top(path):
    """Layout and its only top cell"""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def flat_shapes(layout, top, layer):
    """Flattened polygons and texts of one layer"""
    index = layout.find_layer(*layer)
    polygons = db.Region()
    texts = collections.Counter()
    if index is None:
        return polygons, texts, 0
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = POLYGONS
    polygons = db.Region(iterator)
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    for text in db.Texts(iterator).each():
        texts[(text.string, text.x, text.y)] += 1
    return polygons, texts, polygons.count() + sum(texts.values())


def layers_with_shapes(layout, top):
    layers = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--changed", required=True, help="GDS of the changed revision")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()

    # Layers below M1, from the kit's layer map
    for path in (args.tech, args.lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    below, stack, lowest = layers_below_m1(args.tech, args.lef)
    if not below:
        fail(f"the layer map has no layer below {lowest}")

    # Both layouts, flattened from one top cell of one name
    base, base_top = read_top(args.base)
    print(f"layer XOR: read base {args.base}, top {base_top.name}", flush=True)
    changed, changed_top = read_top(args.changed)
    print(f"layer XOR: read changed {args.changed}, top {changed_top.name}", flush=True)
    if base_top.name != changed_top.name:
        fail(f"top cells differ: {base_top.name} and {changed_top.name}")
    if base.dbu != changed.dbu:
        fail(f"database units differ: {base.dbu} and {changed.dbu} um")

    # Sort the layers that the layouts carry
    base_layers = layers_with_shapes(base, base_top)
    changed_layers = layers_with_shapes(changed, changed_top)
    present = base_layers | changed_layers
    compared = sorted(layer for layer in present if layer in below)
    unknown = sorted(layer for layer in present if layer not in below and layer[0] not in stack)
    for layer in unknown:
        print(f"layer XOR: {layer[0]}/{layer[1]} is not in the layer map and is not compared")
    if not compared:
        fail(f"neither layout has a layer below {lowest}")
    print(f"layer XOR: comparing {len(compared)} layers below {lowest}:")
    for layer in compared:
        name, reason = below[layer]
        print(f"layer XOR:   {layer[0]}/{layer[1]} {name}: {reason}")

    # XOR each layer, with texts matched by string and position
    rows = []
    one_sided = []
    for layer in compared:
        layer_start = time.time()
        name = below[layer][0]
        base_polygons, base_texts, base_count = flat_shapes(base, base_top, layer)
        changed_polygons, changed_texts, changed_count = flat_shapes(changed, changed_top, layer)
        difference = base_polygons ^ changed_polygons
        text_difference = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
        differences = difference.count() + text_difference
        area = difference.area() * base.dbu * base.dbu
        if (layer in base_layers) != (layer in changed_layers):
            one_sided.append(f"{layer[0]}/{layer[1]}")
        rows.append((layer, name, base_count, changed_count, differences, area))
        print(f"layer XOR: {layer[0]}/{layer[1]} {name}: {base_count} and {changed_count} shapes, "
              f"{differences} differences ({area:.4f} um2), {time.time() - layer_start:.1f} s", flush=True)

    # Report, one line per layer
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"# {args.base} against {args.changed}, top {base_top.name}, layers below {lowest}\n")
        report.write(f"{'layer':<8} {'name':<10} {'base':>10} {'changed':>10} {'differences':>12} {'area_um2':>12}\n")
        for layer, name, base_count, changed_count, differences, area in rows:
            label = f"{layer[0]}/{layer[1]}"
            report.write(f"{label:<8} {name:<10} {base_count:>10} {changed_count:>10} "
                         f"{differences:>12} {area:>12.4f}\n")
    print(f"layer XOR: wrote {args.report} in {time.time() - start:.1f} s")

    # Verdict
    differing = [f"{layer[0]}/{layer[1]} {name}" for layer, name, _, _, differences, _ in rows if differences]
    if one_sided:
        fail(f"layers in one layout only: {', '.join(one_sided)}")
    if differing:
        fail(f"differences on {len(differing)} layers: {', '.join(differing)}")
    print(f"layer XOR: PASS, {len(rows)} layers below {lowest} match")


if __name__ == "__main__":
    main()
