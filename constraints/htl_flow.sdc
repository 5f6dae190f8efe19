# ----------------------------------------------------------------------------
# htl_flow.sdc                    layout constraints, test inputs free
# ----------------------------------------------------------------------------

# The flow copies this file into its results folder, where HTL_SDC_DIR can
# point back to the constraints.
if {[info exists ::env(HTL_SDC_DIR)]} {
  set sdc_dir $::env(HTL_SDC_DIR)
} else {
  set sdc_dir [file dirname [info script]]
}
source [file join $sdc_dir htl_func.sdc]

# Shift paths need hold repair in layout, so the test inputs are released
# here; both sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan enable and test mode switch only in shift mode, whose budget is 40% of
# the 10 ns shift period; a core-clock budget would make the repair chase
# paths that no mode times.
set_max_delay 6000 -from [get_ports {scan_en test_mode}]
