#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py              placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

UTILIZATION      = 0.62
UTILIZATION_TOL  = 0.015
TOP_SIGNAL_LAYER = 7            # M7
PAIR_ORIENTS     = {"N": "pins west", "FN": "pins east"}
CHAIN_CLOCKS     = {**{chain: "core_clk" for chain in range(8)},
                    8: "phy_rx_clk0", 9: "phy_rx_clk1", 10: "phy_rx_clk2",
                    11: "phy_rx_clk3", 12: "phy_tx_clk", 13: "ring_clk"}
BALANCE          = 0.01         # core chains within 1 % (and one flop)
TRANSPARENT      = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS      = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# ============================================================================
# Reading
# ============================================================================

def read_lef(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2)).group(1)
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind)
    return sizes


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                 text, re.M)]
    components = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {"master": master, "placed": bool(place),
                            "x": int(place.group(2)) if place else 0,
                            "y": int(place.group(3)) if place else 0,
                            "orient": place.group(4) if place else None}
    design["components"] = components
    pins = {}
    for entry in sections(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match or re.search(r"USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"DIRECTION (\w+)", entry)
        pins[match.group(1)] = {"layer": layer.group(1) if layer else None,
                                "direction": direction.group(1) if direction else None,
                                "x": int(place.group(2)) if place else None,
                                "y": int(place.group(3)) if place else None}
    design["pins"] = pins
    nets = {}
    layers = {}
    for entry in sections(text, "NETS").split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", entry.split("+ ROUTED")[0])
        layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    design["nets"] = nets
    design["net_layers"] = layers
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, title, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {title}{'  ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def core_box(design):
    xs = [x for x, _, _, _ in design["rows"]] + [x + count * step for x, _, count, step in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]]
    row_height = sorted(set(ys))[1] - sorted(set(ys))[0]
    return min(xs), min(ys), max(xs), max(ys) + row_height


def check_utilization(report, design, sizes):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0) / dbu ** 2
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
               for item in design["components"].values() if item["master"] in sizes)
    unknown = {item["master"] for item in design["components"].values()
               if item["master"] not in sizes}
    report.check(not unknown, "every master has a LEF size", ", ".join(sorted(unknown)[:5]))
    utilization = used / core
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOL,
                 "utilization at placement start",
                 f"{utilization:.3f} against {UTILIZATION} +- {UTILIZATION_TOL}")


def macro_boxes(design, sizes):
    dbu = design["dbu"]
    boxes = {}
    for name, item in design["components"].items():
        size = sizes.get(item["master"])
        if size and size[2] == "BLOCK":
            boxes[name] = (item["x"], item["y"], item["x"] + round(size[0] * dbu),
                           item["y"] + round(size[1] * dbu), item["orient"])
    return boxes


def check_macros(report, design, sizes, halo):
    dbu = design["dbu"]
    boxes = macro_boxes(design, sizes)
    report.check(len(boxes) == 28, "28 macros placed", f"{len(boxes)} found")

    # Inside the core, apart from each other
    x0, y0, x1, y1 = core_box(design)
    outside = [name for name, (bx0, by0, bx1, by1, _) in boxes.items()
               if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1]
    report.check(not outside, "macros inside the core", " ".join(outside[:3]))

    # Keep-out: no standard cell within the halo of a macro
    margin = round(halo * dbu)
    intruders = []
    for name, item in design["components"].items():
        size = sizes.get(item["master"])
        if not size or size[2] == "BLOCK" or not item["placed"]:
            continue
        cx0, cy0 = item["x"], item["y"]
        cx1, cy1 = cx0 + round(size[0] * dbu), cy0 + round(size[1] * dbu)
        for bx0, by0, bx1, by1, _ in boxes.values():
            if cx0 < bx1 + margin and cx1 > bx0 - margin and cy0 < by1 + margin and cy1 > by0 - margin:
                intruders.append(name)
                break
    report.check(not intruders, f"no cell within the {halo} um macro keep-out",
                 f"{len(intruders)} cells, such as {' '.join(intruders[:3])}" if intruders else "")

    # Orientation and pin pairs: pins on the west edge (N) or mirrored to
    # the east (FN), each macro facing one partner across a channel
    bad = [name for name, box in boxes.items() if box[4] not in PAIR_ORIENTS]
    report.check(not bad, "macro orientations N or FN only", " ".join(bad[:3]))
    unpaired = []
    for name, (bx0, by0, bx1, by1, orient) in boxes.items():
        if orient != "FN":
            continue
        partners = [other for other, (ox0, oy0, _, oy1, oorient) in boxes.items()
                    if oorient == "N" and min(oy1, by1) - max(oy0, by0) > 0.9 * (by1 - by0)
                    and ox0 > bx1
                    and not any(mx0 > bx1 and mx0 < ox0 and my0 < oy1 and my1 > oy0
                                for mx0, my0, _, my1, _ in boxes.values())]
        if not partners:
            unpaired.append(name)
    facing_east = sum(1 for box in boxes.values() if box[4] == "FN")
    facing_west = sum(1 for box in boxes.values() if box[4] == "N")
    report.check(not unpaired and facing_east == facing_west,
                 "macros in pin pairs, pin edges facing across a channel",
                 f"{len(unpaired)} unpaired, {facing_east} east-facing, {facing_west} west-facing")


