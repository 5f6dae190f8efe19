#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_readback.py             hand-off views read back and compared
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import read_pins  # noqa: E402

CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
MACROS = {"fakeram_256x64": 8, "fakeram7_256x32": 4, "fakeregfile_128x64": 16}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}

# Port groups: name, direction, ports, clock and whether the constraints
# count the group's delay from the clock's mean arrival at the registers.
GROUPS = [
    ("fab_in",  "input",  "fab_*",                    "core_clk",    True),
    ("fab_out", "output", "fab_*",                    "core_clk",    True),
    ("rx0_in",  "input",  "phy_rx_cad0 phy_rx_ctl0", "phy_rx_clk0", False),
    ("rx1_in",  "input",  "phy_rx_cad1 phy_rx_ctl1", "phy_rx_clk1", False),
    ("rx2_in",  "input",  "phy_rx_cad2 phy_rx_ctl2", "phy_rx_clk2", False),
    ("rx3_in",  "input",  "phy_rx_cad3 phy_rx_ctl3", "phy_rx_clk3", False),
    ("tx_out",  "output", "phy_tx_cad* phy_tx_ctl*",  "phy_tx_clk",  False),
    ("ring_in", "input",  "ring_in_*",                "ring_clk",    True),
    ("ring_out", "output", "ring_out_*",              "ring_clk",    True),
]

GROUP_PATTERNS = {
    "fab_in":   r"fab_\w+(\[\d+\])?",
    "fab_out":  r"fab_\w+(\[\d+\])?",
    "rx0_in":   r"phy_rx_(cad|ctl)0\[\d+\]",
    "rx1_in":   r"phy_rx_(cad|ctl)1\[\d+\]",
    "rx2_in":   r"phy_rx_(cad|ctl)2\[\d+\]",
    "rx3_in":   r"phy_rx_(cad|ctl)3\[\d+\]",
    "tx_out":   r"phy_tx_(cad|ctl)\d\[\d+\]",
    "ring_in":  r"ring_in_\w+(\[\d+\])?",
    "ring_out": r"ring_out_\w+(\[\d+\])?",
}


# ============================================================================
# Abstract against the DEF
# ============================================================================


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    name = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif name:
                    pins[name].append((layer, box))
    if size is None:
        raise SystemExit(f"readback: no SIZE in {path}")
    return size, pins, obstructions


def supply_ports(def_path):
    counts = {}
    current = None
    in_pins = False
    with open(def_path) as stream:
        for line in stream:
            if re.match(r"\s*PINS\s+\d+", line):
                in_pins = True
                continue
            if not in_pins:
                continue
            if re.match(r"\s*END PINS", line):
                break
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                current = found.group(1)
            found = re.search(r"LAYER\s+(\S+)", line)
            if found and current in ("VDD", "VSS"):
                counts.setdefault(current, {}).setdefault(found.group(1), 0)
                counts[current][found.group(1)] += 1
    return counts


