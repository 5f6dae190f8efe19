#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py                    outline, macro slots and pins from the netlist
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

UTILIZATION     = 0.62     # cells, taps and macros over the core at placement start
ASPECT          = 1.6      # die width over height
LANE_DENSITY    = 0.60     # local density of the lane band
CORE_MARGIN     = 1.08     # die edge to core, four rows
ROW_HEIGHT      = 0.270
SITE_WIDTH      = 0.054
MACRO_HALO      = 1.08     # keep-out around every macro, rows are cut there
TAP_PITCH       = 25.0     # tapcell distance of the platform
ESTIMATE_DIE    = (250.0, 156.0)
FROZEN_DIE      = (288.684, 179.820)   # fixed at RTL freeze from commit 01c2ac4

# The south pins' byte-lane spans follow these cell areas (um2) of release
# 1.0's netlist, so that a later netlist keeps every pin where release 1.0
# put it.
FROZEN_LANE_AREAS = {
    "u_rx_lane0": 534.5028000000182,  "u_tx_lane0": 390.36492000000476,
    "u_rx_lane1": 491.2585200000144,  "u_tx_lane1": 396.5905800000056,
    "u_rx_lane2": 517.6629000000155,  "u_tx_lane2": 397.01340000000556,
    "u_rx_lane3": 491.3751600000146,  "u_tx_lane3": 393.6454200000056,
}

# Pin-pair channels: the facing edges' signal pins escape on the vertical
# layers above the cells (M5 and M7), of which the grid and crossing buses
# leave about 70 %. Every data input also gets room for five hold buffers.
ESCAPE_TRACKS_PER_UM = (1 / 0.048 + 1 / 0.064) * 0.70
HOLD_BUFFERS_PER_PIN = 5
HOLD_BUFFER_AREA     = 0.0875
CHANNEL_DENSITY      = 0.60
CHANNEL_SHARE        = 0.50     # of a macro row's spare width

# Macro pins are 24 nm squares on M4 at the macro's west edge (east when
# mirrored), 144 nm apart in one column. A pin centred on an M5 track puts
# every pin of the column on that one track; centred between two tracks,
# each pin leaves on M4 and turns up on its own track in the channel.
M5_PITCH        = 0.048
M5_OFFSET       = 0.012
MACRO_PIN_WIDTH = 0.024
PIN_TRACK_SHIFT = 0.024

# The west-facing macro of each pair sits one M4 track higher than its
# partner, so that the two edges' pins do not share M4 tracks.
PAIR_TRACK_SHIFT = 0.048


PIN_LAYER    = "M5"
PIN_PITCH    = 0.048
PIN_OFFSET   = 0.012
PIN_WIDTH    = 0.024
PIN_DEPTH    = 0.480
SOUTH_SB_PITCH = 0.96      # sideband pins are few and slow, spaced wide

# Unit groups by top-level instance, from the PHY edge to the fabric edge.
LANE_UNITS   = ("u_rx_lane", "u_tx_lane")
SOUTH_UNITS  = ("u_rx_deskew", "u_rx_gearbox", "u_rx_crc", "u_tx_gearbox",
                "u_tx_crc", "u_link_ctrl")
MIDDLE_UNITS = ("u_rx_decode", "u_tx_framer", "u_retry")
NORTH_UNITS  = ("u_rx_buffer", "u_rx_stream", "u_tx_stream", "u_regs",
                "u_ring_node")

SCAN_MASTERS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2",
                "DFFHQNx3": "SDFHx3", "DFFHQx4": "SDFHx4"}


# ============================================================================
# Library and netlist
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body).group(1)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind)
            if kind == "BLOCK":
                names = re.findall(r"^\s*PIN (\S+)", body, re.M)
                pins[name] = [pin for pin in names if pin not in ("VDD", "VSS")]
    return sizes, pins


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                         re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    text = Path(netlist).read_text()
    for master, name, body in pattern.findall(text):
        if master not in keywords:
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            yield master, name.lstrip("\\"), pins


def scan_master(master):
    for plain, scan in SCAN_MASTERS.items():
        if master.startswith(plain + "_"):
            return scan + master[len(plain):]
    return master


def unit_of(name):
    return name.split(".")[0].split("/")[0]


