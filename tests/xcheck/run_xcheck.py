#!/usr/bin/env python3
"""Four-state reset check of the whole design in Icarus."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIME_LIMIT = 60


def fail(reason):
    print(f"XCHECK FAIL: {reason}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(HERE.parent.parent), help="project root holding design.json")
    parser.add_argument("--out", default=None, help="output folder (default build/xcheck under the root)")
    args = parser.parse_args()
    start = time.monotonic()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve() if args.out else root / "build" / "xcheck"
    out.mkdir(parents=True, exist_ok=True)

    # Find Icarus 13 and the kit models
    iverilog = shutil.which("iverilog")
    if iverilog is None:
        fail("iverilog not found")
    vvp = str(Path(iverilog).with_name("vvp"))
    if not Path(vvp).is_file():
        fail(f"{vvp} not found")
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout
    found = re.search(r"version (\d+)", version)
    if found is None or int(found.group(1)) < 13:
        fail(f"{iverilog} is not Icarus 13 or later")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    sram_dir = Path(pdk_root) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    cell_dir = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sram_models = sorted(sram_dir.glob("*.v"))
    cell_models = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    if not sram_models:
        fail(f"no SRAM models in {sram_dir}")
    for model in cell_models:
        if not model.is_file():
            fail(f"missing {model}")

    # Read the design's file list
    design_file = root / "design.json"
    try:
        design = json.loads(design_file.read_text())
        sources = [root / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {design_file}: {error}")
    for source in sources:
        if not source.is_file():
            fail(f"missing {source}")
    print(f"xcheck: {len(sources)} RTL files from {design_file}", flush=True)

    # Copy the SRAM models with the memory declared before its first use.
    # Icarus rejects the kit's $display lines, which read mem ahead of its declaration.
    sram_copies = out / "sram"
    sram_copies.mkdir(exist_ok=True)
    declaration = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", re.M)
    copies = []
    for model in sram_models:
        text = model.read_text()
        match = declaration.search(text)
        anchor = text.find("  reg  csb0_reg;")
        if match is None or anchor < 0:
            fail(f"unexpected layout of {model}")
        text = text[:match.start()] + text[match.end():]
        anchor = text.find("  reg  csb0_reg;")
        text = text[:anchor] + match.group(0) + "\n" + text[anchor:]
        copy = sram_copies / model.name
        copy.write_text(text)
        copies.append(copy)
    print(f"xcheck: {len(copies)} SRAM models copied to {sram_copies}", flush=True)

    # Compile the bench, the design and the kit models
    image = out / "xcheck.vvp"
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "xcheck_tb", "-o", str(image),
               str(HERE / "xcheck_tb.sv")] + [str(s) for s in sources] + [str(c) for c in copies] + \
              [str(m) for m in cell_models]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail("compile timed out")
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(f"xcheck: {line}", flush=True)
        fail(f"compile failed, see {out / 'compile.log'}")
    print(f"xcheck: compiled in {time.monotonic() - start:.1f} s", flush=True)

    # Simulate within what is left of the time limit
    remaining = TIME_LIMIT - (time.monotonic() - start)
    if remaining <= 0:
        fail("no time left to simulate")
    log = out / "simulate.log"
    try:
        result = subprocess.run([vvp, "-n", str(image)], capture_output=True, text=True, timeout=remaining)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIME_LIMIT} s")
    log.write_text(result.stdout + result.stderr)

    verdicts = []
    for line in result.stdout.splitlines():
        if line.startswith("xcheck:"):
            print(line, flush=True)
        elif line.startswith("XCHECK"):
            verdicts.append(line.strip())
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {log}")
    if verdicts != ["XCHECK PASS"]:
        fail(f"bench verdict {verdicts or 'missing'}, see {log}")
    print(f"xcheck: done in {time.monotonic() - start:.1f} s", flush=True)
    print("XCHECK PASS", flush=True)


if __name__ == "__main__":
    main()