def south_order():
    def bits(name, width, first=0):
        return [f"{name}[{index}]" for index in range(first, width)]
    order = []
    for label in ["RX0", "TX0", "RX1", "TX1", "SB", "RX2", "TX2", "RX3", "TX3"]:
        lane = label[2:]
        if label.startswith("RX"):
            order += (bits(f"phy_rx_cad{lane}", 32) + bits(f"phy_rx_ctl{lane}", 8)
                      + [f"phy_rx_clk{lane}"] + bits(f"phy_rx_cad{lane}", 64, 32))
        elif label.startswith("TX"):
            order += (bits(f"phy_tx_cad{lane}", 32) + bits(f"phy_tx_ctl{lane}", 8)
                      + bits(f"phy_tx_cad{lane}", 64, 32))
        else:
            order += (bits("phy_sb_rx_en", 4) + bits("phy_sb_tx_en", 4)
                      + bits("phy_sb_freq_sel", 4) + ["phy_sb_freq_req", "phy_tx_clk",
                      "phy_sb_freq_ack"] + bits("phy_sb_rx_lock", 4)
                      + ["phy_sb_tx_lock", "phy_rst_n"])
    return order


def north_group(name):
    for prefix, group in (("ring_", 0), ("fab_rx_", 1), ("core_", 2), ("fab_tx_", 3),
                          ("scan_", 4), ("test_", 4)):
        if name.startswith(prefix):
            return group
    return None


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.check(not unplaced, "every port placed", " ".join(unplaced[:3]))
    south = sorted((pin["x"], name) for name, pin in pins.items()
                   if pin["y"] is not None and pin["y"] - y0 < (y1 - y0) / 4)
    north = sorted((pin["x"], name) for name, pin in pins.items()
                   if pin["y"] is not None and y1 - pin["y"] < (y1 - y0) / 4)
    others = len(pins) - len(south) - len(north) - len(unplaced)
    report.check(others == 0, "ports on the north and south edges only", f"{others} elsewhere")

    expected = south_order()
    actual = [name for _, name in south]
    first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
    report.check(actual == expected, "south edge in the PHY pin order, west to east",
                 "" if actual == expected else
                 f"position {first}: {actual[first] if first is not None and first < len(actual) else 'end'}"
                 f" where {expected[first] if first is not None and first < len(expected) else 'end'} belongs")

    groups = [north_group(name) for _, name in north]
    report.check(None not in groups and groups == sorted(groups),
                 "north edge: ring, fabric receive, core, fabric transmit, scan and test, west to east")
    middle = (x0 + x1) / 2
    west_half = all(pin_x < middle for pin_x, name in north if name.startswith("fab_rx_"))
    east_half = all(pin_x > middle for pin_x, name in north if name.startswith("fab_tx_"))
    report.check(west_half and east_half, "fab_rx_ in the west half, fab_tx_ in the east half")
    core_x = [pin_x for pin_x, name in north if name.startswith("core_")]
    centred = core_x and all(abs(x - middle) < 0.05 * (x1 - x0) for x in core_x)
    report.check(bool(centred), "core_clk and core_rst_n at the centre of the north edge")
    high = [name for name, pin in pins.items()
            if pin["layer"] and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER]
    report.check(not high, "ports on M7 or below", " ".join(high[:3]))