def attribute(cells, sizes):
    # Synthesis keeps unit names on registers and macros only. Each other
    # cell joins the unit of the nearest register or macro that it feeds.
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
    unit = [None] * len(cells)
    queue = []
    for index, (master, name, pins) in enumerate(cells):
        if name.startswith("u_") and (master.startswith(("DFF", "SDF", "ICG"))
                                      or sizes[master][2] == "BLOCK"):
            unit[index] = unit_of(name)
            queue.append(index)
    for index in queue:
        for pin, net in cells[index][2].items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source is not None and unit[source] is None:
                unit[source] = unit[index]
                queue.append(source)
    return unit


def tally(netlist, sizes):
    areas = {"lane": 0.0, "south": 0.0, "middle": 0.0, "north": 0.0}
    lanes = {}
    cells = macros = 0.0
    netlist_cells = [cell for cell in read_instances(netlist) if cell[0] in sizes]
    units = attribute(netlist_cells, sizes)
    for (master, name, _), unit in zip(netlist_cells, units):
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros += width * height
            continue
        width, height, _ = sizes.get(scan_master(master), sizes[master])
        area = width * height
        cells += area
        unit = unit or "top"
        if unit.startswith(LANE_UNITS):
            areas["lane"] += area
            lanes[unit] = lanes.get(unit, 0.0) + area
        elif unit.startswith(SOUTH_UNITS):
            areas["south"] += area
        elif unit.startswith(MIDDLE_UNITS):
            areas["middle"] += area
        else:
            areas["north"] += area
    return cells, macros, areas, lanes


# ============================================================================
# Geometry helpers
# ============================================================================

def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def pin_track(x):
    return round(PIN_OFFSET + round((x - PIN_OFFSET) / PIN_PITCH) * PIN_PITCH, 4)


def on_track(x, width, orient):
    pin_center = x + (MACRO_PIN_WIDTH / 2 if orient == "R0" else width - MACRO_PIN_WIDTH / 2)
    track = M5_OFFSET + PIN_TRACK_SHIFT + round((pin_center - M5_OFFSET) / M5_PITCH) * M5_PITCH
    return round(x + track - pin_center, 4)


def channel_width(signal_pins, data_inputs, macro_height):
    escape = signal_pins / ESCAPE_TRACKS_PER_UM
    buffers = (2 * data_inputs * HOLD_BUFFERS_PER_PIN * HOLD_BUFFER_AREA
               / (macro_height * CHANNEL_DENSITY))
    return snap(escape + buffers, SITE_WIDTH, up=True)


# ============================================================================
# Outline
# ============================================================================

def outline(cells, macros):
    # Taps depend on the row count and width, so iterate to a fixed point.
    tap_area = 0.0
    for _ in range(5):
        core_area = (cells + macros + tap_area) / UTILIZATION
        die_height = math.sqrt((core_area) / ASPECT) + 2 * CORE_MARGIN
        core_width = ASPECT * die_height - 2 * CORE_MARGIN
        core_height = core_area / core_width
        rows = core_height / ROW_HEIGHT
        tap_area = rows * (core_width / TAP_PITCH + 2) * 0.108 * ROW_HEIGHT
    core_height = snap(core_height, ROW_HEIGHT, up=True)
    core_width = snap(core_width, SITE_WIDTH, up=True)
    return core_width, core_height, tap_area


# ============================================================================
# Pins, contract order along each edge
# ============================================================================

def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def rx_group(lane):
    return (bits(f"phy_rx_cad{lane}", 64)[:32] + bits(f"phy_rx_ctl{lane}", 8)
            + [f"phy_rx_clk{lane}"] + bits(f"phy_rx_cad{lane}", 64)[32:])


def tx_group(lane):
    return (bits(f"phy_tx_cad{lane}", 64)[:32] + bits(f"phy_tx_ctl{lane}", 8)
            + bits(f"phy_tx_cad{lane}", 64)[32:])


SIDEBAND = (bits("phy_sb_rx_en", 4) + bits("phy_sb_tx_en", 4)
            + bits("phy_sb_freq_sel", 4) + ["phy_sb_freq_req", "phy_tx_clk",
            "phy_sb_freq_ack"] + bits("phy_sb_rx_lock", 4)
            + ["phy_sb_tx_lock", "phy_rst_n"])


