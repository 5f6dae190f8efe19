#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_bad_chains.py              scan shift check must reject damaged chains
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import check_scan_shift as scan  # noqa: E402

# ============================================================================
# Damages: chain, what is done, the result line it must give
# ============================================================================

OPEN, SKIP, ENABLE = 1, 2, 3


def instance_span(text, name):
    written = f"\\{name} " if re.search(r"[^\w$]", name) else f"{name} "
    start = text.find(f" {written}")
    if start < 0:
        start = text.find(f" {written.rstrip()}(")
    if start < 0:
        raise ValueError(f"instance {name} not found")
    return start, text.index(";", start)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*?)\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise ValueError(f"{name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="the layout's netlist, taken as the good input")
    parser.add_argument("--sim-run", default=os.environ.get("CHECK_SIM_RUN", ""))
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"test_bad_chains: FAIL, no netlist at {args.netlist}")
        return 1
    text = args.netlist.read_text()
    instances, assigns, ports = scan.read_netlist(args.netlist, "htl")
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    chains = scan.trace_chains(instances, assigns, ports, scan.model_outputs(cells))
    members = {number: chains[number]["members"] for number in (OPEN, SKIP, ENABLE)}
    middle = {number: len(chain) // 2 for number, chain in members.items()}

    # chain 1 opened: a flop's scan input left floating
    text = reconnect(text, members[OPEN][middle[OPEN]], "SI", "scan_test_open")
    text = text.replace(" wire ", " wire scan_test_open;\n wire ", 1)

    # chain 2 one flop shorter: a flop takes the scan input of the flop before it
    flop = members[SKIP][middle[SKIP]]
    before = members[SKIP][middle[SKIP] - 1]
    bypass = scan.net_name(instances[before][1]["SI"])
    text = reconnect(text, flop, "SI", f"\\{bypass} " if re.search(r"[^\w$\[\]]", bypass) else bypass)

    # chain 3 stitched but not shifting: one flop's scan enable held low
    text = reconnect(text, members[ENABLE][middle[ENABLE]], "SE", "1'b0")

    with tempfile.TemporaryDirectory() as folder:
        damaged = Path(folder) / "damaged.v"
        damaged.write_text(text)
        command = [sys.executable, str(ROOT / "scripts" / "check_scan_shift.py"),
                   "--netlist", str(damaged), "--sim-run", args.sim_run,
                   "--build", str(Path(folder) / "build")]
        result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output.rstrip())
    print("----")

    rows = {int(number): (int(length), row) for number, length, row in
            re.findall(r"^\s+(\d+)\s+(\d+)\s+\w+\s+(.*)$", output, re.M)}
    shorter = len(members[SKIP]) - 1
    expected = {
        OPEN:   ("opened chain fails", lambda length, row: "no driver" in row),
        SKIP:   (f"shortened chain shifts at its new length {shorter}",
                 lambda length, row: length == shorter and row == "pass"),
        ENABLE: ("chain with a flop out of shift fails in simulation",
                 lambda length, row: "never come out" in row or "after" in row),
    }
    failures = 0
    for number, (title, rule) in expected.items():
        ok = number in rows and rule(*rows[number])
        print(f"{'pass' if ok else 'FAIL'}  chain {number}: {title}")
        failures += not ok
    others = [number for number, (_, row) in rows.items() if number not in expected and row != "pass"]
    ok = len(rows) == len(chains) and not others
    print(f"{'pass' if ok else 'FAIL'}  the other chains pass")
    failures += not ok
    # the opened chain loses the flops ahead of the break, the shortened one a flop
    off_chain = re.search(r"FAIL, (\d+) scan flops on no chain", output)
    lost = middle[OPEN] + 1
    checks = [
        (f"{lost} flops reported on no chain", off_chain is not None and int(off_chain.group(1)) == lost),
        ("the check fails", result.returncode == 1 and "SCAN FAIL" in output),
    ]
    for title, ok in checks:
        print(f"{'pass' if ok else 'FAIL'}  {title}")
        failures += not ok

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