def check_abstract(lef_path, def_path):
    faults = []
    size, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins = read_pins(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"LEF  size {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um")
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        faults.append("LEF size differs from the DEF's die")

    signal = {name: shapes for name, shapes in lef_pins.items() if name not in ("VDD", "VSS")}
    placed = {pin["name"]: pin for pin in def_pins if pin["name"] not in ("VDD", "VSS")}
    missing = sorted(set(placed) - set(signal))
    extra = sorted(set(signal) - set(placed))
    if missing:
        faults.append(f"{len(missing)} DEF pins missing from the LEF, first {missing[:3]}")
    if extra:
        faults.append(f"{len(extra)} LEF pins not in the DEF, first {extra[:3]}")
    moved = []
    for name in sorted(set(signal) & set(placed)):
        pin = placed[name]
        layers = {layer for layer, _ in signal[name]}
        centres = [(box[0] + box[2]) / 2 for _, box in signal[name]]
        lows = [box[1] for _, box in signal[name]]
        if layers != {pin["layer"]} or min(abs(centre - pin["x"]) for centre in centres) > 1e-3 \
                or min(abs(low - pin["y_low"]) for low in lows) > 1e-3:
            moved.append(name)
    print(f"LEF  {len(signal)} signal pins, DEF {len(placed)}, {len(moved)} differ in layer or place")
    if moved:
        faults.append(f"{len(moved)} pins differ in layer or place, first {moved[:3]}")

    supplies = supply_ports(def_path)
    for net in ("VDD", "VSS"):
        layers = sorted({layer for layer, _ in lef_pins.get(net, [])})
        count = len(lef_pins.get(net, []))
        print(f"LEF  {net} {count} shapes on {', '.join(layers) or 'none'}, "
              f"DEF {', '.join(f'{n} on {layer}' for layer, n in supplies.get(net, {}).items()) or 'none'}")
        if layers != ["M9"] or count != supplies.get(net, {}).get("M9", -1):
            faults.append(f"{net} pins are not the DEF's M9 straps")

    for layer in sorted(obstructions):
        boxes = obstructions[layer]
        whole = any(abs(box[2] - box[0] - width) < 1e-3 and abs(box[3] - box[1] - height) < 1e-3 for box in boxes)
        print(f"LEF  obstruction {layer}: {len(boxes)} shapes{', whole die' if whole else ''}")
    if not SIGNAL_LAYERS <= set(obstructions):
        faults.append(f"obstructions miss {sorted(SIGNAL_LAYERS - set(obstructions))}")
    if set(obstructions) - SIGNAL_LAYERS - {"M8"}:
        faults.append(f"obstructions on {sorted(set(obstructions) - SIGNAL_LAYERS - {'M8'})}")
    return faults


# ============================================================================
# Layout, netlist, parasitics and constraints
# ============================================================================


def check_gds(gds_path, def_path):
    import klayout.db as kdb

    faults = []
    die, _ = read_pins(def_path)
    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "htl":
        return [f"GDS top cells are {[cell.name for cell in tops]}, not htl alone"]
    box = tops[0].dbbox()
    print(f"GDS  top cell htl, {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")
    if any(abs(a - b) > 1e-3 for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
        faults.append("GDS extent differs from the DEF's die")
    placed = {}
    for instance in tops[0].each_inst():
        name = instance.cell.name
        if name in MACROS:
            placed[name] = placed.get(name, 0) + 1
    print(f"GDS  macros {', '.join(f'{placed.get(name, 0)} {name}' for name in MACROS)}")
    if placed != MACROS:
        faults.append("GDS does not hold the 28 SRAM macros")
    return faults


def time_netlist(args, corner, mode, log):
    handoff = Path(args.handoff)
    environment = dict(os.environ, HTL_READBACK_CORNER=corner, HTL_READBACK_SDC=str(handoff / f"htl_{mode}.sdc"),
                       HTL_READBACK_NETLIST=str(handoff / "htl.v"),
                       HTL_READBACK_SPEF=str(handoff / f"htl_{corner}.spef"))
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(Path(__file__).with_suffix(".tcl"))]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    found = {
        "instances": re.search(r"READBACK NETLIST instances (\d+)", text),
        "unannotated": re.search(r"Found (\d+) unannotated drivers", text),
        "setup": re.search(r"worst slack max (\S+)", text),
        "hold": re.search(r"worst slack min (\S+)", text),
    }
    if result.returncode != 0 or not all(found.values()):
        return None
    return {key: float(match.group(1)) for key, match in found.items()}


def signoff_worst(signoff, mode, code):
    worst = {}
    tsv = Path(signoff) / "timing" / mode / code / "sta.tsv"
    if not tsv.exists():
        return None
    with open(tsv) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000
    return worst


