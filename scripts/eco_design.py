#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py                   design description of the patched copy
# ----------------------------------------------------------------------------
"""Write the design description of the ECO level: the project's own, with
every source and bench path moved into the patched copy."""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="the patched copy, relative to the project root")
parser.add_argument("--out", required=True)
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

Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
