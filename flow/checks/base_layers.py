import sys

import klayout.db as db

USAGE = "usage: base_layers.py LAYER_MAP START_GDS FINAL_GDS"


def routing_layers(path):
    """GDS layer numbers that the router writes, by the kit's stream map."""
    names = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[0] != "NAME":
                names.setdefault(int(fields[2]), fields[0])
    if not names:
        raise SystemExit(f"{path} maps no layer")
    return names


def shapes(path, store):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise SystemExit(f"{path} has no top cell")
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(index), store)
    # The regions read the layout's shapes, so the layout is returned with
    # them to stay alive.
    return top.name, regions, layout


def main(layer_map, start, final):
    routing = routing_layers(layer_map)
    # Hierarchical regions, so that each cell's layout is compared once.
    store = db.DeepShapeStore()
    start_top, before, start_layout = shapes(start, store)
    final_top, after, final_layout = shapes(final, store)
    if start_top != final_top:
        raise SystemExit(f"CHECK base_layers FAIL top cells {start_top} and {final_top}")
    kept, changed, faults = [], {}, []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        if key[0] not in routing and (key not in before or key not in after):
            faults.append(f"{key[0]}/{key[1]} is in only one of the two")
            continue
        difference = old ^ new
        if difference.is_empty() and old.count() == new.count():
            if key[0] not in routing:
                kept.append(key)
            continue
        area = difference.area() / 1e6
        if key[0] in routing:
            name = routing[key[0]]
            changed[name] = changed.get(name, 0.0) + area
        else:
            faults.append(f"{key[0]}/{key[1]} ({old.count()} to {new.count()} shapes, {area:.3f} um2 differ)")
    metal = ", ".join(f"{name} {area:.1f} um2" for name, area in sorted(changed.items()))
    if faults:
        print(f"CHECK base_layers FAIL layers below the metal differ: {'; '.join(faults)}")
        return 1
    if not kept:
        print("CHECK base_layers FAIL no layer below the metal was compared")
        return 1
    print(f"CHECK base_layers PASS {len(kept)} layers below the metal equal to the start's, "
          f"metal and vias changed: {metal or 'none'}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(USAGE)
    sys.exit(main(*sys.argv[1:]))
