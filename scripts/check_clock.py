#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock.py                  core clock insertion delay and skew
# ----------------------------------------------------------------------------
"""Clock arrival of core_clk at every register and SRAM clock pin, one
openroad session for each corner on the routed DEF with its extracted
parasitics and the functional constraints.

Insertion is the latest arrival of the rising edge, with the constraints'
late derate. Skew is the spread of those late arrivals over the sinks; the
spread from the earliest early arrival is printed as well, for reference.
"""

import argparse
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets, in ps
# ============================================================================

INSERTION_MAX = 380.0
SKEW_MAX      = 60.0
PORT_WINDOW   = (340.0, 380.0)
SINK_LINE     = re.compile(r"^SINK (register|macro) (fab|-) (\S+) (\S+) (\S+)$")


# ============================================================================
# Sessions
# ============================================================================

def run_session(args, step, spef, sinks, log):
    environment = dict(os.environ,
                       HTL_CHECK_STEP=step, HTL_CHECK_DEF=str(args.def_file),
                       HTL_CHECK_SPEF=str(spef), HTL_CHECK_SDC=str(args.sdc),
                       HTL_CHECK_SINKS=str(sinks), HTL_CHECK_CLOCK=args.clock)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(ROOT / "scripts" / "check_clock.tcl")]
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    print(f"clock: {step} session took {time.time() - start:.0f} s, log {log}")
    if result.returncode != 0:
        print(f"clock: FAIL, the {step} session ended with {result.returncode}")
        for line in Path(log).read_text().splitlines():
            if "ERROR" in line:
                print(f"  {line}")
        return False
    return True


# ============================================================================
# Figures of one corner
# ============================================================================

def read_sinks(path):
    sinks = []
    problems = []
    if not Path(path).is_file():
        return sinks, [f"no sink report {path}"]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        match = SINK_LINE.match(line)
        if not match:
            problems.append(f"line {number} not understood: {line[:80]}")
            continue
        kind, port, late, early, name = match.groups()
        try:
            times = (float(late), float(early))
        except ValueError:
            times = (math.nan, math.nan)
        if not all(math.isfinite(value) for value in times):
            problems.append(f"{name} has no arrival ({late}, {early})")
            continue
        sinks.append((kind, port == "fab", times[0], times[1], name))
    if not sinks:
        problems.append(f"no sinks in {path}")
    return sinks, problems


