# ----------------------------------------------------------------------------
# report_stage.tcl                timing summary of a saved stage
# ----------------------------------------------------------------------------

# make layout-script SCRIPT=flow/report_stage.tcl HTL_STAGE=4_cts
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(HTL_STAGE)
load_design $stage.odb $stage.sdc

if {[string match 5_* $stage] || [string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  if {[string match 4_* $stage]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# ============================================================================
# Summary
# ============================================================================

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# ============================================================================
# Worst paths by group
# ============================================================================

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

# ============================================================================
# Functional mode, test inputs at 0 as sign-off holds them
# ============================================================================

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
