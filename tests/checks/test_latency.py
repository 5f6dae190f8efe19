#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_latency.py                 netlist latency check must reject a late path
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_latency_netlist.py"


def check(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT)] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def figure(output, name):
    match = re.search(rf"^FIGURE {name} (\S+)", output, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim-run", default=os.environ.get("CHECK_SIM_RUN", ""))
    args = parser.parse_args()
    failures = 0

    def expect(title, ok, detail=""):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {title}{'  ' + detail if detail else ''}")
        failures += not ok

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        # The RTL with one more register stage ahead of fab_rx, as a netlist
        late = []
        for path in json.loads((ROOT / "design.json").read_text())["files"]:
            text = (ROOT / path).read_text()
            if Path(path).name == "htl.sv":
                text = re.sub(r"^module htl\b", "module htl_core", text, count=1, flags=re.M)
            copy = folder / "late" / Path(path).name
            copy.parent.mkdir(exist_ok=True)
            copy.write_text(text)
            late.append(str(copy))
        late.append(str(ROOT / "tests" / "checks" / "htl_late_rx.sv"))
        build = folder / "build"
        code, output = check(["--netlist", *late, "--sim-run", args.sim_run, "--build", str(build)])
        rtl = figure(output, "rx_port_latency_rtl_max_cycles")
        netlist = figure(output, "rx_port_latency_netlist_max_cycles")
        expect("one cycle more at fab_rx fails", code == 1 and "exceeds the RTL's" in output
               and rtl is not None and netlist == rtl + 1,
               f"exit {code}, RTL {rtl}, netlist {netlist}")
        if code != 1 or netlist is None:
            print(output.rstrip())

        # Logs: equal latency passes, a failed or silent run fails
        rtl_log = build / "rtl.log"
        if rtl_log.is_file():
            code, output = check(["--rtl-log", str(rtl_log), "--netlist-log", str(rtl_log)])
            expect("equal latency passes", code == 0 and "LATENCY PASS" in output, f"exit {code}")
            text = rtl_log.read_text()
            failed = folder / "failed.log"
            failed.write_text(text.replace("BENCH PASS", "BENCH FAIL workload: 1 errors"))
            code, output = check(["--rtl-log", str(rtl_log), "--netlist-log", str(failed)])
            expect("failed netlist run fails", code == 1 and "did not pass" in output, f"exit {code}")
            # the link comes up one core cycle later after the replay's training
            events = re.findall(r"^\[(\d+)\] far end .*link up.*$", text, re.M)
            slow = folder / "slow.log"
            if events:
                later = f"[{int(events[-1]) + 709}]"
                slow.write_text(text.replace(f"[{events[-1]}]", later, 1))
            code, output = check(["--rtl-log", str(rtl_log), "--netlist-log", str(slow)])
            expect("link up one cycle later after the replay fails",
                   bool(events) and code == 1 and "events come later" in output, f"exit {code}")
            silent = folder / "silent.log"
            silent.write_text(re.sub(r"^receive latency at the ports.*$", "", text, flags=re.M))
            code, output = check(["--rtl-log", str(rtl_log), "--netlist-log", str(silent)])
            expect("run without the latency line fails", code == 1 and "no receive latency" in output,
                   f"exit {code}")
        else:
            expect("RTL run left its log", False, str(rtl_log))

        code, output = check(["--netlist", str(folder / "missing.v"), "--sim-run", args.sim_run])
        expect("missing netlist fails", code != 0 and "no netlist" in output, f"exit {code}")

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
