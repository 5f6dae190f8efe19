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
set unit_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_(rx|tx)_lane[0-9])[./]} [$inst getName] -> unit]} {
    dict lappend members $unit $inst
    dict set unit_of $inst $unit
  }
}

# ============================================================================
# Unnamed cells that feed a lane
# ============================================================================

# Synthesis names only registers, so a lane's clock gates and the logic in
# front of its flops carry no unit name. floorplan.py counts each such cell
# with the register it feeds when it sizes the band; the group takes a cell
# whose every load is already in it. Left out, these cells piled up along the
# band's north edge and jammed the vertical tracks there.
set queue [dict keys $unit_of]
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver_term [$net getITerms] {
        if {![$driver_term isOutputSignal]} {
          continue
        }
        set driver [$driver_term getInst]
        set master [$driver getMaster]
        if {[dict exists $unit_of $driver] || [string match u_* [$driver getName]]
            || [$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
          continue
        }
        set own 1
        foreach load_term [$net getITerms] {
          set load [$load_term getInst]
          if {$load ne $driver && !([dict exists $unit_of $load] && [dict get $unit_of $load] eq $unit)} {
            set own 0
            break
          }
        }
        if {!$own} {
          continue
        }
        dict set unit_of $driver $unit
        dict lappend members $unit $driver
        lappend next $driver
      }
    }
  }
  set queue $next
}

# ============================================================================
# Regions and groups
# ============================================================================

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
