#!/usr/bin/env python3
"""Supply feed points"""
import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description="List the met5 strap ends on the west and east core edges as IR sources")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--inset", type=float, default=1.0, help="distance from the strap end, um")
    args = parser.parse_args()

    # Read the grid
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Collect each strap's ends
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"power_sources: no net {name}")
        points = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != args.layer:
                    continue
                if box.getDX() <= box.getDY():
                    continue
                y = (box.yMin() + box.yMax()) / 2 / dbu
                points.append((box.xMin() / dbu + args.inset, y))
                points.append((box.xMax() / dbu - args.inset, y))
        if not points:
            sys.exit(f"power_sources: {name} has no horizontal {args.layer} straps")
        points.sort(key=lambda point: (point[1], point[0]))
        print(f"# {name}: {len(points) // 2} straps")
        entries = ", ".join(f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in points)
        print(f"sources.{name} = [{entries}]")


if __name__ == "__main__":
    main()
