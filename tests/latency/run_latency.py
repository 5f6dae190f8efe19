#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_latency.py                  receive and replay latency in the workload
# ----------------------------------------------------------------------------
"""Build the testbench with the latency probe, run the sustained workload and
hold the two latency figures to the specification's limits."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

LIMITS = {
    "rx_latency_max_cycles": 12,
    "replay_latency_cycles": 16,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/tb/latency")
    parser.add_argument("--log", help="check this run log instead of building and running")
    args = parser.parse_args()

    if args.log:
        text = open(args.log).read()
    else:
        text = build_and_run(args.build)

    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    failed = False
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        print("latency: the workload run did not pass")
        failed = True
    for name, limit in LIMITS.items():
        if name not in figures:
            print(f"latency: {name} missing")
            failed = True
            continue
        value = float(figures[name])
        verdict = "ok" if value <= limit else "over"
        print(f"latency: {name} {value:g} (limit {limit}) {verdict}")
        failed |= value > limit
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


def build_and_run(build):
    design = json.load(open("design.json"))
    bench = design["bench"]
    rtl = design["files"] + sorted(glob.glob("rtl/macros/*.v"))
    files = rtl + bench["files"] + ["tests/latency/htl_latency_probe.sv"]
    includes = [f"-I{os.path.abspath(path)}" for path in bench.get("inc", [])]
    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-j", "3", "+define+HTL_LATENCY_PROBE",
               "-Mdir", os.path.join(build, "obj")] + includes + [os.path.abspath(f) for f in files]
    with open(os.path.join(build, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"latency: build failed, see {build}/build.log")
        return ""
    binary = os.path.join(build, "obj", "V" + bench["top"])
    period = design["clocks"][0]["period_ns"]
    run = subprocess.run([binary, "+test=workload", f"+period_ns={period}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build, "workload.log"), "w") as log:
        log.write(run.stdout)
    return run.stdout


if __name__ == "__main__":
    sys.exit(main())
