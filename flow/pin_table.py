#!/usr/bin/env python3
# Table of a level's pins by port, edge and position, from its DEF
import collections
import re
import sys

from frozen_floorplan import statements


def die(path):
    with open(path) as text:
        for line in text:
            found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                return [int(value) for value in found.groups()]
    raise ValueError(f"{path}: no DIEAREA")


def pins(path):
    for tokens in statements(path, "PINS"):
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "LAYER"]
        placed = [index for index, token in enumerate(tokens) if token in {"FIXED", "PLACED"}]
        if not placed:
            raise ValueError(f"{path}: pin {name} is not placed")
        x, y = int(tokens[placed[0] + 2]), int(tokens[placed[0] + 3])
        yield name, use, layers, x, y


def main(path):
    x0, y0, x1, y1 = die(path)
    ports = collections.defaultdict(list)
    supplies = {}
    for name, use, layers, x, y in pins(path):
        if use in {"POWER", "GROUND"}:
            supplies[name] = layers
            continue
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        found = re.match(r"(.+)\[(\d+)\]$", name)
        port, bit = (found.group(1), int(found.group(2))) if found else (name, 0)
        along = y if edge in {"west", "east"} else x
        ports[port].append((bit, edge, layers[0], along / 1000))

    rows = []
    for port, bits in ports.items():
        bits.sort()
        edges = {edge for _, edge, _, _ in bits}
        if len(edges) != 1:
            raise ValueError(f"{port} lies on more than one edge: {sorted(edges)}")
        edge = edges.pop()
        layers = " ".join(sorted({layer for _, _, layer, _ in bits}))
        places = [place for _, _, _, place in bits]
        low, high = min(places), max(places)
        pitch = f"{(high - low) / (len(places) - 1):.3f}" if len(places) > 1 else "--"
        steps = [b - a for a, b in zip(places, places[1:])]
        if not steps:
            order = "--"
        elif all(step > 0 for step in steps):
            order = "bit 0 lowest"
        elif all(step < 0 for step in steps):
            order = "bit 0 highest"
        else:
            order = "interleaved"
        axis = "y" if edge in {"west", "east"} else "x"
        span = f"{axis} {low:.3f}" + (f" to {high:.3f}" if len(places) > 1 else "")
        rank = {"west": 0, "east": 1, "south": 2, "north": 3}[edge]
        along = -high if edge in {"west", "east"} else low
        rows.append((rank, along, port, str(len(bits)), edge, layers, span, pitch, order))
    rows.sort()

    header = ("port", "pins", "edge", "layers", "position (um)", "mean pitch (um)", "bit order")
    table = [header] + [row[2:] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()
    print(f"{sum(len(bits) for bits in ports.values())} signal pins in {len(ports)} ports; "
          + "; ".join(f"{name} {len(layers)} shapes on {' '.join(sorted(set(layers)))}" for name, layers in sorted(supplies.items())))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py DEF")
    main(sys.argv[1])
