#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_endpoints.py              worst sign-off endpoints by path class
# ----------------------------------------------------------------------------
"""Worst setup endpoints at the slow corner and worst hold endpoints at the
fast corner of a sign-off run, each put into a path class, as
reStructuredText tables.

The timer's table of facts (sta.tsv) holds one slack row per path end:
side, check, whether the end is a port, slack in ns, end pin and start pin.
An end can appear in several rows (one per path group), so each end keeps
its worst row.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# ============================================================================
# Tables read
# ============================================================================

# name, corner, side of the slack rows
TABLES = [
    ("setup", "SS", "max"),
    ("hold",  "FF", "min"),
]
ROWS_KEPT = {"setup": 20, "hold": 10}
MODE      = "func"

CHECKS = {
    "max": {"setup", "output setup", "recovery", "clock gating setup"},
    "min": {"hold", "output hold", "removal", "clock gating hold"},
}

# Sections that every table of facts must hold, besides its slack rows
SECTIONS = ["worst", "register", "sink", "cell", "end"]

# ============================================================================
# Class rules
# ============================================================================

# 1. The unit of a pin is the first part of its hierarchical name
#    (u_rx_buffer1.clear_reg[1]$_SDFF_PP0_/D is in u_rx_buffer1), and a
#    name without a hierarchy is in the top level. A port is named by its
#    bus, and a clock-gate end by its kind alone, since the netlist holds
#    the gates flat.
# 2. The end kind follows the end pin:
#      output port             the end is a top-level port
#      SRAM address, enable    an SRAM input whose name holds addr, or en,
#      or data pin             ce or we; any other SRAM input is data
#      clock-gate enable       an input of an ICG cell
#      register D, scan input  the D or SI pin of a flip-flop; another
#                              flip-flop pin is named as it is
# 3. The start is named by its unit, as the port, or as the SRAM's output.
# 4. The clock of a flip-flop is the clock that reaches its clock pin. An
#    SRAM takes the clock of its unit's flip-flops when they all share one.
#    A port takes the clock of its input or output delay. A clock gate, and
#    a port under a delay limit alone, have no clock in the table.
# 5. A path between two known clocks that differ is a crossing, and its
#    class ends with the two clocks.
# 6. Scan inputs form one class over every unit, since the hop runs from a
#    chain's neighbour to the next flip-flop wherever stitching put it.

GATE_CELL    = re.compile(r"^ICG")
ADDRESS_PIN  = re.compile(r"addr")
ENABLE_PIN   = re.compile(r"(^|_)(r|w)?(en|ce|we)(_|$)")
REGISTER_PIN = {"D": "register D", "SI": "scan input", "SE": "scan enable"}
BUS_INDEX    = re.compile(r"\[\d+\]$")


class ReadError(Exception):
    pass


# ============================================================================
# Table of facts
# ============================================================================

def read_facts(path, side):
    if not path.is_file():
        raise ReadError(f"no timing table at {path}")

    ends = {}
    sections = defaultdict(list)
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind != "slack":
            sections[kind].append(fields)
            if kind == "worst" and len(fields) == 3 and fields[1] == side:
                worst = number_of(fields[2], path, number)
            continue

        if len(fields) != 7:
            raise ReadError(f"{path}:{number}: slack row has {len(fields)} fields, 7 expected")
        _, row_side, check, is_port, slack, end, start = fields
        if row_side not in CHECKS:
            raise ReadError(f"{path}:{number}: side '{row_side}' is neither max nor min")
        if row_side != side:
            continue
        if check not in CHECKS[side]:
            raise ReadError(f"{path}:{number}: check '{check}' does not belong to side {side}")
        if is_port not in ("0", "1"):
            raise ReadError(f"{path}:{number}: port flag '{is_port}' is neither 0 nor 1")
        if not end or not start:
            raise ReadError(f"{path}:{number}: empty end or start pin")
        value = number_of(slack, path, number)
        if end not in ends or value < ends[end]["slack"]:
            ends[end] = {"slack": value, "check": check, "port": is_port == "1",
                         "end": end, "start": start}

    if not ends:
        raise ReadError(f"{path}: no slack rows of side {side}")
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ReadError(f"{path}: section {', '.join(missing)} missing")
    if worst is None:
        raise ReadError(f"{path}: no worst slack of side {side}")
    lowest = min(row["slack"] for row in ends.values())
    if abs(lowest - worst) > 1e-6:
        raise ReadError(f"{path}: lowest slack row {lowest:.6f} ns differs from the worst "
                        f"slack {worst:.6f} ns, so the table is incomplete")
    return ends, sections


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path}:{number}: '{text}' is not a number")


# ============================================================================
# Design facts: masters, macros, clocks
# ============================================================================

class Design:
    def __init__(self, sections):
        self.master = {}
        for fields in sections["cell"]:
            for instance in fields[3:]:
                self.master[instance] = fields[1]

        self.macros = set()
        self.registers = set()
        for fields in sections["register"]:
            if len(fields) < 3 or fields[2] not in ("0", "1"):
                raise ReadError(f"register row not understood: {' '.join(fields)[:80]}")
            instance = fields[1].rsplit("/", 1)[0]
            (self.macros if fields[2] == "1" else self.registers).add(instance)

        self.clock = defaultdict(set)
        unit_clocks = defaultdict(set)
        for fields in sections["sink"]:
            if len(fields) < 3:
                raise ReadError(f"sink row not understood: {' '.join(fields)[:80]}")
            instance = fields[2].rsplit("/", 1)[0]
            self.clock[instance].add(fields[1])
            unit_clocks[unit_of(instance)].add(fields[1])
        for macro in self.macros:
            clocks = unit_clocks.get(unit_of(macro), set())
            if len(clocks) == 1:
                self.clock[macro] = set(clocks)

        # port delays: sdc set_input_delay VALUE -clock clocks:NAME ... ports:NAME
        for fields in sections["sdc"]:
            if len(fields) < 3 or fields[1] not in ("set_input_delay", "set_output_delay"):
                continue
            if "-clock" not in fields[:-2]:
                continue
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            for port in fields[-1].replace("{", "").replace("}", "").split():
                self.clock[port.removeprefix("ports:")].add(clock)

    def clock_of(self, pin, is_port):
        name = pin if is_port else pin.rsplit("/", 1)[0]
        clocks = self.clock.get(name)
        return "+".join(sorted(clocks)) if clocks else None

    def end_kind(self, pin, is_port):
        if is_port:
            return "output port"
        if "/" not in pin:
            raise ReadError(f"end {pin} is neither a port nor an instance pin")
        instance, name = pin.rsplit("/", 1)
        if instance in self.macros:
            bare = BUS_INDEX.sub("", name)
            if ADDRESS_PIN.search(bare):
                return "SRAM address pin"
            if ENABLE_PIN.search(bare):
                return "SRAM enable pin"
            return "SRAM data pin"
        if instance not in self.master:
            raise ReadError(f"end {pin} is on an instance that the table does not list")
        if GATE_CELL.match(self.master[instance]):
            return "clock-gate enable"
        if instance in self.registers:
            return REGISTER_PIN.get(name, f"register {name}")
        return f"{self.master[instance]} {name}"

    def start_name(self, pin):
        if "/" not in pin:
            return f"port {BUS_INDEX.sub('', pin)}"
        instance = pin.rsplit("/", 1)[0]
        if instance in self.macros:
            return f"{unit_of(instance)} SRAM output"
        return unit_of(instance)


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "top level"


# ============================================================================
# Classes
# ============================================================================

def path_class(design, row):
    end, start, is_port = row["end"], row["start"], row["port"]
    kind = design.end_kind(end, is_port)
    start_is_port = "/" not in start
    launch = design.clock_of(start, start_is_port)
    capture = design.clock_of(end, is_port)
    crossing = f", {launch} to {capture}" if launch and capture and launch != capture else ""

    if kind == "scan input":
        return f"scan chain hop{crossing}"
    source = design.start_name(start)
    if kind == "output port":
        return f"{source} to port {BUS_INDEX.sub('', end)}{crossing}"
    if kind == "clock-gate enable":
        return f"{source} to clock-gate enable{crossing}"
    unit = unit_of(end.rsplit("/", 1)[0])
    if unit == source:
        return f"{unit}, {kind}{crossing}"
    return f"{source} to {unit}, {kind}{crossing}"


# ============================================================================
# reStructuredText
# ============================================================================

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(name):
    return f"``{name}``"


def report(level, tables):
    lines = []
    title = f"Worst endpoints of level {level}"
    lines += [title, "=" * len(title), ""]
    for number, (name, corner, rows) in enumerate(tables, 1):
        heading = f"{number}. {name.capitalize()} at {corner}"
        lines += [heading, "-" * len(heading), ""]
        lines += [f"The {len(rows)} worst {name} endpoints of the {MODE} mode at {corner} are listed "
                  f"below, each with the start of its worst path.", ""]
        lines += simple_table(["Endpoint", "Startpoint", "Slack (ps)", "Class"],
                              [[literal(row["end"]), literal(row["start"]), f"{row['slack'] * 1000:.1f}",
                                row["class"]] for row in rows])
        lines += [""]

        summary = {}
        for row in rows:
            entry = summary.setdefault(row["class"], [0, row["slack"]])
            entry[0] += 1
            entry[1] = min(entry[1], row["slack"])
        lines += [f"The {name} endpoints above fall into {len(summary)} classes.", ""]
        lines += simple_table(["Class", "Endpoints", "Worst slack (ps)"],
                              [[label, str(entry[0]), f"{entry[1] * 1000:.1f}"]
                               for label, entry in sorted(summary.items(), key=lambda item: item[1][1])])
        lines += [""]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================

def run_folder(folder, level):
    nested = folder / level
    if (nested / "report.json").is_file():
        folder = nested
    report_file = folder / "report.json"
    if not report_file.is_file():
        raise ReadError(f"no report.json in {folder}")
    try:
        name = json.loads(report_file.read_text()).get("name")
    except (json.JSONDecodeError, AttributeError) as error:
        raise ReadError(f"{report_file} cannot be read: {error}")
    if name != level:
        raise ReadError(f"{report_file} is of level '{name}', not '{level}'")
    return folder


def main():
    parser = argparse.ArgumentParser(description="worst sign-off endpoints by path class")
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("level", help="level name, as in the run's report.json")
    parser.add_argument("--out", type=Path, help="also write the tables here")
    parser.add_argument("--setup-count", type=int, default=ROWS_KEPT["setup"])
    parser.add_argument("--hold-count", type=int, default=ROWS_KEPT["hold"])
    args = parser.parse_args()
    kept = {"setup": args.setup_count, "hold": args.hold_count}

    try:
        folder = run_folder(args.folder, args.level)
        tables = []
        for name, corner, side in TABLES:
            path = folder / "timing" / MODE / corner / "sta.tsv"
            ends, sections = read_facts(path, side)
            design = Design(sections)
            rows = sorted(ends.values(), key=lambda row: (row["slack"], row["end"]))[:kept[name]]
            for row in rows:
                row["class"] = path_class(design, row)
            tables.append((name, corner, rows))
    except ReadError as error:
        print(f"worst_endpoints: FAIL, {error}", file=sys.stderr)
        return 1

    text = report(args.level, tables)
    print(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
