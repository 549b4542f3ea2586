#!/usr/bin/env python3
"""Layout picture"""
import argparse
import os
import subprocess
import sys
import tempfile

KLAYOUT_SCRIPT = r"""
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
# Draw met2 to met4 solid, one colour each, and the macros' met4 obstructions hatched grey; hide the rest
# At a few microns a pixel every layer drawn with its stipple merges into one colour, and met1 and met5 (rails and
# straps) cover the wires that show where the routing goes.
styles = {"met2": (0x3060d0, 0), "met3": (0xd03030, 0), "met4": (0x20a040, 0), "met4.OBS": (0xb0b0b0, 2)}
found = set()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split(" ")[0]
    node.visible = name in styles
    if name in styles:
        color, pattern = styles[name]
        node.fill_color = color | 0xff000000
        node.frame_color = color | 0xff000000
        node.dither_pattern = pattern
        found.add(name)
    layer.next()
missing = sorted(set(styles) - found)
if missing:
    print("layout_png: no layer " + ", ".join(missing) + " in the layout", flush=True)
    raise SystemExit(1)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
x1, y1, x2, y2 = [float(value) for value in box.split(",")]
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(image, int(width), int(height))
"""


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed database to PNG")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--box", help="x1,y1,x2,y2 in um to draw instead of the whole die")
    args = parser.parse_args()

    # Write the DEF from the database
    work = tempfile.mkdtemp(prefix="layout_png_", dir="/tmp")
    definition = os.path.join(work, "layout.def")
    tcl = os.path.join(work, "write_def.tcl")
    with open(tcl, "w") as handle:
        handle.write(f"read_db {args.odb}\nwrite_def {definition}\n")
        if not args.box:
            # Draw the die area
            handle.write("set die [[ord::get_db_block] getDieArea]\n"
                         "set dbu [[ord::get_db_block] getDbUnitsPerMicron]\n"
                         f"set handle [open {work}/die.txt w]\n"
                         "puts $handle [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "
                         "{expr {$value / double($dbu)}}] ,]\n"
                         "close $handle\n")
    print(f"layout_png: writing DEF from {args.odb}", flush=True)
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", tcl], check=True, stdout=subprocess.DEVNULL)

    # Render the DEF with the LEF views
    script = os.path.join(work, "render.py")
    with open(script, "w") as handle:
        handle.write(KLAYOUT_SCRIPT)
    box = args.box
    if not box:
        with open(os.path.join(work, "die.txt")) as handle:
            box = handle.read().strip()
    x1, y1, x2, y2 = [float(value) for value in box.split(",")]
    if x2 <= x1 or y2 <= y1:
        sys.exit(f"layout_png: empty box {box}")
    height = round(args.width * (y2 - y1) / (x2 - x1))
    print(f"layout_png: rendering {args.png}", flush=True)
    subprocess.run(["klayout", "-zz", "-r", script, "-rd", f"definition={definition}",
                    "-rd", f"lefs={','.join(os.path.abspath(path) for path in args.lef)}",
                    "-rd", f"image={args.png}", "-rd", f"width={args.width}", "-rd", f"height={height}",
                    "-rd", f"box={box}"], check=True)
    if not os.path.exists(args.png) or not os.path.getsize(args.png):
        sys.exit("layout_png: no picture written")
    print("layout_png: done", flush=True)


if __name__ == "__main__":
    main()
