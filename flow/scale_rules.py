#!/usr/bin/env python3
"""Generates a copy of the platform's extraction rules with the capacitance
of each named metal layer scaled (for example M2=0.82 M6=1.04)."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scale_rules.py RULES OUTPUT [MN=FACTOR ...]")
    source, output = sys.argv[1:3]
    factors = {}
    for item in sys.argv[3:]:
        match = re.fullmatch(r"M(\d+)=([0-9.]+)", item)
        if not match:
            sys.exit(f"scale_rules.py: cannot parse {item}")
        factors[int(match.group(1))] = float(match.group(2))

    heading = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
    factor = 1.0
    scaled = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            match = heading.match(line)
            if match:
                # Resistance tables keep their values
                resistance = match.group(2) == "RESOVER"
                factor = 1.0 if resistance else factors.get(int(match.group(1)), 1.0)
            elif line.startswith(("END", "DIST", "WIDTH")) or not line.strip():
                pass
            elif factor != 1.0:
                fields = line.split()
                if len(fields) == 4:
                    # distance, coupling, fringe, resistance
                    fields[1] = f"{float(fields[1]) * factor:.6g}"
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    scaled += 1
            lines.append(line)
    if factors and not scaled:
        sys.exit("scale_rules.py: no capacitance entry was scaled")
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"{output}: {scaled} entries scaled")


if __name__ == "__main__":
    main()
