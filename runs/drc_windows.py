#!/usr/bin/env python3
"""Which DRC windows hold metal that an ECO changed, and which of them the deck's draws checked.

Usage: drc_windows.py BEFORE.def AFTER.def DRC_FOLDER [DRC_FOLDER ...]

The deck cuts the die into 32 x 20 windows and checks a draw of them, each clipped with a
small halo into DRC_FOLDER/windowN.gds. A window is taken as drawn when the centre of the via
cuts in its clip (V1 to V6) falls in it. Changed metal is every supply shape or via that AFTER adds and
every wire or via of a signal net whose routing differs; a wire counts in each window that it
crosses. BEFORE given as - takes all of AFTER's metal as changed, for a layout on new base
layers.
"""
import re
import sys

import klayout.db as db

COLUMNS, ROWS = 32, 20
SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED) (\w+) (?:\d+ )?(?:\+ SHAPE \w+ )?\( (\d+) (\d+) (?:\S+ )?\)(?: \( (\S+) (\S+) (?:\S+ )?\))?")


def sections(path):
    """Special and regular nets of a DEF, each as name to its text."""
    found = {"SPECIALNETS": {}, "NETS": {}}
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            head = line.split(" ", 1)[0].strip()
            if head in found and not line.startswith("END"):
                section = head
                continue
            if line.startswith("END"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                found[section][name] = text
                name = None
    return found


def points(lines):
    for line in lines:
        match = SEGMENT.search(line)
        if not match:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) in (None, "*") else int(match.group(4))
        y1 = y0 if match.group(5) in (None, "*") else int(match.group(5))
        yield x0, y0, x1, y1


def windows_of(box, width, height):
    x0, y0, x1, y1 = box
    for column in range(int(min(x0, x1) / width), int(max(x0, x1) / width) + 1):
        for row in range(int(min(y0, y1) / height), int(max(y0, y1) / height) + 1):
            if 0 <= column < COLUMNS and 0 <= row < ROWS:
                yield column, row


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    before = sections(sys.argv[1]) if sys.argv[1] != "-" else {"SPECIALNETS": {}, "NETS": {}}
    after = sections(sys.argv[2])
    units = None
    with open(sys.argv[2]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die_x, die_y = numbers[2], numbers[3]
                break
    width, height = die_x / COLUMNS, die_y / ROWS

    changed = set()
    for name, lines in after["SPECIALNETS"].items():
        old = set(before["SPECIALNETS"].get(name, []))
        for box in points(line for line in lines if line not in old):
            changed.update(windows_of(box, width, height))
    nets = 0
    for name, lines in after["NETS"].items():
        if before["NETS"].get(name) != lines:
            nets += 1
            for box in points(lines):
                changed.update(windows_of(box, width, height))
    if not changed:
        sys.exit("drc_windows: no changed metal found; the DEFs were not read as expected")

    checked_all = set()
    for folder in sys.argv[3:]:
        drawn = set()
        for index in range(COLUMNS * ROWS):
            try:
                layout = db.Layout()
                layout.read(f"{folder}/window{index}.gds")
            except RuntimeError:
                break
            region = db.Region()
            for number in (21, 25, 35, 45, 55, 65):
                layer = layout.find_layer(number, 0)
                if layer is not None:
                    # single cuts only; the rails' via arrays run the whole width
                    cuts = db.Region(layout.top_cell().begin_shapes_rec(layer))
                    region += cuts.with_bbox_width(0, int(1 / layout.dbu)).with_bbox_height(0, int(1 / layout.dbu))
            if region.is_empty():
                sys.exit(f"drc_windows: {folder}/window{index}.gds has no via shapes to place it by")
            centre = region.bbox().to_dtype(layout.dbu).center()
            drawn.add((int(centre.x * units / width), int(centre.y * units / height)))
        if not drawn:
            sys.exit(f"drc_windows: no window clips in {folder}")
        checked_all |= drawn
        print(f"{folder}: {len(drawn)} windows drawn, {len(drawn & changed)} of the {len(changed)} changed ones")
    print(f"changed windows: {len(changed)} of {COLUMNS * ROWS} ({nets} signal nets routed again and the new supply metal)")
    print(f"checked by the draws together: {len(checked_all & changed)} of {len(changed)} "
          f"({100.0 * len(checked_all & changed) / len(changed):.0f}%)")
    missing = sorted(changed - checked_all)
    print("not checked (column, row):", " ".join(f"{c},{r}" for c, r in missing) if missing else "none")


if __name__ == "__main__":
    main()
