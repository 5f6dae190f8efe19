#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_checks.py                    runs the CI steps and tallies them
# ----------------------------------------------------------------------------
"""Run each CI step as a make target, keep its log, and print a tally.

A step that fails is a CI failure unless signoff/pending lists its key, in
which case it is reported as open. A step that cannot start also fails,
whatever the pending list says.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Steps: name, make target and its variables, pending key, time limit (min)
# ============================================================================

# The flow stops after detailed routing, so the layout checks and the
# equivalence check take the routed stage and its netlist. Make expands the
# netlist's path.
ROUTED       = ["CHECK_STAGE=route"]
EQUIV_ROUTED = "EQUIV_NETLIST=$(abspath $(BUILD)/$(TOP)/route/$(TOP).v)"

# Each limit lies above the step's time in two runs on a clean clone of a
# loaded machine (layout checks 19 and 28 minutes, function checks 15 and 19,
# early sign-off 11 and 13), and together they stay within the 180 minutes
# that .ci/run allows.
STEPS = [
    ("signoff-function",     ["ci-signoff-function"],  "ci_signoff_function", 45),
    ("latency",              ["latency"],              "ci_latency",          10),
    ("reset-x",              ["reset-x"],              "ci_reset_x",           5),
    ("synthesis",            ["synth"],                "ci_synthesis",        10),
    ("layout",               ["route"],                "ci_layout",           30),
    ("floorplan-check",      ["floorplan-check"],      "ci_floorplan_check",   5),
    ("floorplan-check-test", ["floorplan-check-test"], "ci_floorplan_fault",   5),
    ("signoff-early",        ["signoff-early"],        "ci_signoff_early",    20),
    ("layout-checks",        ["check-layout"] + ROUTED, "ci_layout_checks",   40),
    ("equivalence",          ["equiv", EQUIV_ROUTED],  "ci_equivalence",     10),
]

# Make prints these when a target or a command is missing.
CANNOT_START = re.compile(r"No rule to make target|Error 127|command not found")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


# ============================================================================
# Targets that make knows
# ============================================================================

# Make's database is printed without building anything. A target counts
# when it has a recipe or prerequisites; one that is only named in .PHONY
# would pass without doing anything.
def known_targets(variables):
    result = subprocess.run(["make", "-pq", *variables, ".ci-no-such-target"], cwd=ROOT,
                            capture_output=True, text=True)
    targets = set()
    for block in result.stdout.split("\n\n"):
        lines = block.strip("\n").splitlines()
        if not lines or lines[0].startswith("# Not a target"):
            continue
        match = re.match(r"^([^:#=\s]+):(?![:=])(.*)$", lines[0])
        if match and (match.group(2).strip() or "#  recipe to execute" in block):
            targets.add(match.group(1))
    return targets


# A step runs in a process group of its own, so that the tools it started
# end with it when its time is up, or when CI itself is stopped.
RUNNING = []


def stop_running(number, frame):
    for process in RUNNING:
        os.killpg(process.pid, signal.SIGTERM)
    sys.exit(128 + number)


def run_step(make, handle, limit):
    process = subprocess.Popen(make, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                               start_new_session=True)
    RUNNING[:] = [process]
    try:
        return process.wait(timeout=limit * 60), False
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        return None, True


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("variables", nargs="*", metavar="NAME=VALUE",
                        help="make variables for every step, such as BUILD=...")
    parser.add_argument("--logs", type=Path, default=ROOT / "build" / "ci")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--steps", default=os.environ.get("CI_STEPS", ""),
                        help="comma-separated step names to run; default all (CI_STEPS)")
    parser.add_argument("--dry-run", action="store_true",
                        help="show the steps and whether make knows each target, and run none")
    args = parser.parse_args()

    chosen = [name for name in args.steps.split(",") if name]
    unknown = sorted(set(chosen) - {step[0] for step in STEPS})
    if unknown:
        print(f"ci: no such step: {' '.join(unknown)}")
        return 1
    steps = [step for step in STEPS if not chosen or step[0] in chosen]

    signal.signal(signal.SIGTERM, stop_running)
    signal.signal(signal.SIGINT, stop_running)
    targets = known_targets(args.variables)
    listed = pending_keys(args.pending)
    args.logs.mkdir(parents=True, exist_ok=True)
    passed = failed = opened = 0
    for name, command, key, limit in steps:
        log = args.logs / f"{name}.log"
        make = ["make", "--no-print-directory", *command, *args.variables]
        start = time.time()
        started = command[0] in targets
        timed_out = False
        if args.dry_run:
            verdict = "known" if started else "FAIL (no such target)"
            failed += not started
            print(f"{name:22s} {verdict:36s} {limit:4d} min  {' '.join(make)}")
            continue
        if started:
            with log.open("w") as handle:
                code, timed_out = run_step(make, handle, limit)
            text = log.read_text(errors="replace")
            started = code == 0 or not CANNOT_START.search(text)
        else:
            log.write_text(f"make has no target {command[0]}\n")
            code = None
        seconds = time.time() - start

        if code == 0:
            passed += 1
            verdict = "pass"
        elif timed_out:
            failed += 1
            verdict = f"FAIL (over {limit} min)"
        elif not started:
            failed += 1
            verdict = "FAIL (could not start)"
        elif key in listed:
            opened += 1
            verdict = "open (listed in signoff/pending)"
        else:
            failed += 1
            verdict = f"FAIL (exit {code})"
        print(f"{name:22s} {verdict:36s} {seconds:7.0f} s  {log}", flush=True)
        if code != 0:
            for line in log.read_text(errors="replace").splitlines()[-15:]:
                print(f"    | {line}")

    if args.dry_run:
        print(f"ci: dry run of {len(steps)} steps, {failed} targets unknown to make")
        return 1 if failed else 0
    if opened:
        print(f"{opened} steps open, each listed in signoff/pending")
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
