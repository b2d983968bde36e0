#!/usr/bin/env python3
"""Picture of a release's supply grid against the release before.

Usage: grid_diff.py REFERENCE.def NEW.def LEF_DIR OUT.png

The die is drawn at 4 pixels a um: macros in dark blue, the M7 straps in brown, the M5 and M6
straps whose centre line both layouts hold in grey (whatever their ends), those that only the new one holds in green (M5) and
magenta (M6), and those that only the reference holds in red. It prints the counts, and stops
on a DEF without supply straps.
"""
import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from drop_map import write_png  # noqa: E402

SCALE = 4
COLOURS = {"macro": (30, 30, 110), "M7": (150, 110, 60), "both": (110, 110, 110),
           "M5": (60, 230, 60), "M6": (230, 60, 230), "gone": (240, 40, 40)}


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / dbu for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit(f"grid_diff: no SPECIALNETS in {path}")
    straps = set()
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M[5-7]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        straps.add((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if not straps:
        sys.exit(f"grid_diff: no M5 to M7 straps in {path}")
    macros = re.findall(r"^\s*- \S+ (fakeram\S*) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text, re.M)
    return dbu, die, straps, macros


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    reference, new, lef_dir, out_png = sys.argv[1:]
    dbu, die, old_straps, _ = read_def(reference)
    _, _, new_straps, macros = read_def(new)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = numpy.zeros((height, width, 3))

    def fill(x0, y0, x1, y1, colour):
        left, right = int(min(x0, x1) / dbu * SCALE), int(max(x0, x1) / dbu * SCALE)
        low, high = int(min(y0, y1) / dbu * SCALE), int(max(y0, y1) / dbu * SCALE)
        pixels[height - 1 - high:height - low, left:right + 1] = colour

    for master, x, y, orient in macros:
        size = re.search(r"SIZE (\S+) BY (\S+)", open(f"{lef_dir}/{master}.lef").read())
        w, h = float(size.group(1)) * dbu, float(size.group(2)) * dbu
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(int(x), int(y), int(x) + w, int(y) + h, COLOURS["macro"])

    def draw(strap, colour):
        layer, wide, x0, y0, x1, y1 = strap
        half = wide // 2
        if x0 == x1:
            fill(x0 - half, y0, x0 + half, y1, colour)
        else:
            fill(x0, y0 - half, x1, y0 + half, colour)

    def line(strap):
        layer, wide, x0, y0, x1, y1 = strap
        return (layer, wide, "x", x0) if x0 == x1 else (layer, wide, "y", y0)

    old_lines = {line(strap) for strap in old_straps}
    new_lines = {line(strap) for strap in new_straps}

    def kind_of(strap, ours):
        if strap[0] == "M7":
            return "M7"
        if line(strap) in old_lines and line(strap) in new_lines:
            return "both"
        return strap[0] if ours else "gone"

    counts = {}
    for strap in new_straps:
        kind = kind_of(strap, True)
        counts[(strap[0], kind)] = counts.get((strap[0], kind), 0) + 1
    for strap in old_straps:
        kind = kind_of(strap, False)
        if kind == "gone":
            counts[(strap[0], kind)] = counts.get((strap[0], kind), 0) + 1
    for order in ("M7", "both", "gone", "M5", "M6"):
        for strap in old_straps:
            if kind_of(strap, False) == order == "gone":
                draw(strap, COLOURS[order])
        for strap in new_straps:
            if kind_of(strap, True) == order:
                draw(strap, COLOURS[order])
    write_png(out_png, pixels)
    labels = {"M7": "in the new layout", "both": "on a line that both hold", "gone": "only in the reference",
              "M5": "only in the new layout", "M6": "only in the new layout"}
    for (layer, kind), count in sorted(counts.items()):
        print(f"{layer} straps {labels[kind]}: {count}")
    print(f"picture {out_png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
