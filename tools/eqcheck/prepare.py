#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare.py                      inputs and job file for eqcheck
# ----------------------------------------------------------------------------
"""Lay out an eqcheck run: the netlist without its scan outputs, the hints
of gatesyn, and the job file.

eqcheck wants its inputs one folder below the folder that it runs in, and no
path through a symbolic link, so everything is copied under RUN_DIR/in. The
scan outputs are constants in the RTL and driven by the chains in layout, so
both sides are compared without them: the reference drops them by gatesyn
ref --remove-port, and the netlist copy keeps their drivers on a plain wire.
Where the findings of gatesyn ref name an x (a read past the end of an array,
say), an x of the RTL may take any value in the netlist, as in the sign-off
equivalence check; otherwise the netlist must agree for every value.

With --golden-netlist the reference is another netlist, such as the
synthesized one against the ECO's, read without hints and without its scan
outputs as well.
"""

import argparse
import pathlib
import re
import shutil
import sys


def remove_port(text, top, port):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"prepare: module {top} not found in the netlist")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"prepare: {top} has no port {port}")
    names.remove(port)
    text = text[: match.start(2)] + ", ".join(names) + text[match.end(2) :]

    declaration = re.compile(
        r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M
    )
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"prepare: no output declaration of {port} in the netlist")
    return text


def golden_x(findings):
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    return "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"


def needed_keys(hints):
    """Keys that the hints ask of the job, as in '# the job needs clock_gates: as_enables'."""
    keys = []
    for line in (hints / "hints.lec").read_text().splitlines():
        found = re.match(r"#\s*the job needs\s+(\w+:\s*\S+)", line)
        if found:
            keys.append(found.group(1))
    return keys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run-dir", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--hints", type=pathlib.Path, help="folder of write_hints")
    parser.add_argument("--libraries", required=True, type=pathlib.Path, help="one Liberty file a line")
    parser.add_argument("--findings", type=pathlib.Path, help="findings of gatesyn ref")
    parser.add_argument("--golden-netlist", type=pathlib.Path, help="a netlist as the reference")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, action="append")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall-seconds", type=int, default=3600)
    arguments = parser.parse_args()
    if arguments.golden_netlist is None and (arguments.hints is None or arguments.findings is None):
        sys.exit("prepare: the RTL reference needs --hints and --findings")

    inputs = arguments.run_dir / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # netlist without the removed ports
    text = arguments.netlist.read_text()
    for port in arguments.remove_port:
        text = remove_port(text, arguments.top, port)
    (inputs / "netlist.v").write_text(text)

    libraries = [line.strip() for line in arguments.libraries.read_text().splitlines() if line.strip()]
    common = [
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
    ]
    tail = [
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
    ]
    budget = [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall_seconds}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # netlist against netlist
    if arguments.golden_netlist is not None:
        text = arguments.golden_netlist.read_text()
        for port in arguments.remove_port:
            text = remove_port(text, arguments.top, port)
        (inputs / "golden.v").write_text(text)
        lines = ["input_paths:", "  - in/golden.v", "  - in/netlist.v", *common,
                 "golden_x: free", *tail, "clock_gates: as_enables", *budget]
        (arguments.run_dir / "job.yaml").write_text("\n".join(lines) + "\n")
        return

    # hints
    if (inputs / "hints").exists():
        shutil.rmtree(inputs / "hints")
    shutil.copytree(arguments.hints, inputs / "hints")

    # job
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        *common,
        f"golden_x: {golden_x(arguments.findings)}",
        "coarse_cells: true",
        *tail,
        "hints: ['in/hints']",
        *needed_keys(arguments.hints),
        *budget,
    ]
    (arguments.run_dir / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
