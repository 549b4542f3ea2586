#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow."""

import argparse
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def copy_lef(source, target):
    text = open(source).read()
    # Give every input pin a gate area so that the router protects it
    pattern = re.compile(r"(\n(\s*)DIRECTION INPUT ;)")
    count = len(pattern.findall(text))
    text = pattern.sub(r"\1\n\2ANTENNAGATEAREA 0.06 ;", text)
    if count == 0:
        sys.exit(f"kit_views: no input pin found in {source}")
    open(target, "w").write(text)
    return count


def copy_lib(source, target):
    text = open(source).read()
    # Drop the 0.04 ns pin limit that no cell can drive
    pattern = re.compile(r"\n\s*max_transition\s*:\s*0\.04\s*;")
    count = len(pattern.findall(text))
    text = pattern.sub("", text)
    if count == 0:
        sys.exit(f"kit_views: no 0.04 ns limit found in {source}")
    open(target, "w").write(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)
    for name in MACROS:
        pins = copy_lef(f"{kit}/lef/{name}.lef", f"{args.out}/{name}.lef")
        limits = copy_lib(f"{kit}/lib/{name}_TT_1p8V_25C.lib", f"{args.out}/{name}.lib")
        print(f"kit_views: {name}: {pins} input pins with gate area, {limits} pin limits removed")


if __name__ == "__main__":
    main()
