# ----------------------------------------------------------------------------
# handoff.tcl                     abstract and timing views of the block
# ----------------------------------------------------------------------------

# make handoff runs one session a view: HTL_VIEW=abstract, slow, typical, fast
set view    $::env(HTL_VIEW)
set folder  $::env(HTL_HANDOFF_DIR)
set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

# ============================================================================
# Libraries of one corner
# ============================================================================

# A view is written with only its own corner loaded, because with several
# corners the model takes the slow clock-to-output at every corner.
switch $view {
  abstract -
  slow     { set libraries $::env(SLOW_LIB_FILES) }
  typical  { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast     { set libraries $::env(FAST_LIB_FILES) }
  default  { error "handoff.tcl: no view named $view" }
}
foreach library $libraries {
  read_liberty $library
}

# ============================================================================
# Routed block and its parasitics
# ============================================================================

read_db $results/6_final.odb

# The kit's extraction rules have one corner, so every view reads this SPEF.
read_spef $results/6_final.spef

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(HTL_VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Views
# ============================================================================

if {$view eq "abstract"} {
  write_sdc $folder/$design.sdc
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
} else {
  write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
}
