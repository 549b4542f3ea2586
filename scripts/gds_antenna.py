#!/usr/bin/env python3
"""GDS antenna check"""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_antenna.drc")
LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]

# Metal stages with the cut that each one checks, and the seconds that each took on a layout of 70,000 cells and
# eight SRAM macros; each stage extracts the whole stack below it again
STAGES = [("li1", ["li1", "mcon"], 16), ("met1", ["met1", "via"], 37), ("met2", ["met2", "via2"], 48),
          ("met3", ["met3", "via3"], 41), ("met4", ["met4", "via4"], 41), ("met5", ["met5"], 41)]
ITEM_TAGS = {"ratio", "limit", "gate_area", "diff_area", "antenna_area"}
FLOAT_VALUE = re.compile(r"^\[(\w+)\] float: (\S+)$")
POLYGON_VALUE = re.compile(r"^polygon: \(([^()]*)\)$")
LAYER_RULE = re.compile(r"^(\w+) ANTENNADIFF(?:SIDE)?AREARATIO (\(\S+ \S+\)(?: \(\S+ \S+\))*)$")


class ReportError(Exception):
    pass


def fail(message):
    print(f"gds-antenna: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


def split_stages(jobs):
    groups = [[] for _ in range(min(jobs, len(STAGES)))]
    loads = [0] * len(groups)
    for name, _, cost in sorted(STAGES, key=lambda stage: -stage[2]):
        index = loads.index(min(loads))
        groups[index].append(name)
        loads[index] += cost
    return [[name for name, _, _ in STAGES if name in group] for group in groups]


def run_decks(args, folder):
    klayout = shutil.which(args.klayout)
    if klayout is None:
        fail(f"{args.klayout} not found")
    threads = max(1, args.threads // args.jobs)

    # One KLayout for each group of stages, each in its own process group so that a time-out ends all of it
    runs = []
    for index, group in enumerate(split_stages(args.jobs)):
        report = os.path.join(folder, f"antenna{index}.lyrdb")
        command = [klayout, "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"stages={','.join(group)}"]
        if args.tlef:
            command += ["-rd", f"tlef={os.path.abspath(args.tlef)}"]
        if args.profile:
            command += ["-rd", f"profile={args.profile}"]
        log = open(os.path.join(folder, f"antenna{index}.log"), "w+")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True, start_new_session=True)
        runs.append((group, report, log, process))

    # Wait for all, stopping the rest at the first failure or at the time-out
    deadline = time.monotonic() + args.timeout
    problems = []
    while any(process.poll() is None for _, _, _, process in runs):
        if any(process.returncode for _, _, _, process in runs):
            break
        if time.monotonic() > deadline:
            problems.append(f"klayout ran past the time-out of {args.timeout:g} s")
            break
        time.sleep(0.2)
    stopped = set()
    for index, (_, _, _, process) in enumerate(runs):
        if process.poll() is None:
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            process.wait()
            stopped.add(index)

    # Output
    logs = []
    for index, (group, _, log, process) in enumerate(runs):
        log.seek(0)
        output = log.read()
        log.close()
        logs.append(output)
        if args.verbose:
            sys.stderr.write(output)
        if not problems and process.returncode != 0 and index not in stopped:
            sys.stderr.write("\n".join(output.splitlines()[-20:]) + "\n")
            if process.returncode < 0:
                problems.append(f"klayout died on signal {-process.returncode} checking {', '.join(group)}")
            else:
                problems.append(f"klayout exited with {process.returncode} checking {', '.join(group)}")
    if args.log:
        with open(args.log, "w") as handle:
            handle.write("".join(logs))
    if problems:
        fail(problems[0])
    return [(group, report) for group, report, _, _ in runs]


def item_values(item):
    values = {}
    polygons = []
    strings = []
    for value in item.findall("values/value"):
        text = (value.text or "").strip()
        number = FLOAT_VALUE.match(text)
        polygon = POLYGON_VALUE.match(text)
        if number:
            if number.group(1) in values:
                raise ReportError(f"tag {number.group(1)} twice in one item")
            try:
                values[number.group(1)] = float(number.group(2))
            except ValueError:
                raise ReportError(f"value {text!r} is not a number")
        elif polygon:
            try:
                points = [tuple(float(word) for word in point.split(",")) for point in polygon.group(1).split(";")]
            except ValueError:
                raise ReportError(f"polygon {text!r} cannot be read")
            if len(points) < 3 or any(len(point) != 2 for point in points):
                raise ReportError(f"polygon {text!r} cannot be read")
            polygons.append(points)
        elif text.startswith("text: "):
            strings.append(text[len("text: "):].strip("'"))
        else:
            raise ReportError(f"value {text!r} cannot be read")
    return values, polygons, strings


def read_report(path, top, layers):
    if not os.path.isfile(path):
        raise ReportError(f"report {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError(f"report {path} is not XML: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a KLayout report database")
    if root.findtext("top-cell") != top:
        raise ReportError(f"report is for top cell {root.findtext('top-cell')}, not {top}")

    # Categories
    names = [category.findtext("name") for category in root.findall("categories/category")]
    unknown = [name for name in names if name not in layers + ["checked"]]
    if unknown:
        raise ReportError(f"unknown categories {', '.join(map(str, unknown))}")
    if sorted(names) != sorted(layers + ["checked"]):
        missing = sorted(set(layers + ["checked"]) - set(names))
        raise ReportError(f"categories missing or repeated: {', '.join(missing) or 'repeated'}")
    if root.findall("categories/category/categories/category"):
        raise ReportError("report has sub-categories")

    violations = []
    checked = {}
    for item in root.findall("items/item"):
        category = item.findtext("category")
        cell = item.findtext("cell")
        if cell != top:
            raise ReportError(f"item in cell {cell}, not in {top}")
        values, polygons, strings = item_values(item)

        # Layers checked
        if category == "checked":
            if polygons or len(strings) != 1 or set(values) != {"failing_gates"}:
                raise ReportError("a checked item cannot be read")
            rule = LAYER_RULE.match(strings[0])
            if not rule or rule.group(1) not in layers or rule.group(1) in checked:
                raise ReportError(f"checked item {strings[0]!r} cannot be read")
            checked[rule.group(1)] = int(values["failing_gates"])
            continue

        # Failing gates
        if category not in layers:
            raise ReportError(f"item in unknown category {category}")
        if len(polygons) != 1 or strings or set(values) != ITEM_TAGS:
            raise ReportError(f"a {category} item cannot be read")
        if not values["ratio"] > values["limit"] * (1 - 1e-9):
            raise ReportError(f"a {category} item has ratio {values['ratio']} within its limit {values['limit']}")
        xs = [x for x, _ in polygons[0]]
        ys = [y for _, y in polygons[0]]
        center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        gate = tuple(sorted(polygons[0]))
        violations.append((category, values, center, gate))

    # Every layer checked, and its count matching its items
    if sorted(checked) != sorted(layers):
        raise ReportError(f"layers not checked: {', '.join(sorted(set(layers) - set(checked)))}")
    for layer in layers:
        found = sum(1 for category, _, _, _ in violations if category == layer)
        if found != checked[layer]:
            raise ReportError(f"{layer} has {found} items, its check counted {checked[layer]}")
    return violations, root


def merge_reports(roots, path):
    merged = roots[0]
    tags = merged.find("tags")
    categories = merged.find("categories")
    items = merged.find("items")
    checked = next(item for item in items if item.findtext("category") == "checked")
    for root in roots[1:]:
        names = {tag.findtext("name") for tag in tags}
        for tag in root.findall("tags/tag"):
            if tag.findtext("name") not in names:
                tags.append(tag)
        for category in root.findall("categories/category"):
            if category.findtext("name") != "checked":
                categories.append(category)
        for item in root.findall("items/item"):
            if item.findtext("category") == "checked":
                items.insert(list(items).index(checked) + 1, item)
                checked = item
            else:
                items.append(item)
    order = ["checked"] + LAYERS
    categories[:] = sorted(categories, key=lambda category: order.index(category.findtext("name")))
    ElementTree.ElementTree(merged).write(path, encoding="utf-8", xml_declaration=True)


def main():
    parser = argparse.ArgumentParser(description="Check the partial antenna ratios of a sky130A GDS with the LEF's limits")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", help="KLayout report database to write")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds (default 3600)")
    parser.add_argument("--jobs", type=int, default=1, help="KLayout runs side by side, each on some of the stages")
    parser.add_argument("--threads", type=int, default=4, help="threads in all (default 4)")
    parser.add_argument("--tlef", help="technology LEF (default the platform's)")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--profile", type=int, help="have KLayout time its N slowest steps into its output")
    parser.add_argument("--log", help="file for KLayout's output")
    parser.add_argument("--verbose", action="store_true", help="print KLayout's output")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    if not os.path.isfile(DECK):
        fail(f"{DECK} is missing")
    if args.jobs < 1 or args.threads < 1 or args.timeout <= 0:
        fail("--jobs, --threads and --timeout must be positive")

    with tempfile.TemporaryDirectory(prefix="gds_antenna.") as folder:
        violations = []
        roots = []
        covered = []
        for group, report in run_decks(args, folder):
            layers = [layer for name, checked, _ in STAGES if name in group for layer in checked]
            try:
                found, root = read_report(report, args.top, layers)
            except ReportError as error:
                fail(str(error))
            violations += found
            roots.append(root)
            covered += layers
        if sorted(covered) != sorted(LAYERS):
            fail(f"layers not checked: {', '.join(sorted(set(LAYERS) - set(covered)))}")
        if args.report:
            merge_reports(roots, args.report)

    # One line a failing gate and layer
    violations.sort(key=lambda violation: (LAYERS.index(violation[0]), -violation[1]["ratio"], violation[2]))
    for layer, values, (x, y), _ in violations:
        print(f"{layer:5} ratio {values['ratio']:10.2f} limit {values['limit']:9.2f} at {x:10.3f} {y:10.3f} um, "
              f"gate area {values['gate_area']:.4f} um2, diffusion {values['diff_area']:.4f} um2")
    gates = len({gate for _, _, _, gate in violations})
    print(f"gds-antenna: {len(violations)} violations on {gates} gates", flush=True)
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
