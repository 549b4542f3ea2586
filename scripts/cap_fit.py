#!/usr/bin/env python3
"""Extracted wire capacitance against routed length times the kit's layer capacitance

Reads a routed DEF, a SPEF of the same database and the kit's setRC.tcl, and prints, for the signal nets of at least
--min-length um, the ratio of the SPEF's net capacitance to the sum over layers of routed length times the kit's
capacitance a micron. The routing settings scale the global-route estimate by that ratio.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER_RC = re.compile(r"^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)\s*$", re.M)


def kit_caps(path):
    """Capacitance in pF a micron for each layer, from the kit's setRC.tcl"""
    with open(path) as handle:
        caps = {layer: float(cap) for layer, cap, _ in LAYER_RC.findall(handle.read())}
    if len(caps) < 5:
        sys.exit(f"cap_fit: found {len(caps)} layer values in {path}")
    return caps


def routed_lengths(path):
    """Routed length in um for each net and layer, from the regular wiring of a DEF"""
    lengths = collections.defaultdict(collections.Counter)
    dbu = None
    in_nets = False
    ended = False
    net = None
    previous = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif in_nets and line.startswith("END NETS"):
                ended = True
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    previous = None
                    continue
                found = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)", text)
                if not found:
                    continue
                layer = found.group(1)
                previous = None
                for x, y in POINT.findall(text[found.end():]):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    lengths[net][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
    if dbu is None or not ended:
        sys.exit(f"cap_fit: {path} has no units or no complete NETS section")
    return {net: {layer: value / dbu for layer, value in per.items()} for net, per in lengths.items()}


def spef_caps(path):
    """Total capacitance in pF of each net, from a SPEF with a name map"""
    names = {}
    caps = {}
    unit = None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()
                caps[names.get(key, key).replace("\\", "")] = float(cap)
    if unit is None or not caps:
        sys.exit(f"cap_fit: {path} has no capacitance unit or no nets")
    return {net: cap * unit for net, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--set-rc", required=True, help="the kit's setRC.tcl")
    parser.add_argument("--min-length", type=float, default=100.0)
    args = parser.parse_args()

    caps = kit_caps(args.set_rc)
    lengths = routed_lengths(args.def_path)
    extracted = spef_caps(args.spef)
    rows = []
    for net, per in lengths.items():
        key = net.replace("\\", "")
        total = sum(per.values())
        if total < args.min_length or key not in extracted:
            continue
        unknown = set(per) - set(caps)
        if unknown:
            sys.exit(f"cap_fit: net {net} uses layers {sorted(unknown)} that the kit's file does not give")
        rows.append((total, sum(length * caps[layer] for layer, length in per.items()), extracted[key]))
    if not rows:
        sys.exit("cap_fit: no net of the DEF matches the SPEF")
    print(f"nets of {args.min_length:g} um or more: {len(rows)}, from routed length {sum(r[1] for r in rows):.2f} pF, "
          f"extracted {sum(r[2] for r in rows):.2f} pF, ratio {sum(r[2] for r in rows) / sum(r[1] for r in rows):.3f}")
    for low, high in ((args.min_length, 300.0), (300.0, 1000.0), (1000.0, float("inf"))):
        chosen = [r for r in rows if low <= r[0] < high]
        if chosen:
            print(f"  {low:g} to {high:g} um: {len(chosen)} nets, ratio "
                  f"{sum(r[2] for r in chosen) / sum(r[1] for r in chosen):.3f}")


if __name__ == "__main__":
    main()
