#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(paths, command):
    hasher = hashlib.sha256()
    # Leave CPU pinning out, since it changes nothing in the result
    words = list(command)
    if "taskset" in words:
        start = words.index("taskset")
        del words[start:start + 3]
    hasher.update(" ".join(words).encode())
    for path in sorted(set(paths)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--echo", nargs="*", default=[], help="prefixes of log lines to show")
    if "--" not in sys.argv:
        sys.exit("stamp: give the stage's command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Skip the stage when inputs and outputs are unchanged
    current = digest(args.inputs, command)
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            previous = json.load(handle)
        if previous.get("digest") == current and all(os.path.isfile(path) for path in args.outputs):
            print(f"stamp: {args.name} is up to date")
            return 0
        os.remove(args.stamp)

    # Run the stage and log its output
    print(f"stamp: running {args.name}", flush=True)
    start = time.time()
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if args.log:
        os.makedirs(os.path.dirname(args.log), exist_ok=True)
    with open(args.log or os.devnull, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "ERROR" in line or line.startswith(("Error", *args.echo)) or not (args.log or args.echo):
                sys.stdout.write(line)
        code = process.wait()
    seconds = time.time() - start
    if code != 0:
        print(f"stamp: {args.name} failed with exit code {code} after {seconds:.0f} s (log {args.log})")
        return code
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stamp: {args.name} did not write {' '.join(missing)}")
        return 1

    with open(args.stamp, "w") as handle:
        json.dump({"digest": current, "seconds": round(seconds, 1), "inputs": sorted(set(args.inputs))}, handle, indent=1)
    print(f"stamp: {args.name} done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
