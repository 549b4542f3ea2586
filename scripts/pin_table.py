#!/usr/bin/env python3
"""Pin table for the integration guide"""
import argparse
import re
import sys

GROUPS = [
    ("axi_", "AXI4-Lite register port"),
    ("cmd_", "Command port"),
    ("cpl_", "Completion port"),
    ("iss_", "Issue port"),
    ("head_", "Head position"),
    ("scan_", "Scan"),
]
CONTROL = "Clocks, resets and test"
CONTROL_PINS = {"clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode"}
EDGES = ["north", "south", "west", "east"]


def group_of(name):
    if name in CONTROL_PINS:
        return CONTROL
    for prefix, title in GROUPS:
        if name.startswith(prefix):
            return title
    return CONTROL


def read_lef(path):
    """Return the block size in um and each pin's name, direction, use and shapes."""
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins.append(pin)
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
    if size is None:
        sys.exit(f"pin_table: {path} has no SIZE")
    return size, pins


def read_def(path):
    """Return the die size in um and each pin's name, direction, use and shapes."""
    size = None
    pins = []
    units = 1000.0
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"pin_table: {path} has no DIEAREA")
    x1, y1, x2, y2 = (int(value) / units for value in match.groups())
    size = (x2 - x1, y2 - y1)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_table: {path} has no PINS")

    # Each pin is a statement from '-' to ';' with one or more ports
    for statement in re.findall(r"^\s*- (.*?);\s*$", section.group(1), re.S | re.M):
        name = statement.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pin = {"name": name, "direction": direction.group(1) if direction else "",
               "use": use.group(1) if use else "SIGNAL", "shapes": []}
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            if place.group(3) not in ("N", "FN", "S", "FS"):
                sys.exit(f"pin_table: {name} has orientation {place.group(3)}, which this script does not turn")
            flip = -1 if place.group(3) in ("S", "FS") else 1
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                xs = sorted((origin_x + flip * int(a), origin_x + flip * int(c)))
                ys = sorted((origin_y + flip * int(b), origin_y + flip * int(d)))
                pin["shapes"].append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
        pins.append(pin)
    return size, pins


def edge_of(shape, size, tolerance=0.01):
    """Return the edge that a shape touches, and its position along that edge."""
    layer, x1, y1, x2, y2 = shape
    width, height = size
    if abs(y2 - height) < tolerance:
        return "north", (x1 + x2) / 2
    if abs(y1) < tolerance:
        return "south", (x1 + x2) / 2
    if abs(x1) < tolerance:
        return "west", (y1 + y2) / 2
    if abs(x2 - width) < tolerance:
        return "east", (y1 + y2) / 2
    return None, None


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def merge_runs(rows):
    """Join neighbouring bits of one bus, in steps of one index, into a single row."""
    merged = []
    for row in rows:
        bus, index = split_bus(row["name"])
        last = merged[-1] if merged else None
        if (last and index is not None and last["bus"] == bus and last["layer"] == row["layer"]
                and last["direction"] == row["direction"] and abs(index - last["last"]) == 1
                and (last["step"] is None or index - last["last"] == last["step"])):
            last["step"] = index - last["last"]
            last["last"] = index
            last["end"] = row["position"]
            last["count"] += 1
            continue
        merged.append({**row, "bus": bus, "first": index, "last": index, "step": None,
                       "start": row["position"], "end": row["position"], "count": 1})
    return merged


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the block's pins by edge as reStructuredText tables")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="the block's abstract")
    source.add_argument("--def", dest="def_path", help="the final DEF")
    parser.add_argument("--bits", action="store_true", help="one row for every bit instead of one for each run of a bus")
    args = parser.parse_args()

    path = args.lef or args.def_path
    print(f"pin_table: reading {path}", file=sys.stderr)
    size, pins = read_lef(path) if args.lef else read_def(path)

    # Place each signal pin on its edge
    placed = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        found = [(edge, position, shape[0]) for shape in pin["shapes"]
                 for edge, position in [edge_of(shape, size)] if edge]
        if not found:
            sys.exit(f"pin_table: {pin['name']} touches no edge of the block")
        edge, position, layer = found[0]
        placed[edge].append({"name": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
                             "position": position, "group": group_of(pin["name"])})
    print(f"pin_table: {sum(len(rows) for rows in placed.values())} signal pins, {len(supplies)} supply pins",
          file=sys.stderr)

    lines = [f".. This table is generated by scripts/pin_table.py from {path.split('/')[-1]}. Edit the script, not the table.",
             ""]
    if not args.bits:
        lines += ["Bits of a bus that follow each other along the edge in steps of one index share a row, such as",
                  "cmd_data[10:19], which runs from the first bit's position to the last one's.", ""]
    width, height = size
    for edge in EDGES:
        rows = sorted(placed[edge], key=lambda row: row["position"])
        if not rows:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        where = {"north": f"y = {height:.2f} um", "south": "y = 0", "west": "x = 0", "east": f"x = {width:.2f} um"}[edge]
        title = f"{edge.capitalize()} edge ({where}), {len(rows)} pins"
        lines += [title, "-" * len(title), ""]

        # Order the groups by where they start along the edge
        starts = {}
        for row in rows:
            starts.setdefault(row["group"], row["position"])
        table = []
        for group in sorted(starts, key=starts.get):
            members = [row for row in rows if row["group"] == group]
            for run in (members if args.bits else merge_runs(members)):
                if args.bits or run["count"] == 1:
                    name, place = run["name"], f"{run['position']:.2f}"
                else:
                    name = f"{run['bus']}[{run['first']}:{run['last']}]"
                    place = f"{run['start']:.2f} to {run['end']:.2f}"
                table.append([group, name, run["direction"], run["layer"], place])
                group = ""
        lines += rst_table(["Interface", "Pin", "Direction", "Layer", f"{axis} (um)"], table) + [""]

    # List the supply straps
    if supplies:
        title = f"Supplies, {len(supplies)} pins"
        lines += [title, "-" * len(title), ""]
        table = []
        for pin in sorted(supplies, key=lambda pin: pin["name"]):
            for layer in sorted({shape[0] for shape in pin["shapes"]}):
                shapes = sorted((shape for shape in pin["shapes"] if shape[0] == layer), key=lambda shape: shape[2])
                centres = [(shape[2] + shape[4]) / 2 for shape in shapes]
                steps = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
                spacing = f", every {steps.pop():.2f}" if len(steps) == 1 else ""
                west = min(shape[1] for shape in shapes)
                east = max(shape[3] for shape in shapes)
                table.append([pin["name"], layer, len(shapes), f"{west:.2f} to {east:.2f}",
                              f"{centres[0]:.2f} to {centres[-1]:.2f}{spacing}"])
        lines += rst_table(["Pin", "Layer", "Straps", "x (um)", "Centres, y (um)"], table) + [""]

    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
