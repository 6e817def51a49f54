"""Layer-by-layer comparison of two GDS files of one block.

Prints one line for each layer and datatype of either file, with the area of the XOR of the two
flattened layers, and fails if a layer differs that --may-differ does not name.
"""

import argparse
import re
import sys

import klayout.db as db



def layer_names(path):
    """Names of the layers in a KLayout layer properties file, such as M1 for 19/0."""
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", handle.read()):
            layer, datatype, name, purpose = match.groups()
            label = name if purpose == "drawing" else f"{name} {purpose}"
            names[(int(layer), int(datatype))] = label
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file")
    parser.add_argument("--may-differ", default="", help="comma-separated names of the layers that may differ")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    base, base_top = read(options.base)
    changed, changed_top = read(options.changed)
    store = db.DeepShapeStore()
    store.threads = options.threads

    layers = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    names = layer_names(options.layers)
    allowed = {name for name in options.may_differ.split(",") if name}
    differing = []
    for layer, datatype in sorted(layers):
        name = names.get((layer, datatype), "")
        before = region(base, base_top, layer, datatype, store)
        after = region(changed, changed_top, layer, datatype, store)
        difference = before ^ after
        area = difference.area() * base.dbu * base.dbu
        shapes = difference.count()
        state = "differs" if shapes else "same"
        print(f"compare_layers: {layer}/{datatype} {name or '-'} {state}, "
              f"{shapes} polygons of XOR, {area:.4f} um2")
        if shapes:
            differing.append(name or f"{layer}/{datatype}")

    print(f"compare_layers: differing layers: {' '.join(differing) if differing else 'none'}")
    broken = [name for name in differing if name not in allowed]
    if broken:
        print(f"compare_layers: FAIL, layers differ that must not: {' '.join(broken)}")
        return 1
    print("compare_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
