#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_clock.py                   clock check must reject a late sink
# ----------------------------------------------------------------------------

import argparse
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_clock.py"


def judge(reports):
    command = [sys.executable, str(SCRIPT), "--report"]
    command += [f"{corner}={path}" for corner, path in reports.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def balanced_tree(path):
    # 44 SRAM clock pins, 2,000 registers and 100 port registers near 360 ps
    generator = random.Random(1)
    lines = ["# corner slow, clock core_clk, late and early arrival in ps"]
    for index in range(44):
        late = 355 + generator.uniform(0, 10)
        lines.append(f"SINK macro - {late:.3f} {late - 30:.3f} u_ram{index}/clk")
    for index in range(2000):
        late = 350 + generator.uniform(0, 20)
        port = "fab" if index < 100 else "-"
        lines.append(f"SINK register {port} {late:.3f} {late - 30:.3f} u_reg{index}/CLK")
    path.write_text("\n".join(lines) + "\n")


def delay_one_sink(source, target, delay=100.0):
    # the register with the median arrival becomes the latest by far
    lines = source.read_text().splitlines()
    registers = sorted((float(line.split()[3]), index) for index, line in enumerate(lines)
                       if line.startswith("SINK register -"))
    _, index = registers[len(registers) // 2]
    fields = lines[index].split()
    fields[3] = f"{float(fields[3]) + delay:.3f}"
    fields[4] = f"{float(fields[4]) + delay:.3f}"
    lines[index] = " ".join(fields)
    target.write_text("\n".join(lines) + "\n")
    return fields[5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-report", type=Path,
                        default=ROOT / "build" / "checks" / "clock" / "slow.sinks",
                        help="a sink report of the layout, also delayed when it exists")
    args = parser.parse_args()
    failures = 0

    def expect(title, ok, detail=""):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {title}{'  ' + detail if detail else ''}")
        failures += not ok

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        # A balanced tree passes, and fails once one sink is 100 ps late
        good = folder / "good.sinks"
        balanced_tree(good)
        code, output = judge({"slow": good})
        expect("balanced tree passes", code == 0 and "CLOCK PASS" in output, f"exit {code}")
        late = folder / "late.sinks"
        name = delay_one_sink(good, late)
        code, output = judge({"slow": late})
        expect(f"{name} 100 ps late fails on skew and insertion",
               code == 1 and "FAIL, skew" in output and "FAIL, insertion" in output,
               f"exit {code}")

        # The layout's own report, with one sink 100 ps late
        if args.layout_report.is_file():
            code, before = judge({"slow": args.layout_report})
            late = folder / "layout_late.sinks"
            name = delay_one_sink(args.layout_report, late)
            code, after = judge({"slow": late})
            skews = [re.search(r"^FIGURE clock_skew_slow_ps (\S+)", output, re.M)
                     for output in (before, after)]
            skews = [float(match.group(1)) if match else None for match in skews]
            grown = None not in skews and skews[1] > skews[0] + 50
            expect(f"layout report with {name} 100 ps late fails on skew",
                   code == 1 and grown and "FAIL, skew" in after,
                   f"exit {code}, skew {skews[0]} before, {skews[1]} after")
        else:
            print(f"note  no layout report at {args.layout_report}, only the built tree was delayed")

        # Reports that cannot be judged fail
        broken = folder / "broken.sinks"
        broken.write_text(good.read_text().replace("SINK register - ", "SINK register - nan-", 1))
        code, output = judge({"slow": broken})
        expect("unreadable arrival fails", code == 1 and "CLOCK FAIL" in output, f"exit {code}")
        garbled = folder / "garbled.sinks"
        garbled.write_text(good.read_text() + "SINK register\n")
        code, output = judge({"slow": garbled})
        expect("line not understood fails", code == 1 and "not understood" in output, f"exit {code}")
        empty = folder / "empty.sinks"
        empty.write_text("# corner slow\n")
        code, output = judge({"slow": empty})
        expect("empty report fails", code == 1 and "no sinks" in output, f"exit {code}")
        code, output = judge({"slow": folder / "missing.sinks"})
        expect("missing report fails", code == 1 and "no sink report" in output, f"exit {code}")
        code, output = subprocess.run([sys.executable, str(SCRIPT), "--def", str(folder / "none.def")],
                                      capture_output=True, text=True).returncode, ""
        expect("missing DEF fails", code != 0, f"exit {code}")

    print("TEST FAIL" if failures else "TEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
