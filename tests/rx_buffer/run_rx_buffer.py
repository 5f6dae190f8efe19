#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_rx_buffer.py                receive buffer settings and their verdict
# ----------------------------------------------------------------------------
"""Run the receive buffer testbench in every setting and seed and judge the
figures against the expected verdict."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

TOP       = "htl_rx_buffer_tb"
BENCH     = HERE / "htl_rx_buffer_tb.sv"
CYCLES    = 20000
HOLD_NAME = re.compile(r"\bhold_heads\b")

# ============================================================================
# Settings
# ============================================================================

# Each setting is its plusargs and seeds. Unless a setting says otherwise,
# one ganged link carries 4 dwords a cycle in retry mode, with 5% idle
# dwords and packets of 1 to 4 data dwords over the three VCs.
SETTINGS = {
    "short-packets":         ("+max_data=4 +idle=0", range(1, 21)),
    "smallest":              ("+max_data=0 +idle=0", range(1, 21)),
    "smallest-requests":     ("+weights=0,1,1 +max_data=0 +idle=0", range(1, 21)),
    "credit-limited":        ("+max_data=4 +fabric_credits=3 +credit_delay=30", range(1, 21)),
    "passpw-clear":          ("+passpw=0 +max_data=4 +idle=0", range(1, 21)),
    "passpw-clear-smallest": ("+passpw=0 +max_data=0 +idle=0", range(1, 21)),
    "passpw-set-smallest":   ("+passpw=1 +max_data=0 +idle=0", range(1, 21)),
    "nonretry-responses":    ("+weights=1,8,1 +passpw=1 +max_data=0 +retry=0 +idle=0", range(1, 21)),
    "workload":              ("+weights=1,0,0 +min_data=16 +max_data=16 +idle=0", range(1, 6)),
    "backpressure":          ("+max_data=4 +idle=0 +ready=70", range(1, 21)),
    "sparse":                ("+max_data=4 +idle=97", range(1, 21)),
    "sparse-rollback":       ("+max_data=0 +idle=95 +rollback=100", range(1, 21)),
    "rollback":              ("+max_data=4 +rollback=300", range(1, 21)),
    "rollback-nonretry":     ("+max_data=4 +rollback=300 +retry=0", range(1, 21)),
    "core-reset":            ("+max_data=4 +reset_cycle=7777 +rollback=500", range(1, 11)),
    "unganged":              ("+unganged=1 +dwords=2 +idle=0 +max_data=0 +retry=0 +weights1=1,0,0 "
                              "+min_data1=11 +max_data1=16 +idle1=20 +credit_burst1=37 +fabric_credits=2",
                              range(1, 41)),
}

# With --expect clean, pass-overs are allowed in these settings only, up to
# the total given over all their seeds. In non-retry mode the pair register
# of the response VC is marked written when the odd response completes its
# row, a cycle or two before the row is counted as written, and in that gap
# the round robin can pass over the even response. After a rollback that
# drops the odd response, the even one waits for the next response row.
CLEAN_PASSOVERS = {
    "nonretry-responses": 60,
    "rollback-nonretry":  1,
}

# Faults of the release RTL, each of which must show in its setting with
# --expect release-faults: data errors after a rollback, and pass-overs of
# a VC whose committed head is not read ahead yet. Pass-overs are allowed in
# every setting there, data errors in every setting with rollbacks.
RELEASE_FAULTS = {
    "rollback":              "data errors",
    "rollback-nonretry":     "data errors",
    "short-packets":         "pass-overs",
    "smallest":              "pass-overs",
    "passpw-clear-smallest": "pass-overs",
}

# ============================================================================
# Runs
# ============================================================================

def design_rtl():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / path for path in design["files"]] + sorted((ROOT / "rtl" / "macros").glob("*.v"))


def has_hold(rtl):
    """Whether the named receive buffer has the hold of the round robin."""
    buffers = [path for path in rtl if path.name == "htl_rx_buffer.sv"]
    if len(buffers) != 1:
        raise SystemExit(f"rx-buffer: FAIL, {len(buffers)} files named htl_rx_buffer.sv among the RTL files")
    return bool(HOLD_NAME.search(buffers[0].read_text()))


def run_one(sim_run, rtl, hold, build, name, seed, timeout):
    plusargs, _ = SETTINGS[name]
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    command = shlex.split(sim_run) + [TOP] + (["+define+RX_BUFFER_HOLD"] if hold else [])
    command += [str(path.resolve()) for path in rtl + [BENCH]]
    command += plusargs.split() + [f"+seed={seed}", f"+cycles={CYCLES}"]
    (folder / f"seed_{seed}.cmd").write_text(" ".join(shlex.quote(part) for part in command) + "\n")
    log = folder / f"seed_{seed}.log"
    with open(log, "w") as handle:
        try:
            subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {timeout} s\n")
    return log


def run_all(sim_run, rtl, hold, build, jobs, timeout, names):
    runs = [(name, seed) for name in names for seed in SETTINGS[name][1]]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        logs = pool.map(lambda run: run_one(sim_run, rtl, hold, build, *run, timeout), runs)
        return dict(zip(runs, logs))

# ============================================================================
# Figures
# ============================================================================

SUMMARY = re.compile(r"^SUMMARY packets_out=(\d+) .*passovers=(\d+)/(\d+) hold_cycles=(\d+)/(\d+) "
                     r"longest_hold=(\d+)/(\d+) .*errors=(\d+) data_errors=(\d+)\s*$", re.M)
WINDOW  = re.compile(r"^SUMMARY window beats (\d+) of (\d+) cycles", re.M)
LATENCY = re.compile(r"^SUMMARY latency nothing ahead: (\d+) packets, max (\d+)", re.M)
VERDICT = re.compile(r"^RX BUFFER (PASS|FAIL)\s*$", re.M)


def read_log(log):
    """Figures of one run, or None when it did not finish."""
    path = Path(log)
    if not path.is_file():
        return None
    text = path.read_text(errors="replace")
    summary = SUMMARY.search(text)
    window = WINDOW.search(text)
    latency = LATENCY.search(text)
    verdict = VERDICT.search(text)
    if not (summary and window and latency and verdict):
        return None
    values = [int(value) for value in summary.groups()]
    return {
        "passovers":    values[1] + values[2],
        "hold_cycles":  values[3] + values[4],
        "longest_hold": max(values[5], values[6]),
        "errors":       values[7],
        "data_errors":  values[8],
        "beats":        int(window.group(1)),
        "cycles":       int(window.group(2)),
        "latency":      int(latency.group(2)),
    }


def gather(name, logs):
    """Figures of a setting over its seeds; unfinished runs are named."""
    total = {"runs": 0, "passovers": 0, "hold_cycles": 0, "longest_hold": 0, "errors": 0,
             "data_errors": 0, "beats": 0, "cycles": 0, "latency": 0, "unfinished": []}
    for seed in SETTINGS[name][1]:
        figures = read_log(logs[(name, seed)]) if (name, seed) in logs else None
        if figures is None:
            total["unfinished"].append(seed)
            continue
        total["runs"] += 1
        for key in ("passovers", "hold_cycles", "errors", "data_errors", "beats", "cycles"):
            total[key] += figures[key]
        for key in ("longest_hold", "latency"):
            total[key] = max(total[key], figures[key])
    return total

# ============================================================================
# Verdicts
# ============================================================================

def judge(name, total, expect):
    """Problems of one setting under the expected verdict."""
    problems = []
    if total["unfinished"]:
        seeds = ", ".join(str(seed) for seed in total["unfinished"])
        problems.append(f"no complete summary at seeds {seeds}")
    if total["errors"]:
        problems.append(f"{total['errors']} other errors (order, length, credits, reset, unknowns)")

    if expect == "clean":
        if total["data_errors"]:
            problems.append(f"{total['data_errors']} data errors")
        allowed = CLEAN_PASSOVERS.get(name, 0)
        if total["passovers"] > allowed:
            problems.append(f"{total['passovers']} pass-overs, {allowed} allowed")
        return problems

    fault = RELEASE_FAULTS.get(name)
    if total["data_errors"] and "+rollback=" not in SETTINGS[name][0]:
        problems.append(f"{total['data_errors']} data errors in a setting without rollbacks")
    if fault == "data errors" and total["data_errors"] == 0:
        problems.append("no data errors: the listed fault does not show, update the list")
    if fault == "pass-overs" and total["passovers"] == 0:
        problems.append("no pass-overs: the listed fault does not show, update the list")
    return problems


def report(names, logs, expect):
    print(f"{'setting':<24}{'runs':>6}{'data errors':>13}{'other errors':>14}{'pass-overs':>12}"
          f"{'hold cycles':>13}{'longest hold':>14}{'beats/cycle':>13}{'worst latency':>15}")
    failed = []
    for name in names:
        total = gather(name, logs)
        rate = total["beats"] / total["cycles"] if total["cycles"] else 0.0
        print(f"{name:<24}{total['runs']:>6}{total['data_errors']:>13}{total['errors']:>14}"
              f"{total['passovers']:>12}{total['hold_cycles']:>13}{total['longest_hold']:>14}"
              f"{rate:>13.4f}{total['latency']:>15}")
        failed += [(name, problem) for problem in judge(name, total, expect)]
    for name, problem in failed:
        print(f"FAIL {name}: {problem}")
    return bool(failed)

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim-run", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command, taking the top module, files and plusargs")
    parser.add_argument("--rtl", type=Path, nargs="+", default=None,
                        help="RTL files with the memory models (default: the design's own)")
    parser.add_argument("--expect", choices=("clean", "release-faults"), required=True)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb" / "rx_buffer")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--setting", action="append", choices=list(SETTINGS), help="run only this setting")
    parser.add_argument("--logs", type=Path, help="judge the logs in this folder instead of running")
    args = parser.parse_args()

    names = args.setting or list(SETTINGS)
    if args.logs:
        logs = {(name, seed): args.logs / name / f"seed_{seed}.log" for name in names for seed in SETTINGS[name][1]}
    else:
        if not args.sim_run:
            print("rx-buffer: FAIL, no simulator command (SIM_RUN)")
            return 2
        rtl = [path.resolve() for path in (args.rtl or design_rtl())]
        missing = [str(path) for path in rtl if not path.is_file()]
        if missing:
            print(f"rx-buffer: FAIL, missing RTL files: {' '.join(missing)}")
            return 2
        hold = has_hold(rtl)
        print(f"rx-buffer: {len(rtl)} RTL files, buffer {'with' if hold else 'without'} the round-robin hold")
        start = time.time()
        logs = run_all(args.sim_run, rtl, hold, args.build, args.jobs, args.timeout, names)
        print(f"rx-buffer: {len(logs)} runs of {CYCLES} cycles took {time.time() - start:.0f} s")

    failed = report(names, logs, args.expect)
    print(f"RX BUFFER {'FAIL' if failed else 'PASS'} (expected {args.expect})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
