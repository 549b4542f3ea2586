#!/usr/bin/env python3
"""Write the design file of revision mcs_eco over the patched source copies."""

import argparse
import json
import pathlib

WRITE_PRICING_RUN = "+test=write_pricing +seed=11"


def moved(path, source):
    return str(pathlib.PurePosixPath(source) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json", help="design file of the base revision")
    parser.add_argument("--source", required=True, help="folder that holds the patched copies")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.base).read_text())

    # Point the RTL, bench, specification and model at the copies
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["inc"] = [moved(path, args.source) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, args.source) for path in bench[key]]
    design["spec"] = moved(design["spec"], args.source)
    design["model"] = moved(design["model"], args.source)

    # Add the write pricing run
    if WRITE_PRICING_RUN not in bench["plusargs"]:
        bench["plusargs"].append(WRITE_PRICING_RUN)

    output = pathlib.Path(args.source) / "design.json"
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: wrote {output} ({len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs)")


if __name__ == "__main__":
    main()
