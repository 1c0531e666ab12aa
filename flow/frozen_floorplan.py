#!/usr/bin/env python3
# Macro places, power grid and supply pins of one level, base against final
import argparse
import collections
import sys

SEGMENT_STARTS = {"ROUTED", "FIXED", "COVER", "RECT", "POLYGON"}
SEGMENT_ATTRIBUTES = {"SHAPE", "STYLE", "MASK"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"}


def statements(path, section):
    """Statements of one DEF section, as token lists without the final ';'."""
    inside = False
    tokens = []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            for token in line.split():
                if token == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    raise ValueError(f"{path}: no complete {section} section")


def macros(path, masters):
    found = {}
    for tokens in statements(path, "COMPONENTS"):
        if tokens[2] not in masters:
            continue
        if "(" not in tokens:
            raise ValueError(f"{path}: {tokens[1]} is not placed")
        at = tokens.index("(")
        status = tokens[at - 1]
        found[tokens[1]] = (tokens[2], status, tokens[at + 1], tokens[at + 2], tokens[at + 4])
    return found


def grid_shapes(path):
    """Every special-net wire, via and rectangle, counted by net, layer and geometry."""
    shapes = collections.Counter()
    for tokens in statements(path, "SPECIALNETS"):
        net = tokens[1]
        segment = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW" or (token == "+" and tokens[index + 1] in SEGMENT_STARTS):
                if segment:
                    shapes[(net, segment[0], tuple(segment))] += 1
                segment = []
                index += 1 if token == "NEW" else 2
                continue
            if token == "+" and tokens[index + 1] not in SEGMENT_ATTRIBUTES:
                # Shields and other wiring that this check does not read must not pass unseen
                if tokens[index + 1] not in NET_ATTRIBUTES:
                    raise ValueError(f"{path}: special net {net} has '+ {tokens[index + 1]}', which is not read")
                if segment:
                    shapes[(net, segment[0], tuple(segment))] += 1
                segment = None
                index += 2
                continue
            if segment is not None:
                segment.append(token)
            index += 1
        if segment:
            shapes[(net, segment[0], tuple(segment))] += 1
    return resolve_stars(shapes)


def resolve_stars(shapes):
    # A '*' in a point repeats the coordinate of the point before it
    resolved = collections.Counter()
    for (net, layer, segment), count in shapes.items():
        tokens = list(segment)
        last = None
        for index, token in enumerate(tokens):
            if token == "(":
                point = tokens[index + 1:index + 3]
                for axis in (0, 1):
                    if point[axis] == "*":
                        if last is None:
                            raise ValueError(f"'*' without a point before it on {net} {layer}")
                        tokens[index + 1 + axis] = last[axis]
                last = tokens[index + 1:index + 3]
        resolved[(net, layer, tuple(tokens))] += count
    return resolved


def supply_pins(path):
    """Supply pin shapes of a LEF abstract, by pin, layer and rectangle."""
    shapes = collections.Counter()
    pin = layer = None
    supply = False
    rectangles = []
    with open(path) as text:
        for line in text:
            tokens = line.replace(";", " ").split()
            if not tokens:
                continue
            if tokens[0] == "PIN":
                pin, supply, rectangles = tokens[1], False, []
            elif tokens[0] == "USE" and pin:
                supply = tokens[1] in {"POWER", "GROUND"}
            elif tokens[0] == "LAYER" and pin:
                layer = tokens[1]
            elif tokens[0] in {"RECT", "POLYGON"} and pin:
                rectangles.append((pin, layer, tuple(tokens)))
            elif tokens[0] == "END" and pin and tokens[1:] == [pin]:
                if supply:
                    shapes.update(rectangles)
                pin = None
    return shapes


def by_key(counter, position, select=lambda key: True):
    counts = collections.Counter()
    for key, count in counter.items():
        if select(key):
            counts[key[position]] += count
    return " ".join(f"{name} {counts[name]}" for name in sorted(counts)) or "none"


def is_via(key):
    return key[2][-1] != ")"


def differences(base, final, label, limit=5):
    lines = []
    for key in sorted(set(base) | set(final), key=str):
        if base.get(key) != final.get(key):
            lines.append(f"  {label} {key}: base {base.get(key)}, final {final.get(key)}")
    for line in lines[:limit]:
        print(line)
    if len(lines) > limit:
        print(f"  ... and {len(lines) - limit} more")
    return len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("--macros", default="", help="masters whose instances must keep place and orientation")
    parser.add_argument("--lef", nargs=2, metavar=("BASE", "FINAL"), help="abstracts whose supply pins must agree")
    options = parser.parse_args()
    level = options.level
    failed = 0

    # Macros
    masters = set(filter(None, options.macros.split(",")))
    if masters:
        base = macros(options.base_def, masters)
        final = macros(options.final_def, masters)
        print(f"{level}: macros ({', '.join(sorted(masters))}) base {len(base)}, final {len(final)}")
        failed += differences(base, final, "macro")
        if not base or not final:
            print(f"{level}: no macro found")
            failed += 1

    # Power grid
    base = grid_shapes(options.base_def)
    final = grid_shapes(options.final_def)
    print(f"{level}: special-net shapes base {sum(base.values())}, final {sum(final.values())}")
    print(f"{level}:   wires by layer {by_key(base, 1, lambda key: not is_via(key))}")
    print(f"{level}:   vias by lower layer {by_key(base, 1, is_via)}")
    failed += differences(base, final, "shape")
    if not base or not final:
        print(f"{level}: no special-net shape found")
        failed += 1

    # Supply pins of the abstract
    if options.lef:
        base = supply_pins(options.lef[0])
        final = supply_pins(options.lef[1])
        print(f"{level}: supply pin shapes base {sum(base.values())}, final {sum(final.values())}")
        print(f"{level}:   by pin {by_key(base, 0)}")
        failed += differences(base, final, "pin shape")
        if not base or not final:
            print(f"{level}: no supply pin shape found")
            failed += 1

    verdict = "FAIL" if failed else "PASS"
    print(f"FROZEN FLOORPLAN {verdict} {level}" + (f" ({failed} differences)" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FROZEN FLOORPLAN FAIL: {error}")
        sys.exit(1)
