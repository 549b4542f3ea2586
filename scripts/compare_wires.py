#!/usr/bin/env python3
"""Held wires of an ECO"""
import argparse
import sys

import odb


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def wire_words(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def special_boxes(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append(("via", via.getName(), *box.getViaXY()))
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO left every wire but those of its routed nets as it was")
    parser.add_argument("--base", required=True, help="routed database before the ECO")
    parser.add_argument("--result", required=True, help="database after the ECO")
    parser.add_argument("--routed", required=True, help="names of the nets that the ECO routed, one a line")
    args = parser.parse_args()

    # Read both databases and the routed nets
    with open(args.routed) as handle:
        routed = {line.rstrip("\n") for line in handle if line.strip()}
    print(f"compare_wires: reading {args.base}", flush=True)
    base_database, base = read_block(args.base)
    print(f"compare_wires: reading {args.result}", flush=True)
    result_database, result = read_block(args.result)

    # Compare every base net's wires, word for word
    counts = {"held": 0, "held_unrouted": 0, "special": 0, "routed": 0}
    changed = []
    removed = []
    for index, net in enumerate(base.getNets()):
        if index and index % 10000 == 0:
            print(f"compare_wires: {index} nets compared", flush=True)
        name = net.getName()
        other = result.findNet(name)
        if other is None:
            removed.append(name)
            continue
        if net.isSpecial():
            counts["special"] += 1
            if not other.isSpecial() or special_boxes(net) != special_boxes(other):
                changed.append(name)
            continue
        if name in routed:
            counts["routed"] += 1
            continue
        words = wire_words(net)
        if words != wire_words(other):
            changed.append(name)
        elif words is None:
            counts["held_unrouted"] += 1
        else:
            counts["held"] += 1
    added = sum(1 for net in result.getNets() if base.findNet(net.getName()) is None)

    # Report
    print(f"compare_wires: {counts['held']} nets with wires held word for word, {counts['held_unrouted']} without wires in both")
    print(f"compare_wires: {counts['special']} special nets compared box for box")
    print(f"compare_wires: {counts['routed']} base nets routed by the ECO, {added} nets added, {len(removed)} removed")
    for name in removed[:20]:
        print(f"compare_wires: removed {name}")
    for name in changed[:20]:
        print(f"compare_wires: changed {name}")
    if changed:
        print(f"compare_wires: FAIL, {len(changed)} nets outside the routed list have other wires")
        return 1
    print("compare_wires: PASS, every net outside the routed list has the base's wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