def check_routing_layers(report, design, config):
    settings = dict(re.findall(r"^export (MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)",
                               Path(config).read_text(), re.M))
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top.startswith("M") and int(top[1:]) <= TOP_SIGNAL_LAYER,
                 "flow routes signals no higher than M7", f"MAX_ROUTING_LAYER = {top or 'unset'}")
    high = [name for name, layers in design["net_layers"].items()
            if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers)]
    report.check(not high, "no signal wire above M7", " ".join(high[:3]))


def check_scan(report, design):
    components = design["components"]
    pins = design["pins"]
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
            if comp == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                drivers[net] = (comp, pin)

    def walk_back(comp, pin):
        # through buffers, inverters and clock gates to a flop output or a port
        for _ in range(64):
            net = pin_net.get((comp, pin))
            if net is None or net not in drivers:
                return None
            driver, driver_pin = drivers[net]
            if driver == "PIN":
                return ("PIN", driver_pin)
            master = components[driver]["master"]
            if master.startswith("SDF"):
                return (driver, driver_pin)
            if master.startswith("ICG"):
                comp, pin = driver, "CLK"
            elif TRANSPARENT.match(master):
                comp, pin = driver, "A"
            else:
                return (driver, master)
        return None

    flops = [name for name, item in components.items() if item["master"].startswith("SDF")]
    clock = {}
    for flop in flops:
        root = walk_back(flop, "CLK")
        clock[flop] = root[1] if root and root[0] == "PIN" else None
    unclocked = [flop for flop in flops if clock[flop] is None]
    report.check(not unclocked, "every scan flop clocked from a port", " ".join(unclocked[:3]))

    chains = {}
    on_chain = set()
    broken = []
    for number in range(len(CHAIN_CLOCKS)):
        members = []
        net = next((net for net, conn in design["nets"].items()
                    if ("PIN", f"scan_out[{number}]") in conn), None)
        if net is None or net not in drivers:
            broken.append(number)
            continue
        comp, pin = drivers[net]
        while comp != "PIN":
            master = components[comp]["master"]
            if master.startswith("SDF"):
                if comp in on_chain:
                    broken.append(number)
                    break
                members.append(comp)
                on_chain.add(comp)
                point = walk_back(comp, "SI")
            elif TRANSPARENT.match(master):
                point = walk_back(comp, "A")
            else:
                point = None
            if point is None or (point[0] != "PIN" and not components[point[0]]["master"].startswith("SDF")):
                broken.append(number)
                break
            comp, pin = point
        else:
            if pin != f"scan_in[{number}]":
                broken.append(number)
        chains[number] = list(reversed(members))
    report.check(not broken, f"{len(CHAIN_CLOCKS)} chains from scan_in[n] to scan_out[n]",
                 f"broken: {broken}" if broken else
                 f"{sum(len(chain) for chain in chains.values())} flops")
    left = [flop for flop in flops if flop not in on_chain]
    report.check(not left, "every scan flop on a chain", f"{len(left)} off chain")

    mixed = [number for number, chain in chains.items()
             if {clock.get(flop) for flop in chain} != {CHAIN_CLOCKS[number]}]
    report.check(not mixed, "each chain on its own clock, as the contract assigns",
                 f"chains {mixed}" if mixed else "")
    lengths = [len(chains.get(number, [])) for number in range(8)]
    spread = max(lengths) - min(lengths)
    report.check(spread <= max(1, BALANCE * max(lengths)), "core_clk chains balanced",
                 f"{min(lengths)} to {max(lengths)} flops")
    sync_ends = [number for number, chain in chains.items()
                 if chain and "stage1_reg" in chain[-1]]
    report.check(not sync_ends, "no chain ends on a synchronizer's first stage",
                 f"chains {sync_ends}" if sync_ends else "")

    enables = [flop for flop in flops if walk_back(flop, "SE") != ("PIN", "scan_en")]
    report.check(not enables, "every scan enable fed from scan_en through buffers only",
                 f"{len(enables)} not")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True, help="design at placement start")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    report = Report()
    start = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)

    settings = dict(re.findall(r"^export (\w+)\s*=\s*(.*?)\s*$", Path(args.config).read_text(), re.M))
    halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))

    check_utilization(report, start, sizes)
    check_macros(report, placed, sizes, halo)
    check_pins(report, placed)
    check_routing_layers(report, placed, args.config)
    check_scan(report, placed)

    print(f"{report.failures} of the checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
