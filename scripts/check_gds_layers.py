# usage: check_gds_layers.py LAYOUT.gds KIT.lyt
# Fails when any cell of the GDS holds a shape on a layer above M7. The GDS numbers of
# those layers (V7, M8, V8, M9, V9 and their pins and labels) are read from the kit's
# full layer map, so the check does not depend on the derived seven-layer one.

import re
import sys

import klayout.db as db

above_m7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def forbidden_layers(technology_file):
    with open(technology_file) as source:
        text = source.read()
    entries = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)
    layers = {}
    for name, layer, datatype in entries:
        if name.split(".")[0] in above_m7:
            layers[(int(layer), int(datatype))] = name
    return layers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds_layers.py LAYOUT.gds KIT.lyt")
    gds, technology_file = sys.argv[1:]
    forbidden = forbidden_layers(technology_file)
    if not forbidden:
        sys.exit("check_gds_layers: no layer above M7 found in %s" % technology_file)
    forbidden_numbers = {layer for layer, _ in forbidden}

    layout = db.Layout()
    layout.read(gds)
    failures = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if not shapes:
            continue
        name = forbidden.get((info.layer, info.datatype))
        if name is None and info.layer in forbidden_numbers:
            name = "layer %d of %s" % (info.layer, "/".join(sorted(set(forbidden.values()))))
        if name is not None:
            cells = sorted(cell.name for cell in layout.each_cell() if cell.shapes(index).size())
            print("FAIL  %d/%d (%s): %d shapes, in %s" % (info.layer, info.datatype, name, shapes,
                                                        ", ".join(cells[:5])))
            failures += 1
        else:
            print("pass  %d/%d: %d shapes" % (info.layer, info.datatype, shapes))
    print("check_gds_layers: %s, %d layers above M7 hold shapes" % (gds, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
