#!/usr/bin/env python3
"""Run-time copy of the platform's cell models for gate-level simulation"""

import argparse
import re
import sys

THRESHOLDS = ("L", "R", "SL")

# The clock trees of a netlist have no delay in simulation, so a flop whose
# clock passes more buffers than its neighbour's would see the neighbour's new
# value. Every flop output is therefore given 10 ps, which is more than
# nothing and far less than a shift cycle.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
FLOP_DELAY = "#(0.01)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = []
    primitives = set()
    delayed = 0
    names = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
    for name in names:
        text = open(f"{arguments.platform}/{name}").read()

        # Every file repeats the primitives, which are written once, and the
        # cells are written once a threshold.
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            if match.group(1) not in primitives:
                primitives.add(match.group(1))
                library.append("`timescale 1ns/10ps\n" + match.group(0) + "\n")

        for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.M | re.S):
            cell = match.group(0)
            if re.match(r"(DFF|SDF)", match.group(1)):
                cell, count = FLOP_OUTPUT.subn(rf"\1buf {FLOP_DELAY} (\2, \3);", cell)
                if count != 1:
                    print(f"cell models: no output buffer found in {match.group(1)}")
                    return 1
                delayed += 1
            for threshold in THRESHOLDS:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", cell)
                library.append("`timescale 1ns/10ps\n`celldefine\n" + renamed + "\n`endcelldefine\n")

    with open(arguments.output, "w") as output:
        output.write("\n".join(library))
    print(f"cell models: {len(library)} modules and primitives, {delayed} flops delayed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
