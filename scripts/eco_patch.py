#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py                    functional ECO patch from a new netlist
# ----------------------------------------------------------------------------
"""Write the database edits that bring a kept net's logic into the layout.

The fan-in cone of each kept net is copied from the new netlist down to
register outputs and ports. Each register named with --clear is cleared
while its net is 1 (its D pin is fed by AND(old D, NOT net)), and each one
named with --set is set while its net is 1 (OR(old D, net)). A copied inverter of a
register output is replaced, at run time, by an inverter that the layout
already has on that output, so that the register takes no new load there.
"""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

# ============================================================================
# Names
# ============================================================================

# Gates, nets and registers keep their synthesized names in the record, so
# that each new object can be traced back to the netlist.
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION     = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT           = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
KEYWORDS       = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

REGISTER_OUTPUTS = {"QN", "Q"}
INVERTER         = re.compile(r"^INVx\d+_ASAP7_75t_(\w+)$")
VT_SUFFIX        = re.compile(r"_ASAP7_75t_(\w+)$")


class PatchError(Exception):
    pass


def plain(name):
    """Netlist spelling to plain text: escaped names lose \\ and the space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """Plain name as the layout database and DEF spell it"""
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl_word(text):
    return "{" + text + "}"


# ============================================================================
# Cell pins from LEF
# ============================================================================

def read_lef_pins(paths):
    """{master: {pin: direction}} for the signal pins"""
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = fields[1]
                masters[master] = {}
            elif fields[0] == "PIN" and master:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and master and pin:
                masters[master][pin] = fields[1]
            elif fields[0] == "USE" and master and pin and fields[1] in ("POWER", "GROUND"):
                masters[master].pop(pin, None)
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == master:
                    master = None
    return masters


def is_register(pins):
    return "CLK" in pins and any(pins.get(name) == "OUTPUT" for name in REGISTER_OUTPUTS)


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, lef_pins):
        self.cells = {}          # instance: (master, {pin: net})
        self.drivers = {}        # net: (instance, pin)
        self.loads = {}          # net: [(instance, pin)]
        self.inputs = set()
        self.lef_pins = lef_pins
        self._read(path)

    def _read(self, path):
        current = None
        for line in Path(path).read_text(errors="replace").splitlines():
            if current is None:
                port = PORT.match(line)
                if port:
                    if port.group(1) == "input":
                        self._add_port(port)
                    continue
                start = INSTANCE_START.match(line)
                if start and start.group(1) not in KEYWORDS:
                    current = (start.group(1), plain(start.group(2)), {})
                continue
            if line.strip() == ");":
                self._add_cell(*current)
                current = None
                continue
            connection = CONNECTION.match(line)
            if not connection:
                raise PatchError(f"cannot read the connection '{line.strip()}' of {current[1]}")
            current[2][connection.group(1)] = connection.group(2)

    def _add_port(self, port):
        name = plain(port.group(4))
        if port.group(2) is None:
            self.inputs.add(name)
        else:
            high, low = int(port.group(2)), int(port.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                self.inputs.add(f"{name}[{bit}]")

    def _add_cell(self, master, name, connections):
        pins = {}
        directions = self.lef_pins.get(master)
        if directions is None:
            raise PatchError(f"{name} is a {master}, which no LEF given describes")
        for pin, expression in connections.items():
            # Buses of pins occur only on the memories, which no cone may cross.
            net = plain(expression) if not expression.strip().startswith("{") else None
            pins[pin] = net
            if net is None:
                continue
            if directions.get(pin) == "OUTPUT":
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.cells[name] = (master, pins)

    def master_pins(self, name):
        return self.lef_pins[self.cells[name][0]]


# ============================================================================
# Cones
# ============================================================================

def fan_in_cone(netlist, root):
    """Gates of the cone in order from the leaves, their output nets, and
    the leaves, {net: ("register", instance, pin)} or {net: ("port", port)}
    """
    gates, leaves, seen = [], {}, set()

    def visit(net, path):
        if net in seen:
            return
        seen.add(net)
        if net in netlist.inputs:
            leaves[net] = ("port", net)
            return
        if net not in netlist.drivers:
            raise PatchError(f"{net} has no driver (reached from {root} by {' < '.join(path)})")
        instance, pin = netlist.drivers[net]
        if instance in gates:
            return
        pins = netlist.master_pins(instance)
        master = netlist.cells[instance][0]
        if is_register(pins):
            if pin not in REGISTER_OUTPUTS:
                raise PatchError(f"{net} leaves register {instance} by pin {pin}")
            leaves[net] = ("register", instance, pin)
            return
        if "CLK" in pins or master.startswith(("TIE", "fake")):
            raise PatchError(f"{net} is driven by {instance} ({master}), which the cone cannot copy")
        for input_pin, input_net in netlist.cells[instance][1].items():
            if pins.get(input_pin) != "OUTPUT":
                if input_net is None:
                    raise PatchError(f"{instance}/{input_pin} is not a single net")
                visit(input_net, path + [instance])
        gates.append(instance)

    # One level of recursion for each gate on the longest path
    sys.setrecursionlimit(10000)
    visit(root, [])
    return gates, seen - set(leaves), leaves


def fan_out_registers(netlist, root):
    """Registers whose D logic reads the net"""
    found, seen, queue = set(), {root}, deque([root])
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, []):
            pins = netlist.master_pins(instance)
            if is_register(pins):
                found.add(instance)
                continue
            for output_pin, output_net in netlist.cells[instance][1].items():
                if pins.get(output_pin) == "OUTPUT" and output_net and output_net not in seen:
                    seen.add(output_net)
                    queue.append(output_net)
    return found


def cleared_registers(netlist, root, base):
    """Registers named BASE[n]... or BASE$..., each of which must read the net"""
    pattern = re.compile(re.escape(base) + r"(\[\d+\])?\$")
    named = sorted(name for name, (master, _) in netlist.cells.items()
                   if pattern.match(name) and is_register(netlist.master_pins(name)))
    if not named:
        raise PatchError(f"no register of the new netlist is named {base}")
    reached = fan_out_registers(netlist, root)
    missing = [name for name in named if name not in reached]
    if missing:
        raise PatchError(f"{root} does not reach {', '.join(missing)} in the new netlist")
    others = sorted(reached - set(named))
    if others:
        raise PatchError(f"{root} also reaches {', '.join(others)}, which the patch would leave as they are")
    return named


# ============================================================================
# Patch
# ============================================================================

HEADER = """\
# ----------------------------------------------------------------------------
# {name:<31} functional ECO patch, generated
# ----------------------------------------------------------------------------