def judge(corner, path, args):
    sinks, problems = read_sinks(path)
    for problem in problems[:10]:
        print(f"  {corner}: {problem}")
    if problems:
        return False, {}

    late = sorted((sink[2], sink[4]) for sink in sinks)
    earliest = min((sink[3], sink[4]) for sink in sinks)
    ports = sorted((sink[2], sink[4]) for sink in sinks if sink[1])
    registers = sum(1 for sink in sinks if sink[0] == "register")
    macros = sum(1 for sink in sinks if sink[0] == "macro")
    insertion = late[-1][0]
    skew = late[-1][0] - late[0][0]
    figures = {"insertion": insertion, "skew": skew, "spread": late[-1][0] - earliest[0]}

    print(f"  {corner}: {registers} register and {macros} SRAM clock pins")
    print(f"  {corner}: latest   {late[-1][0]:7.1f} ps  {late[-1][1]}")
    print(f"  {corner}: earliest {late[0][0]:7.1f} ps  {late[0][1]}")
    print(f"  {corner}: early-to-late spread {figures['spread']:.1f} ps (not judged)")
    for kind, label in (("register", "registers"), ("macro", "SRAM clock pins")):
        arrivals = [sink[2] for sink in sinks if sink[0] == kind]
        if arrivals:
            print(f"  {corner}: {label} from {min(arrivals):.1f} to {max(arrivals):.1f} ps")
    ok = True
    if macros != args.macros:
        print(f"  {corner}: FAIL, {macros} SRAM clock pins where {args.macros} are expected")
        ok = False
    if insertion > INSERTION_MAX:
        print(f"  {corner}: FAIL, insertion {insertion:.1f} ps over {INSERTION_MAX:g} ps")
        ok = False
    if skew > SKEW_MAX:
        print(f"  {corner}: FAIL, skew {skew:.1f} ps over {SKEW_MAX:g} ps")
        ok = False
    if not ports:
        print(f"  {corner}: FAIL, no fabric port registers found")
        ok = False
    else:
        figures["port_min"], figures["port_max"] = ports[0][0], ports[-1][0]
        print(f"  {corner}: {len(ports)} fabric port registers from {ports[0][0]:.1f} "
              f"to {ports[-1][0]:.1f} ps")
        # The fabric's 380 ps is a slow-corner figure; at the faster corners
        # both trees scale alike, so the window is judged at the slow one.
        low, high = PORT_WINDOW
        outside = [item for item in ports if not low <= item[0] <= high]
        if corner != "slow":
            print(f"  {corner}: fabric port register window not judged at this corner")
        elif outside:
            print(f"  {corner}: FAIL, {len(outside)} fabric port registers outside "
                  f"{low:g} to {high:g} ps, such as {outside[0][1]} at {outside[0][0]:.1f}")
            ok = False
    return ok, figures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF")
    parser.add_argument("--spef", type=Path, help="parasitics; extracted from the DEF if not given")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "htl_func.sdc")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"],
                        choices=["slow", "typical", "fast"])
    parser.add_argument("--macros", type=int, default=12 + 2 * 16,
                        help="SRAM clock pins: one a single-port macro, two a register file")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "clock")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--report", nargs="+", metavar="CORNER=FILE",
                        help="judge sink reports already written, without openroad")
    args = parser.parse_args()

    reports = {}
    if args.report:
        for item in args.report:
            corner, _, path = item.partition("=")
            reports[corner] = Path(path)
    else:
        if args.def_file is None or not args.def_file.is_file():
            print(f"clock: FAIL, no routed DEF at {args.def_file}")
            return 2
        if not args.sdc.is_file():
            print(f"clock: FAIL, no constraints at {args.sdc}")
            return 2
        args.build.mkdir(parents=True, exist_ok=True)
        print(f"clock: {args.def_file}, written {time.ctime(args.def_file.stat().st_mtime)}")
        spef = args.spef
        if spef is None:
            spef = args.build / "routed.spef"
            if not run_session(args, "extract", spef, args.build / "unused",
                               args.build / "extract.log"):
                return 2
        elif not spef.is_file():
            print(f"clock: FAIL, no parasitics at {spef}")
            return 2
        for corner in args.corners:
            sinks = args.build / f"{corner}.sinks"
            if sinks.exists():
                sinks.unlink()
            if not run_session(args, corner, spef, sinks, args.build / f"{corner}.log"):
                return 2
            reports[corner] = sinks

    failed = False
    rows = []
    for corner, path in reports.items():
        ok, figures = judge(corner, path, args)
        failed |= not ok
        rows.append((corner, ok, figures))

    print(f"{'corner':<8} {'insertion':>9} {'skew':>6} {'fab ports':>15}  verdict")
    for corner, ok, figures in rows:
        ports = (f"{figures['port_min']:.0f} to {figures['port_max']:.0f}"
                 if "port_min" in figures else "none")
        insertion = f"{figures['insertion']:.1f}" if figures else "-"
        skew = f"{figures['skew']:.1f}" if figures else "-"
        print(f"{corner:<8} {insertion:>9} {skew:>6} {ports:>15}  {'pass' if ok else 'FAIL'}")
        for name in ("insertion", "skew"):
            if name in figures:
                print(f"FIGURE clock_{name}_{corner}_ps {figures[name]:.1f}")
    print(f"CLOCK {'FAIL' if failed else 'PASS'}: core_clk at most {INSERTION_MAX:g} ps "
          f"insertion and {SKEW_MAX:g} ps skew, fabric port registers "
          f"{PORT_WINDOW[0]:g} to {PORT_WINDOW[1]:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
