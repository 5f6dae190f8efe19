#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_slvt.py                    SLVT check must reject a netlist over 32%
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_slvt.py"
MASTER = re.compile(r"^(\s*)([A-Za-z]\w*)_ASAP7_75t_(L|R)(\s+\S+\s*\()", re.M)


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def share(output):
    match = re.search(r"^FIGURE slvt_share_pct (\S+)", output, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the layout's netlist, taken as the good input")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"test_slvt: FAIL, no netlist at {netlist}")
        return 1
    text = netlist.read_text()
    failures = 0

    # Cells forced to SLVT, in file order, until 40% of them are
    def count(flavours):
        return len(re.findall(rf"^\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(?:{flavours})\s+\S+\s*\(",
                              text, re.M))

    wanted = int(0.40 * count("L|R|SL|SRAM")) - count("SL")
    swapped = [0]

    def to_slvt(match):
        if swapped[0] >= wanted or match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            return match.group(0)
        swapped[0] += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    with tempfile.TemporaryDirectory() as folder:
        forced = Path(folder) / "forced_slvt.v"
        forced.write_text(MASTER.sub(to_slvt, text))
        code, output = run(forced)
        figure = share(output)
        ok = code == 1 and "SLVT FAIL" in output and figure is not None and figure > 32
        print(f"{'pass' if ok else 'FAIL'}  {swapped[0]} cells forced to SLVT: "
              f"exit {code}, share {figure}")
        failures += not ok

        # A netlist that cannot be read is a failure, never a pass
        code, output = run(Path(folder) / "missing.v")
        ok = code != 0 and "FAIL" in output
        print(f"{'pass' if ok else 'FAIL'}  missing netlist: exit {code}")
        failures += not ok

        empty = Path(folder) / "empty.v"
        empty.write_text("module htl ();\nendmodule\n")
        code, output = run(empty)
        ok = code != 0 and "FAIL" in output
        print(f"{'pass' if ok else 'FAIL'}  netlist without cells: exit {code}")
        failures += not ok

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
