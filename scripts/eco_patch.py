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

Registers named with --replace get the whole cone of their new D net, and
the gates that fed only their old D net are removed. Registers named with
--add are new scan flops with their D cones; the ECO stage gives them a
clock, scan enable and place in a chain. Registers named with --remove,
which the new netlist no longer has, leave their scan chain and are
removed with the gates that fed only them.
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


def named_registers(netlist, base):
    """Registers of the new netlist named BASE[n]... or BASE$..."""
    pattern = re.compile(re.escape(base) + r"(\[\d+\])*\$")
    return sorted(name for name, (master, _) in netlist.cells.items()
                  if pattern.match(name) and is_register(netlist.master_pins(name)))


def register_data(netlist, register):
    net = netlist.cells[register][1].get("D")
    if net is None:
        raise PatchError(f"register {register} has no D net")
    return net


SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")


def scan_twin(master):
    match = SCAN_TWIN.match(master)
    if not match:
        raise PatchError(f"{master} has no scan flop of the same function")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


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
set eco_swept   {{}}
set eco_removed {{}}
set eco_flops   {{}}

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

# The D pin of a register takes the copied cone; its old net is kept for the
# sweep of dead gates.
proc eco_replace {{register key}} {{
  set flop [$::block findInst $register]
  if {{$flop eq "NULL"}} {{
    error "ECO: no register $register in the database"
  }}
  set data [$flop findITerm D]
  set old [$data getNet]
  if {{$old eq "NULL"}} {{
    error "ECO: register $register has no D net"
  }}
  lappend ::eco_swept $old
  $data disconnect
  $data connect $::eco_nets($key)
}}

# A new scan flop with its output net; D follows with its cone, and the ECO
# stage connects CLK, SE and SI.
proc eco_flop {{name master key net_name}} {{
  eco_net $key $net_name
  set inst [eco_cell $name $master [list QN $key]]
  lappend ::eco_flops $inst
}}

proc eco_data {{name key}} {{
  set inst [$::block findInst $name]
  [$inst findITerm D] connect $::eco_nets($key)
}}

# Input nets of a cell, for the sweep
proc eco_inputs {{inst}} {{
  set nets {{}}
  foreach iterm [$inst getITerms] {{
    if {{[$iterm isInputSignal] && [$iterm getNet] ne "NULL"}} {{
      lappend nets [$iterm getNet]
    }}
  }}
  return $nets
}}

# Loads on the scan path below a net: SI pins, and buffers or inverters
# that lead to SI pins or scan outputs.
proc eco_scan_loads {{net}} {{
  set found {{}}
  foreach iterm [$net getITerms] {{
    if {{[$iterm isOutputSignal]}} {{
      continue
    }}
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {{[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"}} {{
      lappend found $iterm
    }} elseif {{[regexp {{^(BUF|HB|INV)}} $master]}} {{
      set output [[$inst findITerm Y] getNet]
      if {{$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [eco_scan_loads $output]] > 0)}} {{
        lappend found $iterm
      }}
    }}
  }}
  return $found
}}

