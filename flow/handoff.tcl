# ----------------------------------------------------------------------------
# handoff.tcl                     abstract, constraints and timing views
# ----------------------------------------------------------------------------

# make handoff runs one session a view: HTL_VIEW=abstract, func, shift,
# slow, typical or fast
set view    $::env(HTL_VIEW)
set folder  $::env(HTL_HANDOFF_DIR)
set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

# ============================================================================
# Libraries of one corner
# ============================================================================

# A timing view is written with only its own corner loaded, because with
# several corners the model takes the slow clock-to-output at every corner.
switch $view {
  abstract -
  func     -
  shift    -
  slow     { set libraries $::env(SLOW_LIB_FILES) }
  typical  { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast     { set libraries $::env(FAST_LIB_FILES) }
  default  { error "handoff.tcl: no view named $view" }
}
foreach library $libraries {
  read_liberty $library
}

read_db $results/6_final.odb

# ============================================================================
# Abstract
# ============================================================================

# The parent routes signals over the block on none of M1 to M7, runs its own
# supply on M8 and M9, and joins the block's M9 straps, which are the block's
# supply pins. The writer covers every layer the block uses, M9 included,
# which would hide those pins, so the obstructions are cut back to M1 to M7
# and the block's own M8 straps.
if {$view eq "abstract"} {
  set written $folder/$design.full.lef
  write_abstract_lef -bloat_occupied_layers $written

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend straps [format "       RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
  }

  set input [open $written]
  set output [open $folder/$design.lef w]
  set section ""
  set keep 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      puts $output "    LAYER M8 ;"
      puts $output [join $straps \n]
      set section ""
      set keep 1
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $written
  puts "handoff: $design.lef with [llength $straps] M8 straps as obstructions"
  exit
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The kit's extraction rules have one corner, so every view reads this SPEF.
read_spef $results/6_final.spef

# Port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(HTL_VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1

# ============================================================================
# Views
# ============================================================================

if {$view in {func shift}} {
  write_sdc $folder/${design}_$view.sdc
} else {
  write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
}
