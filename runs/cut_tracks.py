#!/usr/bin/env python3
"""Signal wires and free tracks across one cut line of a routed DEF.

Usage: cut_tracks.py DEF LAYER x|y POSITION FROM TO

For a vertical layer (M3, M5, M7) give y: the cut is the line y = POSITION um from x = FROM to
x = TO. For a horizontal layer (M2, M4, M6) give x: the line x = POSITION from y = FROM to TO.
Coordinates are the die's, in um. The script prints the layer's tracks along the cut, those
that the supply straps block (a track whose centre lies closer to a strap's centre than half
the strap's width plus 72 nm plus half a minimum wire), what is left, and the signal wires
that cross the cut. It stops on a DEF it can't read.
"""
import re
import sys

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
WIDTH = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
SPACING = 0.072


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    path, layer, axis, position, low, high = sys.argv[1], sys.argv[2], sys.argv[3], *map(float, sys.argv[4:])
    vertical = axis == "y"
    if axis not in ("x", "y") or layer not in PITCH:
        sys.exit("cut_tracks: give x or y and one of " + " ".join(PITCH))
    dbu = None
    section = None
    straps = []
    crossings = set()
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    last = None
    current_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "SPECIALNETS":
                section = "special"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("SPECIALNETS", "NETS"):
                section = None
            if section is None:
                continue
            if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER") + tuple(PITCH) + ("M1",):
                body = words[2:] if words[1] in ("ROUTED", "FIXED", "COVER") else words[1:]
                current_layer = body[0]
                if current_layer != layer:
                    continue
                if section == "special":
                    width = float(body[1]) / dbu
                    pts = point.findall(" ".join(body))
                    if len(pts) == 2 and "VIA" not in " ".join(body[-1:]):
                        (x0, y0), (x1, y1) = pts
                        x0, y0 = float(x0) / dbu, float(y0) / dbu
                        x1 = x0 if x1 == "*" else float(x1) / dbu
                        y1 = y0 if y1 == "*" else float(y1) / dbu
                        straps.append((x0, y0, x1, y1, width))
                else:
                    if "RECT" in body or "VIA" in " ".join(body):
                        continue
                    pts = point.findall(" ".join(body))
                    if len(pts) != 2:
                        continue
                    (x0, y0), (x1, y1) = pts
                    x0, y0 = float(x0) / dbu, float(y0) / dbu
                    x1 = x0 if x1 == "*" else float(x1) / dbu
                    y1 = y0 if y1 == "*" else float(y1) / dbu
                    if vertical and x0 == x1 and min(y0, y1) < position < max(y0, y1) and low <= x0 <= high:
                        crossings.add(round(x0, 3))
                    if not vertical and y0 == y1 and min(x0, x1) < position < max(x0, x1) and low <= y0 <= high:
                        crossings.add(round(y0, 3))
    if dbu is None:
        sys.exit("cut_tracks: no UNITS line in " + path)
    pitch = PITCH[layer]
    tracks = [low + pitch / 2 + i * pitch for i in range(int((high - low) / pitch))]
    blocked = set()
    for x0, y0, x1, y1, width in straps:
        if vertical and x0 == x1 and min(y0, y1) <= position <= max(y0, y1):
            reach = width / 2 + SPACING + WIDTH[layer] / 2
            blocked.update(i for i, t in enumerate(tracks) if abs(t - x0) < reach)
        if not vertical and y0 == y1 and min(x0, x1) <= position <= max(x0, x1):
            reach = width / 2 + SPACING + WIDTH[layer] / 2
            blocked.update(i for i, t in enumerate(tracks) if abs(t - y0) < reach)
    print(f"{layer} across {axis} = {position} um from {low} to {high}: {len(tracks)} tracks, "
          f"{len(blocked)} under straps, {len(tracks) - len(blocked)} free, {len(crossings)} signal wires cross")


if __name__ == "__main__":
    main()
