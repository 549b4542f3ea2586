#!/usr/bin/env python3
"""Block outline at freeze"""
import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def macro_size(lef, name):
    with open(lef) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        sys.exit(f"outline: no SIZE for {name} in {lef}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Core and die outline for a target utilization and aspect ratio")
    parser.add_argument("--stat", required=True, help="Yosys stat -json of the synthesized netlist")
    parser.add_argument("--macro", action="append", required=True, metavar="LEF:NAME:COUNT")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--aspect", type=float, default=3.0)
    parser.add_argument("--margin", type=float, nargs=2, default=[13.8, 16.32], metavar=("X", "Y"))
    args = parser.parse_args()

    # Read the synthesized cell area
    with open(args.stat) as handle:
        design = json.load(handle)["design"]
    cell_area = float(design["area"])
    cells = int(design["num_cells"])
    if cell_area <= 0 or cells <= 0:
        sys.exit(f"outline: no cell area in {args.stat}")

    # Add the macros
    macro_area = 0.0
    for entry in args.macro:
        lef, name, count = entry.rsplit(":", 2)
        width, height = macro_size(lef, name)
        macro_area += int(count) * width * height
        print(f"outline: {count} x {name}, {width:.2f} x {height:.2f} um")

    # Size the core on the site and row grid
    core_area = (cell_area + macro_area) / args.utilization
    width = SITE_WIDTH * round(math.sqrt(core_area * args.aspect) / SITE_WIDTH)
    height = ROW_HEIGHT * round(core_area / width / ROW_HEIGHT)
    utilization = (cell_area + macro_area) / (width * height)
    die_width = width + 2 * args.margin[0]
    die_height = height + 2 * args.margin[1]

    print(f"outline: {cells} cells of {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"outline: core {width:.2f} x {height:.2f} um ({width * height / 1e6:.4f} mm2) at {100 * utilization:.2f}%")
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height / 1e6:.4f} mm2)")


if __name__ == "__main__":
    main()
