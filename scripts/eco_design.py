#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py                   design description of the patched copy
# ----------------------------------------------------------------------------
"""Write the design description of the ECO level: the project's own, with
every source and bench path moved into the patched copy, and the runs that
the ECO's bench adds."""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="the patched copy, relative to the project root")
parser.add_argument("--out", required=True)
parser.add_argument("--plusargs", nargs="*", default=[], help="bench runs that the ECO level adds")
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
copy = arguments.copy.rstrip("/")


def moved(path):
    moved_path = f"{copy}/{path}"
    if not Path(moved_path).exists():
        raise SystemExit(f"eco_design: {moved_path} is not in the patched copy")
    return moved_path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += [run for run in arguments.plusargs if run not in design["bench"]["plusargs"]]

Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
