#!/usr/bin/env python3
"""Static drop map of one rail from sign-off's ir/NET.voltage.csv and NET.current.csv.

Usage: drop_map.py IR_DIR NET SUPPLY_V OUT.png [WORST_COUNT]

Each 1 um square of the die is coloured by the largest drop of any node in it, on a fixed
scale from 0 (blue) to 21 mV (red, 3% of 0.70 V), so that maps of different runs compare.
Squares without a node are black. A 10 pixel bar along the bottom shows the scale.
The worst points are printed with their distance along the rail to the nearest via stack
of the net (M2 to M5), and to the nearest M6 and M7 strap, taken from the current file.
"""
import csv
import struct
import sys
import zlib

import numpy

SCALE_MV = 21.0
PIXELS_PER_UM = 2


def colour(fraction):
    stops = [(0.0, (30, 40, 160)), (0.33, (40, 170, 200)), (0.55, (90, 200, 80)),
             (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    ir_dir, net, supply, out_png = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    worst_count = int(sys.argv[5]) if len(sys.argv) > 5 else 10

    nodes = []
    with open(f"{ir_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net != "VSS" else volts
            nodes.append((drop * 1e3, float(row["X location"]), float(row["Y location"]),
                          row["Instance"], row["Layer"]))
    if not nodes:
        sys.exit(f"drop_map: no nodes in {ir_dir}/{net}.voltage.csv")

    straps = {"M6": set(), "M7": set()}
    stacks = {}
    with open(f"{ir_dir}/{net}.current.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, _ in reader:
            if {layer0, layer1} == {"M2", "M3"}:
                stacks.setdefault(round(float(y0), 3), []).append(float(x0))
            if layer0 == layer1 and layer0 in straps:
                # M7 runs north-south, M6 east-west
                straps[layer0].add(round(float(y0 if layer0 == "M6" else x0), 3))

    width = max(x for _, x, _, _, _ in nodes)
    height = max(y for _, _, y, _, _ in nodes)
    columns = int(width) + 2
    rows = int(height) + 2
    grid = numpy.full((rows, columns), -1.0)
    for drop, x, y, _, _ in nodes:
        column, row = int(x), int(y)
        grid[row, column] = max(grid[row, column], drop)

    bar = 10
    pixels = numpy.zeros((rows * PIXELS_PER_UM + bar, columns * PIXELS_PER_UM, 3))
    for row in range(rows):
        for column in range(columns):
            if grid[row, column] >= 0:
                top = (rows - 1 - row) * PIXELS_PER_UM
                left = column * PIXELS_PER_UM
                pixels[top:top + PIXELS_PER_UM, left:left + PIXELS_PER_UM] = colour(grid[row, column] / SCALE_MV)
    for column in range(columns * PIXELS_PER_UM):
        pixels[rows * PIXELS_PER_UM + 2:, column] = colour(column / (columns * PIXELS_PER_UM - 1))
    write_png(out_png, pixels)

    worst = max(nodes)
    print(f"{net}: worst drop {worst[0]:.2f} mV ({worst[0] / (supply * 1e3) * 100:.2f}% of {supply} V) "
          f"at ({worst[1]:.2f}, {worst[2]:.2f}) um, {len(nodes)} nodes, map {out_png}")
    print(f"{'drop mV':>8} {'x um':>8} {'y um':>8}  {'stack':>6} {'to M6':>6} {'to M7':>6}  instance")
    shown = []
    for drop, x, y, instance, layer in sorted(nodes, reverse=True):
        # one line for each 5 um neighbourhood
        if any(abs(x - sx) < 5 and abs(y - sy) < 5 for sx, sy in shown):
            continue
        shown.append((x, y))
        distance = {layer: min(abs((y if layer == "M6" else x) - p) for p in positions) if positions else float("nan")
                    for layer, positions in straps.items()}
        rail = min(stacks, key=lambda rail_y: abs(rail_y - y)) if stacks else None
        stack = min(abs(x - p) for p in stacks[rail]) if layer == "M1" and abs(rail - y) < 0.2 else float("nan")
        print(f"{drop:8.2f} {x:8.2f} {y:8.2f}  {stack:6.2f} {distance['M6']:6.2f} {distance['M7']:6.2f}  {instance}")
        if len(shown) == worst_count:
            break


if __name__ == "__main__":
    main()
