# ----------------------------------------------------------------------------
# tapcell.tcl                     well taps, also in narrow channel rows
# ----------------------------------------------------------------------------

tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ============================================================================
# Rows that the tap pass left bare
# ============================================================================

# Rows in the pin-pair channels are shorter than the tap pass serves, and
# their cells would lie beyond the tap distance: give each such row a tap at
# its west end.
set block  [ord::get_db_block]
set tap    [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set rows_tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    dict lappend rows_tapped [$box yMin] [$box xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set xmin [$box xMin]
  set xmax [$box xMax]
  set ymin [$box yMin]
  set covered 0
  if {[dict exists $rows_tapped $ymin]} {
    foreach x [dict get $rows_tapped $ymin] {
      if {$x >= $xmin && $x < $xmax} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $xmin $ymin
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Added $added taps in rows without one"
