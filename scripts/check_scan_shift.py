#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py             shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Shift random bits through every scan chain of the layout's netlist.

Each chain must return its input after exactly its traced length. ASAP7's
scan flops have only QN, so a chain inverts once for each flop and each
inverter on it, and the expected polarity comes from the trace.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PATTERN_BITS = 256
SCAN_FLOP    = re.compile(r"^SDF[HL]x\d")
BUFFER       = re.compile(r"^(BUF|HB)")
INVERTER     = re.compile(r"^(INV|CKINV)")
FLAVOUR      = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KIT_MODELS   = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]


# ============================================================================
# Netlist reading
# ============================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def split_statements(text):
    # Statements end at ';' outside escaped names.
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    escaped = False
    for char in text:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)


def connections(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            position = start + 1
            continue
        index = start + match.end()
        depth = 1
        value = []
        escaped = False
        while index < len(body) and depth:
            char = body[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            if depth:
                value.append(char)
            index += 1
        pins[match.group(1)] = "".join(value).strip()
        position = index


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    instances = {}
    assigns = {}
    ports = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for item in split_statements(match.group(1)):
        item = item.strip()
        if not item:
            continue
        head = item.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", item)
            for name in re.sub(r"\[\d+:\d+\]", "", item).split(None, 1)[1].split(","):
                ports[name.strip()] = (head, int(width.group(1)) + 1 if width else 1)
            continue
        if head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            left, _, right = item[len("assign"):].partition("=")
            assigns[net_name(left)] = net_name(right)
            continue
        found = statement.match(item)
        if found:
            instances[net_name(found.group(2))] = (found.group(1), connections(found.group(3)))
        elif not item.startswith("("):
            raise ValueError(f"statement not understood: {item[:80]}")
    return instances, assigns, ports


def model_outputs(cells_dir):
    outputs = {}
    for name in KIT_MODELS:
        text = (Path(cells_dir) / name).read_text()
        for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            outputs[module] = {pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                               for pin in line.split(",")}
    return outputs


def kit_name(master):
    return FLAVOUR.sub("_ASAP7_75t_R", master)


# ============================================================================
# Chains
# ============================================================================

def trace_chains(instances, assigns, ports, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in outputs.get(kit_name(master), ()):
            if pin in pins and pins[pin]:
                drivers[net_name(pins[pin])] = (name, pin)

    count = ports.get("scan_in", ("input", 0))[1]
    chains = {}
    for number in range(count):
        net = f"scan_out[{number}]"
        members = []
        inversions = 0
        problem = None
        seen = set()
        while True:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            if net == f"scan_in[{number}]":
                break
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master):
                members.append(name)
                inversions += pin == "QN"
                net = net_name(pins.get("SI", ""))
            elif INVERTER.match(master):
                inversions += 1
                net = net_name(pins.get("A", ""))
            elif BUFFER.match(master):
                net = net_name(pins.get("A", ""))
            else:
                problem = f"{name} ({master}) lies on the chain"
                break
        chains[number] = {"members": list(reversed(members)), "inverted": inversions % 2,
                          "problem": problem}
    return chains


# ============================================================================
# Simulation
# ============================================================================

def flavour_models(cells_dir, build):
    # The kit models only the RVT names; the other flavours are the same
    # functions under their own names.
    files = []
    for name in KIT_MODELS:
        text = (Path(cells_dir) / name).read_text()
        for flavour in ("R", "L", "SL"):
            target = build / "cells" / f"{flavour}_{name}"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text if flavour == "R" else
                              re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    return files


def simulate(args, netlist, cycles, build):
    files = flavour_models(args.cells, build) + [Path(path) for path in args.macro_models]
    files += [Path(netlist), ROOT / "tests" / "scan_shift" / "htl_scan_shift_tb.sv"]
    command = shlex.split(args.sim_run) + ["htl_scan_shift_tb"] + [str(path.resolve()) for path in files]
    command += [f"+cycles={cycles}", f"+seed={args.seed}"]
    (build / "sim.cmd").write_text(" ".join(shlex.quote(part) for part in command) + "\n")
    start = time.time()
    with open(build / "sim.log", "w") as log:
        result = subprocess.run(command, cwd=build, stdout=log, stderr=subprocess.STDOUT)
    print(f"scan: simulation took {time.time() - start:.0f} s, log {build / 'sim.log'}")
    return result.returncode, (build / "sim.log").read_text()


def read_shift(text, count):
    lines = re.findall(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", text, re.M)
    outputs = [line[1][::-1] for line in lines]
    inputs = [line[2][::-1] for line in lines]
    if any(len(item) != count for item in outputs + inputs):
        raise ValueError("scan port width differs from the chain count")
    return outputs, inputs


def compare(number, length, inverted, outputs, inputs):
    def matches(lag, flip):
        window = range(max(0, len(inputs) - lag - PATTERN_BITS), len(inputs) - lag)
        return all(outputs[cycle + lag][number] == str(int(inputs[cycle][number]) ^ flip)
                   for cycle in window)

    if length + PATTERN_BITS <= len(inputs) and matches(length, inverted):
        return None
    for lag in range(0, len(inputs) - PATTERN_BITS):
        for flip in (0, 1):
            if matches(lag, flip):
                return (f"bits come out after {lag} cycles{' inverted' if flip else ''}, "
                        f"expected {length}{' inverted' if inverted else ''}")
    return "the shifted bits never come out"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="Verilog netlist of the layout")
    source.add_argument("--def", dest="def_file", type=Path,
                        help="DEF of the layout, written out as Verilog first")
    parser.add_argument("--top", default="htl")
    parser.add_argument("--sim-run", default=os.environ.get("CHECK_SIM_RUN", ""),
                        help="simulator command, taking the top module, files and plusargs")
    parser.add_argument("--cells", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "verilog" / "stdcell")
    parser.add_argument("--macro-models", nargs="+",
                        default=sorted(str(path) for path in (ROOT / "rtl" / "macros").glob("*.v")))
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.def_file:
        if not args.def_file.is_file():
            print(f"scan: FAIL, no DEF at {args.def_file}")
            return 2
        netlist = args.build / "layout.v"
        if not write_verilog(args, netlist):
            return 2
    if not netlist.is_file():
        print(f"scan: FAIL, no netlist at {netlist}")
        return 2
    if not args.sim_run:
        print("scan: FAIL, no simulator command (CHECK_SIM_RUN)")
        return 2
    print(f"scan: {args.def_file or netlist}, written "
          f"{time.ctime((args.def_file or netlist).stat().st_mtime)}")

    # Chains in the netlist
    try:
        instances, assigns, ports = read_netlist(netlist, args.top)
    except ValueError as error:
        print(f"scan: FAIL, {error}")
        return 2
    chains = trace_chains(instances, assigns, ports, model_outputs(args.cells))
    if not chains:
        print("scan: FAIL, the netlist has no scan_in port")
        return 2
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    on_chain = [name for chain in chains.values() for name in chain["members"]]
    off_chain = flops - set(on_chain)
    twice = len(on_chain) - len(set(on_chain))

    # Shift
    longest = max(len(chain["members"]) for chain in chains.values())
    cycles = longest + PATTERN_BITS + 8
    code, log = simulate(args, netlist, cycles, args.build)
    try:
        outputs, inputs = read_shift(log, len(chains))
    except ValueError as error:
        print(f"scan: FAIL, {error}")
        return 2
    ran = code == 0 and "SHIFT DONE" in log and len(inputs) == cycles
    if not ran:
        print(f"scan: FAIL, the simulation ended with {code} after {len(inputs)} of {cycles} cycles")
        for line in [line for line in log.splitlines() if "rror" in line][:10]:
            print(f"  {line}")

    # Report
    failed = not ran
    print(f"{'chain':>5} {'length':>7} {'polarity':>9}  result")
    for number, chain in chains.items():
        length = len(chain["members"])
        verdict = chain["problem"]
        if verdict is None and ran:
            verdict = compare(number, length, chain["inverted"], outputs, inputs)
        failed |= verdict is not None
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"{number:>5} {length:>7} {polarity:>9}  {verdict or 'pass'}")
    print(f"scan: {len(flops)} scan flops, {len(set(on_chain))} on chains")
    if off_chain:
        print(f"scan: FAIL, {len(off_chain)} scan flops on no chain, such as {sorted(off_chain)[0]}")
        failed = True
    if twice:
        print(f"scan: FAIL, {twice} scan flops on two chains")
        failed = True
    if not flops:
        print("scan: FAIL, no scan flops")
        failed = True
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"SCAN {'FAIL' if failed else 'PASS'}: {len(chains)} chains shifted "
          f"{PATTERN_BITS} random bits each")
    return 1 if failed else 0


def write_verilog(args, netlist):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"]
    lefs += [platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    lefs += [platform / f"{macro}.lef" for macro in
             ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
    script = args.build / "write_verilog.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs)
                      + f"read_def {args.def_file.resolve()}\n"
                      + f"write_verilog {netlist.resolve()}\n")
    with open(args.build / "write_verilog.log", "w") as log:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        print(f"scan: FAIL, the DEF could not be written as Verilog, see {args.build}/write_verilog.log")
        return False
    return True


if __name__ == "__main__":
    sys.exit(main())
