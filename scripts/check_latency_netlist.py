#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_latency_netlist.py        receive and replay latency on a netlist
# ----------------------------------------------------------------------------
"""Receive and replay latency on a netlist, every case, beside the RTL.

The probe reads the gearbox beat register and the transmit FIFO write
register through a tap. For a netlist the tap is written from the flops that
keep those registers' names, read at their outputs.
"""

import argparse
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "latency"))

import check_scan_shift  # noqa: E402
import run_latency  # noqa: E402

# ============================================================================
# Tap
# ============================================================================

# tap signal, register it comes from, width
TAP_SIGNALS = [
    ("beat_valid",       "u_rx_gearbox.probe_valid",            1),
    ("beat_dword_valid", "u_rx_gearbox.probe_dword_valid",      4),
    ("beat_ctl",         "u_rx_gearbox.probe_ctl",              4),
    ("beat_sublink",     "u_rx_gearbox.probe_sublink_of_dword", 4),
    ("beat_dword",       "u_rx_gearbox.probe_dword",          128),
    ("lane_valid",       "u_tx_crc.lane_valid",                 1),
    ("lane_cad",         "u_tx_crc.lane_cad",                 128),
    ("lane_ctl",         "u_tx_crc.lane_ctl",                  16),
]

# a flop instance: cell, register name and bit, then its pins
INSTANCE = re.compile(r"^\s*(\w+)\s+\\(u_\w+\.\w+)(?:\[(\d+)\])?\$\S*\s+\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def net_reference(net):
    net = net.strip()
    return f"htl_tb.dut.{net} " if net.startswith("\\") else f"htl_tb.dut.{net}"


def flop_outputs(netlist_files):
    """{(register, bit): expression} for every flop with a clock pin."""
    wanted = {register for _, register, _ in TAP_SIGNALS}
    outputs = {}
    for path in netlist_files:
        for cell, register, bit, pins in INSTANCE.findall(Path(path).read_text()):
            if register not in wanted:
                continue
            connections = dict(PIN.findall(pins))
            if "CLK" not in connections:
                continue
            if "QN" in connections:
                expression = f"~{net_reference(connections['QN'])}"
            elif "Q" in connections:
                expression = net_reference(connections["Q"])
            else:
                continue
            outputs[(register, int(bit) if bit else None)] = expression
    return outputs


def deskew_cycles():
    text = (ROOT / "rtl" / "htl_rx_gearbox.sv").read_text()
    match = re.search(r"PROBE_DESKEW_CYCLES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError("PROBE_DESKEW_CYCLES not found in the gearbox")
    return int(match.group(1))


def write_tap(netlist_files, path):
    """Write the netlist tap; returns the registers or bits not found."""
    outputs = flop_outputs(netlist_files)
    missing = []
    lines = [
        "// netlist tap, written by check_latency_netlist.py",
        "",
        "module htl_latency_tap;",
        "",
        "  localparam bit HAS_REPLAY_FLAG = 1'b0;",
        "",
        f"  int deskew_cycles = {deskew_cycles()};",
        "",
    ]
    for signal, register, width in TAP_SIGNALS:
        lines.append(f"  wire [{width - 1}:0] {signal};")
        for bit in range(width):
            key = (register, bit if width > 1 or (register, 0) in outputs else None)
            if key not in outputs:
                missing.append(f"{register}[{bit}]" if width > 1 else register)
                continue
            lines.append(f"  assign {signal}[{bit}] = {outputs[key]};")
    lines += ["", "  wire replay_write = 1'b0;", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return missing

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", nargs="+", type=Path, help="netlist files that replace the RTL")
    parser.add_argument("--sim-run", default=os.environ.get("CHECK_SIM_RUN", ""),
                        help="simulator command, taking the top module, files and plusargs")
    parser.add_argument("--cells", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "verilog" / "stdcell")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "latency")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run may take")
    parser.add_argument("--case", action="append", choices=list(run_latency.CASES), help="run only this case")
    parser.add_argument("--no-rtl", action="store_true", help="leave out the RTL runs beside the netlist's")
    parser.add_argument("--netlist-logs", type=Path, help="judge the netlist logs in this folder instead")
    args = parser.parse_args()

    names = args.case or list(run_latency.CASES)
    args.build.mkdir(parents=True, exist_ok=True)
    columns = {}
    if args.netlist_logs:
        netlist_logs = {name: args.netlist_logs / name / "run.log" for name in names}
    else:
        if not args.sim_run:
            print("latency: FAIL, no simulator command (CHECK_SIM_RUN)")
            return 2
        missing = [path for path in args.netlist or [] if not path.is_file()]
        if not args.netlist or missing:
            print(f"latency: FAIL, no netlist at {missing[0] if missing else 'none given'}")
            return 2
        for path in args.netlist:
            print(f"latency: netlist {path}, written {time.ctime(path.stat().st_mtime)}")

        # tap from the netlist's flops
        tap = args.build / "htl_latency_tap_netlist.sv"
        missing = write_tap(args.netlist, tap)
        if missing:
            print(f"latency: FAIL, {len(missing)} probe flops not found in the netlist, "
                  f"first {', '.join(missing[:4])}")
            return 1

        # RTL, then the netlist with the kit's cell models under every flavour's names
        start = time.time()
        if not args.no_rtl:
            _, rtl, _, _, _, _ = run_latency.bench_files()
            rtl_logs = run_latency.run_all(args.sim_run, rtl, run_latency.HERE / "htl_latency_tap.sv",
                                           args.build / "rtl", args.jobs, args.timeout, names)
            columns["RTL"], _ = run_latency.verdicts(rtl_logs, "RTL")
        cells = check_scan_shift.flavour_models(args.cells, args.build)
        netlist_logs = run_latency.run_all(args.sim_run, cells + args.netlist, tap, args.build / "netlist",
                                           args.jobs, args.timeout, names)
        print(f"latency: {len(names)} cases took {time.time() - start:.0f} s")

    # Only the netlist is judged: the RTL may have moved on since the netlist
    # was made, so its column is shown for comparison.
    columns["netlist"], failed = run_latency.verdicts(netlist_logs, "netlist")
    run_latency.table(columns)
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
