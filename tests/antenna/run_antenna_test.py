#!/usr/bin/env python3
"""GDS antenna check on small layouts with known verdicts"""
import argparse
import concurrent.futures
import os
import signal
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECK = os.path.join(ROOT, "scripts", "gds_antenna.py")
GENERATOR = os.path.join(HERE, "make_antenna_layouts.py")
TIME_LIMIT = 60

# Case, layers expected to fail
EXPECTED = {
    "a_long_wire": {"met1"},
    "b_diffusion_on_met1": set(),
    "c_diffusion_on_met2": {"met1"},
    "d_short_wire": set(),
    "e_source_drain": set(),
    "f_tap": {"met1"},
    "g_mcon": {"mcon"},
    "h_pin": {"met1"},
    "i_pwl_below": set(),
    "j_pwl_above": {"met1"},
    "k_line_below": set(),
    "l_line_above": {"met1"},
}


# Failure cases of the check itself: a stand-in KLayout's behaviour, options, and the message expected
FAILURES = {
    "klayout_missing": (None, ["--klayout", "no-such-klayout"], "no-such-klayout not found"),
    "klayout_exit": ("exit", [], "klayout exited with 3"),
    "klayout_signal": ("signal", [], "klayout died on signal 11"),
    "klayout_hang": ("hang", ["--timeout", "2"], "ran past the time-out"),
    "report_missing": ("silent", [], "is missing"),
    "report_category": ("category", [], "unknown categories met6"),
    "report_item": ("item", [], "cannot be read"),
    "report_layer": ("layer", [], "layers not checked: met5"),
}

STAND_IN = """#!{python}
import os, re, signal, subprocess, sys, time
mode = os.environ["ANTENNA_TEST_MODE"]
report = next(arg[len("report="):] for arg in sys.argv if arg.startswith("report="))
text = open(os.environ["ANTENNA_TEST_TEMPLATE"]).read()
if mode == "exit":
    sys.exit(3)
if mode == "signal":
    os.kill(os.getpid(), signal.SIGSEGV)
if mode == "hang":
    child = subprocess.Popen(["sleep", "300"])
    open(os.environ["ANTENNA_TEST_CHILD"], "w").write(str(child.pid))
    time.sleep(300)
if mode == "category":
    text = text.replace("<categories>", "<categories><category><name>met6</name><description/><categories/></category>", 1)
if mode == "item":
    text = re.sub(r"<value>polygon: [^<]*</value>", "<value>polygon: (1,2;3)</value>", text, count=1)
if mode == "layer":
    text = re.sub(r"<item>((?:(?!</item>).)*?text: 'met5 (?:(?!</item>).)*?)</item>", "", text, count=1, flags=re.S)
if mode != "silent":
    open(report, "w").write(text)
"""


def ended(pid, wait=5.0):
    # A killed child can stay a zombie for a moment until its new parent reaps it
    deadline = time.monotonic() + wait
    while time.monotonic() < deadline:
        try:
            with open(f"/proc/{pid}/stat") as handle:
                if handle.read().rsplit(")", 1)[1].split()[0] == "Z":
                    return True
        except OSError:
            return True
        time.sleep(0.1)
    return False


def check_verdicts(folder, jobs):
    def check(case):
        gds = os.path.join(folder, f"{case}.gds")
        command = [sys.executable, CHECK, gds, "--top", case, "--timeout", str(TIME_LIMIT), "--threads", "1",
                   "--report", os.path.join(folder, f"{case}.lyrdb")]
        return subprocess.run(command, capture_output=True, text=True)

    # The cases side by side, since each KLayout start costs seconds
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(EXPECTED, pool.map(check, EXPECTED)))

    passed = failed = 0
    for case, layers in EXPECTED.items():
        result = results[case]
        found = {line.split()[0] for line in result.stdout.splitlines() if line and not line.startswith("gds-antenna:")}
        expected_code = 1 if layers else 0
        verdict = f"fails on {', '.join(sorted(found))}" if found else "passes"
        wanted = f"fails on {', '.join(sorted(layers))}" if layers else "passes"
        if result.returncode == expected_code and found == layers:
            passed += 1
            print(f"antenna-test: {case} {verdict}, as expected", flush=True)
        else:
            failed += 1
            print(f"antenna-test: {case} {verdict} with exit {result.returncode}, expected it {wanted}", flush=True)
            sys.stdout.write(result.stdout)
            sys.stdout.write(result.stderr)
    return passed, failed


def check_failures(folder):
    stand_in = os.path.join(folder, "klayout")
    with open(stand_in, "w") as handle:
        handle.write(STAND_IN.format(python=sys.executable))
    os.chmod(stand_in, 0o755)
    child_file = os.path.join(folder, "child.pid")
    gds = os.path.join(folder, "a_long_wire.gds")

    passed = failed = 0
    for case, (mode, options, message) in FAILURES.items():
        environment = dict(os.environ, ANTENNA_TEST_MODE=mode or "", ANTENNA_TEST_CHILD=child_file,
                           ANTENNA_TEST_TEMPLATE=os.path.join(folder, "a_long_wire.lyrdb"))
        command = [sys.executable, CHECK, gds, "--top", "a_long_wire", "--klayout", stand_in] + options
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=TIME_LIMIT)
        problems = []
        if result.returncode != 2:
            problems.append(f"exit {result.returncode}, expected 2")
        if message not in result.stderr:
            problems.append(f"no message {message!r}")
        if "violations on" in result.stdout:
            problems.append("a verdict was printed")

        # A time-out must end the stand-in's own child too
        if mode == "hang":
            child = int(open(child_file).read()) if os.path.exists(child_file) else None
            if child is None:
                problems.append("the stand-in never started its child")
            elif not ended(child):
                problems.append(f"child {child} outlived the time-out")
                os.kill(child, signal.SIGKILL)

        if problems:
            failed += 1
            print(f"antenna-test: {case}: {'; '.join(problems)}", flush=True)
            sys.stdout.write(result.stderr)
        else:
            passed += 1
            print(f"antenna-test: {case} stops the check, as expected", flush=True)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep", help="folder to keep the layouts and reports in")
    parser.add_argument("--jobs", type=int, default=min(len(EXPECTED), len(os.sched_getaffinity(0))),
                        help="checks run at once (default one a case, up to the usable cores)")
    args = parser.parse_args()
    start = time.monotonic()
    python = os.environ.get("PYTHON_EXE") or sys.executable

    with tempfile.TemporaryDirectory(prefix="antenna_test.") as scratch:
        folder = os.path.abspath(args.keep) if args.keep else scratch
        os.makedirs(folder, exist_ok=True)

        # Layouts
        try:
            made = subprocess.run([python, GENERATOR, folder] + list(EXPECTED), capture_output=True, text=True,
                                  timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            print("antenna-test: the layout generator timed out", flush=True)
            return 1
        if made.returncode != 0:
            sys.stderr.write(made.stderr)
            print(f"antenna-test: the layout generator failed under {python}", flush=True)
            return 1

        passed, failed = check_verdicts(folder, args.jobs)
        more_passed, more_failed = check_failures(folder)
        passed += more_passed
        failed += more_failed

    print(f"antenna-test: {time.monotonic() - start:.1f} s", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