# Each register of the release whose name starts with BASE leaves its chain
# (what its QN shifted into now takes its SI net) and is removed.
proc eco_remove {{base}} {{
  set removed 0
  foreach inst [$::block getInsts] {{
    set name [$inst getName]
    if {{[string first $base $name] != 0 ||
        [string index $name [string length $base]] ni [list [format %c 92] [format %c 36]]}} {{
      continue
    }}
    set serial [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {{$serial eq "NULL" || $output eq "NULL"}} {{
      error "ECO: register $name is on no scan chain"
    }}
    foreach iterm [eco_scan_loads $output] {{
      $iterm disconnect
      $iterm connect $serial
    }}
    foreach pin {{D SE SI}} {{
      set net [[$inst findITerm $pin] getNet]
      if {{$net ne "NULL"}} {{
        lappend ::eco_swept $net
      }}
    }}
    lappend ::eco_swept $output
    set clock [[$inst findITerm CLK] getNet]
    lappend ::eco_removed $name
    odb::dbInst_destroy $inst
    if {{$clock ne "NULL" && [llength [$clock getITerms]] < 2}} {{
      error "ECO: removing $name leaves the clock net [$clock getName] without a sink"
    }}
    incr removed
  }}
  if {{$removed == 0}} {{
    error "ECO: no register of the database is named $base"
  }}
  puts "ECO: $removed registers $base removed"
}}

# Gates whose outputs drive nothing go, and then the gates that fed only
# them. Clock tree cells, registers and macros are never swept.
proc eco_sweep {{}} {{
  set pending $::eco_swept
  set ::eco_swept {{}}
  while {{[llength $pending] > 0}} {{
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {{[info exists done($net)]}} {{
      continue
    }}
    if {{[llength [$net getBTerms]] > 0}} {{
      continue
    }}
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {{
      if {{[$iterm isOutputSignal]}} {{
        set driver [$iterm getInst]
      }} else {{
        incr loads
      }}
    }}
    if {{$loads > 0}} {{
      continue
    }}
    set done($net) 1
    if {{$driver eq "NULL"}} {{
      odb::dbNet_destroy $net
      continue
    }}
    set master [$driver getMaster]
    if {{[$master isBlock] || [regexp {{^(SDF|DFF|ICG|CKINV|DLL)}} [$master getName]]}} {{
      continue
    }}
    set outputs_used 0
    foreach iterm [$driver getITerms] {{
      if {{[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net}} {{
        set other [$iterm getNet]
        if {{[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0}} {{
          set outputs_used 1
        }}
      }}
    }}
    if {{$outputs_used}} {{
      continue
    }}
    set inputs [eco_inputs $driver]
    lappend ::eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending {{*}}$inputs
  }}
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


def write_gates(args, netlist, gates, cone_nets, leaves, state, lines, record):
    """Copies the cone's gates once each; returns how many were copied or found"""
    created, inverted, same = state["created"], state["inverted"], state["same"]
    copied = 0
    for gate in gates:
        if gate in created:
            continue
        master, pins = netlist.cells[gate]
        directions = netlist.master_pins(gate)
        # The inverters of one register output are one function, so the
        # first stands for the others.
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
    return copied


def write_leaves(leaves, state, lines, record):
    """Register outputs and ports that a cone reads, each looked up once"""
    for net, leaf in sorted(leaves.items()):
        if net in state["leaves"]:
            continue
        state["leaves"].add(net)
        if leaf[0] == "register" and leaf[1] in state["added"]:
            continue
        if leaf[0] == "register":
            lines.append(f"eco_register_output {tcl_word(net)} "
                         f"{tcl_word(database_name(leaf[1]))} {leaf[2]}")
            record.append(f"net_loaded {leaf[2]} of {database_name(leaf[1])}")
        else:
            lines.append(f"eco_port {tcl_word(net)} {tcl_word(database_name(leaf[1]))}")
            record.append(f"net_loaded port {database_name(leaf[1])}")


def section(lines, title):
    lines.append("# " + "=" * 76)
    lines.append(f"# {title}")
    lines.append("# " + "=" * 76)
    lines.append("")


def write_patch(args, netlist, roots, added, replaced, removed):
    lines = [HEADER.format(name=args.tcl.name, netlist=args.netlist)]
    record = []
    state = {"created": {}, "inverted": {}, "same": {}, "leaves": set(), "added": set(added)}
    same = state["same"]

    # New flops come first, so that every cone can read their outputs.
    if added:
        section(lines, "New scan flops")
        for register in added:
            master, pins = netlist.cells[register]
            twin = scan_twin(master)
            output = pins.get("QN")
            if output is None:
                raise PatchError(f"new register {register} has no QN net")
            lines.append(f"eco_flop {tcl_word(database_name(register))} {twin} {tcl_word(output)} "
                         f"{new_name(args.prefix, output)}")
            record.append(f"cell_added {database_name(register)} {twin} {register}")
            record.append(f"net_added {new_name(args.prefix, output)} {output}")
        lines.append("")
        print(f"patch: {len(added)} new scan flops")

    for root, base, mode in roots:
        gates, cone_nets, leaves = fan_in_cone(netlist, root)
        section(lines, f"{root} ({mode} {base})")
        write_leaves(leaves, state, lines, record)
        lines.append("")

        # A root driven by an inverter gives its complement for free. A set
        # term is used as it is.
        root_driver = netlist.drivers[root][0]
        root_master = netlist.cells[root_driver][0]
        inverter = INVERTER.match(root_master) if mode == "clear" else None
        hold_low = root
        if inverter:
            gates.remove(root_driver)
            hold_low = netlist.cells[root_driver][1]["A"]
        elif mode == "clear":
            hold_low = root + ".inverted"

        copied = write_gates(args, netlist, gates, cone_nets, leaves, state, lines, record)
        if mode == "clear" and not inverter:
            name = new_name(args.prefix, hold_low)
            vt = VT_SUFFIX.search(root_master).group(1)
            lines.append(f"eco_net {tcl_word(hold_low)} {name}")
            lines.append(f"eco_cell {name}_gate INVx1_ASAP7_75t_{vt} [list A {tcl_word(same.get(root, root))} Y {tcl_word(hold_low)}]")
            record.append(f"net_added {name} NOT {root}")
            record.append(f"cell_added {name}_gate INVx1_ASAP7_75t_{vt} NOT {root}")
        lines.append("")

        if mode in ("clear", "set"):
            registers = cleared_registers(netlist, root, base)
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
            verb = "cleared" if mode == "clear" else "set"
            print(f"patch: {root}: {copied} gates copied or found, {len(leaves)} register outputs and ports read, "
                  f"{len(registers)} registers {verb}")
        elif mode == "replace":
            lines.append(f"eco_replace {tcl_word(database_name(base))} {tcl_word(same.get(root, root))}")
            record.append(f"pin_moved D of {database_name(base)} to the copy of {root}")
        else:
            lines.append(f"eco_data {tcl_word(database_name(base))} {tcl_word(same.get(root, root))}")
            record.append(f"pin_connected D of {database_name(base)} to the copy of {root}")
        lines.append("")
        if mode in ("replace", "add"):
            state.setdefault("counts", {}).setdefault(mode, [0, 0])
            state["counts"][mode][0] += 1
            state["counts"][mode][1] += copied

    for mode, (registers, copied) in sorted(state.get("counts", {}).items()):
        print(f"patch: {registers} registers {'with new D cones' if mode == 'replace' else 'new'}, "
              f"{copied} gates copied or found for them")

    # Registers that the new netlist no longer has, then every gate left
    # without a load
    if removed or replaced:
        section(lines, "Removed registers and dead gates")
        for base in removed:
            lines.append(f"eco_remove {tcl_word(database_name(base))}")
            record.append(f"cells_removed {database_name(base)}*")
        lines.append("eco_sweep")
        lines.append('puts "ECO: [llength $::eco_removed] cells removed"')
        lines.append("")

    # A netlist reader refuses a cell and a net of one name.
    cells = {line.split()[1] for line in lines if line.startswith(("eco_cell ", "eco_flop "))}
    cells |= {line.split()[3] for line in lines if line.startswith(("eco_clear ", "eco_set ", "eco_inverter "))}
    nets = {line.split()[2] for line in lines if line.startswith("eco_net ")}
    nets |= {line.split()[4] for line in lines if line.startswith(("eco_clear ", "eco_set ", "eco_inverter ", "eco_flop "))}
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
    parser.add_argument("--replace", action="append", default=[], metavar="REGISTER",
                        help="register name (without index) whose D cone is copied whole")
    parser.add_argument("--add", action="append", default=[], metavar="REGISTER",
                        help="register name (without index) that only the new netlist has")
    parser.add_argument("--remove", action="append", default=[], metavar="REGISTER",
                        help="register name (without index) that the new netlist no longer has")
    parser.add_argument("--prefix", default="eco1_", help="start of every new name")
    parser.add_argument("--tcl", type=Path, required=True, help="patch to write")
    parser.add_argument("--record", type=Path, required=True, help="list of changes to write")
    args = parser.parse_args()

    try:
        roots = [(root, base, "clear") for root, base in args.clear] + \
                [(root, base, "set") for root, base in args.set]
        if not roots and not args.replace and not args.add:
            raise PatchError("no --clear, --set, --replace or --add given")
        netlist = Netlist(args.netlist, read_lef_pins(args.lef))
        for root, _, _ in roots:
            if root not in netlist.drivers:
                raise PatchError(f"no net {root} with a driver in {args.netlist}")
        replaced, added = [], []
        for base in args.replace:
            named = named_registers(netlist, base)
            if not named:
                raise PatchError(f"no register of the new netlist is named {base}")
            replaced += named
        for base in args.add:
            named = named_registers(netlist, base)
            if not named:
                raise PatchError(f"no register of the new netlist is named {base}")
            added += named
        for base in args.remove:
            if named_registers(netlist, base):
                raise PatchError(f"the new netlist still has registers named {base}")
        roots += [(register_data(netlist, register), register, "replace") for register in replaced]
        roots += [(register_data(netlist, register), register, "add") for register in added]
        write_patch(args, netlist, roots, added, replaced, args.remove)
    except (PatchError, OSError) as error:
        print(f"patch: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
