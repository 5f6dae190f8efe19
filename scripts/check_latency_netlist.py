#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_latency_netlist.py        port receive latency, RTL against netlist
# ----------------------------------------------------------------------------
"""Receive latency at the ports in the workload, RTL against a netlist.

The bench's latency probe follows internal names, which a netlist does not
keep, so the netlist is held to the RTL's figures at the ports instead: the
receive latency that the bench prints, and the times of the far end's
events, which include the link coming up again after the replay.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_scan_shift  # noqa: E402

LATENCY = re.compile(r"^receive latency at the ports.*: max (\S+), mean (\S+) core cycles", re.M)
EVENT   = re.compile(r"^\[(\d+)\] (far end .*)$", re.M)


# ============================================================================
# Runs
# ============================================================================

def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    rtl = [ROOT / path for path in design["files"]]
    macros = sorted((ROOT / "rtl" / "macros").glob("*.v"))
    tb = [ROOT / path for path in bench["files"]]
    includes = [f"-I{ROOT / path}" for path in bench.get("inc", [])]
    period = design["clocks"][0]["period_ns"]
    return bench["top"], rtl, macros, tb, includes, period


def run(args, name, design_files, build):
    top, _, macros, tb, includes, period = bench_files()
    command = shlex.split(args.sim_run) + [top] + includes
    command += [str(Path(path).resolve()) for path in list(design_files) + macros + tb]
    command += [f"+test={args.test}", f"+seed={args.seed}", f"+period_ns={period}"]
    (build / f"{name}.cmd").write_text(" ".join(shlex.quote(part) for part in command) + "\n")
    log = build / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    note = f"stopped after {args.timeout} s" if code is None else f"exit {code}"
    print(f"latency: {name} run took {seconds:.0f} s ({note}), log {log}")
    return log


def figures(name, log):
    path = Path(log)
    if not path.is_file():
        print(f"latency: FAIL, no {name} log at {path}")
        return None
    text = path.read_text()
    problems = []
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        failed = re.search(r"^BENCH FAIL.*$", text, re.M)
        problems.append(f"the run did not pass ({failed.group(0) if failed else 'no verdict'})")
    match = LATENCY.search(text)
    if not match:
        problems.append("no receive latency at the ports was printed")
    for problem in problems:
        print(f"latency: FAIL, {name}: {problem}")
    if problems:
        return None
    try:
        return float(match.group(1)), float(match.group(2))
    except ValueError:
        print(f"latency: FAIL, {name}: latency not understood: {match.group(0)}")
        return None


def event_delays(rtl_log, netlist_log):
    # The far end's events (training, disconnect, link up after a replay) are
    # seen at the ports, so a slower netlist shows in their times. Packet
    # words are masked, since the bench's random corruption may pick others.
    def events(log):
        return [(int(time), re.sub(r"\b[0-9a-f]{8}\b", "WORD", text))
                for time, text in EVENT.findall(Path(log).read_text())]

    rtl, netlist = events(rtl_log), events(netlist_log)
    if not rtl:
        return None, "the RTL run printed no far end events"
    if [text for _, text in rtl] != [text for _, text in netlist]:
        index = next((i for i, (a, b) in enumerate(zip(rtl, netlist)) if a[1] != b[1]),
                     min(len(rtl), len(netlist)))
        shown = netlist[index][1] if index < len(netlist) else "nothing"
        return None, f"far end event {index + 1} differs: {shown}"
    return [late[0] - early[0] for early, late in zip(rtl, netlist)], None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", nargs="+", type=Path, help="netlist files that replace the RTL")
    parser.add_argument("--sim-run", default=os.environ.get("CHECK_SIM_RUN", ""),
                        help="simulator command, taking the top module, files and plusargs")
    parser.add_argument("--cells", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "verilog" / "stdcell")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run may take")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "latency")
    parser.add_argument("--rtl-log", type=Path, help="judge this RTL run instead of running it")
    parser.add_argument("--netlist-log", type=Path, help="judge this netlist run instead of running it")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    needs_run = args.rtl_log is None or args.netlist_log is None
    if needs_run and not args.sim_run:
        print("latency: FAIL, no simulator command (CHECK_SIM_RUN)")
        return 2
    if args.netlist_log is None:
        missing = [path for path in args.netlist or [] if not path.is_file()]
        if not args.netlist or missing:
            print(f"latency: FAIL, no netlist at {missing[0] if missing else 'none given'}")
            return 2

    # RTL
    _, rtl, _, _, _, _ = bench_files()
    rtl_log = args.rtl_log or run(args, "rtl", rtl, args.build)

    # Netlist with the kit's cell models under every flavour's names
    if args.netlist_log:
        netlist_log = args.netlist_log
    else:
        for path in args.netlist:
            print(f"latency: netlist {path}, written {time.ctime(path.stat().st_mtime)}")
        cells = check_scan_shift.flavour_models(args.cells, args.build)
        netlist_log = run(args, "netlist", cells + args.netlist, args.build)

    rtl_figures = figures("RTL", rtl_log)
    netlist_figures = figures("netlist", netlist_log)
    if rtl_figures is None or netlist_figures is None:
        print("LATENCY FAIL: the receive latency could not be compared")
        return 1

    print(f"{'':<8} {'max':>6} {'mean':>6}  core cycles, link end to fab_rx first dword")
    print(f"{'RTL':<8} {rtl_figures[0]:>6.1f} {rtl_figures[1]:>6.1f}")
    print(f"{'netlist':<8} {netlist_figures[0]:>6.1f} {netlist_figures[1]:>6.1f}")
    print(f"FIGURE rx_port_latency_rtl_max_cycles {rtl_figures[0]:.1f}")
    print(f"FIGURE rx_port_latency_netlist_max_cycles {netlist_figures[0]:.1f}")
    # The bench prints one decimal.
    longer = [label for label, index in (("max", 0), ("mean", 1))
              if netlist_figures[index] > rtl_figures[index] + 0.05]
    delays, problem = event_delays(rtl_log, netlist_log)
    if problem:
        print(f"latency: FAIL, {problem}")
    else:
        print(f"latency: {len(delays)} far end events, the netlist's from {min(delays)} to "
              f"{max(delays)} ps after the RTL's")
    if longer:
        print(f"LATENCY FAIL: the netlist's {' and '.join(longer)} receive latency exceeds the RTL's")
        return 1
    if problem or max(delays) > 0:
        print("LATENCY FAIL: the netlist's far end events come later than the RTL's")
        return 1
    print("LATENCY PASS: the netlist's receive latency at the ports is no larger than the RTL's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
