# ----------------------------------------------------------------------------
# cts_post.tcl                    SRAM clocks on the tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins beside the nearest register leaf
# ============================================================================

# A clock pin of an SRAM loads 25 fF, more than a leaf's registers, so no
# leaf takes one on. Each SRAM gets a buffer of its own, fed from the net
# that feeds the nearest leaf buffer: it then sits at the leaves' depth and
# the registers' arrival is left as it was.
proc htl_tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $below] == 0 && $current ne $net} {
      lappend leaves $current
    }
    set pending [concat $pending $below]
  }
  return $leaves
}

proc htl_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set dbu [$block getDbUnitsPerMicron]
set macros [dict create]
foreach entry $::htl_sram_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend macros "$inst_name $net_name" $pin_name
}

set leaves_of [dict create]
set hung 0
dict for {key pins} $macros {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$inst eq "NULL" || $root eq "NULL"} {
    utl::error FLW 941 "SRAM $inst_name or its clock net $net_name is gone"
  }
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [htl_tree_leaves $root]
  }

  # the clock pins' place, a little outside the macro's pin edge
  set box [$inst getBBox]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }

  set best {}
  set best_distance {}
  foreach leaf [dict get $leaves_of $net_name] {
    set driver [htl_driver $leaf]
    if {$driver eq {}} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set net [odb::dbNet_create $block "sram_clock_net_$hung"]
  $net setSigType CLOCK
  if {$best eq {}} {
    # no tree below this net: the pins go back on it
    foreach pin $pins {
      [$inst findITerm $pin] connect $root
    }
    odb::dbNet_destroy $net
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$hung"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "Hung $hung SRAMs on buffers beside register leaves"

# ============================================================================
# Constraints against the built tree, then repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the flow's constraints are read again.
set ::clock_tree_built 1
source $::env(HTL_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
