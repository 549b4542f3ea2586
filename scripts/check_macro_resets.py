#!/usr/bin/env python3
"""Macro pin reset check"""
import argparse
import json
import os
import subprocess
import sys
import tempfile

ASYNC_PINS = {"RESET_B", "SET_B"}


def netlist_json(netlist, libs):
    """Read the mapped netlist in Yosys, with the cells' directions from Liberty, and return its JSON."""
    folder = tempfile.mkdtemp(prefix="macro_resets_", dir="/tmp")
    path = os.path.join(folder, "netlist.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += f"read_verilog {netlist}; hierarchy -auto-top; write_json {path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(path) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description="Fail if an asynchronously reset flop reaches a macro input pin")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="cell and macro Liberty files")
    parser.add_argument("--macro", default="sky130_sram_")
    args = parser.parse_args()

    # Load the design and index each net's driver
    print(f"macro resets: reading {args.netlist}", flush=True)
    design = netlist_json(args.netlist, args.lib)
    top = next(module for module in design["modules"].values() if module["attributes"].get("top"))
    cells = top["cells"]
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = (name, pin)

    # Walk back from every macro input to the flops that feed it
    macros = [name for name, cell in cells.items() if cell["type"].startswith(args.macro)]
    if not macros:
        sys.exit("macro resets: FAIL, no macro found")
    faults = []
    seen = set()
    pending = []
    for name in macros:
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and not pin.startswith("clk"):
                pending += [(bit, f"{name}/{pin}") for bit in bits if isinstance(bit, int)]
    while pending:
        bit, sink = pending.pop()
        if bit in seen or bit not in driver:
            continue
        seen.add(bit)
        source, _ = driver[bit]
        cell = cells[source]
        inputs = {pin: bits for pin, bits in cell["connections"].items() if cell["port_directions"].get(pin) == "input"}
        if "CLK" in inputs and ("Q" in cell["connections"] or "Q_N" in cell["connections"]):
            if ASYNC_PINS & inputs.keys():
                faults.append(f"{source} ({cell['type']}) reaches {sink}")
            continue
        if cell["type"].startswith(args.macro):
            continue
        pending += [(input_bit, sink) for bits in inputs.values() for input_bit in bits if isinstance(input_bit, int)]

    # Report
    print(f"macro resets: {len(macros)} macros, {len(seen)} nets traced", flush=True)
    for fault in sorted(set(faults))[:20]:
        print(f"macro resets: {fault}")
    if faults:
        sys.exit(f"macro resets: FAIL, {len(set(faults))} asynchronously reset flops reach macro pins")
    print("macro resets: PASS")


if __name__ == "__main__":
    main()