# Written by eco_patch.py from {netlist}.
# Nets are named here as in that netlist; the procedures map them to nets of
# the database.

set block [ord::get_db_block]
array unset eco_nets
array unset eco_created

proc eco_master {{name}} {{
  set master [[ord::get_db] findMaster $name]
  if {{$master eq "NULL"}} {{
    error "ECO: no cell $name in the libraries"
  }}
  return $master
}}

proc eco_vt {{inst}} {{
  if {{![regexp {{_ASAP7_75t_(\\w+)$}} [[$inst getMaster] getName] -> vt]}} {{
    error "ECO: no threshold flavour in [[$inst getMaster] getName]"
  }}
  return $vt
}}

proc eco_register_output {{key register pin}} {{
  set inst [$::block findInst $register]
  if {{$inst eq "NULL"}} {{
    error "ECO: no register $register in the database"
  }}
  set iterm [$inst findITerm $pin]
  if {{$iterm eq "NULL" || [$iterm getNet] eq "NULL"}} {{
    error "ECO: register $register has no net on $pin"
  }}
  set ::eco_nets($key) [$iterm getNet]
}}

# A bit of a bus may be spelled with or without escaped brackets.
proc eco_port {{key port}} {{
  set bterm [$::block findBTerm $port]
  if {{$bterm eq "NULL"}} {{
    set bterm [$::block findBTerm [string map {{\\\\ {{}}}} $port]]
  }}
  if {{$bterm eq "NULL" || [$bterm getNet] eq "NULL"}} {{
    error "ECO: no port $port in the database"
  }}
  set ::eco_nets($key) [$bterm getNet]
}}

proc eco_net {{key name}} {{
  if {{[$::block findNet $name] ne "NULL"}} {{
    error "ECO: net $name is already in the database"
  }}
  set ::eco_nets($key) [odb::dbNet_create $::block $name]
}}

proc eco_cell {{name master connections}} {{
  if {{[$::block findInst $name] ne "NULL"}} {{
    error "ECO: cell $name is already in the database"
  }}
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  set ::eco_created($inst) 1
  foreach {{pin key}} $connections {{
    set iterm [$inst findITerm $pin]
    if {{$iterm eq "NULL"}} {{
      error "ECO: $master has no pin $pin"
    }}
    $iterm connect $::eco_nets($key)
  }}
  return $inst
}}

