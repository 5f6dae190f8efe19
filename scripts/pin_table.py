#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py                    PHY edge pin order from the routed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

BEGIN_MARK = ".. begin pin table"
END_MARK   = ".. end pin table"

# ============================================================================
# Lane order of the interface specification, section 9
# ============================================================================


def bits(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def receive_group(lane):
    return (bits(f"phy_rx_cad{lane}", 0, 31) + bits(f"phy_rx_ctl{lane}", 0, 7)
            + [f"phy_rx_clk{lane}"] + bits(f"phy_rx_cad{lane}", 32, 63))


def transmit_group(lane):
    return (bits(f"phy_tx_cad{lane}", 0, 31) + bits(f"phy_tx_ctl{lane}", 0, 7)
            + bits(f"phy_tx_cad{lane}", 32, 63))


SIDEBAND = (bits("phy_sb_rx_en", 0, 3) + bits("phy_sb_tx_en", 0, 3) + bits("phy_sb_freq_sel", 0, 3)
            + ["phy_sb_freq_req", "phy_tx_clk", "phy_sb_freq_ack"] + bits("phy_sb_rx_lock", 0, 3)
            + ["phy_sb_tx_lock", "phy_rst_n"])


def lane_order():
    groups = []
    for lane in range(4):
        groups.append((f"RX{lane}", receive_group(lane)))
        groups.append((f"TX{lane}", transmit_group(lane)))
        if lane == 1:
            groups.append(("SB", SIDEBAND))
    return groups


# ============================================================================
# Pins of the DEF
# ============================================================================


def read_pins(path):
    """Every pin as (name, layer, x centre, y low, y high) in um, and the die."""
    units = 1000
    die = None
    pins = []
    text = ""
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = [int(value) / units for value in found.groups()]
                if re.match(r"\s*PINS\s+\d+", line):
                    in_pins = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            text += line
            if line.rstrip().endswith(";"):
                pin = parse_pin(text, units)
                if pin:
                    pins.append(pin)
                text = ""
    if die is None or not in_pins:
        raise SystemExit(f"pin_table: no DIEAREA or PINS section in {path}")
    return die, pins


def parse_pin(text, units):
    name = re.match(r"\s*-\s+(\S+)", text)
    layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not (name and layer and place):
        if name and re.search(r"USE (POWER|GROUND)", text):
            return None
        raise SystemExit(f"pin_table: unparsed pin entry: {' '.join(text.split())[:120]}")
    if place.group(3) not in ("N", "FN", "S", "FS"):
        raise SystemExit(f"pin_table: pin {name.group(1)} has orientation {place.group(3)}, not handled")
    x = int(place.group(1))
    y = int(place.group(2))
    x_low, y_low, x_high, y_high = (int(layer.group(index)) for index in range(2, 6))
    if place.group(3) in ("S", "FS"):
        y_low, y_high = -y_high, -y_low
    return {
        "name": name.group(1).replace("\\", ""),
        "layer": layer.group(1),
        "x": (x + (x_low + x_high) / 2) / units,
        "y_low": (y + y_low) / units,
        "y_high": (y + y_high) / units,
    }


# ============================================================================
# Table and check
# ============================================================================


def describe(name, group):
    found = re.match(r"(\w+?)(\d)?(?:\[(\d+)\])?$", name)
    signal, lane_digit, bit = found.group(1), found.group(2), found.group(3)
    if lane_digit is not None and signal in ("phy_rx_cad", "phy_rx_ctl", "phy_rx_clk",
                                             "phy_tx_cad", "phy_tx_ctl"):
        signal = f"{signal}{lane_digit}"
    lane = group[2:] if group[:2] in ("RX", "TX") else "sideband"
    return lane, signal, bit if bit is not None else "-"


def check_order(south, groups):
    expected = [name for _, members in groups for name in members]
    actual = [pin["name"] for pin in south]
    faults = []
    missing = sorted(set(expected) - set(actual))
    extra = sorted(set(actual) - set(expected))
    if missing:
        faults.append(f"{len(missing)} PHY pins not on the south edge, first {missing[:4]}")
    if extra:
        faults.append(f"{len(extra)} pins on the south edge outside the lane order, first {extra[:4]}")
    kept = [name for name in actual if name in set(expected)]
    ordered = [name for name in expected if name in set(actual)]
    for index, (have, want) in enumerate(zip(kept, ordered)):
        if have != want:
            faults.append(f"position {index}: {have} where the lane order has {want}")
            break
    for left, right in zip(south, south[1:]):
        if right["x"] <= left["x"]:
            faults.append(f"{left['name']} and {right['name']} share x = {left['x']:.3f} um")
            break
    return faults


def table_rows(south, groups):
    group_of = {name: group for group, members in groups for name in members}
    rows = []
    for index, pin in enumerate(south):
        lane, signal, bit = describe(pin["name"], group_of.get(pin["name"], "??"))
        rows.append((str(index), group_of.get(pin["name"], "none"), lane, signal, bit,
                     pin["layer"], f"{pin['x']:.3f}"))
    return rows


def rst_table(rows, source):
    heads = ("Index", "Group", "Byte lane", "Signal", "Bit", "Layer", "x (um)")
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [BEGIN_MARK, "",
             f"The table below is written by ``scripts/pin_table.py`` from {source}.", "",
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
        raise SystemExit(f"pin_table: {document} has no '{BEGIN_MARK}' and '{END_MARK}' lines")
    end += len(END_MARK) + 1
    document.write_text(text[:begin] + block + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", default="the routed DEF", help="how the table names its layout")
    parser.add_argument("--document", help="reStructuredText file whose marked table is replaced")
    parser.add_argument("--csv", help="the table as comma-separated values")
    args = parser.parse_args()

    die, pins = read_pins(args.def_path)
    south = sorted((pin for pin in pins if abs(pin["y_low"] - die[1]) < 1e-6), key=lambda pin: pin["x"])
    groups = lane_order()
    rows = table_rows(south, groups)

    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write("index,group,byte_lane,signal,bit,layer,x_um\n")
            for row in rows:
                stream.write(",".join(row) + "\n")
    if args.document:
        write_into(Path(args.document), rst_table(rows, args.source))

    faults = check_order(south, groups)
    expected = sum(len(members) for _, members in groups)
    print(f"pin_table: {len(south)} pins on the south edge, {expected} in the lane order, "
          f"x from {south[0]['x']:.3f} to {south[-1]['x']:.3f} um" if south else "pin_table: no pins on the south edge")
    for group, members in groups:
        placed = [pin["x"] for pin in south if pin["name"] in set(members)]
        if placed:
            print(f"  {group:4s} {len(placed):3d} pins  x {min(placed):8.3f} to {max(placed):8.3f} um")
    for fault in faults:
        print(f"FAIL {fault}")
    print("PASS lane order" if not faults else "FAIL lane order")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
