#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_pins.py                 block pins of two DEFs compared
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import lane_order, read_pins, table_rows, check_order  # noqa: E402

PLACEMENTS = ("FIXED", "PLACED", "COVER")
SHAPES     = ("LAYER", "POLYGON", "VIA")

# ============================================================================
# Pins section of a DEF
# ============================================================================


def read_section(path):
    """Units, die and every pin as its attributes and its ports."""
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*DIEAREA\s+(.*);", line)
                if found:
                    die = tuple(found.group(1).split())
                in_pins = bool(re.match(r"\s*PINS\s+\d+\s*;", line))
                continue
            if re.match(r"\s*END PINS", line):
                break
            statement += line.split()
            if statement and statement[-1].endswith(";"):
                statement[-1] = statement[-1][:-1]
                name, pin = parse_pin([word for word in statement if word], path)
                pins[name] = pin
                statement = []
        else:
            raise SystemExit(f"compare_pins: no complete PINS section in {path}")
    if units is None or die is None:
        raise SystemExit(f"compare_pins: no UNITS or DIEAREA in {path}")
    return units, die, pins


def parse_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise SystemExit(f"compare_pins: unparsed pin entry in {path}: {' '.join(words)[:120]}")
    clauses = []
    for word in words[2:]:
        if word == "+":
            clauses.append([])
        elif clauses:
            clauses[-1].append(word)
        else:
            raise SystemExit(f"compare_pins: unparsed pin entry in {path}: {' '.join(words)[:120]}")

    # Clauses before the first PORT belong to the pin; a pin written without
    # PORT has one port, which holds its shapes and place.
    attributes = []
    ports = []
    for clause in clauses:
        if clause == ["PORT"]:
            ports.append([])
        elif clause[0] in SHAPES + PLACEMENTS:
            if not ports:
                ports.append([])
            ports[-1].append(tuple(clause))
        else:
            attributes.append(tuple(clause))
    ports = sorted(tuple(sorted(port)) for port in ports)
    return words[1], (tuple(attributes), tuple(ports))


def describe(pin, units):
    attributes, ports = pin
    texts = [" ".join(" ".join(clause) for clause in attributes)]
    for port in ports:
        parts = []
        for clause in sorted(port, key=lambda clause: clause[0] in PLACEMENTS):
            # Coordinates are the numbers in parentheses, shown in um
            words = []
            depth = 0
            for word in clause:
                depth += (word == "(") - (word == ")")
                if word in ("(", ")"):
                    continue
                words.append(f"{int(word) / units:.3f}" if depth and re.fullmatch(r"-?\d+", word) else word)
            parts.append(" ".join(words))
        texts.append(", ".join(parts))
    return "; ".join(texts)


# ============================================================================
# Pins and PHY pin table, release against ECO
# ============================================================================


def compare_pins(release, changed):
    """Faults, and the names of the pins that differ."""
    faults = []
    release_units, release_die, release_pins = release
    units, die, pins = changed
    if release_units != units:
        return [f"units differ: {release_units} per um in the release, {units} in the ECO"], set(release_pins)
    if release_die != die:
        faults.append(f"die differs: {' '.join(release_die)} in the release, {' '.join(die)} in the ECO")
    for name in sorted(set(release_pins) - set(pins)):
        faults.append(f"pin {name} is missing from the ECO")
    for name in sorted(set(pins) - set(release_pins)):
        faults.append(f"pin {name} is not in the release")
    differing = set(release_pins) ^ set(pins)
    for name in sorted(set(release_pins) & set(pins)):
        if release_pins[name] != pins[name]:
            differing.add(name)
            faults.append(f"pin {name}: release {describe(release_pins[name], units)}")
            faults.append(f"pin {name}: ECO     {describe(pins[name], units)}")
    return faults, differing


def phy_table(path):
    die, pins = read_pins(path)
    south = sorted((pin for pin in pins if abs(pin["y_low"] - die[1]) < 1e-6), key=lambda pin: pin["x"])
    return south, table_rows(south, lane_order())


def compare_tables(release_rows, rows):
    faults = []
    if len(release_rows) != len(rows):
        faults.append(f"PHY pin table has {len(release_rows)} rows in the release, {len(rows)} in the ECO")
    for release_row, row in zip(release_rows, rows):
        if release_row != row:
            faults.append(f"PHY pin table row {release_row[0]}: release {' '.join(release_row[1:])}, "
                          f"ECO {' '.join(row[1:])}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="final DEF of the release")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the ECO")
    args = parser.parse_args()

    release = read_section(args.release)
    changed = read_section(args.def_path)
    pin_faults, differing = compare_pins(release, changed)
    print(f"compare_pins: {len(release[2])} pins in the release, {len(changed[2])} in the ECO, "
          f"{len(differing)} differ in name, layer, shape or place")

    _, release_rows = phy_table(args.release)
    south, rows = phy_table(args.def_path)
    table_faults = compare_tables(release_rows, rows)
    order_faults = [f"lane order of the ECO: {fault}" for fault in check_order(south, lane_order())]
    print(f"compare_pins: PHY pin table of {len(release_rows)} rows in the release, {len(rows)} in the ECO, "
          f"{len(table_faults)} differ; lane order of the ECO {'holds' if not order_faults else 'broken'}")

    faults = pin_faults + table_faults + order_faults
    for fault in faults:
        print(f"FAIL {fault}")
    print("PASS pins and PHY pin table unchanged" if not faults else "FAIL pins or PHY pin table changed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
