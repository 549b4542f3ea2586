#!/usr/bin/env python3
"""Figures of a flow run for the run table."""

import argparse
import csv
import json
import os
import re
import sys

STAGES = {"global": "global.log", "repair": "repair.log", "detail": "detail.log"}
COLUMNS = ["run", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "area_um2", "utilization_pct",
           "synth_cells", "synth_area_um2", "minutes_to_stage", "note"]


def last_match(pattern, text, default=""):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else default


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mcs")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stage", choices=list(STAGES), required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--append", help="CSV table to extend")
    args = parser.parse_args()

    # Read the synthesis figures
    stat = json.load(open(f"{args.out}/synth/stat.json"))
    module = next(iter(stat["modules"].values()))
    row = {"run": args.name, "stage": args.stage, "note": args.note,
           "synth_cells": module["num_cells"], "synth_area_um2": round(module["area"])}

    # Read the stage report
    log_path = f"{args.out}/place/{STAGES[args.stage]}"
    if not os.path.isfile(log_path):
        sys.exit(f"run_figures: {log_path} is missing")
    text = open(log_path).read()
    timing = re.findall(rf"^{args.stage}: wns (\S+) ns, tns (\S+) ns", text, re.M)
    hold = last_match(r"^worst slack min (\S+)", text)
    area = re.findall(r"^Design area (\d+) um\^2 (\d+)% utilization", text, re.M)
    if not timing or not hold or not area:
        sys.exit(f"run_figures: {log_path} has no timing or area summary")
    row["wns_ns"], row["tns_ns"] = timing[-1]
    row["hold_ns"] = hold
    row["area_um2"], row["utilization_pct"] = area[-1]
    global_log = open(f"{args.out}/place/global.log").read()
    row["overflow"] = last_match(r"^\s*\d+ \|\s+([\d.]+) \|", global_log)

    # Add the stage times
    seconds = 0.0
    for stamp in ["synth/stamp", "floorplan/stamp", "scan/stamp", "place/global.stamp", "place/repair.stamp", "place/detail.stamp"]:
        path = f"{args.out}/{stamp}"
        if os.path.isfile(path):
            seconds += json.load(open(path)).get("seconds", 0)
            print(f"run_figures: {stamp:<20} {json.load(open(path)).get('seconds', 0):8.1f} s")
        if stamp.startswith(f"place/{args.stage}"):
            break
    row["minutes_to_stage"] = round(seconds / 60, 1)

    for column in COLUMNS:
        print(f"run_figures: {column:<16} {row.get(column, '')}")
    if args.append:
        exists = os.path.isfile(args.append)
        with open(args.append, "a", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS)
            if not exists:
                writer.writeheader()
            writer.writerow(row)


if __name__ == "__main__":
    main()
