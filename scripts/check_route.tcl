# ----------------------------------------------------------------------------
# check_route.tcl                 routed layout figures for check_route.py
# ----------------------------------------------------------------------------

set step     $::env(HTL_CHECK_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set figures  [open $::env(HTL_CHECK_FIGURES) w]

proc figure {name value {detail ""}} {
  puts $::figures [string trim "FIGURE $name $value $detail"]
  flush $::figures
}

proc listing {name items} {
  foreach item [lrange $items 0 19] {
    puts $::figures "ITEM $name $item"
  }
}

# ============================================================================
# Libraries of the flow's corners
# ============================================================================

# Standard cells first, since the first library sets the time unit (ps).
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavour {L R SL} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        puts "CHECK ERROR no single Liberty file for $group $flavour $code"
        exit 1
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  # The macros have one typical view, which serves both corners.
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ============================================================================
# Layout
# ============================================================================

if {[info exists ::env(HTL_CHECK_DB)]} {
  read_db $::env(HTL_CHECK_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(HTL_CHECK_DEF)
}
set block [ord::get_db_block]

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Each object query of the constraints is wrapped, so that an empty answer
# is recorded with its pattern. A query with -quiet may be empty on purpose.
if {$step eq "constraints"} {
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query ::htl_plain_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::htl_plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched [list QUERY {*}$args]
      }
      return $found
    }]
  }

  # The constraints read their siblings from HTL_SDC_DIR, as in the flow.
  set ::clock_tree_built 0
  source $::env(HTL_CHECK_SOURCE_SDC)

  figure unmatched_constraints [llength $::unmatched]
  listing unmatched_constraints $::unmatched
  close $figures
  exit 0
}

# ============================================================================
# Routing
# ============================================================================

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
figure unrouted_nets [llength $unrouted]
listing unrouted_nets $unrouted

# The router's own test also finds wires that stop short of a pin.
figure design_is_routed [design_is_routed -verbose]

# ============================================================================
# Supply pins and grid
# ============================================================================

set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
figure supply_nets [llength $supplies] $supplies

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supplies} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
figure unconnected_supply_pins [llength $loose]
listing unconnected_supply_pins $loose

foreach supply $supplies {
  set report $::env(HTL_CHECK_BUILD)/grid_$supply.rpt
  file delete -force $report
  set connected [expr {![catch {check_power_grid -net $supply -error_file $report}]}]
  figure grid_connected_$supply $connected $report
}

# ============================================================================
# Placement and macros
# ============================================================================

set report $::env(HTL_CHECK_BUILD)/placement.rpt
file delete -force $report
set legal [expr {![catch {check_placement -verbose -report_file_name $report}]}]
figure placement_legal $legal $report

set core [$block getCoreArea]
set placed_macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "$name turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
figure macros [llength $placed_macros]
figure macro_faults [llength $faults]
listing macro_faults $faults

# ============================================================================
# Timing in the flow's corners and constraints
# ============================================================================

read_sdc $::env(HTL_CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(HTL_CHECK_PARASITICS)

# A routed database is timed on wires extracted from its routes, as the
# flow's repair after routing and sign-off time it; estimates from its global
# routes read 10 to 16 ps worse on the closing layouts. A database with only
# global routes is timed on their estimate, and a DEF, which has neither, on
# an estimate from placement.
if {[design_is_routed]} {
  set spef $::env(HTL_CHECK_BUILD)/routed.spef
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  figure parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  figure parasitics global_routing
} else {
  estimate_parasitics -placement
  figure parasitics placement
}

set report $::env(HTL_CHECK_BUILD)/unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
set endpoints {}
set handle [open $report]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [llength [concat [get_pins -quiet $name] [get_ports -quiet $name]]] == 0} {
    continue
  }
  # An input port that drives nothing is no endpoint; sign-off lists unread
  # inputs with their reasons.
  set object [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
    continue
  }
  # check_setup also lists endpoints reached only through set_max_delay from
  # an unclocked input, such as the first stage of a reset synchronizer. A
  # path that find_timing_paths returns has a required time, so the bound
  # applies.
  if {[llength [find_timing_paths -to $object -path_delay max]] > 0} {
    continue
  }
  lappend endpoints $name
}
close $handle
figure unconstrained_endpoints [llength $endpoints]
listing unconstrained_endpoints $endpoints

proc last_number {text} {
  set numbers [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $text]
  if {[llength $numbers] == 0} {
    return nan
  }
  return [lindex $numbers end]
}

proc least_number {text} {
  set least nan
  foreach number [regexp -all -inline {[-+]?[0-9]+\.[0-9]+} $text] {
    if {$least eq "nan" || $number < $least} {
      set least $number
    }
  }
  return $least
}

foreach {side path_delay} {setup max hold min} {
  with_output_to_variable text {report_worst_slack -$path_delay -digits 1}
  figure ${side}_worst [last_number $text]
  with_output_to_variable text {report_tns -$path_delay -digits 1}
  figure ${side}_tns [last_number $text]
  foreach corner {slow fast} {
    with_output_to_variable text {report_checks -scenes $corner -path_delay $path_delay -format slack_only -digits 1}
    figure ${side}_worst_$corner [least_number $text]
  }
}

close $figures
exit 0
