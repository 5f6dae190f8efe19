# ----------------------------------------------------------------------------
# bus_plan.tcl                    long bus stages timed on the routed block
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set stages  $::env(HTL_BUS_STAGES)
set output  $::env(HTL_BUS_PATHS)

# ============================================================================
# Routed block at the slow corner
# ============================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HTL_BUS_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Every endpoint of each stage with its worst path
# ============================================================================

# A stage's ends are instances by name, or ports where the name is a port's.
proc ends_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
      set found [concat $found $ports]
    } else {
      set found [concat $found [get_cells -quiet $pattern]]
    }
  }
  return $found
}

set out [open $output w]
set input [open $stages]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || ![llength $line]} continue
  lassign $line stage from to
  set sources [ends_of $from]
  set sinks   [ends_of $to]
  if {![llength $sources] || ![llength $sinks]} {
    puts $out "STAGE $stage none"
    continue
  }
  set paths [find_timing_paths -from $sources -to $sinks -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts $out "STAGE $stage [llength $paths]"
  foreach path_end $paths {
    set clock [get_name [get_property $path_end startpoint_clock]]
    set slack [get_property $path_end slack]
    set pins {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      set master [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
      set net [get_nets -quiet -of_objects $pin]
      lappend pins [list [get_full_name $pin] $master [expr {[llength $net] ? [get_full_name $net] : ""}]]
    }
    puts $out [list PATH $stage $clock $slack $pins]
  }
}
close $input
close $out
puts "bus_plan: paths written to $output"
