#!/usr/bin/env python3
# ==========================================================================
# guide_map.py -- routing demand map of a global route, as a PNG
# ==========================================================================

"""Draw the demand of a global route from its route guides.

Each gcell's demand on a layer is the number of nets whose guides cover it
there, and its capacity the tracks of that layer across the gcell. The map
shows the larger of the horizontal and the vertical ratio of demand to
capacity, summed over the layers given, from blue (empty) through green and
yellow to red (full) and magenta (over full). Guides overstate demand, since
a net uses only part of its guide, so the map is a bound and not the
router's own usage.
"""

import argparse
import re
import struct
import sys
import zlib


def read_layers(lef_path):
    """Direction and pitch (um) of each routing layer of a technology LEF."""
    layers = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif name and words[0] == "PITCH":
                layers[name]["pitch"] = float(words[1])
    return {layer: values for layer, values in layers.items() if "direction" in values and "pitch" in values}


def read_guides(guide_path):
    """Guide boxes (x1, y1, x2, y2, layer) in DEF units, net by net."""
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    nets = []
    current = None
    with open(guide_path) as guides:
        for number, line in enumerate(guides, 1):
            line = line.strip()
            if line == "(":
                current = []
            elif line == ")":
                nets.append(current)
                current = None
            elif current is not None:
                match = box.match(line)
                if not match:
                    sys.exit(f"guide_map: {guide_path}:{number}: unparsed line '{line}'")
                current.append(tuple(int(value) for value in match.groups()[:4]) + (match.group(5),))
            elif line:
                continue
    if current is not None:
        sys.exit(f"guide_map: {guide_path}: last net not closed")
    if not nets:
        sys.exit(f"guide_map: {guide_path}: no guides")
    return nets


def gcell_size(nets):
    """The smallest guide side, which is one gcell."""
    sides = [min(x2 - x1, y2 - y1) for net in nets for x1, y1, x2, y2, _ in net]
    return min(side for side in sides if side > 0)


def colour(ratio):
    stops = [(0.0, (20, 30, 120)), (0.5, (0, 170, 80)), (0.8, (240, 220, 0)), (1.0, (230, 30, 0))]
    if ratio > 1.0:
        return (230, 0, 230)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guide", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    missing = [layer for layer in args.layers if layer not in layers]
    if missing:
        sys.exit(f"guide_map: layers {missing} have no direction or pitch in {args.tech_lef}")
    nets = read_guides(args.guide)
    size = gcell_size(nets)
    x1, y1, x2, y2 = (int(round(value * args.units)) for value in args.area)
    columns = (x2 - x1 + size - 1) // size
    rows = (y2 - y1 + size - 1) // size

    # Nets on each layer of each gcell
    demand = {layer: [[set() for _ in range(columns)] for _ in range(rows)] for layer in args.layers}
    for index, net in enumerate(nets):
        for bx1, by1, bx2, by2, layer in net:
            if layer not in demand:
                continue
            first_column = max(0, (bx1 - x1) // size)
            last_column = min(columns - 1, (bx2 - 1 - x1) // size)
            first_row = max(0, (by1 - y1) // size)
            last_row = min(rows - 1, (by2 - 1 - y1) // size)
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    demand[layer][row][column].add(index)

    tracks = {layer: size / args.units / layers[layer]["pitch"] for layer in args.layers}
    ratio = [[0.0] * columns for _ in range(rows)]
    worst = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        chosen = [layer for layer in args.layers if layers[layer]["direction"] == direction]
        if not chosen:
            continue
        capacity = sum(tracks[layer] for layer in chosen)
        for row in range(rows):
            for column in range(columns):
                used = sum(len(demand[layer][row][column]) for layer in chosen)
                value = used / capacity
                ratio[row][column] = max(ratio[row][column], value)
                if value > worst.get(direction, (0.0, 0, 0))[0]:
                    worst[direction] = (value, row, column)

    # North up: the last row of gcells is the first row of the picture.
    width = columns * args.scale
    height = rows * args.scale
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(ratio[row][column]) for column in range(columns) for _ in range(args.scale)]
        pixels.extend(line * args.scale)
    write_png(args.png, pixels, width, height)

    cells = rows * columns
    over = sum(1 for row in ratio for value in row if value > 1.0)
    above = sum(1 for row in ratio for value in row if value > 0.8)
    with open(args.report, "w") as report:
        report.write(f"guides         {args.guide} ({len(nets)} nets)\n")
        report.write(f"area           {' '.join(str(value) for value in args.area)} um, gcell {size / args.units:.3f} um\n")
        report.write(f"layers         {' '.join(args.layers)}\n")
        report.write(f"gcells         {cells} ({columns} x {rows})\n")
        report.write(f"above 80%      {above}\n")
        report.write(f"above 100%     {over}\n")
        for direction, (value, row, column) in sorted(worst.items()):
            report.write(f"worst {direction.lower():10s} {100 * value:.0f}% at "
                         f"({(x1 + column * size) / args.units:.2f}, {(y1 + row * size) / args.units:.2f}) um\n")
        report.write(f"picture        {args.png} ({width} x {height} pixels)\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
