# ----------------------------------------------------------------------------
# route_post.tcl                  routing repair and setup ECO after routing
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# A detailed route that stops with markers left goes on from its own wires
# when called again. It is called again while the count falls, four times
# at most.
proc htl_route_markers {} {
  set markers [detailed_route_num_drvs]
  for {set call 0} {$call < 4 && $markers > 0} {incr call} {
    puts "Detailed route left $markers markers; routing again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    set previous $markers
    set markers [detailed_route_num_drvs]
    if {$markers >= $previous} {
      break
    }
  }
  puts "Detailed route ends with $markers markers"
  return $markers
}

# The kit has one set of extraction rules, which serves both corners.
proc htl_eco_timing {step} {
  set spef $::env(RESULTS_DIR)/5_2_route_$step.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef

  puts "Timing $step, extracted wires"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
  }
}

# Pins of every signal net, with the place and size of their cells
proc htl_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# ============================================================================
# Routing markers
# ============================================================================

htl_route_markers
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# ============================================================================
# Setup repair on extracted wires
# ============================================================================

htl_eco_timing before
set pins_before [htl_net_pins $block]

# Aimed at zero, the repair took back its buffering as not worth the area
# and stopped 6 ps short; aimed 10 ps further it keeps it. The route stage
# does not receive HOLD_SLACK_MARGIN, so its value is repeated here.
set setup_margin 10
set hold_margin  10

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup \
  -setup_margin $setup_margin \
  -hold_margin $hold_margin \
  -verbose

# Hold is repaired only where the setup repair took it below zero. Some ends
# of the routed design hold 8 ps against the 10 ps margin, and padding them
# all took about 2,700 buffers in a trial.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

detailed_placement
check_placement -verbose
global_route -end_incremental

# ============================================================================
# Route of the changed nets
# ============================================================================

# A net whose cells were added, resized, moved or joined loses its wires and
# is routed again from its new guides; all other wires stay.
set pins_after [htl_net_pins $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_after $name] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Wires removed from $rerouted changed nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
htl_route_markers

htl_eco_timing after
