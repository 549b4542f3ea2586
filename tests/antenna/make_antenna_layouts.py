#!/usr/bin/env python3
"""Small sky130A layouts for the GDS antenna check"""
import argparse
import os

import klayout.db as db

DIFF = (65, 20)
TAP = (65, 44)
POLY = (66, 20)
LICON = (66, 44)
LI1 = (67, 20)
MCON = (67, 44)
MET1 = (68, 20)
MET1_PIN = (68, 16)
VIA = (68, 44)
MET2 = (69, 20)

# The victim's wire runs east from its met1 pad at this height
WIRE_BOTTOM = 1.0
WIRE_TOP = 1.14

# Wire lengths whose met1 ratios, 2700 and 2800, lie either side of the PWL at the driver's drain
PWL_LENGTHS = {"i_pwl_below": 372.9, "j_pwl_above": 386.8}

# Wire lengths whose met1 ratios, 13,100 and 16,100, lie either side of the line through the PWL's last two points
# at 30 um2 of diffusion (14,600), and both above the last point's ratio (11,600)
LINE_LENGTHS = {"k_line_below": 1821.5, "l_line_above": 2239.3}

# The driver sits west of the victim with its drain contact at the wire's height
DRIVER_ORIGIN = db.DVector(-3.0, 0.745)


def draw(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def victim_cell(layout):
    # One gate of 0.15 x 0.65 um (0.0975 um2), its poly contacted through licon, li1 and mcon
    cell = layout.create_cell("victim")
    draw(cell, layout, DIFF, 0.0, 0.0, 1.0, 0.65)
    draw(cell, layout, POLY, 0.425, -0.13, 0.575, 0.9)
    draw(cell, layout, POLY, 0.33, 0.9, 0.67, 1.24)
    draw(cell, layout, LICON, 0.415, 0.985, 0.585, 1.155)
    draw(cell, layout, LI1, 0.33, 0.94, 0.67, 1.2)
    draw(cell, layout, MCON, 0.415, 0.985, 0.585, 1.155)
    return cell


def driver_cell(layout, name, source_contact, tap=False):
    # A transistor with its drain (0.575 x 0.65 um, 0.374 um2) contacted through licon, li1 and mcon,
    # or a tap of that size
    cell = layout.create_cell(name)
    if tap:
        draw(cell, layout, TAP, 0.725, 0.0, 1.3, 0.65)
    else:
        draw(cell, layout, DIFF, 0.0, 0.0, 1.3, 0.65)
        draw(cell, layout, POLY, 0.575, -0.13, 0.725, 0.78)
    contacts = [0.93]
    if source_contact:
        contacts.append(0.2)
    for x in contacts:
        draw(cell, layout, LICON, x, 0.24, x + 0.17, 0.41)
        draw(cell, layout, LI1, x - 0.06, 0.17, x + 0.23, 0.48)
        draw(cell, layout, MCON, x, 0.24, x + 0.17, 0.41)
    return cell


def wide_diffusion_cell(layout):
    # 30 um2 of diffusion (6 x 5 um) without a gate, contacted where the driver's drain is
    cell = layout.create_cell("wide_diffusion")
    draw(cell, layout, DIFF, -4.7, -4.35, 1.3, 0.65)
    draw(cell, layout, LICON, 0.93, 0.24, 1.1, 0.41)
    draw(cell, layout, LI1, 0.87, 0.17, 1.16, 0.48)
    draw(cell, layout, MCON, 0.93, 0.24, 1.1, 0.41)
    return cell


def place(top, cell, origin):
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(origin)))


def victim_wire(top, layout, length):
    draw(top, layout, MET1, 0.355, 0.925, 0.645, 1.215)
    draw(top, layout, MET1, 0.645, WIRE_BOTTOM, 0.645 + length, WIRE_TOP)


def drain_on_met1(top, layout):
    # West from the victim's pad to the driver's drain mcon, short of its source contact
    drain = DRIVER_ORIGIN.x + 0.93
    draw(top, layout, MET1, drain - 0.03, WIRE_BOTTOM, 0.645, WIRE_TOP)
    draw(top, layout, MET1, drain - 0.03, 0.925, drain + 0.2, 1.215)


def build(name, folder):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    place(top, victim_cell(layout), db.DVector(0, 0))
    drain = DRIVER_ORIGIN.x + 0.93

    if name == "a_long_wire":
        victim_wire(top, layout, 100.0)

    elif name == "b_diffusion_on_met1" or name in PWL_LENGTHS:
        # The drain's 0.374 um2 puts the met1 limit at 2749.5, between the two PWL cases' ratios
        victim_wire(top, layout, PWL_LENGTHS.get(name, 100.0))
        place(top, driver_cell(layout, "driver", False), DRIVER_ORIGIN)
        drain_on_met1(top, layout)

    elif name in LINE_LENGTHS:
        # Past the PWL's last point the limit follows the line through its last two points
        victim_wire(top, layout, LINE_LENGTHS[name])
        place(top, wide_diffusion_cell(layout), DRIVER_ORIGIN)
        drain_on_met1(top, layout)

    elif name == "c_diffusion_on_met2":
        # Up from the victim's pad to met2, west to the drain, and down to a met1 stub of its own
        victim_wire(top, layout, 100.0)
        place(top, driver_cell(layout, "driver", False), DRIVER_ORIGIN)
        draw(top, layout, VIA, 0.425, 0.995, 0.575, 1.145)
        draw(top, layout, MET2, drain - 0.05, 0.925, 0.645, 1.215)
        draw(top, layout, VIA, drain + 0.01, 0.995, drain + 0.16, 1.145)
        draw(top, layout, MET1, drain - 0.05, 0.925, drain + 0.22, 1.215)

    elif name == "d_short_wire":
        victim_wire(top, layout, 10.0)

    elif name == "e_source_drain":
        # The driver's source carries 600 um of met1 west, which counts only if source and drain are one net
        victim_wire(top, layout, 10.0)
        place(top, driver_cell(layout, "driver", True), DRIVER_ORIGIN)
        drain_on_met1(top, layout)
        source = DRIVER_ORIGIN.x + 0.2
        draw(top, layout, MET1, source - 600.0, WIRE_BOTTOM, source + 0.2, WIRE_TOP)
        draw(top, layout, MET1, source - 0.03, 0.925, source + 0.2, 1.215)

    elif name == "f_tap":
        victim_wire(top, layout, 100.0)
        place(top, driver_cell(layout, "tap", False, tap=True), DRIVER_ORIGIN)
        drain_on_met1(top, layout)

    elif name == "g_mcon":
        # Twelve mcons on a li1 strip east of the victim's contact: 0.3468 um2 of cut on 0.0975 um2 of gate
        draw(top, layout, LI1, 0.33, 0.94, 5.2, 1.2)
        for index in range(12):
            x = 0.415 + 0.4 * index
            draw(top, layout, MCON, x, 0.985, x + 0.17, 1.155)

    elif name == "h_pin":
        # A block pin drawn on the pin datatype alone, 60 um past the end of a short wire
        victim_wire(top, layout, 10.0)
        draw(top, layout, MET1_PIN, 10.5, WIRE_BOTTOM, 70.5, WIRE_TOP)

    else:
        raise ValueError(f"unknown case {name}")

    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    return path


CASES = ["a_long_wire", "b_diffusion_on_met1", "c_diffusion_on_met2", "d_short_wire", "e_source_drain", "f_tap",
         "g_mcon", "h_pin", "i_pwl_below", "j_pwl_above", "k_line_below", "l_line_above"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for name in args.cases:
        print(build(name, args.folder))


if __name__ == "__main__":
    main()
