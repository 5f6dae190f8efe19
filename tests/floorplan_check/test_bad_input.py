#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_bad_input.py               floorplan check must reject damaged layouts
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
BUILD     = Path(os.environ.get("LAYOUT_HOME", ROOT / "build" / "htl"))
FLOORPLAN = BUILD / "floorplan" / "htl.def"
PLACED    = BUILD / "place" / "htl.def"
LEF_DIR   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS      = [LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
LEFS     += [LEF_DIR / f"{macro}.lef" for macro in
              ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]


def run_check(placed):
    command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"),
               "--floorplan-def", str(FLOORPLAN), "--placed-def", str(placed),
               "--config", str(ROOT / "flow" / "config.mk"), "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True)


# ============================================================================
# Damages, each with the check line that must fail
# ============================================================================

def swap_two_pins(text):
    # phy_rx_clk0 trades places with phy_rx_cad0[0]
    places = {}
    for name in ("phy_rx_clk0", "phy_rx_cad0[0]"):
        pattern = re.escape(f"- {name} ") + r".*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
        places[name] = re.search(pattern, text, re.S)
    first, second = places["phy_rx_clk0"], places["phy_rx_cad0[0]"]
    swapped = list(text)
    for match, other in ((first, second), (second, first)):
        start, end = match.span(1)[0], match.span(2)[1]
        swapped[start:end] = [""] * (end - start)
        swapped[start] = f"{other.group(1)} {other.group(2)}"
    return "".join(swapped)


def turn_a_macro(text):
    return re.sub(r"(fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 S", text, count=1)


def open_a_chain(text):
    # one scan flop loses its scan input
    return re.sub(r"\( (\S+) SI \)", "", text, count=1)


DAMAGES = [
    ("south edge in the PHY pin order", swap_two_pins),
    ("macro orientations N or FN only", turn_a_macro),
    ("chains from scan_in[n] to scan_out[n]", open_a_chain),
]


def main():
    for path in [FLOORPLAN, PLACED, *LEFS]:
        if not path.exists():
            print(f"FAIL  missing input {path}")
            return 1

    # Each damage must turn its own line from pass to FAIL. A line that
    # fails on the undamaged layout too (the starting utilization of the
    # frozen outline, which the pending list carries) is shown and left out.
    clean = run_check(PLACED)
    clean_lines = clean.stdout.splitlines()
    for line in clean_lines:
        if line.startswith("FAIL"):
            print(f"note  fails on the undamaged layout too: {line[6:]}")
    for title, _ in DAMAGES:
        if not any(line.startswith("pass") and title in line for line in clean_lines):
            print(clean.stdout)
            print(f"FAIL  the undamaged layout does not pass '{title}', so its damage test means nothing")
            return 1

    failures = 0
    original = PLACED.read_text()
    with tempfile.TemporaryDirectory() as folder:
        for title, damage in DAMAGES:
            damaged = damage(original)
            if damaged == original:
                print(f"FAIL  damage for '{title}' changed nothing")
                failures += 1
                continue
            path = Path(folder) / "damaged.def"
            path.write_text(damaged)
            result = run_check(path)
            caught = result.returncode == 1 and any(
                line.startswith("FAIL") and title in line for line in result.stdout.splitlines())
            print(f"{'pass' if caught else 'FAIL'}  damaged layout rejected: {title}")
            failures += 0 if caught else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
