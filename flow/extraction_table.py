#!/usr/bin/env python3
"""Generates the extraction comparison tables of run R13 from
the path tables of flow/extraction_paths.tcl and the SPEF files."""

import argparse
import csv
import math
import statistics
import sys

csv.field_size_limit(sys.maxsize)


def fail(message):
    print(f"EXTRACTION TABLE FAIL: {message}")
    sys.exit(1)


def read_paths(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} has no paths")
    for row in rows:
        for key in ("slack", "arrival", "required", "launch_clock", "start_arrival", "cell_delay", "wire_delay"):
            try:
                row[key] = float(row[key])
            except (TypeError, ValueError):
                row[key] = math.nan
            if not math.isfinite(row[key]):
                fail(f"{path}: {key} of {row.get('end')} is not a number")
    return rows


def merge(output, inputs):
    seen = set()
    rows = []
    for name in inputs:
        for row in read_paths(name):
            if row["pins"] not in seen:
                seen.add(row["pins"])
                rows.append(row)
    with open(output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# Per net: total, ground and coupling capacitance (fF) and summed resistance (ohm)
def read_spef(path, wanted):
    names = {}
    nets = {}
    current = None
    section = None
    cap_scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, key)
                section = None
                current = None
                if wanted(name):
                    current = nets[name] = [float(total) * cap_scale, 0.0, 0.0, 0.0]
            elif current is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current[1] += float(fields[2]) * cap_scale
                elif len(fields) == 4:
                    current[2] += float(fields[3]) * cap_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    current[3] += float(fields[3])
    if not nets:
        fail(f"{path} has no nets")
    return nets


def is_clock_net(name):
    return name in ("clk", "pclk") or name.startswith("clknet_")


def short(pin):
    return pin.replace("$_DFF_P_", "").replace("$_SDFF_PP0_", "").replace("$_SDFFE_PP0P_", "").replace("$_DFFE_PP_", "")


def table(args):
    flow = read_paths(args.flow)
    other = read_paths(args.other)
    if len(flow) != len(other):
        fail(f"{args.flow} and {args.other} differ in length")
    path_nets = set()
    for row in flow:
        path_nets.update(row["nets"].split())
    keep = lambda name: name in path_nets or is_clock_net(name)
    flow_nets = read_spef(args.flow_spef, keep)
    other_nets = read_spef(args.other_spef, keep)

    print(f"{args.title}\n")
    header = ["start", "end", "flow", args.label, "diff", "launch", "capture", "cells", "wires", "C path", "R path"]
    lines = []
    diffs = []
    for a, b in zip(flow, other):
        if a["pins"] != b["pins"]:
            fail(f"path to {a['end']} differs between the two tables")
        # A port's budget counts from a register's clock arrival, so its
        # start arrival is launch clock.
        for row in (a, b):
            if "/" not in row["start"]:
                row["launch_clock"] = row["start_arrival"]
        diff = b["slack"] - a["slack"]
        diffs.append(diff)
        nets = [n for n in a["nets"].split() if n in flow_nets and n in other_nets]
        cap_a = sum(flow_nets[n][0] for n in nets)
        cap_b = sum(other_nets[n][0] for n in nets)
        res_a = sum(flow_nets[n][3] for n in nets)
        res_b = sum(other_nets[n][3] for n in nets)
        lines.append([
            short(a["start"]), short(a["end"]),
            f"{a['slack']:+.1f}", f"{b['slack']:+.1f}", f"{diff:+.1f}",
            f"{b['launch_clock'] - a['launch_clock']:+.1f}",
            f"{b['required'] - a['required']:+.1f}",
            f"{(b['start_arrival'] - b['launch_clock'] + b['cell_delay']) - (a['start_arrival'] - a['launch_clock'] + a['cell_delay']):+.1f}",
            f"{b['wire_delay'] - a['wire_delay']:+.1f}",
            f"{100 * (cap_b / cap_a - 1):+.0f}%" if cap_a else "--",
            f"{100 * (res_b / res_a - 1):+.0f}%" if res_a else "--",
        ])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    shown = sorted(range(len(lines)), key=lambda i: flow[i]["slack"])[:args.rows]
    for i in sorted(shown):
        print("  ".join(c.ljust(w) for c, w in zip(lines[i], widths)).rstrip())
    print(rule)
    print()
    print(f"summary: {len(diffs)} paths, difference mean {statistics.mean(diffs):+.1f} ps, "
          f"least {min(diffs):+.1f} ps, most {max(diffs):+.1f} ps, "
          f"worst slack flow {min(r['slack'] for r in flow):+.1f} ps, {args.label} {min(r['slack'] for r in other):+.1f} ps")

    clock_a = [v for n, v in flow_nets.items() if is_clock_net(n) and n in other_nets]
    clock_b = [other_nets[n] for n, v in flow_nets.items() if is_clock_net(n) and n in other_nets]
    if clock_a:
        print(f"clock nets: {len(clock_a)}, capacitance {sum(v[0] for v in clock_a):.1f} fF flow, "
              f"{sum(v[0] for v in clock_b):.1f} fF {args.label}, resistance {sum(v[3] for v in clock_a):.0f} ohm flow, "
              f"{sum(v[3] for v in clock_b):.0f} ohm {args.label}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merge_command = commands.add_parser("merge")
    merge_command.add_argument("output")
    merge_command.add_argument("inputs", nargs="+")
    table_command = commands.add_parser("table")
    table_command.add_argument("--title", required=True)
    table_command.add_argument("--label", default="sign-off")
    table_command.add_argument("--rows", type=int, default=1000, help="paths shown, the worst on the flow's SPEF")
    table_command.add_argument("flow")
    table_command.add_argument("other")
    table_command.add_argument("flow_spef")
    table_command.add_argument("other_spef")
    args = parser.parse_args()
    if args.command == "merge":
        merge(args.output, args.inputs)
    else:
        table(args)


if __name__ == "__main__":
    main()
