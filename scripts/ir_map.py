#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py                       static drop map from sign-off reports
# ----------------------------------------------------------------------------
# doc/ir_drop.png is drawn from the release's sign-off run with
#   python3 scripts/ir_map.py --ir build/signoff/full/ir --def build/htl/final/htl.def --out doc/ir_drop.png

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SCALE  = 2          # pixels per um
MARGIN = 8          # pixels around the picture
GAP    = 10         # pixels between a map and its colour bar
BAR    = 16         # width of the colour bar
TICK   = 4          # length of a scale tick
TEXT   = 2          # pixels per font dot
STEPS  = 6          # scale intervals up to the limit
SHADE  = 0.1        # mV per colour step

MACRO_MASTERS = ("fakeram", "fakeregfile")
MACRO_SIZES   = {"fakeram_256x64":     (16.72, 42.0),
                 "fakeram7_256x32":    (8.36,  42.0),
                 "fakeregfile_128x64": (8.36,  33.6)}

# 5 x 7 dots, top row first
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    ">": "01000 00100 00010 00001 00010 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "V": "10001 10001 10001 10001 01010 01010 00100",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "w": "00000 00000 10001 10001 10101 10101 01010",
}
GLYPH_HEIGHT  = 7 * TEXT
GLYPH_ADVANCE = 6 * TEXT


def fail(message):
    sys.exit(f"ir_map.py: {message}")


# ============================================================================
# Inputs
# ============================================================================

