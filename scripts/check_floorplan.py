#!/usr/bin/env python3
"""Floorplan, supply and scan checks."""

# Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --odb FILE --settings FILE

import argparse
import fnmatch
import json
import re
import sys

import odb

TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
FROZEN_CORE = (4021.32, 1340.96)
FROZEN_DIE = (4048.92, 1373.60)
MIN_EDGE_GAP = 20.0
MIN_CHANNEL = 60.0
MIN_HALO = 10.0
ECO_DEPTH = 40.0
ECO_DENSITY = 55.0
NARROW_CHANNEL = 200.0
ROUTING_LAYERS = ("met1", "met5")
PIN_LAYERS = {"met2", "met3"}
NORTH_PORTS = ["cmd_*", "cpl_*", "axi_*", "clk", "rst_n", "scan_*", "test_mode"]
SOUTH_PORTS = ["iss_*", "head_*"]
BIG_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SMALL_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

failures = []


def check(name, passed, detail=""):
    print(f"check: {name:<44} {'PASS' if passed else 'FAIL'}  {detail}".rstrip(), flush=True)
    if not passed:
        failures.append(name)


def read_settings(path):
    """Top-level 'set NAME VALUE' lines of the Tcl settings file, braces kept as lists."""
    settings = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^set (\w+) (.*)$", lines[index])
        index += 1
        if not match:
            continue
        name, value = match.groups()
        while value.count("{") > value.count("}") and index < len(lines):
            value += "\n" + lines[index]
            index += 1
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[name] = value.strip()
    return settings


def number(settings, name):
    if name not in settings:
        check(f"settings: {name}", False, "missing")
        return float("nan")
    return float(settings[name])


def microns(value, dbu):
    return value / dbu


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def pin_center(inst, pin, dbu):
    box = inst.findITerm(pin).getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def clock_source(iterm):
    """Port that drives a clock pin, through clock gates and buffers."""
    for _ in range(16):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return ""
    return ""


