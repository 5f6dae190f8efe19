#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py                   standard cells of each unit, two netlists
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import attribute, read_instances, read_lef_sizes  # noqa: E402

BEGIN_MARK = ".. begin cell table"
END_MARK   = ".. end cell table"

# Rows of the specification's cell budgets: instances by name prefix, and
# the budget of each instance.
UNITS = [
    ("``htl_rx_lane``, each of 4",                 ["u_rx_lane0", "u_rx_lane1", "u_rx_lane2", "u_rx_lane3"], 5000),
    ("``htl_rx_deskew`` and ``htl_rx_gearbox``",   [("u_rx_deskew", "u_rx_gearbox")], 2500),
    ("``htl_rx_crc``",                             ["u_rx_crc"], 10000),
    ("``htl_rx_decode``, each of 2",               ["u_rx_decode0", "u_rx_decode1"], 2000),
    ("``htl_rx_buffer``, each of 2",               ["u_rx_buffer0", "u_rx_buffer1"], 6000),
    ("``htl_rx_stream``",                          ["u_rx_stream"], 3500),
    ("``htl_tx_stream``",                          ["u_tx_stream"], 8000),
    ("``htl_tx_framer``, each of 2",               ["u_tx_framer0", "u_tx_framer1"], 6000),
    ("``htl_retry``, each of 2",                   ["u_retry0", "u_retry1"], 4000),
    ("transmit gearbox, window CRC, FIFO control and lanes",
     [("u_tx_gearbox", "u_tx_crc", "u_tx_lane_ctrl", "u_tx_lane0", "u_tx_lane1", "u_tx_lane2", "u_tx_lane3")], 14000),
    ("link control, ring node, registers, synchronizers and the rest", [None], 4000),
]

PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


def count(netlist, sizes):
    cells = [cell for cell in read_instances(netlist) if cell[0] in sizes]
    units = attribute(cells, sizes)
    counts = {}
    for (master, _, _), unit in zip(cells, units):
        if sizes[master][2] == "BLOCK" or master.startswith(PHYSICAL):
            continue
        counts[unit] = counts.get(unit, 0) + 1
    return counts


def row_figures(counts, members):
    named = {prefix for _, prefixes, _ in UNITS for member in prefixes if member
             for prefix in (member if isinstance(member, tuple) else (member,))}
    figures = []
    for member in members:
        if member is None:
            figures.append(sum(value for unit, value in counts.items() if unit not in named))
        else:
            prefixes = member if isinstance(member, tuple) else (member,)
            figures.append(sum(counts.get(prefix, 0) for prefix in prefixes))
    return figures


def rst_table(rows, source):
    heads = ("Units", "Budget", "Synthesized", "Routed")
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [BEGIN_MARK, "",
             f"The table below is written by ``scripts/unit_cells.py`` from {source}.", "",
             rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, "", END_MARK]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--source", default="the synthesized and routed netlists")
    parser.add_argument("--document", help="reStructuredText file whose marked table is replaced")
    args = parser.parse_args()

    sizes, _ = read_lef_sizes(args.lef)
    synthesized = count(args.synthesized, sizes)
    routed = count(args.routed, sizes)

    rows = []
    for label, members, budget in UNITS:
        first = row_figures(synthesized, members)
        second = row_figures(routed, members)
        rows.append((label, f"{budget:,}", ", ".join(f"{value:,}" for value in first),
                     ", ".join(f"{value:,}" for value in second)))
    total = 100000
    rows.append(("total", f"about {total:,}", f"{sum(synthesized.values()):,}", f"{sum(routed.values()):,}"))
    for row in rows:
        print(" | ".join(row))
    if args.document:
        text = Path(args.document).read_text()
        begin = text.find(BEGIN_MARK)
        end = text.find(END_MARK)
        if begin < 0 or end < begin:
            raise SystemExit(f"unit_cells: {args.document} has no '{BEGIN_MARK}' and '{END_MARK}' lines")
        end += len(END_MARK) + 1
        Path(args.document).write_text(text[:begin] + rst_table(rows, args.source) + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
