#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bus_plan.py                     long buses measured on the routed block
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

BEGIN_MARK = ".. begin bus table"
END_MARK   = ".. end bus table"

# ============================================================================
# Stages, each from the registers, macros or ports of one unit to another's
# ============================================================================

STAGES = {
    "lane_deskew":     ("u_rx_lane*",    "u_rx_deskew*"),
    "deskew_gearbox":  ("u_rx_deskew*",  "u_rx_gearbox*"),
    "gearbox_crc":     ("u_rx_gearbox*", "u_rx_crc*"),
    "crc_decode":      ("u_rx_crc*",     "u_rx_decode*"),
    "decode_buffer":   ("u_rx_decode*",  "u_rx_buffer*"),
    "buffer_stream":   ("u_rx_buffer*",  "u_rx_stream*"),
    "stream_rx_port":  ("u_rx_stream*",  "fab_rx_*"),
    "tx_port_stream":  ("fab_tx_*",      "u_tx_stream*"),
    "stream_framer":   ("u_tx_stream*",  "u_tx_framer*"),
    "framer_retry":    ("u_tx_framer*",  "u_retry*"),
    "retry_framer":    ("u_retry*",      "u_tx_framer*"),
    "framer_gearbox":  ("u_tx_framer*",  "u_tx_gearbox*"),
    "framer_crc":      ("u_tx_framer*",  "u_tx_crc*"),
    "gearbox_tx_crc":  ("u_tx_gearbox*", "u_tx_crc*"),
    "tx_crc_lane":     ("u_tx_crc*",     "u_tx_lane*"),
    "decode_retry":    ("u_rx_decode*",  "u_retry*"),
}

# Buses in the order of the specification's bus plan, each as its stages.
BUSES = [
    ("lane band to receive gearbox",        ["lane_deskew", "deskew_gearbox"]),
    ("CRC and decode to receive buffers",   ["gearbox_crc", "crc_decode", "decode_buffer"]),
    ("receive buffers to ``fab_rx_``",      ["buffer_stream", "stream_rx_port"]),
    ("``fab_tx_`` to framers",              ["tx_port_stream", "stream_framer"]),
    ("framers to transmit lanes",           ["framer_retry", "framer_gearbox", "framer_crc", "gearbox_tx_crc",
                                             "tx_crc_lane"]),
    ("replay loop",                         ["decode_retry", "retry_framer", "framer_gearbox", "framer_crc",
                                             "gearbox_tx_crc", "tx_crc_lane"]),
]

REPEATER = re.compile(r"^(BUF|INV|HB)")


# ============================================================================
# Paths from the timing session
# ============================================================================


def tcl_list(text):
    """Split one level of a Tcl list, braces only."""
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                items.append(current)
                current = ""
        elif char == " " and depth == 0:
            if current:
                items.append(current)
                current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_paths(path):
    stages = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("STAGE "):
            _, stage, count = line.split()
            stages[stage] = {"count": None if count == "none" else int(count), "paths": []}
        elif line.startswith("PATH "):
            _, stage, clock, slack, pins = tcl_list(line)
            points = [tcl_list(item) for item in tcl_list(pins)]
            stages[stage]["paths"].append({"clock": clock, "slack": float(slack), "points": points})
    return stages


# ============================================================================
# Routed nets from the DEF
# ============================================================================


