# ----------------------------------------------------------------------------
# handoff_readback.tcl            hand-off views timed at one corner
# ----------------------------------------------------------------------------

set corner   $::env(HTL_READBACK_CORNER)
set sdc      $::env(HTL_READBACK_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# ============================================================================
# Libraries of the corner and the view
# ============================================================================

# Standard cells first, since the first library sets the time unit (ps).
set code [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {L R SL} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      puts "READBACK ERROR no single Liberty file for $group $flavour $code"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}

# The macros are loaded, though unused, so that the constraints' SRAM derate
# finds its cells instead of falling on every cell.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ============================================================================
# Netlist, parasitics and constraints as handed off
# ============================================================================

if {[info exists ::env(HTL_READBACK_NETLIST)]} {
  read_verilog $::env(HTL_READBACK_NETLIST)
  link_design htl
  read_spef $::env(HTL_READBACK_SPEF)
  read_sdc $sdc
  report_parasitic_annotation
  puts "READBACK NETLIST instances [llength [get_cells *]]"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  exit
}

# ============================================================================
# Timing view in a wrapper
# ============================================================================

read_liberty $::env(HTL_READBACK_LIB)
read_verilog $::env(HTL_READBACK_WRAPPER)
link_design htl_wrapper

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The view's delay arcs are written without the constraints' derates, and
# its setup and hold arcs with them, so the constraints' cell derates apply
# to the view as they apply to any cell.

# ============================================================================
# Worst slack of each port group
# ============================================================================

proc worst {side direction ports} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set stream [open $::env(HTL_READBACK_GROUPS)]
while {[gets $stream line] >= 0} {
  lassign $line name direction pattern
  set ports [get_ports $pattern -filter "direction == $direction"]
  if {![llength $ports]} {
    puts "READBACK ERROR group $name matches no $direction port"
    exit 1
  }
  puts [format "READBACK %s %s setup %s hold %s" $name [llength $ports] \
    [worst max $direction $ports] [worst min $direction $ports]]
}
close $stream
