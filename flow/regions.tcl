# ----------------------------------------------------------------------------
# regions.tcl                     byte-lane groups above their own pins
# ----------------------------------------------------------------------------

# Each lane's logic is held to its slice of the lane band, which floorplan.py
# sizes from the lane's area at the band's density. Other cells may share
# the slice; cells that later steps add belong to no group.

source $::env(HTL_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_(rx|tx)_lane[0-9])[./]} [$inst getName] -> unit]} {
    dict lappend members $unit $inst
  }
}

foreach region_spec $::htl_lane_regions {
  lassign $region_spec unit x0 y0 x1 y1
  if {![dict exists $members $unit]} {
    utl::error FLW 951 "no cells of $unit for its lane region"
  }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts [format "Region %-11s %4d cells in %.1f x %.1f um" $unit \
    [llength [dict get $members $unit]] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