def read_layout(def_path, wanted, places):
    """Length per layer in um of each wanted net, and the place of each
    instance or port named in places."""
    routes = {}
    located = {}
    units = 1000
    section = None
    current = None
    with open(def_path) as stream:
        for line in stream:
            if section != "nets":
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+", line)
                if found:
                    section = found.group(1).lower()
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    found = re.match(r"\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                    if found and found.group(1).replace("\\", "") in places:
                        located[found.group(1).replace("\\", "")] = (int(found.group(2)) / units,
                                                                     int(found.group(3)) / units)
                elif section == "pins":
                    found = re.match(r"\s*-\s+(\S+)", line)
                    if found:
                        current = found.group(1).replace("\\", "")
                    found = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                    if found and current in places:
                        located[current] = (int(found.group(1)) / units, int(found.group(2)) / units)
                continue
            if line.startswith("END NETS"):
                break
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                current = routes.setdefault(name, {}) if name in wanted else None
                continue
            if current is None:
                continue
            found = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
            if not found:
                continue
            layer = found.group(1)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", found.group(2))
            x = y = None
            length = 0
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
            current[layer] = current.get(layer, 0.0) + length / units
    return routes, located


def instance_of(pin, master):
    return pin if master == "port" else pin.rsplit("/", 1)[0]


# ============================================================================
# Summary
# ============================================================================


def summarize(data, routes, located):
    # Crossings into the core are kept only where the stage has no core path.
    paths = [path for path in data["paths"] if path["clock"] == "core_clk"] or data["paths"]
    if not paths:
        return None
    lengths = []
    spans = []
    repeaters = []
    layers = {}
    seen = set()
    for path in paths:
        nets = []
        count = 0
        for pin, master, net in path["points"]:
            if net and net not in nets:
                nets.append(net)
            if REPEATER.match(master) and pin.endswith("/Y"):
                count += 1
        repeaters.append(count)
        lengths.append(sum(sum(routes.get(net, {}).values()) for net in nets))
        start = located.get(instance_of(path["points"][0][0], path["points"][0][1]))
        end = located.get(instance_of(path["points"][-1][0], path["points"][-1][1]))
        spans.append(abs(start[0] - end[0]) + abs(start[1] - end[1]) if start and end else None)
        for net in nets:
            if net in seen:
                continue
            seen.add(net)
            for layer, length in routes.get(net, {}).items():
                layers[layer] = layers.get(layer, 0.0) + length
    total = sum(layers.values()) or 1.0
    shares = sorted(((length / total, layer) for layer, length in layers.items()), reverse=True)
    main_layers = [layer for share, layer in shares if share >= 0.1]
    clocks = sorted({path["clock"] for path in paths})
    if None in spans:
        return None
    farthest = max(range(len(paths)), key=lambda index: spans[index])
    return {
        "width": len(paths),
        "span": spans[farthest],
        "wire": lengths[farthest],
        "layers": " ".join(sorted(main_layers, key=lambda name: int(name[1:]))),
        "repeaters": max(repeaters),
        "slack": min(path["slack"] for path in paths),
        "clocks": clocks,
    }


def rst_table(rows, source):
    heads = ("Bus", "Stage", "Ends", "Span (um)", "Wire (um)", "Layers", "Repeaters", "Slack SS (ps)")
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [BEGIN_MARK, "",
             f"The table below is written by ``scripts/bus_plan.py`` from {source}.", "",
             rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, "", END_MARK]
    return "\n".join(lines) + "\n"


def write_into(document, block):
    text = document.read_text()
    begin = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if begin < 0 or end < begin:
        raise SystemExit(f"bus_plan: {document} has no '{BEGIN_MARK}' and '{END_MARK}' lines")
    end += len(END_MARK) + 1
    document.write_text(text[:begin] + block + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", help="paths written by bus_plan.tcl")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the same layout")
    parser.add_argument("--stages", help="write the stage list for bus_plan.tcl and stop")
    parser.add_argument("--source", default="the routed layout")
    parser.add_argument("--document", help="reStructuredText file whose marked table is replaced")
    args = parser.parse_args()

    if args.stages:
        with open(args.stages, "w") as stream:
            for stage, (source, sink) in STAGES.items():
                stream.write(f"{stage} {{{source}}} {{{sink}}}\n")
        return 0
    if not (args.paths and args.def_path):
        parser.error("--paths and --def are needed")

    stages = read_paths(args.paths)
    wanted = {point[2] for data in stages.values() for path in data["paths"] for point in path["points"]}
    places = {instance_of(point[0], point[1]) for data in stages.values() for path in data["paths"]
              for point in (path["points"][0], path["points"][-1])}
    routes, located = read_layout(args.def_path, wanted, places)

    faults = []
    summaries = {}
    for stage in STAGES:
        data = stages.get(stage)
        if data is None or not data["count"]:
            faults.append(f"stage {stage} has no timed path")
            continue
        summaries[stage] = summarize(data, routes, located)
        if summaries[stage] is None:
            faults.append(f"stage {stage}: an end of a path has no place in the DEF")

    rows = []
    for bus, members in BUSES:
        first = True
        for stage in members:
            summary = summaries.get(stage)
            if summary is None:
                continue
            source, sink = STAGES[stage]
            rows.append((bus if first else "", f"``{source.rstrip('*')}`` to ``{sink.rstrip('*')}``",
                         str(summary["width"]), f"{summary['span']:.0f}", f"{summary['wire']:.0f}", summary["layers"],
                         str(summary["repeaters"]), f"{summary['slack']:.1f}"))
            first = False
    for row in rows:
        print("  ".join(row))
    if args.document:
        write_into(Path(args.document), rst_table(rows, args.source))
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
