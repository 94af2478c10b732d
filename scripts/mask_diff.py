#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# metal and via layers from M1 and V1 up; every other layer, V0 included, belongs to the base
METAL_LAYER = re.compile(r"^[MV][1-9]$")


# names from the kit's layer properties, and from the layer map of its technology where a layer has none there
def kit_layer_names(platform):
    names = {}
    technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    for layer_map in technology.iter("layer-map"):
        for name, number, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            names[(int(number), int(datatype))] = name
    properties_file = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyp"))
    for properties in properties_file.iter("properties"):
        match = re.match(r"^(\d+)/(\d+)@", properties.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{path} holds no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def labels(layout, top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    found = set()
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        found.add((text.string, text.x, text.y))
    return found


def main():
    parser = argparse.ArgumentParser(description="layer by layer difference of two GDS files")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default=os.environ.get("TOP", "portia_lsc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=25.0)
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    arguments = parser.parse_args()

    names = kit_layer_names(arguments.platform)
    before, before_top, before_layers = load(arguments.before, arguments.top)
    after, after_top, after_layers = load(arguments.after, arguments.top)
    if before.dbu != after.dbu:
        sys.exit(f"database units differ: {before.dbu} and {after.dbu}")

    # an empty layer stands in for one that a file lacks
    keys = sorted(set(before_layers) | set(after_layers))
    for key in keys:
        for layout, layers in ((before, before_layers), (after, after_layers)):
            if key not in layers:
                layers[key] = layout.layer(*key)

    # xor of every layer pair, in tiles over the threads; a polygon cut at a tile border is joined again by the
    # merge below
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile_um, arguments.tile_um)
    processor.dbu = before.dbu
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", before_top.begin_shapes_rec(before_layers[key]))
        processor.input(f"b{number}", after_top.begin_shapes_rec(after_layers[key]))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, _tile & (a{number} ^ b{number}))")
    processor.execute("mask difference")

    base_changed = []
    identical = {"metal": [], "base": []}
    print(f"{'layer':<9} {'name':<18} {'class':<6} {'xor_um2':>12} {'polygons':>9} {'labels':>7}")
    for key in keys:
        name = names.get(key, "unknown")
        kind = "metal" if METAL_LAYER.match(name.split()[0]) else "base"
        difference = results[key].merged()
        label_changes = len(labels(before, before_top, before_layers[key])
                            ^ labels(after, after_top, after_layers[key]))
        layer = f"{key[0]}/{key[1]}"
        if difference.is_empty() and label_changes == 0:
            identical[kind].append(f"{layer} {name}")
            continue
        area = difference.area() * before.dbu * before.dbu
        print(f"{layer:<9} {name:<18} {kind:<6} {area:>12.4f} {difference.count():>9} {label_changes:>7}")
        if kind == "base":
            base_changed.append(f"{layer} {name}")

    for kind in ("base", "metal"):
        print(f"identical {kind} layers {len(identical[kind])}: {', '.join(identical[kind])}")
    changed = len(keys) - len(identical["base"]) - len(identical["metal"])
    for layer in base_changed:
        print(f"MISS mask_diff base layer {layer} differs")
    if base_changed:
        sys.exit(1)
    print(f"mask-diff: {changed} layers differ, all of them metal or via from M1 and V1 up")


if __name__ == "__main__":
    main()
