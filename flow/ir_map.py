#!/usr/bin/env python3
"""Static IR-drop map of a level, from the IR check's voltage file and the DEF.

Usage: ir_map.py NET.voltage.csv DEF OUT.png SUPPLY_V LIMIT_PCT [LEF ...]

Each 1 um square of the die is coloured by the worst drop of the supply pins
in it, from dark blue at no drop through green and yellow to red at the
level's limit (LIMIT_PCT of SUPPLY_V), and magenta above it. A macro whose
LEF is given is drawn as one block in the colour of its own pin, because the
solver gives a macro a single voltage. The block pins of the net, where the
check feeds it, are drawn as white columns, and the worst pin as a black
cross. A bar under the map runs from no drop to the limit. Prints the worst
pin, each macro's drop and the feed columns that cross it.
"""
import csv
import re
import struct
import sys
import zlib

SCALE = 2                                       # pixels per 1 um bin
BAR = 10                                        # height of the colour bar
STOPS = [(0.0, (0, 0, 140)), (0.25, (0, 110, 255)), (0.5, (0, 200, 80)),
         (0.75, (255, 220, 0)), (1.0, (230, 0, 0))]
EMPTY = (60, 60, 60)
OVER = (255, 0, 255)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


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
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes, net):
    """Die size in um, macro boxes by instance, and the net's block pin boxes."""
    die = None
    units = 1000
    macros = {}
    pins = []
    section = None
    in_net_pin = False
    use = None
    pin_boxes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and found.group(2) in sizes:
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                width, height = sizes[found.group(2)]
                macros[found.group(1)] = (x, y, x + width, y + height)
        elif section == "PINS":
            if words[0] == "-":
                in_net_pin = words[1] == net and "+ SPECIAL" in line
                if in_net_pin:
                    found = re.search(r"\+ USE (\S+)", line)
                    use = found.group(1) if found else None
                pin_boxes = []
            elif in_net_pin and words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                pin_boxes.append((words[2], numbers))
            elif in_net_pin and words[1] in ("FIXED", "PLACED"):
                if words[-2] != "N":
                    sys.exit(f"pin of {net} in orientation {words[-2]}, which this map does not turn")
                x, y = int(words[3]), int(words[4])
                for layer, (x0, y0, x1, y1) in pin_boxes:
                    pins.append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                pin_boxes = []
    if die is None:
        sys.exit("no DIEAREA in " + path)
    if not pins:
        sys.exit(f"no block pins of {net} in {path}")
    if use not in ("POWER", "GROUND"):
        sys.exit(f"{net} is neither a power nor a ground net in {path}")
    top = max(int(re.sub(r"\D", "", layer) or 0) for layer, *_ in pins)
    pins = [pin for pin in pins if int(re.sub(r"\D", "", pin[0]) or 0) == top]
    return die, macros, pins, use


def read_voltages(path):
    """Voltage of each supply pin, with its instance and place."""
    points = []
    net = None
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"unexpected header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                instance, terminal, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line {row}")
            if net is None:
                net = terminal
            elif terminal != net:
                sys.exit(f"{path}:{number}: pin of {terminal} in a file of {net}")
            points.append((instance, x, y, volts))
    if not points:
        sys.exit(f"no pins in {path}")
    return net, points


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for pixel in row:
            raw += bytes(pixel)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    voltage_path, def_path, out = sys.argv[1:4]
    supply, limit_pct = float(sys.argv[4]), float(sys.argv[5])
    if supply <= 0 or limit_pct <= 0:
        sys.exit("SUPPLY_V is the corner's supply and LIMIT_PCT the level's share, both above 0")
    sizes = macro_sizes(sys.argv[6:])
    net, points = read_voltages(voltage_path)
    (die_width, die_height), macros, pins, use = read_def(def_path, sizes, net)
    rail = supply if use == "POWER" else 0.0
    points = [(instance, x, y, abs(rail - volts)) for instance, x, y, volts in points]
    limit = supply * limit_pct / 100

    # Worst drop a bin
    columns, rows = int(die_width) + 1, int(die_height) + 1
    worst = [[None] * columns for _ in range(rows)]
    macro_drop = {}
    for instance, x, y, drop in points:
        if instance in macros:
            macro_drop[instance] = drop
            continue
        column, row = int(x), int(y)
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit(f"pin of {instance} at ({x}, {y}) lies outside the die")
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    missing = sorted(set(macros) - set(macro_drop))
    if missing:
        sys.exit(f"no voltage for the macros {' '.join(missing)}")

    # Picture, north up
    width, height = columns * SCALE, rows * SCALE + BAR
    pixels = [[EMPTY] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is not None:
                shade = colour(worst[row][column] / limit)
                for dy in range(SCALE):
                    line = pixels[(rows - 1 - row) * SCALE + dy]
                    for dx in range(SCALE):
                        line[column * SCALE + dx] = shade

    def fill(x0, y0, x1, y1, shade):
        for py in range(max(0, round((rows - y1) * SCALE)), min(rows * SCALE, round((rows - y0) * SCALE))):
            for px in range(max(0, round(x0 * SCALE)), min(width, round(x1 * SCALE))):
                pixels[py][px] = shade

    for name, (x0, y0, x1, y1) in macros.items():
        fill(x0, y0, x1, y1, (255, 255, 255))
        fill(x0 + 1 / SCALE, y0 + 1 / SCALE, x1 - 1 / SCALE, y1 - 1 / SCALE, colour(macro_drop[name] / limit))
    for _, x0, y0, x1, y1 in pins:
        fill(x0, y0, x1, y1, (255, 255, 255))
    instance, x, y, drop = max(points, key=lambda point: point[3])
    cx, cy = round(x * SCALE), round((rows - y) * SCALE)
    for step in range(-6, 7):
        for dx, dy in ((step, step), (step, -step)):
            if 0 <= cx + dx < width and 0 <= cy + dy < rows * SCALE:
                pixels[cy + dy][cx + dx] = (0, 0, 0)
    for px in range(width):
        shade = colour(px / (width - 1))
        for py in range(rows * SCALE + 2, height):
            pixels[py][px] = shade
    write_png(out, width, height, pixels)

    # Summary
    print(f"{net}: {len(points)} pins, {len(pins)} feed shapes, limit {1000 * limit:.2f} mV")
    print(f"worst {1000 * drop:.2f} mV ({100 * drop / supply:.2f}%) at {instance} ({x:.3f}, {y:.3f}) um")
    for name in sorted(macros):
        x0, _, x1, _ = macros[name]
        over = [f"{p[1]:.2f}-{p[3]:.2f}" for p in sorted(pins, key=lambda p: p[1]) if p[3] > x0 and p[1] < x1]
        print(f"{name}: {1000 * macro_drop[name]:.2f} mV, x {x0:.3f} to {x1:.3f} um, "
              f"{len(over)} feed columns over it: {' '.join(over)}")


if __name__ == "__main__":
    main()
