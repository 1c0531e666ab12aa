#!/usr/bin/env python3
"""Congestion map of a globally routed level, from its guides and DEF.

Usage: congestion_map.py GUIDE DEF OUT.png [LEF ...]

Each gcell is coloured by the larger of its horizontal and vertical demand
over the tracks that the router may use there (a quarter held back, as in
the flow): blue under 50%, pale to yellow up to 100%, red above. Over a
partition (any macro whose LEF is given) only M7 is free; gcells on a
partition's edge count as open, since its pins are reached there. Prints the count
of gcells over 100% and the worst ones. The image is one pixel a gcell,
north up.
"""
import re
import struct
import sys
import zlib

GCELL = 570                                   # guide grid in DEF units
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
HORIZONTAL = {"M2", "M4", "M6"}
FREE = 0.75


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000))
    return sizes


def read_def(path, sizes):
    width = height = 0
    boxes = []
    for line in open(path):
        found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if found:
            width, height = int(found.group(3)), int(found.group(4))
        found = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
        if found and found.group(2) in sizes:
            x, y = int(found.group(3)), int(found.group(4))
            w, h = sizes[found.group(2)]
            boxes.append((x, y, x + w, y + h))
    if not width:
        sys.exit("no DIEAREA in " + path)
    return width, height, boxes


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    guide, def_path, out = sys.argv[1:4]
    width, height, boxes = read_def(def_path, macro_sizes(sys.argv[4:]))
    columns, rows = width // GCELL + 1, height // GCELL + 1
    across = [[0] * columns for _ in range(rows)]
    upright = [[0] * columns for _ in range(rows)]
    for line in open(guide):
        parts = line.split()
        if len(parts) != 5 or parts[4] not in PITCH:
            continue
        x0, y0, x1, y1 = map(int, parts[:4])
        gx0, gx1, gy0, gy1 = x0 // GCELL, (x1 - 1) // GCELL, y0 // GCELL, (y1 - 1) // GCELL
        if parts[4] in HORIZONTAL and gx1 > gx0:
            grid = across
        elif parts[4] not in HORIZONTAL and gy1 > gy0:
            grid = upright
        else:
            continue
        for gy in range(gy0, gy1 + 1):
            for gx in range(gx0, gx1 + 1):
                grid[gy][gx] += 1

    open_across = FREE * sum(GCELL / PITCH[layer] for layer in HORIZONTAL)
    open_upright = FREE * sum(GCELL / PITCH[layer] for layer in PITCH if layer not in HORIZONTAL)
    over_block = FREE * GCELL / PITCH["M7"]
    hot = []
    image = bytearray()
    for gy in range(rows - 1, -1, -1):
        image.append(0)
        for gx in range(columns):
            x, y = gx * GCELL, gy * GCELL
            covered = any(b[0] <= x and x + GCELL <= b[2] and b[1] <= y and y + GCELL <= b[3] for b in boxes)
            ratio = upright[gy][gx] / (over_block if covered else open_upright)
            if across[gy][gx]:
                ratio = max(ratio, across[gy][gx] / open_across if not covered else float("inf"))
            if ratio > 1.0:
                hot.append((ratio, x / 1000, y / 1000))
            if ratio > 1.0:
                colour = (255, 0, 0)
            elif ratio > 0.8:
                colour = (255, 255, 0)
            elif ratio > 0.5:
                level = int(255 * (ratio - 0.5) / 0.3)
                colour = (level, level, 180)
            elif covered:
                colour = (40, 40, 40 + int(200 * ratio))
            else:
                colour = (0, 0, int(80 + 300 * ratio))
            image += bytes(colour)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(bytes(image), 9)))
        png.write(chunk(b"IEND", b""))
    hot.sort(reverse=True)
    print(f"gcells over 100%: {len(hot)} of {columns * rows}")
    for ratio, x, y in hot[:10]:
        print(f"  {'over a block' if ratio == float('inf') else f'{100 * ratio:.0f}%'} at ({x:.1f}, {y:.1f}) um")


if __name__ == "__main__":
    main()
