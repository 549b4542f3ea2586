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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(height))
"""


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed database to PNG")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Write the DEF from the database
    work = tempfile.mkdtemp(prefix="layout_png_", dir="/tmp")
    definition = os.path.join(work, "layout.def")
    tcl = os.path.join(work, "write_def.tcl")
    with open(tcl, "w") as handle:
        handle.write(f"read_db {args.odb}\nwrite_def {definition}\n")
    print(f"layout_png: writing DEF from {args.odb}", flush=True)
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", tcl], check=True, stdout=subprocess.DEVNULL)

    # Render the DEF with the LEF views
    script = os.path.join(work, "render.py")
    with open(script, "w") as handle:
        handle.write(KLAYOUT_SCRIPT)
    height = args.width // 3
    print(f"layout_png: rendering {args.png}", flush=True)
    subprocess.run(["klayout", "-zz", "-r", script, "-rd", f"definition={definition}",
                    "-rd", f"lefs={','.join(os.path.abspath(path) for path in args.lef)}",
                    "-rd", f"image={args.png}", "-rd", f"width={args.width}", "-rd", f"height={height}"], check=True)
    if not os.path.getsize(args.png):
        sys.exit("layout_png: empty picture")
    print("layout_png: done", flush=True)


if __name__ == "__main__":
    main()
