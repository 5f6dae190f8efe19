# ----------------------------------------------------------------------------
# port_slack.tcl                  worst port slack of the routed block
# ----------------------------------------------------------------------------

set corner  $::env(HTL_PORT_CORNER)
set groups  $::env(HTL_PORT_GROUPS)
set results $::env(RESULTS_DIR)

# ============================================================================
# Routed block at one corner, with the signed-off constraints
# ============================================================================

switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  default { error "port_slack.tcl: no corner named $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HTL_PORT_SDC)
set_propagated_clock [all_clocks]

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

set stream [open $groups]
while {[gets $stream line] >= 0} {
  lassign $line name direction pattern
  set ports [get_ports $pattern -filter "direction == $direction"]
  puts [format "READBACK %s %s setup %s hold %s" $name [llength $ports] \
    [worst max $direction $ports] [worst min $direction $ports]]
}
close $stream