def check_netlist(args, build):
    faults = []
    sessions = [(corner, "func") for corner in args.corners]
    if "slow" in args.corners:
        sessions.append(("slow", "shift"))
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda session: time_netlist(args, *session, build / f"netlist_{session[1]}_{session[0]}.log"),
                                sessions))
    print("\nnetlist, SPEF and SDC as handed off, worst slack in ps against sign-off")
    print(f"{'mode':6s} {'corner':8s} {'cells':>7s} {'unannotated':>11s} {'setup':>8s} {'signoff':>8s} "
          f"{'hold':>7s} {'signoff':>8s}")
    for (corner, mode), figures in zip(sessions, results):
        if figures is None:
            faults.append(f"the netlist could not be timed in {mode} at {corner}")
            continue
        reference = signoff_worst(args.signoff, mode, CORNER_CODES[corner])
        if not reference:
            faults.append(f"no sign-off timing of {mode} at {corner}")
            continue
        print(f"{mode:6s} {corner:8s} {figures['instances']:7.0f} {figures['unannotated']:11.0f} "
              f"{figures['setup']:8.1f} {reference['setup']:8.1f} {figures['hold']:7.1f} {reference['hold']:8.1f}")
    return faults


# ============================================================================
# Liberty views against sign-off's port figures
# ============================================================================


def clock_tree_arcs(model, clock="core_clk"):
    """First entries of the clock port's min and max tree arcs, in ps."""
    text = Path(model).read_text()
    start = text.find(f'pin("{clock}")')
    end = text.find("pin(", start + 10)
    found = {}
    for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\(\"([^\"]+)\"",
                                    text[start:end]):
        found[kind] = float(values.split(",")[0])
    return found


