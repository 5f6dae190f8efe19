#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_run_latency.py             the latency check fails on bad logs
# ----------------------------------------------------------------------------
"""Feed run_latency.py sets of logs that must pass or fail and check its
verdicts."""

import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "scripts"))

import check_latency_netlist  # noqa: E402
import run_latency  # noqa: E402


def good_log(name):
    lines = ["FIGURE rx_latency_max_cycles 14", "FIGURE rx_latency_clear_max_cycles 8"]
    if name == "ganged-32-retry":
        lines = ["FIGURE rx_latency_max_cycles 8", "FIGURE replay_latency_cycles 15"]
    lines.append("receive latency at the ports, link end to fab_rx first dword: max 29.0, mean 28.0 core cycles")
    return "\n".join(lines + ["BENCH PASS", ""])


def write_logs(folder, change=None):
    for name in run_latency.CASES:
        text = good_log(name)
        if change:
            text = change(name, text)
        if text is None:
            continue
        (folder / name).mkdir(parents=True, exist_ok=True)
        (folder / name / "run.log").write_text(text)


TESTS = [
    ("every case within its limits", None, 0),
    ("a case without a log", lambda name, text: None if name == "ganged-4-nonretry" else text, 1),
    ("receive latency 13 in the workload", lambda name, text: text.replace("max_cycles 8", "max_cycles 13")
     if name == "ganged-32-retry" else text, 1),
    ("packet with nothing ahead at 13 at 2 lanes", lambda name, text: text.replace("clear_max_cycles 8",
     "clear_max_cycles 13") if name == "ganged-2-retry" else text, 1),
    ("unganged packet with nothing ahead at 13", lambda name, text: text.replace("clear_max_cycles 8",
     "clear_max_cycles 13") if name == "unganged-8-nonretry" else text, 1),
    ("unganged without a packet that had nothing ahead", lambda name, text: text.replace(
     "FIGURE rx_latency_clear_max_cycles 8\n", "") if name == "unganged-16-retry" else text, 1),
    ("replay latency 17", lambda name, text: text.replace("replay_latency_cycles 15", "replay_latency_cycles 17"), 1),
    ("replay figure missing", lambda name, text: text.replace("FIGURE replay_latency_cycles 15\n", ""), 1),
    ("a run that failed", lambda name, text: text.replace("BENCH PASS", "BENCH FAIL latency: 1 errors")
     if name == "unganged-2-retry" else text, 1),
    ("a figure that is not a number", lambda name, text: text.replace("max_cycles 8", "max_cycles x")
     if name == "ganged-16-retry" else text, 1),
]


# a netlist that keeps the probe registers but one bit of the beat register
def partial_netlist(path):
    lines = ["module htl (core_clk);", " input core_clk;"]
    for signal, register, width in check_latency_netlist.TAP_SIGNALS:
        for bit in range(width):
            if register.endswith("probe_dword") and bit == 77:
                continue
            name = f"{register}[{bit}]" if width > 1 else register
            lines.append(f" DFFHQNx1_ASAP7_75t_R \\{name}$_DFF_P_  (.CLK(core_clk),\n    .QN(n{len(lines)}),\n    .D(d));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command):
    result = subprocess.run([sys.executable] + command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    failed = 0

    def expect(title, code, expected, output, text=""):
        nonlocal failed
        verdict = "ok" if code == expected and text in output else "WRONG"
        failed += verdict != "ok"
        print(f"{title:<50} exit {code}, expected {expected}: {verdict}")
        if verdict != "ok":
            print(output.rstrip())

    # RTL verdicts
    for title, change, expected in TESTS:
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            write_logs(folder, change)
            code, output = run([str(HERE / "run_latency.py"), "--logs", str(folder)])
        expect(title, code, expected, output)

    # netlist verdicts and tap
    script = str(check_latency_netlist.__file__)
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        write_logs(folder / "good")
        code, output = run([script, "--netlist-logs", str(folder / "good"), "--build", str(folder / "build")])
        expect("netlist: every case within its limits", code, 0, output, "LATENCY PASS")
        write_logs(folder / "late", lambda name, text: text.replace("replay_latency_cycles 15",
                                                                    "replay_latency_cycles 17"))
        code, output = run([script, "--netlist-logs", str(folder / "late"), "--build", str(folder / "build")])
        expect("netlist: replay latency 17", code, 1, output, "over its limit")
        netlist = folder / "partial.v"
        partial_netlist(netlist)
        code, output = run([script, "--netlist", str(netlist), "--sim-run", "true", "--build", str(folder / "build")])
        expect("netlist: a probe flop missing", code, 1, output, "u_rx_gearbox.probe_dword[77]")
        code, output = run([script, "--netlist", str(folder / "none.v"), "--sim-run", "true"])
        expect("netlist: no netlist", code, 2, output, "no netlist")

    print("LATENCY CHECK TEST FAIL" if failed else "LATENCY CHECK TEST PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
