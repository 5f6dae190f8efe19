#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_worst_endpoints.py         worst endpoint tables on a small run
# ----------------------------------------------------------------------------

import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "worst_endpoints.py"
FACTS  = ROOT / "tests" / "cases" / "worst_endpoints" / "sta.tsv"
LEVEL  = "small"


def make_run(folder, text, corners=("SS", "FF")):
    folder.mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"name": LEVEL}))
    for corner in corners:
        (folder / "timing" / "func" / corner).mkdir(parents=True)
        (folder / "timing" / "func" / corner / "sta.tsv").write_text(text)
    return folder


def run(folder, *options, level=LEVEL):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), level, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def said(output):
    lines = [line for line in output.splitlines() if line.strip()]
    return lines[-1] if lines else "nothing printed"


def main():
    failures = 0

    def expect(title, ok, detail=""):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {title}{'  ' + detail if detail else ''}")
        failures += not ok

    text = FACTS.read_text()
    with tempfile.TemporaryDirectory() as temporary:
        temporary = Path(temporary)

        # Good run: one row per end, every end kind and a crossing
        code, output = run(make_run(temporary / "good", text), "--hold-count", "2")
        expect("good run passes", code == 0, f"exit {code}")
        classes = ["u_beta to u_alpha, register D",
                   "port fab_credit to u_beta, register D",
                   "u_lane0 to u_beta, register D, phy_rx_clk0 to core_clk",
                   "u_alpha to u_beta, SRAM address pin",
                   "port fab_credit to clock-gate enable",
                   "u_beta SRAM output to port fab_data",
                   "scan chain hop",
                   "u_beta, SRAM data pin"]
        found = {re.split(r"\s{2,}", line.strip())[3] for line in output.splitlines() if line.startswith("``")}
        missing = [label for label in classes if label not in found]
        expect("every class is found", not missing, f"missing {missing}" if missing else "")
        setup, _, hold = output.partition("2. Hold at FF")
        kept = [line for line in setup.splitlines() if line.startswith("``u_alpha.count_reg[1]/D``")]
        expect("an end keeps its worst row",
               len(kept) == 1 and "``u_beta.hold_reg/QN``" in kept[0] and " 10.0 " in kept[0], f"{kept}")
        expect("hold rows are cut at the count",
               "u_beta.sync_reg/D" not in hold and "fall into 2 classes" in hold)

        # Malformed inputs
        broken = text.replace("0.020000\tu_beta.hold_reg/D", "0.02O\tu_beta.hold_reg/D")
        code, output = run(make_run(temporary / "number", broken))
        expect("slack that is not a number fails",
               code == 1 and "sta.tsv:22: '0.02O' is not a number" in output, f"exit {code}, {said(output)}")

        broken = text.replace("\tfab_credit[0]\n", "\n", 1)
        code, output = run(make_run(temporary / "short", broken))
        expect("slack row without its start fails",
               code == 1 and "slack row has 6 fields, 7 expected" in output, f"exit {code}, {said(output)}")

        broken = text.replace("\tsetup\t0\t0.030000", "\tsetup?\t0\t0.030000")
        code, output = run(make_run(temporary / "check", broken))
        expect("unknown check fails", code == 1 and "check 'setup?'" in output, f"exit {code}, {said(output)}")

        broken = "".join(line for line in text.splitlines(True) if not line.startswith("sink\t"))
        code, output = run(make_run(temporary / "section", broken))
        expect("missing sink section fails", code == 1 and "section sink missing" in output, f"exit {code}, {said(output)}")

        broken = text.replace("worst\tmax\t0.010000", "worst\tmax\t0.004000")
        code, output = run(make_run(temporary / "worst", broken))
        expect("rows that miss the worst slack fail", code == 1 and "incomplete" in output, f"exit {code}, {said(output)}")

        code, output = run(make_run(temporary / "corner", text, corners=("SS",)))
        expect("missing fast corner fails", code == 1 and "no timing table" in output, f"exit {code}, {said(output)}")

        code, output = run(temporary / "good", level="other")
        expect("another level's run fails", code == 1 and "not 'other'" in output, f"exit {code}, {said(output)}")

        shutil.rmtree(temporary / "good" / "timing")
        code, output = run(temporary / "good")
        expect("run without timing fails", code == 1 and "no timing table" in output, f"exit {code}, {said(output)}")

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
