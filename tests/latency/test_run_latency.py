#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_run_latency.py             the latency check fails on bad logs
# ----------------------------------------------------------------------------
"""Feed run_latency.py logs that must pass or fail and check its verdicts."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

CASES = [
    ("within both limits", "FIGURE rx_latency_max_cycles 9\nFIGURE replay_latency_cycles 16\nBENCH PASS\n", 0),
    ("receive latency over", "FIGURE rx_latency_max_cycles 13\nFIGURE replay_latency_cycles 12\nBENCH PASS\n", 1),
    ("replay latency over", "FIGURE rx_latency_max_cycles 9\nFIGURE replay_latency_cycles 17\nBENCH PASS\n", 1),
    ("replay figure missing", "FIGURE rx_latency_max_cycles 9\nBENCH PASS\n", 1),
    ("workload failed", "FIGURE rx_latency_max_cycles 9\nFIGURE replay_latency_cycles 12\nBENCH FAIL workload\n", 1),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text, expected in CASES:
            log = os.path.join(folder, "workload.log")
            with open(log, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, os.path.join(HERE, "run_latency.py"), "--log", log],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            verdict = "ok" if result.returncode == expected else "WRONG"
            failed += verdict != "ok"
            print(f"{name:24s} exit {result.returncode}, expected {expected}: {verdict}")
    print("LATENCY CHECK TEST FAIL" if failed else "LATENCY CHECK TEST PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
