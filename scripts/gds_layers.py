#!/usr/bin/env python3
"""Layers in which two GDS files of one block differ, from an XOR of each
layer's shapes over the whole top cell.

Usage: gds_layers.py BASE.gds REVISION.gds [--lyp LAYERS.lyp] [--threads N] [--metal-only]
"""

import argparse
import re
import sys

METAL_OR_VIA = re.compile(r"^[MV]\d+ ")


def layer_names(path):
    names = {}
    if not path:
        return names
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label
    return names


# a layer without a name in the layer file counts as a base layer
def base_layers(differ, names):
    return [key for key in differ if not METAL_OR_VIA.match(names.get(key, ""))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--lyp")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--metal-only", action="store_true")
    args = parser.parse_args()
    if args.metal_only and not args.lyp:
        raise SystemExit("--metal-only needs the layer names of --lyp")

    import klayout.db as db

    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            raise SystemExit("%s: no top cell" % path)
        layouts.append(layout)
    base, revision = layouts
    names = layer_names(args.lyp)

    keys = {}
    for index, layout in enumerate(layouts):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            keys.setdefault((info.layer, info.datatype), [None, None])[index] = layer
    if not keys:
        raise SystemExit("no layers")

    store = db.DeepShapeStore()
    store.threads = args.threads
    differ = []
    for key in sorted(keys):
        first, second = keys[key]
        region_a = db.Region(base.top_cell().begin_shapes_rec(first), store) if first is not None else db.Region()
        region_b = db.Region(revision.top_cell().begin_shapes_rec(second), store) if second is not None else db.Region()
        xor = region_a ^ region_b
        count = xor.count()
        label = names.get(key, "")
        print("layer %d/%d %s: %s" % (key[0], key[1], label, "differs, %d polygons" % count if count else "same"))
        if count:
            differ.append(key)
    labels = ["%d/%d %s" % (key[0], key[1], names.get(key, "")) for key in differ]
    print("layers that differ: %d of %d: %s" % (len(differ), len(keys), ", ".join(labels) or "none"))
    if args.metal_only:
        others = base_layers(differ, names)
        if others:
            print("layers outside metal and via: %s" % ", ".join(
                "%d/%d %s" % (key[0], key[1], names.get(key, "(no name)")) for key in others))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
