#!/usr/bin/env python3
"""Generates the per-layer capacitance and resistance factors of
run R13: each net's wiring from the routed DEF, fitted by
least squares against the capacitance and resistance of two SPEF files."""

import argparse
import importlib.util
import os
import re
import sys

import numpy

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("extraction_table", os.path.join(here, "extraction_table.py"))
extraction_table = importlib.util.module_from_spec(spec)
spec.loader.exec_module(extraction_table)

layers = [f"M{n}" for n in range(1, 8)]
vias = [f"VIA{n}{n + 1}" for n in range(1, 7)]
columns = layers + vias
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# Per net: wire length on each layer (um) and the count of each via
def read_def(path):
    nets = {}
    units = 1000.0
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "NETS":
                inside = True
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == "NETS":
                break
            elif not inside:
                continue
            elif fields[0] == "-":
                name = fields[1].replace("\\", "")
                nets[name] = [0.0] * len(columns)
            elif name is not None and fields[0] in ("+", "NEW") and len(fields) > 2:
                layer = fields[2] if fields[0] == "+" else fields[1]
                if fields[0] == "+" and fields[1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    continue
                coordinates = point.findall(line)
                if layer in layers and len(coordinates) >= 2:
                    (x0, y0), (x1, y1) = coordinates[0], coordinates[1]
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                    nets[name][layers.index(layer)] += length / units
                for word in line.split(")")[-1].split():
                    if word in vias:
                        nets[name][columns.index(word)] += 1
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="DEF,flow SPEF,other SPEF of each level")
    args = parser.parse_args()

    rows = []
    targets = {key: [] for key in ("C flow", "C other", "R flow", "R other")}
    for level in args.levels:
        defs, flow_spef, other_spef = level.split(",")
        wiring = read_def(defs)
        flow = extraction_table.read_spef(flow_spef, lambda name: name in wiring)
        other = extraction_table.read_spef(other_spef, lambda name: name in wiring)
        names = [n for n in wiring if n in flow and n in other and sum(wiring[n][:len(layers)]) > 0]
        if len(names) < 100:
            extraction_table.fail(f"{defs}: only {len(names)} nets are both routed and extracted")
        rows += [wiring[n] for n in names]
        for column, label in ((0, "C"), (3, "R")):
            targets[f"{label} flow"] += [flow[n][column] for n in names]
            targets[f"{label} other"] += [other[n][column] for n in names]
    matrix = numpy.array(rows)
    used = [i for i in range(matrix.shape[1]) if matrix[:, i].sum() > 1.0]
    matrix = matrix[:, used]
    labels = [columns[i] for i in used]

    print(f"{len(rows)} nets")
    print("per um of wire, or per via")
    print(f"{'layer':6} {'length um':>10} {'flow fF':>8} {'other fF':>9} {'C factor':>9} "
          f"{'flow ohm':>9} {'other ohm':>10} {'R factor':>9}")
    fits = {}
    for label in ("C", "R"):
        for source in ("flow", "other"):
            target = numpy.array(targets[f"{label} {source}"])
            fits[label, source] = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    lengths = matrix.sum(axis=0)
    for i, label in enumerate(labels):
        c_flow, c_other = fits["C", "flow"][i], fits["C", "other"][i]
        r_flow, r_other = fits["R", "flow"][i], fits["R", "other"][i]
        print(f"{label:6} {lengths[i]:10.0f} {c_flow:8.4f} {c_other:9.4f} {c_other / c_flow:9.3f} "
              f"{r_flow:9.3f} {r_other:10.3f} {r_other / r_flow:9.3f}")


if __name__ == "__main__":
    main()