# An inverter on a register's output that the layout already has stands
# for the copy, so that the register takes no new load; of several, the one
# with the fewest loads. A copy is made only where there is none.
proc eco_inverter {{key input name net_name master}} {{
  set best NULL
  foreach iterm [$::eco_nets($input) getITerms] {{
    set inst [$iterm getInst]
    if {{![$iterm isInputSignal] || [info exists ::eco_created($inst)] ||
        ![string match INVx* [[$inst getMaster] getName]]}} {{
      continue
    }}
    set output [[$inst findITerm Y] getNet]
    if {{$output eq "NULL"}} {{
      continue
    }}
    set loads [llength [$output getITerms]]
    if {{$best eq "NULL" || $loads < $best_loads}} {{
      set best $output
      set best_loads $loads
      set best_name [$inst getName]
    }}
  }}
  if {{$best ne "NULL"}} {{
    set ::eco_nets($key) $best
    puts "ECO: $best_name stands for $name"
    return
  }}
  eco_net $key $net_name
  eco_cell $name $master [list A $input Y $key]
}}

# The gate takes the threshold flavour of the cell that drives the old D net.
proc eco_clear {{register hold_low gate next}} {{
  set flop [$::block findInst $register]
  if {{$flop eq "NULL"}} {{
    error "ECO: no register $register in the database"
  }}
  set data [$flop findITerm D]
  set old [$data getNet]
  if {{$old eq "NULL"}} {{
    error "ECO: register $register has no D net"
  }}
  set driver NULL
  foreach iterm [$old getITerms] {{
    if {{[$iterm isOutputSignal]}} {{
      set driver [$iterm getInst]
    }}
  }}
  if {{$driver eq "NULL"}} {{
    error "ECO: the D net of $register has no driving cell"
  }}
  set ::eco_nets($register.D) $old
  eco_net $register.next $next
  $data disconnect
  $data connect $::eco_nets($register.next)
  set master AND2x2_ASAP7_75t_[eco_vt $driver]
  eco_cell $gate $master [list A $register.D B $hold_low Y $register.next]
}}

