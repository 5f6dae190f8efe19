#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_checks.py                    runs the CI steps and tallies them
# ----------------------------------------------------------------------------
"""Run the CI steps as make targets in groups side by side, keep each step's
log, and print a tally.

A step that fails is a CI failure unless signoff/pending lists its key, in
which case it is reported as open. A step that cannot start also fails,
whatever the pending list says, and so does a step whose inputs were not
built because a step that it needs failed.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Groups and their cores
# ============================================================================

# The groups run side by side and each runs its steps in order. Every step
# pins its threads within its group's cores, so that the groups together
# stay within the machine's 15.
CORES = 15
GROUPS = {
    "layout":   8,
    "function": 5,
    "placed":   2,
}

# ============================================================================
# Steps: name, group, make command, pending key, limit (min), threads, needs
# ============================================================================

Step = namedtuple("Step", "name group command key limit threads needs")

# The flow stops after detailed routing, so the layout checks and the
# equivalence check take the routed stage and the netlist that the layout
# step writes from it. Make expands the netlist's path.
ROUTED       = "CHECK_STAGE=route"
EQUIV_ROUTED = "EQUIV_NETLIST=$(abspath $(BUILD)/$(TOP)/route/$(TOP).v)"

# Release 1.3's bench runs share one bench build, so they stand in one
# group, and the steps that lay out its copy stand in the layout group, whose
# steps never run side by side.
# Routing starts from the placed stage as the placement step left it (-o
# place), so that the placed DEF is not written again while the placed
# group reads it.
STEPS = [
    Step("synthesis",            "layout",   ["synth", "THREADS=8"],
         "ci_synthesis",         10, 8, []),
    Step("placement",            "layout",   ["place", "THREADS=8"],
         "ci_place",             15, 8, ["synthesis"]),
    Step("layout",               "layout",   ["route", "routed-netlist", "-o", "place", "THREADS=8"],
         "ci_layout",            25, 8, ["placement"]),
    Step("layout-checks",        "layout",   ["check-layout", ROUTED, "CHECK_JOBS=4", "CHECK_THREADS=2"],
         "ci_layout_checks",     30, 8, ["layout"]),
    Step("equivalence",          "layout",   ["equiv", EQUIV_ROUTED, "EQUIV_THREADS=4"],
         "ci_equivalence",       10, 4, ["layout"]),
    Step("latency-netlist",      "layout",   ["check-latency-netlist", ROUTED, "LATENCY_JOBS=4"],
         "ci_latency_netlist",   10, 4, ["layout"]),
    Step("final",                "layout",   ["final", "-o", "route", "THREADS=8"],
         "ci_final",             10, 8, ["layout"]),
    Step("eco3-layout",          "layout",   ["eco3-final", "THREADS=8"],
         "ci_eco3_layout",       30, 8, ["final"]),
    Step("eco3-layout-checks",   "layout",   ["eco3-check-layout", "CHECK_JOBS=4", "CHECK_THREADS=2"],
         "ci_eco3_layout_checks", 30, 8, ["eco3-layout"]),
    Step("eco3-floorplan-check", "layout",   ["eco3-floorplan-check"],
         "ci_eco3_floorplan_check", 5, 1, ["eco3-layout"]),
    Step("eco3-reset-x-netlist", "layout",   ["eco3-reset-x-netlist"],
         "ci_eco3_reset_x_netlist", 5, 1, ["eco3-layout"]),
    Step("eco3-pin-table-check", "layout",   ["eco3-pin-table-check", "eco3-pin-table-check-test"],
         "ci_eco3_pin_table_check", 5, 1, ["eco3-layout"]),
    Step("eco3-signoff-function", "layout",  ["eco3-signoff-function", "THREADS=8"],
         "ci_eco3_signoff_function", 90, 8, []),

    Step("signoff-function",     "function", ["ci-signoff-function", "THREADS=5"],
         "ci_signoff_function",  45, 5, []),
    Step("latency",              "function", ["latency", "LATENCY_JOBS=3"],
         "ci_latency",           10, 3, []),
    Step("bench-seeds",          "function", ["bench-seeds", "BENCH_SEEDS=20", "BENCH_JOBS=3"],
         "ci_bench_seeds",       10, 3, []),
    Step("bench-misses",         "function", ["bench-misses"],
         "ci_bench_misses",      10, 1, []),
    Step("eco3-vc-turn",         "function", ["eco3-vc-turn", "ECO3_VC_JOBS=5"],
         "ci_eco3_vc_turn",      30, 5, []),
    Step("eco3-bench-seeds",     "function", ["eco3-bench-seeds", "BENCH_SEEDS=20", "BENCH_JOBS=5"],
         "ci_eco3_bench_seeds",  15, 5, []),
    Step("eco3-bench-misses",    "function", ["eco3-bench-misses"],
         "ci_eco3_bench_misses", 10, 1, []),
    Step("eco3-held-credits",    "function", ["eco3-held-credits", "BENCH_JOBS=5"],
         "ci_eco3_held_credits", 30, 5, []),
    Step("eco3-repairs",         "function", ["eco3-repairs", "BENCH_JOBS=5"],
         "ci_eco3_repairs",      20, 5, []),
    Step("eco3-release-misses",  "function", ["eco3-release-misses"],
         "ci_eco3_release_misses", 30, 1, []),
    Step("eco3-release10-misses", "function", ["eco3-release10-misses"],
         "ci_eco3_release10_misses", 40, 1, []),

    Step("reset-x",              "placed",   ["reset-x"],
         "ci_reset_x",            5, 1, []),
    Step("floorplan-check",      "placed",   ["floorplan-check"],
         "ci_floorplan_check",    5, 1, ["placement"]),
    Step("floorplan-check-test", "placed",   ["floorplan-check-test"],
         "ci_floorplan_fault",    5, 1, ["placement"]),
    Step("signoff-early",        "placed",   ["signoff-early", "THREADS=2"],
         "ci_signoff_early",     35, 2, ["placement"]),
    Step("eco3-latency",         "placed",   ["eco3-latency", "LATENCY_JOBS=2"],
         "ci_eco3_latency",      10, 2, []),
    Step("eco3-reset-x",         "placed",   ["eco3-reset-x"],
         "ci_eco3_reset_x",       5, 1, []),
    Step("rx-buffer",            "placed",   ["rx-buffer", "RX_BUFFER_JOBS=2"],
         "ci_rx_buffer",         10, 2, []),
    Step("rx-buffer-test",       "placed",   ["rx-buffer-test", "RX_BUFFER_JOBS=2"],
         "ci_rx_buffer_test",     5, 2, []),
    Step("eco3-rx-buffer",       "placed",   ["eco3-rx-buffer", "RX_BUFFER_JOBS=2"],
         "ci_eco3_rx_buffer",    10, 2, []),
    Step("eco3-equivalence",     "placed",   ["eco3-equiv", "EQUIV_THREADS=2"],
         "ci_eco3_equivalence",  15, 2, ["eco3-layout"]),
    Step("eco3-latency-netlist", "placed",   ["eco3-latency-netlist", "LATENCY_JOBS=2"],
         "ci_eco3_latency_netlist", 10, 2, ["eco3-layout"]),
    Step("eco3-vc-turn-netlist", "placed",   ["eco3-vc-turn-netlist", "ECO3_VC_JOBS=2"],
         "ci_eco3_vc_turn_netlist", 15, 2, ["eco3-layout"]),
    Step("eco3-release11-misses", "placed",  ["eco3-release11-misses"],
         "ci_eco3_release11_misses", 35, 1, []),
    Step("tests-own-checks",     "placed",   ["test-ci-times", "test-worst-endpoints"],
         "ci_tests_own_checks",   5, 1, []),
]

# Make prints these when a target or a command is missing.
CANNOT_START = re.compile(r"No rule to make target|Error 127|command not found")


# The goals of a step's make command, without its variables and options
def goals(command):
    found = []
    for number, word in enumerate(command):
        if "=" in word or word.startswith("-") or (number and command[number - 1] == "-o"):
            continue
        found.append(word)
    return found


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


# A group's steps must fit its cores, and the groups the machine's.
def schedule_faults(steps):
    faults = []
    if sum(GROUPS.values()) > CORES:
        faults.append(f"the groups ask for {sum(GROUPS.values())} cores, {CORES} are there")
    order = {step.name: number for number, step in enumerate(steps)}
    for step in steps:
        for need in step.needs:
            if need not in order:
                faults.append(f"{step.name} needs {need}, which is no step")
            elif steps[order[need]].group == step.group and order[need] > order[step.name]:
                faults.append(f"{step.name} needs {need}, which comes after it in its group")
        if step.group not in GROUPS:
            faults.append(f"{step.name} is in no group ({step.group})")
        elif step.threads > GROUPS[step.group]:
            faults.append(f"{step.name} takes {step.threads} threads, its group "
                          f"{GROUPS[step.group]} cores")
    return faults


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


# ============================================================================
# Running steps
# ============================================================================

# A step runs in a process group of its own, so that the tools it started
# end with it when its time is up, or when CI itself is stopped.
class Runner:
    def __init__(self, args, targets, listed):
        self.args = args
        self.targets = targets
        self.listed = listed
        self.lock = threading.Lock()
        self.stopping = threading.Event()
        self.running = {}
        self.results = {}
        self.finished = {}

    def say(self, text):
        with self.lock:
            print(text, flush=True)

    def stop(self):
        self.stopping.set()
        with self.lock:
            for process in self.running.values():
                try:
                    os.killpg(process.pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass

    def run_make(self, name, make, handle, limit):
        process = subprocess.Popen(make, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        with self.lock:
            self.running[name] = process
        if self.stopping.is_set():
            os.killpg(process.pid, signal.SIGTERM)
        try:
            code, timed_out = process.wait(timeout=limit * 60), False
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = process.returncode
        with self.lock:
            del self.running[name]
        return code, timed_out

    # A needed step that was chosen must have passed or be open.
    def missing_need(self, step, chosen):
        for need in step.needs:
            if need not in chosen:
                continue
            while not self.finished[need].wait(timeout=5):
                if self.stopping.is_set():
                    return "CI was stopped"
            if self.results[need][0] not in ("pass", "open"):
                return f"{need} failed"
        return None

    def run_step(self, step, chosen):
        log = self.args.logs / f"{step.name}.log"
        make = ["make", "--no-print-directory", *step.command, *self.args.variables]
        missing = self.missing_need(step, chosen)
        start = time.time()
        state = "FAIL"
        if self.stopping.is_set():
            log.write_text("CI was stopped before this step\n")
            verdict = "FAIL (stopped)"
        elif missing:
            log.write_text(f"not started: {missing}\n")
            verdict = f"FAIL (not started, {missing})"
        elif set(goals(step.command)) - self.targets:
            absent = " ".join(sorted(set(goals(step.command)) - self.targets))
            log.write_text(f"make has no target {absent}\n")
            verdict = "FAIL (could not start)"
        else:
            self.say(f"start  {step.name:22s} {step.group:9s} {step.threads} threads")
            with log.open("w") as handle:
                handle.write(" ".join(make) + "\n")
                handle.flush()
                code, timed_out = self.run_make(step.name, make, handle, step.limit)
            text = log.read_text(errors="replace")
            if code == 0:
                state = verdict = "pass"
            elif timed_out:
                verdict = f"FAIL (over {step.limit} min)"
            elif self.stopping.is_set():
                verdict = "FAIL (stopped)"
            elif CANNOT_START.search(text):
                verdict = "FAIL (could not start)"
            elif step.key in self.listed:
                state = "open"
                verdict = "open (listed in signoff/pending)"
            else:
                verdict = f"FAIL (exit {code})"
        seconds = time.time() - start
        self.results[step.name] = (state, verdict, seconds, log)
        self.say(f"end    {step.name:22s} {step.group:9s} {verdict} after {seconds:.0f} s")

    # A fault of this script in one step fails that step, and the steps that
    # wait for it are released.
    def run_group(self, steps, chosen):
        for step in steps:
            try:
                self.run_step(step, chosen)
            except Exception as error:
                self.results[step.name] = ("FAIL", f"FAIL (ci: {error})", 0.0,
                                           self.args.logs / f"{step.name}.log")
                self.say(f"end    {step.name:22s} {step.group:9s} FAIL (ci: {error})")
            finally:
                self.finished[step.name].set()


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("variables", nargs="*", metavar="NAME=VALUE",
                        help="make variables for every step, after each step's own")
    parser.add_argument("--logs", type=Path, default=ROOT / "build" / "ci")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--steps", default=os.environ.get("CI_STEPS", ""),
                        help="comma-separated step names to run; default all (CI_STEPS)")
    parser.add_argument("--dry-run", action="store_true",
                        help="show the groups and steps and whether make knows each target, "
                             "and run none")
    args = parser.parse_args()

    chosen = [name for name in args.steps.split(",") if name]
    unknown = sorted(set(chosen) - {step.name for step in STEPS})
    if unknown:
        print(f"ci: no such step: {' '.join(unknown)}")
        return 1
    steps = [step for step in STEPS if not chosen or step.name in chosen]
    chosen = {step.name for step in steps}

    faults = schedule_faults(STEPS)
    for fault in faults:
        print(f"ci: FAIL, {fault}")
    if faults:
        return 1

    targets = known_targets(args.variables)
    if args.dry_run:
        unknown = 0
        for group, cores in GROUPS.items():
            print(f"group {group}, {cores} cores")
            for step in (step for step in steps if step.group == group):
                known = set(goals(step.command)) <= targets
                unknown += not known
                needs = ", ".join(step.needs) or "-"
                make = " ".join(["make", *step.command, *args.variables])
                print(f"  {step.name:22s} {'known' if known else 'FAIL (no such target)':22s} "
                      f"{step.threads:2d} threads {step.limit:>3} min  needs {needs:12s} {make}")
        print(f"ci: dry run of {len(steps)} steps in {len(GROUPS)} groups on "
              f"{sum(GROUPS.values())} of {CORES} cores, {unknown} targets unknown to make")
        return 1 if unknown else 0

    args.logs.mkdir(parents=True, exist_ok=True)
    runner = Runner(args, targets, pending_keys(args.pending))
    for step in steps:
        runner.finished[step.name] = threading.Event()

    caught = []

    def stop_running(number, frame):
        caught.append(number)
        runner.stop()

    signal.signal(signal.SIGTERM, stop_running)
    signal.signal(signal.SIGINT, stop_running)

    start = time.time()
    workers = []
    for group in GROUPS:
        members = [step for step in steps if step.group == group]
        if members:
            worker = threading.Thread(target=runner.run_group, args=(members, chosen), name=group)
            worker.start()
            workers.append(worker)
    for worker in workers:
        while worker.is_alive():
            worker.join(timeout=1)
    minutes = (time.time() - start) / 60

    # Tally
    passed = failed = opened = 0
    print(f"{'step':22s} {'group':9s} {'verdict':40s} {'time':>7s}  log")
    for step in steps:
        state, verdict, seconds, log = runner.results[step.name]
        if state == "pass":
            passed += 1
        elif state == "open":
            opened += 1
        else:
            failed += 1
        print(f"{step.name:22s} {step.group:9s} {verdict:40s} {seconds:5.0f} s  {log}")
    for step in steps:
        state, verdict, seconds, log = runner.results[step.name]
        if state != "pass":
            print(f"{step.name}, last lines of its log:")
            text = log.read_text(errors="replace") if log.is_file() else "(no log)"
            for line in text.splitlines()[-15:]:
                print(f"    | {line}")

    # Step times for the README's table (scripts/ci_times.py)
    with (args.logs / "times.csv").open("w") as handle:
        handle.write("step,state,seconds\n")
        for step in steps:
            state, verdict, seconds, log = runner.results[step.name]
            handle.write(f"{step.name},{state},{seconds:.0f}\n")

    if opened:
        print(f"{opened} steps open, each listed in signoff/pending")
    print(f"ci: {passed} passed, {opened} open, {failed} failed in {minutes:.1f} min")
    if caught:
        return 128 + caught[0]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