def fabric_group(side):
    return ([f"fab_{side}_valid", f"fab_{side}_ready", f"fab_{side}_sublink"]
              + bits(f"fab_{side}_dw_valid", 4) + bits(f"fab_{side}_dw_start", 4)
              + bits(f"fab_{side}_dw_end", 4) + bits(f"fab_{side}_dw_vc", 8)
              + bits(f"fab_{side}_data", 128) + bits(f"fab_{side}_credit", 6))


RING = (["ring_clk", "ring_rst_n"] + bits("ring_node_id", 4)
        + ["ring_in_valid"] + bits("ring_in_data", 8)
        + ["ring_out_valid"] + bits("ring_out_data", 8))
CORE = ["core_clk", "core_rst_n"]
TEST = ["scan_en", "test_mode"] + bits("scan_in", 14) + bits("scan_out", 14)


def spread(names, x_start, x_end):
    step = (x_end - x_start) / len(names)
    return [(name, pin_track(x_start + (index + 0.5) * step))
            for index, name in enumerate(names)]


def south_pins(die_width, lanes):
    # A lane that the netlist lacks gets the mean area of those it has.
    mean = sum(lanes.values()) / len(lanes) if lanes else 1.0
    groups = []
    for lane in range(4):
        groups.append((f"RX{lane}", rx_group(lane), lanes.get(f"u_rx_lane{lane}", mean)))
        groups.append((f"TX{lane}", tx_group(lane), lanes.get(f"u_tx_lane{lane}", mean)))
    order = ["RX0", "TX0", "RX1", "TX1", "SB", "RX2", "TX2", "RX3", "TX3"]
    named = {group[0]: group for group in groups}
    sideband_span = len(SIDEBAND) * SOUTH_SB_PITCH
    lane_span = die_width - 2 * CORE_MARGIN - sideband_span
    lane_area = sum(group[2] for group in groups)
    pins = []
    spans = {}
    x = CORE_MARGIN
    for label in order:
        if label == "SB":
            names, span = SIDEBAND, sideband_span
        else:
            _, names, area = named[label]
            span = lane_span * area / lane_area
        pins += spread(names, x, x + span)
        spans[label] = (x, x + span)
        x += span
    return pins, spans


def north_pins(die_width):
    usable = die_width - 2 * CORE_MARGIN
    center = die_width / 2
    core_span = 4.0
    ring_span = usable * 0.08
    test_span = usable * 0.10
    pins = spread(RING, CORE_MARGIN, CORE_MARGIN + ring_span)
    pins += spread(fabric_group("rx"), CORE_MARGIN + ring_span, center - core_span / 2)
    pins += spread(CORE, center - core_span / 2, center + core_span / 2)
    pins += spread(fabric_group("tx"), center + core_span / 2,
                   die_width - CORE_MARGIN - test_span)
    pins += spread(TEST, die_width - CORE_MARGIN - test_span, die_width - CORE_MARGIN)
    return pins


# ============================================================================
# Macro rows
# ============================================================================

def macro_row(pairs, x_start, x_end, y):
    # pairs: list of (class, width, channel); each pair is a left macro MY,
    # the channel with both pin edges, and a right macro R0. Half of the
    # row's spare width widens the channels, the rest is left between pairs.
    total = sum(2 * width + channel for _, width, channel in pairs)
    spare = (x_end - x_start) - total
    if spare < 0:
        sys.exit(f"floorplan.py: macro row needs {total:.1f} um, has {x_end - x_start:.1f}")
    widen = snap(CHANNEL_SHARE * spare / len(pairs), SITE_WIDTH)
    pairs = [(kind, width, channel + widen) for kind, width, channel in pairs]
    total = sum(2 * width + channel for _, width, channel in pairs)
    gap = ((x_end - x_start) - total) / (len(pairs) + 1)
    slots = []
    x = x_start + gap
    for kind, width, channel in pairs:
        left = on_track(x, width, "MY")
        right = on_track(x + width + channel, width, "R0")
        slots.append((kind, left, y, "MY"))
        slots.append((kind, right, y, "R0"))
        x += 2 * width + channel + gap
    return slots, gap, widen


