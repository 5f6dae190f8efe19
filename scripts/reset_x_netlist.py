#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x_netlist.py              four-state reset check on a netlist
# ----------------------------------------------------------------------------
"""Run the four-state reset check on a routed netlist, with the kit's cell
models under every flavour's name and the project's memory models."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

import check_scan_shift

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True, help="the kit's cell models")
    parser.add_argument("--sim-run", required=True, help="simulator command, taking the top module next")
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"reset-x: FAIL, no netlist {args.netlist}")
        return 1
    args.build.mkdir(parents=True, exist_ok=True)
    files = check_scan_shift.flavour_models(args.cells, args.build)
    files += sorted((ROOT / "rtl" / "macros").glob("*.v"))
    files += [args.netlist, ROOT / "tests" / "reset_x" / "htl_reset_x_tb.sv"]
    command = shlex.split(args.sim_run) + ["htl_reset_x_tb"] + [str(path.resolve()) for path in files]
    command += ["+netlist"]
    log = args.build / "run.log"
    with open(log, "w") as handle:
        subprocess.run(command, cwd=args.build, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    print("\n".join(text.splitlines()[-2:]))
    return 0 if "\nRESET X PASS" in text else 1


if __name__ == "__main__":
    sys.exit(main())