def next_in_chain(net):
    """Scan flop or scan output that a chain net reaches, through buffers."""
    sinks, ports, frontier = [], [], [net]
    for _ in range(8):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SCD":
                    sinks.append(iterm.getInst())
                elif iterm.isInputSignal() and re.search(r"__(buf|clkbuf|dlygate)", master):
                    output = iterm.getInst().findITerm("X").getNet()
                    if output is not None:
                        following.append(output)
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        if sinks:
            return sinks[0], None
        if ports:
            return None, ports[0]
        frontier = following
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--stage", choices=["floorplan", "global", "detail"], default="detail")
    args = parser.parse_args()
    print(f"check: reading {args.odb} and {args.settings}", flush=True)

    settings = read_settings(args.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    grid = tech.getManufacturingGrid()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)

    # Settings against the targets
    core_size = tuple(float(value) for value in settings.get("core_size", "0 0").split())
    check("settings: frozen core", core_size == FROZEN_CORE, settings.get("core_size", "missing"))
    die_size = (round(die[2] - die[0], 2), round(die[3] - die[1], 2))
    check("outline: frozen die", die_size == FROZEN_DIE, "{:.2f} x {:.2f} um".format(*die_size))
    check("settings: macro halo", number(settings, "macro_halo") >= MIN_HALO, settings.get("macro_halo", ""))
    check("settings: row-end gap", number(settings, "row_end_gap") >= MIN_EDGE_GAP, settings.get("row_end_gap", ""))
    for name in ("pair_channel", "lane_channel", "min_channel"):
        check(f"settings: {name}", number(settings, name) >= MIN_CHANNEL, settings.get(name, ""))
    check("settings: ECO room depth", number(settings, "eco_room_depth") >= ECO_DEPTH, settings.get("eco_room_depth", ""))
    check("settings: ECO room density", number(settings, "eco_room_density") <= ECO_DENSITY,
          settings.get("eco_room_density", ""))
    layers = (settings.get("min_routing_layer"), settings.get("max_routing_layer"))
    check("settings: routing layers", layers == ROUTING_LAYERS, "-".join(str(layer) for layer in layers))
    check("settings: pin layers",
          {settings.get("pin_layer_vertical"), settings.get("pin_layer_horizontal")} <= PIN_LAYERS,
          f"{settings.get('pin_layer_vertical')} {settings.get('pin_layer_horizontal')}")

    # Macros by role
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macros: count", len(macros) == 8, f"{len(macros)} found")
    role_words = settings.get("macro_role", "").split()
    roles = {}
    for role, pattern in zip(role_words[0::2], role_words[1::2]):
        found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
        expected = SMALL_SRAM if role.startswith("SP") else BIG_SRAM
        good = len(found) == 1 and found[0].getMaster().getName() == expected
        check(f"macros: {role} found", good, found[0].getName() if len(found) == 1 else f"{len(found)} match {pattern}")
        if good:
            roles[role] = found[0]
    if len(roles) != 8:
        check("macros: roles", False, "the remaining checks need all eight roles")
        return finish()
    boxes = {role: box_um(inst.getBBox(), dbu) for role, inst in roles.items()}

    # Macro legality
    for role, inst in roles.items():
        box = boxes[role]
        bbox = inst.getBBox()
        check(f"macros: {role} inside the core", box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              "at ({:.2f} {:.2f})".format(box[0], box[1]))
        check(f"macros: {role} on the grid", bbox.xMin() % grid == 0 and bbox.yMin() % grid == 0)
        check(f"macros: {role} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), inst.getPlacementStatus())
        edge = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        check(f"macros: {role} edge distance", edge >= MIN_EDGE_GAP, f"{edge:.1f} um")
    names = sorted(roles)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap_area(boxes[first], boxes[second]) > 0:
                check(f"macros: {first} and {second} overlap", False)

    # Channels between neighbours in a row
    for left, right in (("EM0", "EM1"), ("EM1", "EM2"), ("EM2", "EM3"), ("BT0", "SP0"), ("SP0", "SP1"), ("SP1", "BT1")):
        gap = boxes[right][0] - boxes[left][2]
        check(f"channels: {left} to {right}", gap >= MIN_CHANNEL, f"{gap:.1f} um")

    # Orientation by pin faces
    central = (boxes["EM1"][2] + boxes["EM2"][0]) / 2
    lane = (boxes["SP0"][2] + boxes["SP1"][0]) / 2
    for role, inst in roles.items():
        box = boxes[role]
        middle_y = (box[1] + box[3]) / 2
        read_y = pin_center(inst, "dout1[0]", dbu)[1]
        if role.startswith("EM"):
            check(f"orientation: {role} read face south", read_y < middle_y, inst.getOrient())
            target = central
        else:
            check(f"orientation: {role} read face north", read_y > middle_y, inst.getOrient())
            target = lane if role.startswith("SP") else None
        if target is not None:
            port1 = pin_center(inst, "csb1", dbu)[0]
            port0 = pin_center(inst, "csb0", dbu)[0]
            check(f"orientation: {role} port-1 side to its channel", abs(port1 - target) < abs(port0 - target))

    # Halos and rows
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    halo_boxes = {}
    for role, inst in roles.items():
        halo = inst.getHalo()
        widths = [microns(value, dbu) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else [0] * 4
        check(f"halo: {role}", min(widths) >= MIN_HALO, " ".join(f"{width:g}" for width in widths))
        box = boxes[role]
        grown = [box[0] - MIN_HALO + 0.01, box[1] - MIN_HALO + 0.01, box[2] + MIN_HALO - 0.01, box[3] + MIN_HALO - 0.01]
        halo_boxes[role] = grown
        crossing = sum(1 for row in rows if overlap_area(row, grown) > 0)
        check(f"halo: {role} free of rows", crossing == 0, f"{crossing} rows")

    # Soft blockages at the mouths of the narrow channels
    blockages = [(box_um(blockage.getBBox(), dbu), blockage) for blockage in block.getBlockages()]
    soft = [box for box, blockage in blockages if blockage.isSoft()]
    channels = []
    for left, right in (("EM0", "EM1"), ("EM1", "EM2"), ("EM2", "EM3"), ("BT0", "SP0"), ("SP0", "SP1"), ("SP1", "BT1")):
        channels.append((f"{left}-{right}", boxes[left][2], boxes[right][0], boxes[left], boxes[right]))
    for role in ("EM0", "BT0"):
        channels.append((f"west-{role}", core[0], boxes[role][0], boxes[role], boxes[role]))
    for role in ("EM3", "BT1"):
        channels.append((f"{role}-east", boxes[role][2], core[2], boxes[role], boxes[role]))
    for name, x1, x2, first, second in channels:
        if x2 - x1 > NARROW_CHANNEL:
            continue
        bottom = max(first[1], second[1])
        top = min(first[3], second[3])
        for end, y in (("north", top - 1), ("south", bottom + 1)):
            probe = [x1 + 1, y - 0.5, x2 - 1, y + 0.5]
            covered = any(overlap_area(box, probe) > 0 for box in soft)
            check(f"blockages: {name} {end} mouth", covered)

    # ECO room in front of the seek copies' dout pins
    partial = [(box, blockage.getMaxDensity()) for box, blockage in blockages
               if 0 < blockage.getMaxDensity() < 100]
    strips = []
    for role in ("SP0", "SP1"):
        box = boxes[role]
        for face, strip in (("north", [box[0], box[3], box[2], box[3] + ECO_DEPTH]),
                            ("south", [box[0], box[1] - ECO_DEPTH, box[2], box[1]])):
            held = [density for blockage, density in partial
                    if overlap_area(blockage, strip) >= 0.99 * (strip[2] - strip[0]) * (strip[3] - strip[1])]
            check(f"ECO room: {role} {face} blockage", bool(held) and max(held) <= ECO_DENSITY,
                  f"{max(held):g}%" if held else "none")
            strips.append((f"{role} {face}", strip))

    # Utilization by the plan's definition
    stat = json.load(open(args.synth_stat))
    cell_area = stat["modules"]["\\" + block.getName()]["area"] if "\\" + block.getName() in stat["modules"] else stat["design"]["area"]
    macro_area = sum(microns(inst.getMaster().getWidth(), dbu) * microns(inst.getMaster().getHeight(), dbu) for inst in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f}% ({cell_area:.0f} + {macro_area:.0f} um2 over {core_area:.0f} um2)")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check("outline aspect", 2.7 <= aspect <= 3.3, f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {aspect:.2f}")

    # Pins on the north and south edges only
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes_of_pin = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes_of_pin:
            check(f"pins: {name} placed", False)
            continue
        box = boxes_of_pin[0]
        layer = box.getTechLayer().getName()
        y_low, y_high = box.yMin() / dbu, box.yMax() / dbu
        side = "north" if abs(y_high - die[3]) < 0.01 else "south" if abs(y_low - die[1]) < 0.01 else "other"
        wanted = "north" if any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH_PORTS) else \
            "south" if any(fnmatch.fnmatchcase(name, pattern) for pattern in SOUTH_PORTS) else "none"
        if side != wanted or layer not in PIN_LAYERS:
            check(f"pins: {name}", False, f"{side} edge on {layer}, {wanted} wanted")
    check("pins: sides and layers", not any(name.startswith("pins:") for name in failures),
          f"{len(list(block.getBTerms()))} ports")

    # Supplies
    supply = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    for kind, net in supply.items():
        check(f"supply: {kind.lower()} net", net is not None and net.isSpecial() and len(net.getSWires()) > 0,
              net.getName() if net else "missing")
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in supply and (iterm.getNet() is None or supply[kind] is None or iterm.getNet().getName() != supply[kind].getName()):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("supply: every power pin on VDD and VSS", not loose, f"{len(loose)} loose, first {loose[:3]}" if loose else "")

    if args.stage == "floorplan":
        print("check: cell placement, ECO room density and scan chains are not judged on a floorplan")
        return finish()

    # Placed cells stay out of halos, and the ECO room stays sparse
    cells = [(box_um(inst.getBBox(), dbu), inst) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    check("placement: every instance placed", unplaced == 0, f"{unplaced} unplaced")
    if args.stage == "detail":
        for role, grown in halo_boxes.items():
            inside = sum(1 for box, _ in cells if overlap_area(box, grown) > 0)
            check(f"placement: {role} halo empty", inside == 0, f"{inside} cells")
    else:
        print("check: halos are judged after legalization, since timing-driven global placement buffers into them")
    for name, strip in strips:
        used = sum(overlap_area(box, strip) for box, _ in cells)
        density = 100 * used / ((strip[2] - strip[0]) * (strip[3] - strip[1]))
        check(f"ECO room: {name} density", density <= ECO_DENSITY, f"{density:.1f}%")

    # Scan: every flop but the synchronizer stages, on balanced chains within one domain
    skip = settings.get("scan_skip_names", "").split()
    flop_pattern = re.compile(r"^sky130_fd_sc_hd__s?e?df\w+$")

    def base(name):
        return re.sub(r"\\?\[\d+\\?\]$", "", name).split(".")[-1]

    def is_stage(inst):
        if base(inst.getName()) in skip:
            return True
        data = inst.findITerm("D").getNet() if inst.findITerm("D") else None
        drivers = [iterm.getInst() for iterm in data.getITerms() if iterm.isOutputSignal()] if data else []
        return any(base(driver.getName()) == skip[0] for driver in drivers)

    scan_flops, plain_flops = set(), []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not flop_pattern.match(master):
            continue
        if master.startswith("sky130_fd_sc_hd__s"):
            scan_flops.add(inst.getName())
            if is_stage(inst):
                check(f"scan: {inst.getName()} is a synchronizer stage", False)
        elif not is_stage(inst):
            plain_flops.append(inst.getName())
    check("scan: every other flop replaced", not plain_flops, f"{len(plain_flops)} plain, first {plain_flops[:3]}" if plain_flops else f"{len(scan_flops)} scan flops")

    wanted = dict(zip(settings.get("scan_chains", "").split()[0::2], map(int, settings.get("scan_chains", "").split()[1::2])))
    chained, lengths = set(), {}
    for chain in range(sum(wanted.values())):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members, end = [], None
        while net is not None:
            inst, end = next_in_chain(net)
            if inst is None or inst.getName() in members:
                break
            members.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        domains = {clock_source(block.findInst(name).findITerm("CLK")) for name in members}
        good = end == f"scan_out[{chain}]" and len(domains) == 1 and members
        domain = next(iter(domains)) if len(domains) == 1 else "mixed"
        check(f"scan: chain {chain}", bool(good), f"{len(members)} flops on {domain}, ends at {end}")
        lengths.setdefault(domain, []).append(len(members))
        chained.update(members)
    for domain, count in wanted.items():
        found = lengths.get(domain, [])
        check(f"scan: {domain} chains balanced", len(found) == count and found and max(found) - min(found) <= 1,
              " ".join(map(str, found)))
    missing = scan_flops - chained
    check("scan: every scan flop on a chain", not missing, f"{len(missing)} left out" if missing else "")
    return finish()


def finish():
    print(f"check: {'FAIL' if failures else 'PASS'}, {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