def write_wrapper(netlist, path):
    text = Path(netlist).read_text()
    header = re.search(r"module\s+htl\s*\((.*?)\);(.*?)(?=^\s*(wire|\w+_ASAP7|fake|endmodule)\b)", text, re.S | re.M)
    if not header:
        raise SystemExit(f"readback: no module htl in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", header.group(2), re.M)
    if not declarations:
        raise SystemExit(f"readback: no port declarations in {netlist}")
    lines = ["module htl_wrapper ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in declarations))
    lines.append(");")
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("  htl u_htl (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in declarations))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(declarations)


def signoff_figures(tsv):
    references = {}
    worst = {}
    with open(tsv) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references[fields[1]] = float(fields[3]) * 1000
            elif fields[0] == "slack":
                check = "setup" if fields[1] == "max" else "hold"
                slack = float(fields[4]) * 1000
                end, start = fields[5], fields[6]
                for name, direction, _, _, _ in GROUPS:
                    port = start if direction == "input" else end
                    if re.fullmatch(GROUP_PATTERNS[name], port):
                        key = (name, check)
                        worst[key] = min(worst.get(key, slack), slack)
    return references, worst


def time_view(args, corner, model, wrapper, sdc, groups_file, log):
    environment = dict(os.environ, HTL_READBACK_CORNER=corner, HTL_READBACK_LIB=str(model),
                       HTL_READBACK_WRAPPER=str(wrapper), HTL_READBACK_SDC=str(sdc),
                       HTL_READBACK_GROUPS=str(groups_file))
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(Path(__file__).with_suffix(".tcl"))]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    figures = parse_figures(log)
    if result.returncode != 0 or figures is None or len(figures) != 2 * len(GROUPS):
        print(f"readback: the {corner} session failed, see {log}")
        return None
    return figures


def parse_figures(log):
    figures = {}
    for line in Path(log).read_text().splitlines():
        found = re.match(r"READBACK (\S+) (\d+) setup (\S*) hold (\S*)$", line)
        if found:
            for check, value in (("setup", found.group(3)), ("hold", found.group(4))):
                figures[(found.group(1), check)] = float(value) if value else None
        if line.startswith("READBACK ERROR"):
            print(line)
            return None
    return figures


def write_groups(path):
    Path(path).write_text("".join(f"{name} {direction} {{{ports}}}\n"
                                  for name, direction, ports, _, _ in GROUPS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", help="write the port groups for a timing session and stop")
    parser.add_argument("--handoff", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the same layout")
    parser.add_argument("--signoff", help="output folder of a sign-off run on that layout")
    parser.add_argument("--block", help="folder of port_slack.tcl logs, block_CORNER.log, of that layout")
    parser.add_argument("--sdc", help="functional constraints as signed off")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--build")
    args = parser.parse_args()
    if args.groups:
        write_groups(args.groups)
        return 0
    if not all((args.handoff, args.def_path, args.signoff, args.block, args.sdc, args.build)):
        parser.error("--handoff, --def, --signoff, --block, --sdc and --build are needed")

    handoff = Path(args.handoff)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    faults = []

    faults += check_abstract(handoff / "htl.lef", args.def_path)
    faults += check_gds(handoff / "htl.gds", args.def_path)
    faults += check_netlist(args, build)

    wrapper = build / "htl_wrapper.v"
    ports = write_wrapper(handoff / "htl.v", wrapper)
    groups_file = build / "groups.txt"
    write_groups(groups_file)
    print(f"wrapper with {ports} ports of the routed netlist")

    # The view has no registers for the constraints' mean-arrival procedure to
    # measure, so its port delays count from the clock edge. Sign-off counts
    # them from the mean arrival, which is added back here from its report.
    print("\nport slack in ps, with the port drivers: the view timed in a session of its own, the routed block")
    print("in the flow's timer, and sign-off; then the view less the block, and the block less sign-off")
    print(f"{'corner':8s} {'group':9s} {'check':5s} {'view':>8s} {'block':>8s} {'signoff':>8s} "
          f"{'model':>7s} {'timer':>7s}")
    trees = []
    for corner in args.corners:
        code = CORNER_CODES[corner]
        tsv = Path(args.signoff) / "timing" / "func" / code / "sta.tsv"
        if not tsv.exists():
            faults.append(f"no sign-off timing at {code} ({tsv})")
            continue
        references, signoff = signoff_figures(tsv)
        model = handoff / f"htl_{corner}.lib"
        tree = clock_tree_arcs(model)
        if set(tree) != {"min", "max"}:
            faults.append(f"the {corner} view has no clock-tree arcs on core_clk")
        else:
            trees.append(f"{corner:8s} core_clk tree {tree['min']:.1f} to {tree['max']:.1f} ps at zero input slew")
        figures = time_view(args, corner, model, wrapper, args.sdc, groups_file, build / f"{corner}.log")
        if figures is None:
            faults.append(f"the {corner} view could not be timed")
            continue
        block_log = Path(args.block) / f"block_{corner}.log"
        block = parse_figures(block_log) if block_log.exists() else None
        if not block or len(block) != 2 * len(GROUPS):
            faults.append(f"no block figures at {corner} in {block_log}")
            continue
        for name, direction, _, clock, mean in GROUPS:
            for check in ("setup", "hold"):
                view = figures[(name, check)]
                if view is None:
                    faults.append(f"{corner} {name} {check}: the view times no path")
                    continue
                if mean:
                    shift = references.get(clock)
                    if shift is None:
                        faults.append(f"{corner}: sign-off gives no reference for {clock}")
                        continue
                    later = (direction == "input") == (check == "setup")
                    view = view - shift if later else view + shift
                reference = signoff.get((name, check))
                own = block.get((name, check))
                if reference is None or own is None:
                    faults.append(f"{corner} {name} {check}: sign-off or the block times no such path")
                    continue
                print(f"{corner:8s} {name:9s} {check:5s} {view:8.1f} {own:8.1f} {reference:8.1f} "
                      f"{view - own:7.1f} {own - reference:7.1f}")

    print()
    for line in trees:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    print("PASS hand-off views read back" if not faults else "FAIL hand-off views read back")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
