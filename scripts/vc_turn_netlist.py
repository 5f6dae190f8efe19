#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vc_turn_netlist.py              round-robin runs on two routed netlists
# ----------------------------------------------------------------------------
"""The bench's workload runs on release 1.0's and the ECO's routed netlists.

Both netlists run the same seeds of both traffic settings (the default
packets, and packets of one to four data dwords) in the four-state
simulator, with the kit's cell models under every flavour's names. The
bench checks the round robin at fab_rx_ in every run. The ECO's netlist must
pass every run, and release 1.0's must fail at least one, which shows that
the runs reach the fault. The seed sequences differ from the bench's other
simulator, so the failing seeds are found here, not taken from its list.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_scan_shift  # noqa: E402

SETTINGS = {"default": [],
            "short":   ["+vc_turn_packets=600", "+vc_turn_longest=3"]}
VERDICT  = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)
TURN     = re.compile(r"BENCH ERROR fab_rx: sublink \d started vc \d .* while vc \d could go")


def bench_files(design_path):
    design = json.loads(Path(design_path).read_text())
    bench = design["bench"]
    files = [Path(path) for path in bench["files"]]
    includes = [Path(path) for path in bench.get("inc", [])]
    return bench["top"], files, includes


def run(args, netlist, setting, seed, top, files, includes, cells):
    log = args.build / f"{netlist}_{setting}_{seed}.log"
    command = shlex.split(args.sim_run) + [top]
    command += [f"-I{path.resolve()}" for path in includes]
    command += [str(Path(path).resolve()) for path in cells + args.macros]
    command += [str(Path(getattr(args, netlist)).resolve())]
    command += [str(path.resolve()) for path in files]
    command += [f"+test=workload", f"+seed={seed}", f"+period_ns={args.period}"] + SETTINGS[setting]
    with open(log, "w") as stream:
        subprocess.run(command, cwd=args.build, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    verdicts = VERDICT.findall(text)
    if len(verdicts) != 1:
        return netlist, setting, seed, "unread", 0
    return netlist, setting, seed, verdicts[0].lower(), len(TURN.findall(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="release 1.0's routed netlist")
    parser.add_argument("--eco", required=True, help="the ECO's routed netlist")
    parser.add_argument("--design", required=True, help="design description with the bench's files")
    parser.add_argument("--macros", type=Path, nargs="+", required=True, help="the SRAMs' models")
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--sim-run", required=True, help="simulator command, ending where the top goes")
    parser.add_argument("--seeds", type=int, default=25)
    parser.add_argument("--period", default="0.709")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()

    if not args.sim_run.strip():
        print("vc-turn-netlist: FAIL, no simulator command")
        return 1
    args.build.mkdir(parents=True, exist_ok=True)
    for old in args.build.glob("*.log"):
        old.unlink()
    top, files, includes = bench_files(args.design)
    cells = check_scan_shift.flavour_models(args.cells, args.build)

    jobs = [(netlist, setting, seed) for netlist in ("release", "eco")
            for setting in SETTINGS for seed in range(1, args.seeds + 1)]
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(args, *job, top, files, includes, cells), jobs))
    print(f"vc-turn-netlist: {len(results)} runs took {time.time() - start:.0f} s, logs in {args.build}")

    failed = 0
    print(f"{'netlist':<9} {'setting':<8} {'runs':>5} {'pass':>5} {'fail':>5} {'unread':>7} "
          f"{'turn errors':>12}  failing seeds")
    for netlist in ("release", "eco"):
        for setting in SETTINGS:
            rows = [row for row in results if row[0] == netlist and row[1] == setting]
            passes = sum(row[3] == "pass" for row in rows)
            fails = [row[2] for row in rows if row[3] == "fail"]
            unread = sum(row[3] == "unread" for row in rows)
            turns = sum(row[4] for row in rows)
            print(f"{netlist:<9} {setting:<8} {len(rows):>5} {passes:>5} {len(fails):>5} {unread:>7} "
                  f"{turns:>12}  {' '.join(str(seed) for seed in fails) or '-'}")
            if unread:
                failed = 1
            if netlist == "eco" and (fails or passes != len(rows)):
                failed = 1

    release_fails = [row for row in results if row[0] == "release" and row[3] == "fail"]
    release_turns = sum(row[4] for row in results if row[0] == "release")
    if not release_fails or release_turns == 0:
        print("vc-turn-netlist: FAIL, release 1.0's netlist passed every run, so the runs do not show the fault")
        failed = 1
    print(f"VC TURN NETLIST {'FAIL' if failed else 'PASS'}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
