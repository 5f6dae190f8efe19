#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_checks.py                    runs the CI steps and tallies them
# ----------------------------------------------------------------------------
"""Run each CI step as a make target, keep its log, and print a tally.

A step that fails is a CI failure unless signoff/pending lists its key, in
which case it is reported as open. A step that cannot start also fails.
"""

import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# ============================================================================
# Steps: name, make target, pending key
# ============================================================================

STEPS = [
    ("signoff-function", "ci-signoff-function", "ci_signoff_function"),
    ("latency",          "latency",             "ci_latency"),
    ("reset-x",          "reset-x",             "ci_reset_x"),
    ("synthesis",        "synth",               "ci_synthesis"),
    ("equivalence",      "equiv",               "ci_equivalence"),
    ("layout",           "route",               "ci_layout"),
    ("layout-checks",    "check-layout",        "ci_layout_checks"),
    ("floorplan-check",  "check-floorplan",     "ci_floorplan_check"),
    ("floorplan-fault",  "test-floorplan-check", "ci_floorplan_fault"),
    ("signoff-early",    "signoff-early",       "ci_signoff_early"),
]


def pending_keys():
    path = ROOT / "signoff" / "pending"
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    listed = pending_keys()
    passed = failed = opened = 0
    for name, target, key in STEPS:
        log = LOGS / f"{name}.log"
        start = time.time()
        with log.open("w") as handle:
            result = subprocess.run(["make", target], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            verdict = "pass"
        elif key in listed:
            opened += 1
            verdict = "open (listed in signoff/pending)"
        else:
            failed += 1
            verdict = f"FAIL (exit {result.returncode})"
        print(f"{name:18s} {verdict:36s} {seconds:7.0f} s  {log.relative_to(ROOT)}",
              flush=True)
        if result.returncode != 0:
            tail = log.read_text(errors="replace").splitlines()[-15:]
            for line in tail:
                print(f"    | {line}")
    if opened:
        print(f"{opened} steps open, each listed in signoff/pending")
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
