#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py                  routed layout held to the CI rules
# ----------------------------------------------------------------------------
"""Hold the routed layout to the rules that CI fails on.

An item that fails is open when signoff/pending lists its key; one that
could not be measured always fails.
"""

import argparse
import math
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Sessions in the router's shell
# ============================================================================

def run_session(args, step, figures):
    environment = dict(os.environ,
                       HTL_CHECK_STEP=step,
                       HTL_CHECK_FIGURES=str(figures),
                       HTL_CHECK_BUILD=str(args.build),
                       HTL_CHECK_SDC=str(args.sdc),
                       HTL_CHECK_SOURCE_SDC=str(args.source_sdc),
                       HTL_SDC_DIR=str(args.source_sdc.parent),
                       HTL_CHECK_PARASITICS=str(ROOT / "flow" / "parasitics.tcl"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PLATFORM_DIR", f"{environment['FLOW_HOME']}/platforms/asap7")
    if args.db:
        environment["HTL_CHECK_DB"] = str(args.db)
    else:
        environment["HTL_CHECK_DEF"] = str(args.def_file)
    command = args.pnr.split() + ["-no_init", "-threads", str(args.threads),
                                  "-exit", str(ROOT / "scripts" / "check_route.tcl")]
    log = args.build / f"{step}.log"
    if figures.exists():
        figures.unlink()
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    print(f"route: {step} session took {time.time() - start:.0f} s, log {log}")
    if result.returncode != 0:
        print(f"route: FAIL, the {step} session ended with {result.returncode}")
        for line in log.read_text(errors="replace").splitlines()[-8:]:
            print(f"  | {line}")
    return result.returncode == 0


# FIGURE name value [detail] and ITEM name text; the detail of a figure
# becomes its first item.
def read_figures(path):
    figures, items = {}, {}
    if not path.is_file():
        return figures, items
    for line in path.read_text().splitlines():
        kind, _, rest = line.partition(" ")
        name, _, rest = rest.partition(" ")
        if kind == "FIGURE":
            value, _, detail = rest.partition(" ")
            figures[name] = value
            if detail:
                items.setdefault(name, []).append(detail)
        elif kind == "ITEM":
            items.setdefault(name, []).append(rest)
    return figures, items


# ============================================================================
# Router markers
# ============================================================================

# A marker starts at every line that is not indented; the router may add
# indented lines of detail under it.
def count_markers(report, after):
    if report is None or not report.is_file():
        return None, f"no marker report {report}"
    if after is not None and report.stat().st_mtime < after.stat().st_mtime:
        return None, f"{report.name} is older than {after.name}"
    lines = report.read_text(errors="replace").splitlines()
    markers = [line for line in lines if line.strip() and not line[0].isspace()]
    return len(markers), markers[:5]


# ============================================================================
# Items
# ============================================================================

def number(figures, name):
    try:
        value = float(figures[name])
    except (KeyError, ValueError):
        return math.nan
    return value


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def judge(args, figures, items, markers):
    """(key, title, figure, failed, measured, detail lines) for every item"""
    rows = []

    def add(key, title, value, failed, measured, detail=()):
        rows.append((key, title, value, failed, measured, list(detail)))

    count = number(figures, "unconstrained_endpoints")
    add("ci_unconstrained_endpoints", "unconstrained endpoints", f"{count:g}",
        count > 0, not math.isnan(count), items.get("unconstrained_endpoints", []))

    count = number(figures, "unmatched_constraints")
    add("ci_unmatched_constraints", "constraints matching nothing", f"{count:g}",
        count > 0, not math.isnan(count), items.get("unmatched_constraints", []))

    legal = number(figures, "placement_legal")
    add("ci_placement", "placement legal", "yes" if legal == 1 else "no" if legal == 0 else "-",
        legal != 1, not math.isnan(legal),
        [f"see {' '.join(items.get('placement_legal', []))}"] if legal == 0 else [])

    macros = number(figures, "macros")
    faults = number(figures, "macro_faults")
    detail = list(items.get("macro_faults", []))
    if macros != args.macros:
        detail.insert(0, f"{macros:g} macros where {args.macros} are expected")
    add("ci_macro_placement", "illegal macro placements", f"{faults:g} of {macros:g}",
        faults > 0 or macros != args.macros, not math.isnan(faults + macros), detail)

    supplies = " ".join(items.get("supply_nets", [])).split()
    pins = number(figures, "unconnected_supply_pins")
    grids = {name: number(figures, f"grid_connected_{name}") for name in supplies}
    broken = [name for name, connected in grids.items() if connected != 1]
    detail = list(items.get("unconnected_supply_pins", []))
    detail += [f"{name} grid not connected, see {' '.join(items.get(f'grid_connected_{name}', []))}"
               for name in broken]
    measured = number(figures, "supply_nets") > 0 and not math.isnan(pins) \
        and all(not math.isnan(value) for value in grids.values())
    add("ci_supply", "unconnected supply pins", f"{pins:g}, grids {'broken' if broken else 'whole'}",
        pins > 0 or bool(broken), measured, detail)

    count = number(figures, "unrouted_nets")
    routed = number(figures, "design_is_routed")
    detail = list(items.get("unrouted_nets", []))
    if routed == 0:
        detail.append(f"the router's test finds unrouted or open nets, see {args.build / 'layout.log'}")
    add("ci_unrouted_nets", "unrouted or open nets",
        f"{count:g} unrouted, {'routed' if routed == 1 else 'NOT routed'}",
        count > 0 or routed != 1, not math.isnan(count + routed), detail)

    count, detail = markers
    add("ci_route_drc", "router markers", "-" if count is None else f"{count}",
        bool(count), count is not None, [detail] if isinstance(detail, str) else detail)

    wires = figures.get("parasitics", "-").replace("_", " ")
    for side in ("setup", "hold"):
        worst = number(figures, f"{side}_worst")
        tns = number(figures, f"{side}_tns")
        corners = {corner: number(figures, f"{side}_worst_{corner}") for corner in ("slow", "fast")}
        shown = ", ".join(f"{corner} {value:.1f}" for corner, value in corners.items())
        add(f"ci_{side}_slack", f"{side} slack (ps)", f"{worst:.1f}, TNS {tns:.0f} ({shown})",
            worst < 0, not math.isnan(worst + tns), [f"wires {wires}" if wires == "extracted" else f"wires estimated from {wires}"])
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--db", type=Path, help="routed database of the flow")
    source.add_argument("--def", dest="def_file", type=Path, help="routed DEF, in place of --db")
    parser.add_argument("--sdc", type=Path, help="the flow's constraints of the stage; "
                        "default the .sdc beside --db")
    parser.add_argument("--source-sdc", type=Path, default=ROOT / "constraints" / "htl_flow.sdc")
    parser.add_argument("--drc-report", type=Path, help="the router's marker report")
    parser.add_argument("--macros", type=int, default=28)
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "route")
    parser.add_argument("--pnr", default="openroad", help="command of the router's shell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--figures", type=Path, nargs=2, metavar=("CONSTRAINTS", "LAYOUT"),
                        help="judge figures of earlier sessions, without the router's shell")
    args = parser.parse_args()

    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    crashed = 0
    if args.figures:
        constraint_figures, layout_figures = args.figures
    else:
        layout_input = args.db or args.def_file
        if layout_input is None or not layout_input.is_file():
            print(f"route: FAIL, no routed layout at {layout_input}")
            return 1
        if args.sdc is None and args.db:
            args.sdc = args.db.with_suffix(".sdc")
        for path in (args.sdc, args.source_sdc):
            if path is None or not path.is_file():
                print(f"route: FAIL, no constraints at {path}")
                return 1
        print(f"route: {layout_input}, written {time.ctime(layout_input.stat().st_mtime)}")
        constraint_figures = args.build / "constraints.figures"
        layout_figures = args.build / "layout.figures"
        for step, figures in (("constraints", constraint_figures), ("layout", layout_figures)):
            crashed += not run_session(args, step, figures)

    figures, items = read_figures(layout_figures)
    more_figures, more_items = read_figures(constraint_figures)
    figures.update(more_figures)
    items.update(more_items)

    # The router writes its markers after global routing, so an older report
    # belongs to an earlier run.
    routed_after = None
    if args.db and (args.db.parent / "5_1_grt.odb").is_file():
        routed_after = args.db.parent / "5_1_grt.odb"
    markers = count_markers(args.drc_report, routed_after)

    listed = pending_keys(args.pending)
    failed, opened = crashed, 0
    print(f"{'item':<30} {'figure':<46} verdict  key")
    for key, title, value, failing, measured, detail in judge(args, figures, items, markers):
        if not measured:
            verdict = "FAIL"
            failed += 1
            detail = ["not measured"] + detail
        elif not failing:
            verdict = "PASS"
        elif key in listed:
            verdict = "OPEN"
            opened += 1
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{title:<30} {value:<46} {verdict:<8} {key}")
        if verdict != "PASS":
            for line in detail[:10]:
                print(f"    {line}")
    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    print(f"ROUTE {verdict}: {failed} failed, {opened} open (listed in {args.pending.name})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
