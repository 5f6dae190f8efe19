#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_frozen_except.py            swept gates as frozen-check exceptions
# ----------------------------------------------------------------------------
"""Write the gates that the ECO swept into the [frozen] exceptions.

The ECO stage removes the gates that fed only the replaced D pins or the
removed registers, and lists them in its change report. The sign-off
configuration names each of them as an exception of the placement check,
between two marker lines that this script rewrites. With --check it only
compares and fails on any difference.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# begin swept gates"
END   = "# end swept gates"
NAMES_PER_LINE = 6


def swept_gates(report):
    """Removed cells of the report that are not registers"""
    names = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "cells_removed":
            name = fields[1]
            if not re.search(r"_reg(\\\[\d+\\\])*\$", name):
                names.append(name)
    if not names:
        raise SystemExit(f"eco_frozen_except: no removed gate in {report}")
    return sorted(names)


def block(names, indent):
    lines = []
    for first in range(0, len(names), NAMES_PER_LINE):
        part = names[first:first + NAMES_PER_LINE]
        lines.append(indent + ", ".join(f'"{name}"' for name in part) + ",")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changes", type=Path, required=True, help="the ECO stage's change report")
    parser.add_argument("--toml", type=Path, required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    names = swept_gates(args.changes)
    lines = args.toml.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip().startswith(BEGIN)]
    ends = [index for index, line in enumerate(lines) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SystemExit(f"eco_frozen_except: {args.toml} needs one '{BEGIN}' and one '{END}' line")
    start, end = starts[0], ends[0]
    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    listed = re.findall(r'"([^"]+)"', "\n".join(lines[start + 1:end]))

    if args.check:
        missing = sorted(set(names) - set(listed))
        extra = sorted(set(listed) - set(names))
        if missing or extra or len(listed) != len(set(listed)):
            print(f"eco_frozen_except: FAIL, {len(missing)} swept gates not listed, {len(extra)} listed "
                  f"but not swept{', first ' + (missing + extra)[0] if missing or extra else ''}")
            return 1
        print(f"eco_frozen_except: {len(names)} swept gates, all listed")
        return 0

    new = lines[:start + 1] + block(names, indent) + lines[end:]
    args.toml.write_text("\n".join(new) + "\n")
    print(f"eco_frozen_except: {len(names)} swept gates written into {args.toml}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
