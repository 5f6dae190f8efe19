#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_ci_times.py                CI times go only into the table
# ----------------------------------------------------------------------------
"""The time writer must change only the Time cells of the CI table, leave
prose that names a step alone, and refuse a run whose steps and rows differ."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "ci_times.py"

README = """\
The placement step left it, so that the placed DEF is not written again
while the placed group reads it. The layout checks run four at a time.

======================  ========  =======  ================  =====  ==========
Step                    Group     Threads  Needs             Limit  Time
======================  ========  =======  ================  =====  ==========
placement               layout    8        synthesis         15     1.2 min
layout                  layout    8        placement         25     3.4 min
======================  ========  =======  ================  =====  ==========

The layout step routes from the placed stage.
"""


def run(times, readme_text):
    with tempfile.TemporaryDirectory() as folder:
        readme = Path(folder) / "README.rst"
        readme.write_text(readme_text)
        table = Path(folder) / "times.csv"
        table.write_text("step,state,seconds\n" + "".join(f"{step},pass,{seconds}\n"
                                                           for step, seconds in times))
        result = subprocess.run([sys.executable, str(SCRIPT), "--times", str(table),
                                 "--readme", str(readme)], capture_output=True, text=True)
        return result.returncode, readme.read_text(), result.stdout


def main():
    faults = []

    code, text, output = run([("placement", 90), ("layout", 300)], README)
    expected = README.replace("1.2 min", "1.5 min").replace("3.4 min", "5.0 min")
    if code != 0 or text != expected:
        faults.append(f"good run: exit {code}, output {output.strip()!r}, README changed beyond the cells")

    code, text, output = run([("placement", 90)], README)
    if code == 0 or text != README:
        faults.append("a row whose step did not run was accepted or the README was written")

    code, text, output = run([("placement", 90), ("layout", 300), ("routing", 60)], README)
    if code == 0 or text != README:
        faults.append("a step without a row was accepted or the README was written")

    code, text, output = run([("placement", 90)], README.replace("Time", "Took"))
    if code == 0:
        faults.append("a README without the CI table was accepted")

    for fault in faults:
        print(f"FAIL {fault}")
    print("test_ci_times: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
