#!/usr/bin/env python3
"""GDS stream-out"""
import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the kit's cell and SRAM layouts")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.definition, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: {path} is missing")

    # Copy the technology with absolute LEF paths
    # KLayout counts relative LEF paths from the DEF's folder, and a layout streamed with the wrong ones loses its vias.
    with open(args.lyt) as handle:
        technology = handle.read()
    lefs = "".join(f"<lef-files>{os.path.abspath(path)}</lef-files>" for path in args.lef)
    technology, count = re.subn(r"<lef-files>.*?</lef-files>", lefs, technology, flags=re.S)
    if count != 1:
        sys.exit(f"stream_gds: {args.lyt} has {count} lef-files entries, 1 expected")
    lyt = os.path.join(os.path.dirname(os.path.abspath(args.out)), "stream.lyt")
    with open(lyt, "w") as handle:
        handle.write(technology)

    # Stream with the flow's merge script
    if os.path.exists(args.out):
        os.remove(args.out)
    script = os.path.join(os.environ["FLOW_HOME"], "util", "def2stream.py")
    command = ["klayout", "-zz", "-rd", f"design_name={args.design}", "-rd", f"in_def={os.path.abspath(args.definition)}",
               "-rd", f"in_files={' '.join(os.path.abspath(path) for path in args.gds)}", "-rd", "seal_file=",
               "-rd", f"out_file={os.path.abspath(args.out)}", "-rd", f"tech_file={lyt}", "-rd", "layer_map=",
               "-r", script]
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    if result.returncode or not os.path.isfile(args.out) or not os.path.getsize(args.out):
        sys.exit("stream_gds: KLayout did not write the layout")
    # Fail on missing vias, which KLayout reports only as warnings
    if re.search(r"(?i)warning.*via|error", result.stdout + result.stderr):
        sys.exit("stream_gds: KLayout reported via warnings or errors while streaming")
    print(f"stream_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
