#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py                       static drop map from sign-off reports
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SCALE  = 3          # pixels per um
GAP    = 12         # pixels between the panels
BAR    = 24         # width of the colour bar

MACRO_MASTERS = ("fakeram", "fakeregfile")


# ============================================================================
# Inputs
# ============================================================================

def read_def(path):
    die = None
    macros = []
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0),
             "fakeregfile_128x64": (8.36, 33.6)}
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if match and match.group(2).startswith(MACRO_MASTERS):
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                macros.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"ir_map.py: no DIEAREA in {path}")
    return die, macros


def read_drops(path, supply, ground):
    drops = {}
    with open(path) as text:
        for row in csv.DictReader(text):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            drops[row["Instance"].replace("\\", "")] = (float(row["X location"]),
                                                         float(row["Y location"]), drop * 1000)
    if not drops:
        sys.exit(f"ir_map.py: no rows in {path}")
    return drops


# ============================================================================
# Picture
# ============================================================================

def colour(values, limit):
    # Blue through green and yellow to red at the limit; magenta above it.
    ratio = np.clip(values / limit, 0, 1)
    red = np.clip(2 * ratio - 0.5, 0, 1)
    green = np.clip(1.5 - np.abs(4 * ratio - 2), 0, 1)
    blue = np.clip(1 - 2 * ratio, 0, 1)
    rgb = np.stack([red, green, blue], axis=-1)
    rgb[values > limit] = (1, 0, 1)
    return (rgb * 255).astype(np.uint8)


def panel(die, macros, drops, limit):
    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    worst = np.zeros((height, width))
    for x, y, drop in drops.values():
        column, row = int(x * SCALE), int(y * SCALE)
        low_row, low_column = max(row - 2, 0), max(column - 2, 0)
        area = worst[low_row:row + 3, low_column:column + 3]
        np.maximum(area, drop, out=area)
    for name, x0, y0, x1, y1 in macros:
        if name in drops:
            area = worst[int(y0 * SCALE):int(y1 * SCALE), int(x0 * SCALE):int(x1 * SCALE)]
            np.maximum(area, drops[name][2], out=area)
    image = colour(worst, limit)
    image[worst == 0] = (255, 255, 255)
    for name, x0, y0, x1, y1 in macros:
        left, right = int(x0 * SCALE), min(int(x1 * SCALE), width - 1)
        bottom, top = int(y0 * SCALE), min(int(y1 * SCALE), height - 1)
        image[bottom:top + 1, [left, right]] = 0
        image[[bottom, top], left:right + 1] = 0
    return image[::-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    limit = args.supply * args.limit_pct * 10
    panels = []
    for net, ground in (("VDD", False), ("VSS", True)):
        drops = read_drops(Path(args.ir) / f"{net}.voltage.csv", args.supply, ground)
        worst = max(drops.items(), key=lambda item: item[1][2])
        print(f"{net} worst {worst[1][2]:.1f} mV ({worst[1][2] / args.supply / 10:.2f} %) "
              f"at {worst[0]} ({worst[1][0]:.1f}, {worst[1][1]:.1f})")
        panels.append(panel(die, macros, drops, limit))

    height = panels[0].shape[0]
    ramp = colour(np.linspace(limit * 1.1, 0, 2 * height + GAP)[:, None].repeat(BAR, axis=1), limit)
    gap = np.full((GAP, panels[0].shape[1], 3), 255, np.uint8)
    left = np.concatenate([panels[0], gap, panels[1]])
    space = np.full((left.shape[0], GAP, 3), 255, np.uint8)
    write_png(args.out, np.concatenate([left, space, ramp], axis=1))
    print(f"wrote {args.out}: VDD above, VSS below, scale 0 to {limit:.1f} mV, magenta above")


if __name__ == "__main__":
    main()