def mirror(slots, axis, widths):
    # sublink 1 mirrors sublink 0 about the die's centre line
    mirrored = []
    for kind, x, y, orient in slots:
        width = widths[kind]
        flipped = "R0" if orient == "MY" else "MY"
        mirrored.append((kind, on_track(axis - x - width, width, flipped), y, flipped))
    return mirrored


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    sizes, macro_pins = read_lef_sizes(args.lef)

    # Cell area, with every flop as the scan flop it becomes
    if args.netlist:
        cells, macros, areas, lanes = tally(args.netlist, sizes)
        if areas["lane"] == 0.0:
            sys.exit("floorplan.py: no u_rx_lane or u_tx_lane cells in the netlist")
        derived_width, derived_height, taps = outline(cells, macros)
        print(f"derived core {derived_width:7.3f} x {derived_height:7.3f} um at {UTILIZATION:.0%}")

        # The outline stays as frozen; a netlist that has grown since only
        # raises the utilization, and the floorplan check bounds that.
        core_width = round(FROZEN_DIE[0] - 2 * CORE_MARGIN, 4)
        core_height = round(FROZEN_DIE[1] - 2 * CORE_MARGIN, 4)
        rows = core_height / ROW_HEIGHT
        taps = rows * (core_width / TAP_PITCH + 2) * 0.108 * ROW_HEIGHT
        pin_lanes = FROZEN_LANE_AREAS
    else:
        core_width = snap(ESTIMATE_DIE[0] - 2 * CORE_MARGIN, SITE_WIDTH)
        core_height = snap(ESTIMATE_DIE[1] - 2 * CORE_MARGIN, ROW_HEIGHT)
        cells = macros = taps = 0.0
        areas = {"lane": 0.6 * 35.0 * core_width, "south": 1.0, "middle": 1.0, "north": 1.0}
        lanes = {}
        pin_lanes = lanes
    die_width = round(core_width + 2 * CORE_MARGIN, 4)
    die_height = round(core_height + 2 * CORE_MARGIN, 4)
    x0, y0 = CORE_MARGIN, CORE_MARGIN
    x1, y1 = x0 + core_width, y0 + core_height

    # Macro sizes and channels
    def size(name):
        return sizes[name][0], sizes[name][1]

    def data_inputs(name):
        return sum(1 for pin in macro_pins[name]
                   if not pin.startswith(("rd_out", "rdata_out", "wmask_in")))

    data_w, data_h = size("fakeram_256x64")
    side_w, side_h = size("fakeram7_256x32")
    rx_w, rx_h = size("fakeregfile_128x64")
    data_channel = channel_width(len(macro_pins["fakeram_256x64"]),
                                 data_inputs("fakeram_256x64"), data_h)
    side_channel = channel_width(len(macro_pins["fakeram7_256x32"]),
                                 data_inputs("fakeram7_256x32"), side_h)
    rx_channel = channel_width(len(macro_pins["fakeregfile_128x64"]),
                               data_inputs("fakeregfile_128x64"), rx_h)

    # Bands from the PHY edge northwards
    lane_band = snap(areas["lane"] / (LANE_DENSITY * core_width), ROW_HEIGHT, up=True)
    retry_row = snap(max(data_h, side_h) + 2 * MACRO_HALO, ROW_HEIGHT, up=True)
    rx_row = snap(rx_h + 2 * MACRO_HALO, ROW_HEIGHT, up=True)
    free = core_height - lane_band - retry_row - rx_row
    logic = areas["south"] + areas["middle"] + areas["north"]
    south_band = snap(free * areas["south"] / logic, ROW_HEIGHT)
    middle_band = snap(free * areas["middle"] / logic, ROW_HEIGHT)
    north_band = round(free - south_band - middle_band, 4)
    if min(south_band, middle_band, north_band) < 4 * ROW_HEIGHT:
        sys.exit("floorplan.py: a logic band is under four rows; the outline is too small")
    retry_y = snap(y0 + lane_band + south_band + MACRO_HALO, ROW_HEIGHT)
    rx_y = snap(retry_y + max(data_h, side_h) + MACRO_HALO + middle_band + MACRO_HALO, ROW_HEIGHT)

    # Retry row: sublink 0 west, data banks outside, sideband pair towards
    # the centre where the transmit gearbox sits; sublink 1 mirrored
    center = (x0 + x1) / 2
    half = [("retry_data", data_w, data_channel), ("retry_data", data_w, data_channel),
            ("retry_side", side_w, side_channel)]
    west, retry_gap, retry_widen = macro_row(half, x0, center, retry_y)
    east = mirror(west, x0 + x1, {"retry_data": data_w, "retry_side": side_w})
    retry_slots = [(0,) + slot for slot in west] + [(1,) + slot for slot in east]
    retry_slots = [(sublink, kind, x, round(y + PAIR_TRACK_SHIFT, 4) if orient == "R0" else y, orient)
                   for sublink, kind, x, y, orient in retry_slots]

    # Receive row: eight regfiles a sublink in four pairs
    rx_half = [("rx_buffer", rx_w, rx_channel)] * 4
    west, rx_gap, rx_widen = macro_row(rx_half, x0, center, rx_y)
    east = mirror(west, x0 + x1, {"rx_buffer": rx_w})
    rx_slots = [(0,) + slot for slot in west] + [(1,) + slot for slot in east]
    rx_slots = [(sublink, kind, x, round(y + PAIR_TRACK_SHIFT, 4) if orient == "R0" else y, orient)
                for sublink, kind, x, y, orient in rx_slots]

    # Pins
    south, spans = south_pins(die_width, pin_lanes)
    north = north_pins(die_width)

    # Lane regions: each byte-lane group above its own pins
    regions = []
    for label, (left, right) in spans.items():
        if label == "SB":
            continue
        unit = ("u_rx_lane" if label.startswith("RX") else "u_tx_lane") + label[2]
        if unit not in lanes:
            print(f"no cells of {unit}: its slice of the lane band has no region")
            continue
        regions.append((unit, snap(max(left, x0), SITE_WIDTH), y0,
                        snap(min(right, x1), SITE_WIDTH), round(y0 + lane_band, 4)))

    # Tcl for the hooks
    with open(args.tcl, "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write(f"set ::htl_die   {{0 0 {die_width} {die_height}}}\n")
        out.write(f"set ::htl_core  {{{x0} {y0} {round(x1, 4)} {round(y1, 4)}}}\n")
        out.write(f"set ::htl_lane_band_top {round(y0 + lane_band, 4)}\n")
        out.write(f"set ::htl_macro_halo {MACRO_HALO}\n")
        out.write("set ::htl_macro_slots {\n")
        for sublink, kind, x, y, orient in retry_slots + rx_slots:
            out.write(f"  {{{kind} {sublink} {x} {y} {orient}}}\n")
        out.write("}\n")
        out.write("set ::htl_lane_regions {\n")
        for unit, left, bottom, right, top in regions:
            out.write(f"  {{{unit} {left} {bottom} {right} {top}}}\n")
        out.write("}\n")
        out.write(f"set ::htl_pin_layer {PIN_LAYER}\n")
        out.write(f"set ::htl_pin_size {{{PIN_WIDTH} {PIN_DEPTH}}}\n")
        out.write("set ::htl_pins {\n")
        for name, x in south:
            out.write(f"  {{{name} {x} {PIN_DEPTH / 2}}}\n")
        for name, x in north:
            out.write(f"  {{{name} {x} {round(die_height - PIN_DEPTH / 2, 4)}}}\n")
        out.write("}\n")

    with open(args.mk, "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write(f"export DIE_AREA  = 0 0 {die_width} {die_height}\n")
        out.write(f"export CORE_AREA = {x0} {y0} {round(x1, 4)} {round(y1, 4)}\n")

    # Derivation, for the run record
    print(f"cells {cells:9.1f} um2 (scan flops), taps {taps:7.1f} um2, macros {macros:9.1f} um2")
    print(f"die   {die_width:7.3f} x {die_height:7.3f} um, core {core_width:7.3f} x {core_height:7.3f} um")
    if cells:
        print(f"util  {(cells + taps + macros) / (core_width * core_height):6.3f}")
    print(f"bands lane {lane_band:6.2f}  south {south_band:6.2f}  retry {retry_row:6.2f}"
          f"  middle {middle_band:6.2f}  rx {rx_row:6.2f}  north {north_band:6.2f} um")
    print(f"areas lane {areas['lane']:8.1f}  south {areas['south']:8.1f}"
          f"  middle {areas['middle']:8.1f}  north {areas['north']:8.1f} um2")
    print(f"channels retry data {data_channel:5.2f}  retry side {side_channel:5.2f}"
          f"  receive {rx_channel:5.2f} um, widened by {retry_widen:5.2f} and {rx_widen:5.2f} um;"
          f" gaps between pairs retry {retry_gap:5.2f} receive {rx_gap:5.2f} um")


if __name__ == "__main__":
    main()