def read_def(path):
    die = None
    components = None
    macros = []
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / 1000, numbers[3] / 1000)
                if line.startswith("COMPONENTS"):
                    components = int(line.split()[1])
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2).startswith(MACRO_MASTERS):
                    if match.group(2) not in MACRO_SIZES:
                        fail(f"{path}: no size known for macro {match.group(2)}")
                    width, height = MACRO_SIZES[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                    macros.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
                if line.startswith("END COMPONENTS"):
                    break
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if die is None or components is None:
        fail(f"{path}: no DIEAREA or COMPONENTS, not a placed DEF")
    if not macros:
        fail(f"{path}: no SRAM macros")
    return die, components, macros


def read_solved_volts(path):
    # The grid is solved at the power corner's supply, which need not be the
    # specification's supply, so the drop is taken from the solver's own value.
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
    if not match:
        fail(f"{path}: no supply voltage in the drop report")
    return float(match.group(1))


def read_drops(path, solved_volts, ground, components):
    drops = {}
    try:
        with open(path, newline="") as text:
            for row in csv.DictReader(text):
                volts = float(row["Voltage"])
                drop = (volts - solved_volts if ground else solved_volts - volts) * 1000
                name = row["Instance"].replace("\\", "")
                if name not in drops or drop > drops[name][2]:
                    drops[name] = (float(row["X location"]), float(row["Y location"]), drop)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: not a voltage file of the drop check ({type(error).__name__}: {error})")
    if len(drops) != components:
        fail(f"{path}: rows for {len(drops)} instances, the DEF has {components}")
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


def panel(die, macros, drops, limit, worst):
    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    level = np.zeros((height, width))
    for x, y, drop in drops.values():
        column, row = int(x * SCALE), int(y * SCALE)
        area = level[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2]
        np.maximum(area, drop, out=area)
    for name, x0, y0, x1, y1 in macros:
        area = level[int(y0 * SCALE):int(y1 * SCALE), int(x0 * SCALE):int(x1 * SCALE)]
        np.maximum(area, drops[name][2], out=area)
    # Rounding to a colour step of 0.1 mV, finer than the eye can tell,
    # halves the committed file.
    image = colour(np.round(level / SHADE) * SHADE, limit)
    image[level == 0] = (255, 255, 255)
    for name, x0, y0, x1, y1 in macros:
        left, right = int(x0 * SCALE), min(int(x1 * SCALE), width - 1)
        bottom, top = int(y0 * SCALE), min(int(y1 * SCALE), height - 1)
        image[bottom:top + 1, [left, right]] = 0
        image[[bottom, top], left:right + 1] = 0

    # worst point cross
    column, row = int(worst[0] * SCALE), int(worst[1] * SCALE)
    image[max(row - 6, 0):row + 7, max(column - 1, 0):column + 2] = 0
    image[max(row - 1, 0):row + 2, max(column - 6, 0):column + 7] = 0
    return image[::-1]


def text_width(text):
    return len(text) * GLYPH_ADVANCE


def write_text(canvas, text, left, top):
    for index, character in enumerate(text):
        if character not in GLYPHS:
            fail(f"no glyph for {character!r}")
        dots = np.array([[bit == "1" for bit in row] for row in GLYPHS[character].split()])
        dots = dots.repeat(TEXT, axis=0).repeat(TEXT, axis=1)
        x = left + index * GLYPH_ADVANCE
        canvas[top:top + GLYPH_HEIGHT, x:x + 5 * TEXT][dots] = 0


def colour_bar(height, limit, supply, limit_pct):
    # Scale from 0 to the limit, with a magenta cap for drops above it.
    cap = 4 * GLYPH_HEIGHT
    ramp = height - cap
    levels = np.concatenate([np.full(cap, limit * 2), np.linspace(limit, 0, ramp)])
    bar = colour(levels[:, None].repeat(BAR, axis=1), limit)
    labels = []
    for step in range(STEPS + 1):
        percent = limit_pct * step / STEPS
        row = cap + round((ramp - 1) * (1 - step / STEPS))
        labels.append((row, f"{percent * supply * 10:.2f} ({percent:.1f})"))
    labels.append((cap // 2, f">{limit:.2f} (>{limit_pct:.1f})"))
    return bar, labels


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
    parser.add_argument("--supply", type=float, default=0.63, help="supply of the percent scale, V")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components, macros = read_def(args.def_file)
    limit = args.supply * args.limit_pct * 10
    rails = []
    for net, ground in (("VDD", False), ("VSS", True)):
        solved_volts = read_solved_volts(Path(args.ir) / f"{net}.log")
        voltage_file = Path(args.ir) / f"{net}.voltage.csv"
        drops = read_drops(voltage_file, solved_volts, ground, components)
        missing = [name for name, *_ in macros if name not in drops]
        if missing:
            fail(f"{voltage_file}: no row for macro {missing[0]}, so not this DEF's drop check")
        name, worst = max(drops.items(), key=lambda item: item[1][2])
        percent = worst[2] / args.supply / 10
        print(f"{net} worst {worst[2]:.3f} mV ({percent:.3f} % of {args.supply} V) at {name} "
              f"({worst[0]:.3f}, {worst[1]:.3f}), rail solved at {solved_volts} V")
        rails.append((f"{net}   worst {worst[2]:.1f} mV ({percent:.2f} %)",
                      panel(die, macros, drops, limit, worst)))

    # layout
    map_height, map_width = rails[0][1].shape[:2]
    bar, labels = colour_bar(map_height, limit, args.supply, args.limit_pct)
    bar_left = MARGIN + map_width + GAP
    label_left = bar_left + BAR + TICK + 4
    header = f"mV (% of {args.supply:g} V)"
    label_width = max(text_width(label) for _, label in labels)
    width = max(label_left + label_width, bar_left + text_width(header)) + MARGIN
    title_height = GLYPH_HEIGHT + 8
    rail_height = title_height + map_height
    canvas = np.full((2 * rail_height + 4 * MARGIN + GLYPH_HEIGHT // 2, width, 3), 255, np.uint8)

    for index, (title, image) in enumerate(rails):
        top = MARGIN + index * (rail_height + 2 * MARGIN)
        write_text(canvas, title, MARGIN, top)
        write_text(canvas, header, bar_left, top)
        map_top = top + title_height
        canvas[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = image
        canvas[map_top:map_top + map_height, bar_left:bar_left + BAR] = bar
        for row, label in labels:
            canvas[map_top + row, bar_left + BAR:bar_left + BAR + TICK] = 0
            write_text(canvas, label, label_left, map_top + row - GLYPH_HEIGHT // 2)

    write_png(args.out, canvas)
    print(f"wrote {args.out}: {canvas.shape[1]} x {canvas.shape[0]}, "
          f"scale 0 to {limit:.2f} mV ({args.limit_pct} % of {args.supply} V), magenta above")


if __name__ == "__main__":
    main()
