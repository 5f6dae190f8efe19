#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_route.py                   route check must reject damaged layouts
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_route.py"
ROW    = re.compile(r"\s(PASS|FAIL|OPEN)\s+(ci_\w+)$", re.M)


def check(args, folder, *options):
    command = [sys.executable, str(SCRIPT), "--pnr", args.pnr, "--threads", str(args.threads),
               "--macros", str(args.macros), "--build", str(folder), *map(str, options)]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (folder.parent / f"{folder.name}.out").write_text(output)
    verdicts = {key: verdict for verdict, key in ROW.findall(output)}
    return result.returncode, verdicts, output


# ============================================================================
# Damages
# ============================================================================

# One marker in OpenROAD's report layout, with its detail lines indented
MARKER = ("violation type: Short\n"
          "\tsrcs: net:{net} net:VSS\n"
          "\tbbox = ( 10.0, 10.0 ) - ( 10.1, 10.1 ) on Layer M4\n")


def routed_nets(text):
    # name, start and end of each routed signal net of the NETS section
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^    - (\S+) .*?;\n", section.group(1), re.S | re.M):
        body = match.group(0)
        pins = body[:body.find(" + ")].count(" ( ")
        if "\\" not in match.group(1) and "+ ROUTED" in body and "+ USE SIGNAL" in body \
                and pins >= 2:
            start = section.start(1) + match.start()
            yield match.group(1), start, start + len(body)


def strip_net(text):
    # the first routed net loses all its wires
    name, start, end = next(routed_nets(text))
    body = text[start:end]
    kept = body[:body.index("+ ROUTED")].rstrip() + " ;\n"
    return name, text[:start] + kept + text[end:]


def cut_net(text):
    # a later net loses one wire between two points, so it is open
    nets = routed_nets(text)
    next(nets)
    for name, start, end in nets:
        body = text[start:end]
        lines = body.splitlines(keepends=True)
        for index, line in enumerate(lines[1:-1], 1):
            if re.match(r"^\s+NEW M\d \( \S+ \S+ \) \( \S+ \S+ \)\s*$", line):
                cut = "".join(lines[:index] + lines[index + 1:])
                return name, text[:start] + cut + text[end:]
    raise ValueError("no net with a plain wire to cut")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=Path, required=True, help="routed database")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="its DEF")
    parser.add_argument("--sdc", type=Path, help="default the .sdc beside --db")
    parser.add_argument("--source-sdc", type=Path, default=ROOT / "constraints" / "htl_flow.sdc")
    parser.add_argument("--drc-report", type=Path, required=True)
    parser.add_argument("--macros", type=int, default=28)
    parser.add_argument("--pnr", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "route_test")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    sdc = args.sdc or args.db.with_suffix(".sdc")
    failures = 0

    def expect(title, ok, detail=""):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {title}{'  ' + detail if detail else ''}")
        failures += not ok

    # The layout as routed
    good = args.build / "good"
    code, base, output = check(args, good, "--db", args.db, "--drc-report", args.drc_report,
                               "--source-sdc", args.source_sdc)
    expect("the routed layout is judged on every item", len(base) == 9 and "ROUTE" in output,
           f"{len(base)} items, exit {code}")
    figures = [good / "constraints.figures", good / "layout.figures"]
    failing = sorted(key for key, verdict in base.items() if verdict != "PASS")
    print(f"      items that fail on the layout itself: {' '.join(failing) or 'none'}")

    # A marker in the router's report
    report = args.build / "marker.rpt"
    report.write_text(args.drc_report.read_text() + MARKER.format(net="_000001_"))
    code, verdicts, _ = check(args, args.build / "marker", "--figures", *figures,
                              "--drc-report", report)
    expect("one router marker fails", code == 1 and verdicts.get("ci_route_drc") == "FAIL",
           f"ci_route_drc {verdicts.get('ci_route_drc')}, exit {code}")

    # The same marker listed as pending, with every other failing item
    pending = args.build / "pending"
    pending.write_text("".join(f"{key}  listed by the test\n" for key in failing + ["ci_route_drc"]))
    code, verdicts, _ = check(args, args.build / "marker_pending", "--figures", *figures,
                              "--drc-report", report, "--pending", pending)
    expect("a listed marker is open", code == 0 and verdicts.get("ci_route_drc") == "OPEN",
           f"ci_route_drc {verdicts.get('ci_route_drc')}, exit {code}")

    # No report at all, even when listed
    code, verdicts, _ = check(args, args.build / "no_report", "--figures", *figures,
                              "--drc-report", args.build / "missing.rpt", "--pending", pending)
    expect("a missing marker report fails though listed",
           code == 1 and verdicts.get("ci_route_drc") == "FAIL",
           f"ci_route_drc {verdicts.get('ci_route_drc')}, exit {code}")

    # The DEF as written, then with one net unrouted and one net cut
    text = args.def_file.read_text()
    common = ["--sdc", sdc, "--source-sdc", args.source_sdc, "--drc-report", args.drc_report]
    code, verdicts, _ = check(args, args.build / "def", "--def", args.def_file, *common)
    expect("the routed DEF has every net routed", verdicts.get("ci_unrouted_nets") == "PASS",
           f"ci_unrouted_nets {verdicts.get('ci_unrouted_nets')}")

    for title, damage in (("without wires", strip_net), ("with one wire cut out", cut_net)):
        name, damaged = damage(text)
        stem = damage.__name__
        path = args.build / f"{stem}.def"
        path.write_text(damaged)
        code, verdicts, output = check(args, args.build / stem, "--def", path, *common)
        named = damage is cut_net or re.search(rf"^\s+{re.escape(name)}$", output, re.M)
        expect(f"net {name} {title} fails",
               code == 1 and verdicts.get("ci_unrouted_nets") == "FAIL" and bool(named),
               f"ci_unrouted_nets {verdicts.get('ci_unrouted_nets')}, exit {code}")
        path.unlink()

    # The stage's constraints without the bound on the asynchronous inputs, so
    # that the reset synchronizers' first stages are unconstrained
    statements = re.split(r"(?<=\n)(?=\S)", sdc.read_text())
    kept = [item for item in statements
            if not (item.startswith("set_max_delay") and "core_rst_n" in item)]
    unbound = args.build / "unbound.sdc"
    unbound.write_text("".join(kept))
    code, verdicts, output = check(args, args.build / "unbound", "--db", args.db, "--sdc", unbound,
                                   "--source-sdc", args.source_sdc, "--drc-report", args.drc_report)
    named = re.search(r"^\s+u_core_reset_sync\.stage1_reg\S*/D$", output, re.M)
    expect("constraints without the asynchronous bound leave reset synchronizers unconstrained",
           len(kept) == len(statements) - 1 and code == 1
           and verdicts.get("ci_unconstrained_endpoints") == "FAIL" and bool(named),
           f"{len(statements) - len(kept)} statements removed, "
           f"ci_unconstrained_endpoints {verdicts.get('ci_unconstrained_endpoints')}, exit {code}")

    print(f"ROUTE CHECK TEST {'FAIL' if failures else 'PASS'}: {failures} expectations missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
