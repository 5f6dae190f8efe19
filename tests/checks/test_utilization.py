#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_utilization.py             floorplan check must reject a crowded core
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[2]
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS    = [LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
LEFS   += [LEF_DIR / f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
TITLE   = "utilization at placement start"


def run_check(floorplan, placed):
    command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"),
               "--floorplan-def", str(floorplan), "--placed-def", str(placed),
               "--config", str(ROOT / "flow" / "config.mk"), "--lef", *map(str, LEFS)]
    result = subprocess.run(command, capture_output=True, text=True)
    line = next((line for line in result.stdout.splitlines() if TITLE in line), "")
    return result.returncode, line


def drop_top_rows(text, share=0.15):
    # The rows above the lowest 85% of row lines are removed, so the same
    # cells sit in a smaller core.
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$", text, re.M)
    limit = sorted(int(y) for y in rows)[int(len(rows) * (1 - share))]
    return "\n".join(line for line in text.splitlines()
                     if not (line.startswith("ROW ") and int(line.split()[4]) >= limit)) + "\n"


def main():
    layout = Path(os.environ.get("LAYOUT_HOME", ROOT / "build" / "htl"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", type=Path, default=layout / "floorplan" / "htl.def")
    parser.add_argument("--placed-def", type=Path, default=layout / "place" / "htl.def")
    args = parser.parse_args()

    for path in [args.floorplan_def, args.placed_def, *LEFS]:
        if not path.is_file():
            print(f"FAIL  missing input {path}")
            return 1
    failures = 0

    code, line = run_check(args.floorplan_def, args.placed_def)
    print(f"note  layout as built: {line or 'no utilization line'}")

    with tempfile.TemporaryDirectory() as folder:
        crowded = Path(folder) / "crowded.def"
        crowded.write_text(drop_top_rows(args.floorplan_def.read_text()))
        code, line = run_check(crowded, args.placed_def)
        ok = code == 1 and line.startswith("FAIL")
        print(f"{'pass' if ok else 'FAIL'}  core 15% smaller: exit {code}, {line or 'no utilization line'}")
        failures += not ok

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
