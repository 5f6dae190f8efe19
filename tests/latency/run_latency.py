#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_latency.py                  receive and replay latency, every case
# ----------------------------------------------------------------------------
"""Receive and replay latency at every width and mode, held to the
specification's limits."""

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

RX_LIMIT     = 12
REPLAY_LIMIT = 16

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)", re.M)
PORT   = re.compile(r"^receive latency at the ports.*: max (\S+), mean (\S+) core cycles", re.M)

# ============================================================================
# Cases
# ============================================================================

# The ganged 32-lane retry case is the sustained workload, in which every
# packet is held to the limit. Every other case has a short run of its own,
# whose mixed packets and unganged sublinks queue behind each other, so only
# packets with nothing ahead of them are held to it there. Unganged, both
# sublinks run at the given width, so the 16-lane case carries 32 lanes.
def make_cases():
    cases = {"ganged-32-retry": (["+test=workload"], {"rx_latency_max_cycles": RX_LIMIT,
                                                      "replay_latency_cycles": REPLAY_LIMIT})}
    for ganged, widths in (("ganged", (2, 4, 8, 16, 32)), ("unganged", (2, 4, 8, 16))):
        for lanes in widths:
            for mode in ("retry", "nonretry"):
                name = f"{ganged}-{lanes}-{mode}"
                if name in cases:
                    continue
                plusargs = ["+test=latency", f"+lanes={lanes}", f"+ganged={int(ganged == 'ganged')}",
                            f"+retry={int(mode == 'retry')}"]
                cases[name] = (plusargs, {"rx_latency_clear_max_cycles": RX_LIMIT})
    return cases


CASES = make_cases()

# ============================================================================
# Runs
# ============================================================================

def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    rtl = [ROOT / path for path in design["files"]]
    macros = sorted((ROOT / "rtl" / "macros").glob("*.v"))
    tb = [ROOT / path for path in bench["files"]] + [HERE / "htl_latency_probe.sv"]
    includes = [f"-I{ROOT / path}" for path in bench.get("inc", [])]
    period = design["clocks"][0]["period_ns"]
    return bench["top"], rtl, macros, tb, includes, period


def run_case(sim_run, design_files, tap, build, name, timeout):
    top, _, macros, tb, includes, period = bench_files()
    plusargs, _ = CASES[name]
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    command = shlex.split(sim_run) + [top] + includes + ["+define+HTL_LATENCY_PROBE"]
    command += [str(Path(path).resolve()) for path in list(design_files) + macros + [tap] + tb]
    command += plusargs + ["+seed=1", f"+period_ns={period}"]
    (folder / "run.cmd").write_text(" ".join(shlex.quote(part) for part in command) + "\n")
    log = folder / "run.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
            note = f"exit {code}"
        except subprocess.TimeoutExpired:
            note = f"stopped after {timeout} s"
    print(f"latency: {name} took {time.time() - start:.0f} s ({note})", flush=True)
    return log


def run_all(sim_run, design_files, tap, build, jobs, timeout, names):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        logs = pool.map(lambda name: run_case(sim_run, design_files, tap, build, name, timeout), names)
        return dict(zip(names, logs))

# ============================================================================
# Verdicts
# ============================================================================

def read_log(log):
    """Figures of one run, or the reason there are none."""
    path = Path(log)
    if not path.is_file():
        return None, "no log"
    text = path.read_text(errors="replace")
    figures = {key: value for key, value in FIGURE.findall(text)}
    port = PORT.search(text)
    if port:
        figures["port_max"] = port.group(1)
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        failed = re.search(r"^BENCH FAIL.*$", text, re.M)
        return figures, f"the run did not pass ({failed.group(0) if failed else 'no verdict'})"
    return figures, None


def judge(name, figures, problem):
    """Problems of one case against its limits."""
    _, limits = CASES[name]
    problems = [problem] if problem else []
    if figures is None:
        return problems
    for key, limit in limits.items():
        if key not in figures:
            problems.append(f"{key} missing")
            continue
        try:
            value = float(figures[key])
        except ValueError:
            problems.append(f"{key} not understood: {figures[key]}")
            continue
        if value > limit:
            problems.append(f"{key} {value:g} over its limit of {limit}")
    return problems


def table(columns):
    """One row per case; columns maps a title to {case: (figures, problems)}."""
    titles = list(columns)
    print(f"{'':<22}" + "".join(f"{title:>28}" for title in titles))
    print(f"{'case':<22}" + f"{'rx':>8}{'rx all':>8}{'replay':>8}{'port':>8}" * len(titles))
    for name in CASES:
        row = f"{name:<22}"
        for title in titles:
            figures, problems = columns[title].get(name, (None, ["not run"]))
            figures = figures or {}
            enforced = next(key for key in CASES[name][1] if key.startswith("rx_"))
            row += f"{figures.get(enforced, '-') + (' !' if problems else ''):>8}"
            row += f"{figures.get('rx_latency_max_cycles', '-'):>8}"
            row += f"{figures.get('replay_latency_cycles', '-'):>8}"
            row += f"{figures.get('port_max', '-'):>8}"
        print(row)


def verdicts(logs, label):
    results = {}
    failed = False
    for name in CASES:
        figures, problem = read_log(logs[name]) if name in logs else (None, "not run")
        problems = judge(name, figures, problem)
        for item in problems:
            print(f"latency: FAIL, {label} {name}: {item}")
        failed |= bool(problems)
        results[name] = (figures, problems)
    return results, failed

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim-run", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command, taking the top module, files and plusargs")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb" / "latency")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    parser.add_argument("--case", action="append", choices=list(CASES), help="run only this case")
    parser.add_argument("--logs", type=Path, help="judge the logs in this folder instead of running")
    args = parser.parse_args()

    names = args.case or list(CASES)
    if args.logs:
        logs = {name: args.logs / name / "run.log" for name in names}
    else:
        if not args.sim_run:
            print("latency: FAIL, no simulator command (SIM_RUN)")
            return 2
        _, rtl, _, _, _, _ = bench_files()
        start = time.time()
        logs = run_all(args.sim_run, rtl, HERE / "htl_latency_tap.sv", args.build, args.jobs,
                       args.timeout, names)
        print(f"latency: {len(names)} runs took {time.time() - start:.0f} s")

    results, failed = verdicts(logs, "RTL")
    table({"RTL": results})
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
