#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_compare_pins.py            pin comparison must reject a moved pin
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_pins.py"
PIN    = "phy_rx_clk0"


def run(release, path, log):
    result = subprocess.run([sys.executable, str(SCRIPT), "--release", str(release), "--def", str(path)],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def pins_part(path):
    """The DEF up to the end of its pins, which is all the check reads."""
    lines = []
    with open(path) as stream:
        for line in stream:
            lines.append(line)
            if line.startswith("END PINS"):
                return "".join(lines)
    raise SystemExit(f"test_compare_pins: no END PINS in {path}")


def move_east(text, name, layer):
    """The pin moved by one track of its layer along x; its old and new x."""
    step = re.search(rf"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;", text, re.M)
    entry = re.search(rf"^\s*- {re.escape(name)} .*?;\n", text, re.M | re.S)
    if not step or not entry:
        raise SystemExit(f"test_compare_pins: no {layer} track step or no pin {name}")
    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry.group(0))
    old = int(place.group(2))
    new = old + int(step.group(1))
    moved = entry.group(0).replace(place.group(0), f"+ {place.group(1)} ( {new} {place.group(3)} )")
    return text[:entry.start()] + moved + text[entry.end():], old, new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", type=Path, required=True, help="final DEF of the release")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final DEF of the ECO")
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.release, args.def_path):
        if not path.is_file():
            print(f"FAIL  missing input {path}")
            return 1
    args.build.mkdir(parents=True, exist_ok=True)
    failures = 0

    # The pins as they are, cut after END PINS, must still pass
    text = pins_part(args.def_path)
    kept = args.build / "pins_kept.def"
    kept.write_text(text)
    code, output = run(args.release, kept, args.build / "pins_kept.log")
    ok = code == 0 and "PASS pins and PHY pin table unchanged" in output
    print(f"{'pass' if ok else 'FAIL'}  pins as built: exit {code}")
    failures += not ok

    # One PHY pin one M5 track east
    moved_text, old, new = move_east(text, PIN, "M5")
    moved = args.build / "pins_moved.def"
    moved.write_text(moved_text)
    code, output = run(args.release, moved, args.build / "pins_moved.log")
    for line in output.splitlines():
        if line.startswith("FAIL"):
            print(f"      {line}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    ok = (code == 1 and " in the ECO, 1 differ in name, layer, shape or place" in output
          and re.search(rf"^FAIL pin {re.escape(PIN)}: ECO .*(FIXED|PLACED) {new / units:.3f} ", output, re.M)
          and re.search(rf"^FAIL PHY pin table row \d+: release .*{re.escape(PIN)} .* {old / units:.3f}, "
                        rf"ECO .*{re.escape(PIN)} .* {new / units:.3f}$", output, re.M))
    print(f"{'pass' if ok else 'FAIL'}  {PIN} from x {old / units:.3f} to {new / units:.3f} um: exit {code}")
    failures += not ok

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