proc eco_set {{register term gate next}} {{
  set flop [$::block findInst $register]
  if {{$flop eq "NULL"}} {{
    error "ECO: no register $register in the database"
  }}
  set data [$flop findITerm D]
  set old [$data getNet]
  if {{$old eq "NULL"}} {{
    error "ECO: register $register has no D net"
  }}
  set driver NULL
  foreach iterm [$old getITerms] {{
    if {{[$iterm isOutputSignal]}} {{
      set driver [$iterm getInst]
    }}
  }}
  if {{$driver eq "NULL"}} {{
    error "ECO: the D net of $register has no driving cell"
  }}
  set ::eco_nets($register.D) $old
  eco_net $register.next $next
  $data disconnect
  $data connect $::eco_nets($register.next)
  set master OR2x2_ASAP7_75t_[eco_vt $driver]
  eco_cell $gate $master [list A $register.D B $term Y $register.next]
}}
"""


def write_patch(args, netlist, roots):
    lines = [HEADER.format(name=args.tcl.name, netlist=args.netlist)]
    record = []
    created = {}
    inverted, same = {}, {}

    for root, base, mode in roots:
        gates, cone_nets, leaves = fan_in_cone(netlist, root)
        registers = cleared_registers(netlist, root, base)
        copied = 0

        lines.append("# " + "=" * 76)
        lines.append(f"# {root}")
        lines.append("# " + "=" * 76)
        lines.append("")

        # Register outputs and ports
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "register":
                lines.append(f"eco_register_output {tcl_word(net)} "
                             f"{tcl_word(database_name(leaf[1]))} {leaf[2]}")
                record.append(f"net_loaded {leaf[2]} of {database_name(leaf[1])}")
            else:
                lines.append(f"eco_port {tcl_word(net)} {tcl_word(database_name(leaf[1]))}")
                record.append(f"net_loaded port {database_name(leaf[1])}")
        lines.append("")

        # A root driven by an inverter gives its complement for free. A set
        # term is used as it is.
        root_driver = netlist.drivers[root][0]
        root_master = netlist.cells[root_driver][0]
        inverter = INVERTER.match(root_master) if mode == "clear" else None
        if mode == "set":
            hold_low = root
        elif inverter:
            gates.remove(root_driver)
            hold_low = netlist.cells[root_driver][1]["A"]
        else:
            hold_low = root + ".inverted"

        # Gates of the cone. The inverters of one register output are one
        # function, so the first stands for the others.
        for gate in gates:
            if gate in created:
                continue
            master, pins = netlist.cells[gate]
            directions = netlist.master_pins(gate)
            if INVERTER.match(master) and leaves.get(pins["A"], ("",))[0] == "register":
                name = new_name(args.prefix, gate)
                created[gate] = name
                if pins["A"] in inverted:
                    same[pins["Y"]] = inverted[pins["A"]]
                    continue
                inverted[pins["A"]] = pins["Y"]
                copied += 1
                lines.append(f"eco_inverter {tcl_word(pins['Y'])} {tcl_word(pins['A'])} {name} "
                             f"{new_name(args.prefix, pins['Y'])} {master}")
                record.append(f"cell_added_or_found {name} {master} {gate}, inverter of {pins['A']}")
                continue
            # An output that the cone does not read stays open.
            used = {pin: net for pin, net in sorted(pins.items()) if net in cone_nets or net in leaves}
            for pin, net in used.items():
                if directions.get(pin) == "OUTPUT":
                    name = new_name(args.prefix, net)
                    lines.append(f"eco_net {tcl_word(net)} {name}")
                    record.append(f"net_added {name} {net}")
            connections = " ".join(f"{pin} {tcl_word(same.get(net, net))}" for pin, net in used.items())
            name = new_name(args.prefix, gate)
            created[gate] = name
            copied += 1
            lines.append(f"eco_cell {name} {master} [list {connections}]")
            record.append(f"cell_added {name} {master} {gate}")
        if mode == "clear" and not inverter:
            name = new_name(args.prefix, hold_low)
            vt = VT_SUFFIX.search(root_master).group(1)
            lines.append(f"eco_net {tcl_word(hold_low)} {name}")
            lines.append(f"eco_cell {name}_gate INVx1_ASAP7_75t_{vt} [list A {tcl_word(same.get(root, root))} Y {tcl_word(hold_low)}]")
            record.append(f"net_added {name} NOT {root}")
            record.append(f"cell_added {name}_gate INVx1_ASAP7_75t_{vt} NOT {root}")
        lines.append("")

        # Clears or sets at the D pins
        for register in registers:
            suffix = re.sub(r"^" + re.escape(base), "", register)
            index = re.match(r"\[(\d+)\]", suffix)
            stem = new_name(args.prefix, base + ("_" + index.group(1) if index else ""))
            gate, data = stem + "_" + mode, stem + "_next"
            lines.append(f"eco_{mode} {tcl_word(database_name(register))} {tcl_word(same.get(hold_low, hold_low))} "
                         f"{gate} {data}")
            if mode == "clear":
                record.append(f"cell_added {gate} AND2x2 of the D driver's flavour, D AND NOT {root}")
            else:
                record.append(f"cell_added {gate} OR2x2 of the D driver's flavour, D OR {root}")
            record.append(f"net_added {data} D of {database_name(register)}")
            record.append(f"net_loaded old D of {database_name(register)}")
            record.append(f"pin_moved D of {database_name(register)} to {data}")
        lines.append("")
        print(f"patch: {root}: {copied} gates copied or found, {len(leaves)} register outputs and ports read, "
              f"{len(registers)} registers {'cleared' if mode == 'clear' else 'set'}")

    # A netlist reader refuses a cell and a net of one name.
    cells = {line.split()[1] for line in lines if line.startswith("eco_cell ")}
    cells |= {line.split()[3] for line in lines if line.startswith(("eco_clear ", "eco_set ", "eco_inverter "))}
    nets = {line.split()[2] for line in lines if line.startswith("eco_net ")}
    nets |= {line.split()[4] for line in lines if line.startswith(("eco_clear ", "eco_set ", "eco_inverter "))}
    both = sorted(cells & nets)
    if both:
        raise PatchError(f"{len(both)} names would be both a cell and a net, first {both[0]}")

    # The patch appears only when it is whole.
    partial = args.tcl.with_name(args.tcl.name + ".part")
    partial.write_text("\n".join(lines) + "\n")
    args.record.write_text("\n".join(record) + "\n")
    partial.replace(args.tcl)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True, help="new synthesized netlist")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--clear", nargs=2, action="append", default=[], metavar=("NET", "REGISTER"),
                        help="kept net, and the register name (without index) that it clears")
    parser.add_argument("--set", nargs=2, action="append", default=[], metavar=("NET", "REGISTER"),
                        help="kept net, and the register name that it sets")
    parser.add_argument("--prefix", default="eco1_", help="start of every new name")
    parser.add_argument("--tcl", type=Path, required=True, help="patch to write")
    parser.add_argument("--record", type=Path, required=True, help="list of changes to write")
    args = parser.parse_args()

    try:
        roots = [(root, base, "clear") for root, base in args.clear] + \
                [(root, base, "set") for root, base in args.set]
        if not roots:
            raise PatchError("no --clear or --set given")
        netlist = Netlist(args.netlist, read_lef_pins(args.lef))
        for root, _, _ in roots:
            if root not in netlist.drivers:
                raise PatchError(f"no net {root} with a driver in {args.netlist}")
        write_patch(args, netlist, roots)
    except (PatchError, OSError) as error:
        print(f"patch: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
