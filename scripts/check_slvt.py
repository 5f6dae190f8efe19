#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py                   SLVT share of cells in a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ============================================================================
# Target and cell names
# ============================================================================

SLVT_LIMIT = 32.0               # percent of standard cells
FLAVOURS   = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME  = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

# Taps, fill and decaps carry no logic and are left out of the count, so
# they cannot dilute the share.
PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS     = ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"]

INSTANCE   = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
              "supply0", "supply1", "tri", "parameter", "localparam"}


# ============================================================================
# Counting
# ============================================================================

def count_verilog(text):
    masters = Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            masters[master] += 1
    return masters


def count_def(text):
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        return Counter()
    return Counter(re.findall(r"^\s*- \S+ (\S+)", match.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("netlist", help="Verilog netlist or DEF of the layout")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="percent")
    parser.add_argument("--macros", nargs="*", default=MACROS)
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        print(f"slvt: FAIL, no netlist at {path}")
        return 2
    text = path.read_text()
    masters = count_def(text) if path.suffix == ".def" else count_verilog(text)

    flavours = Counter()
    macros = Counter()
    physical = 0
    for master, count in masters.items():
        match = CELL_NAME.search(master)
        if match and PHYSICAL.match(master):
            physical += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            macros[master] += count

    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt: FAIL, no standard cells found in {path}")
        return 2

    # Report
    share = 100.0 * flavours["SLVT"] / cells
    print(f"slvt: {path}")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {name:<6} {flavours[name]:>9}  {100.0 * flavours[name] / cells:6.2f} %")
    print(f"  {'cells':<6} {cells:>9}  (taps, fill and decaps left out: {physical})")
    for master, count in sorted(macros.items()):
        print(f"  macro  {count:>9}  {master}")
    unknown = sorted(set(macros) - set(args.macros))
    if unknown:
        print(f"slvt: FAIL, cells of no known library: {' '.join(unknown[:5])}")
        return 2
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"SLVT {verdict}: {share:.2f} % of cells against at most {args.limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
