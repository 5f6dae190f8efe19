# ----------------------------------------------------------------------------
# cts_post.tcl                    SRAM clocks on the tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins beside the nearest register leaf
# ============================================================================

# A clock pin of an SRAM loads 25 fF, more than a leaf's registers, so no
# leaf takes one on: hung straight on the nearest leaves, the SRAMs came up
# to 100 ps after the registers. Each SRAM gets a buffer of its own, fed from
# a net two levels above the nearest leaf buffer, and more buffers in series
# until it is clocked just inside the skew limit (below). The tree's leaves
# lie at different depths, so a fixed count of buffers left some SRAMs 80 ps
# before others.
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
set hung_srams {}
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

  if {$best eq {}} {
    # no tree below this net: the pins go back on it
    foreach pin $pins {
      [$inst findITerm $pin] connect $root
    }
    continue
  }
  # Fed two levels above the leaf, the SRAM starts early, and buffers are
  # then added until it reaches the floor below.
  set feed [[$best findITerm A] getNet]
  foreach level {1 2} {
    set driver [htl_driver $feed]
    if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  set net [odb::dbNet_create $block "sram_clock_net_${hung}_0"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_${hung}_0"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend hung_srams [list $inst $pins $net $buffer $hung]
  incr hung
}
puts "Hung $hung SRAMs on buffers beside register leaves"

# ============================================================================
# SRAM clock arrival against the registers
# ============================================================================

# An early SRAM clock gives the read paths time, which the retry reads into
# the framers need, but the specification's 60 ps of skew counts every flop
# and SRAM clock pin. Buffers are added in series until each SRAM is clocked
# at most 50 ps before the latest register, which leaves 10 ps for the
# routed wires.
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

set latest 0.0
foreach pin [all_registers -clock [get_clocks core_clk] -rise_clock [get_clocks core_clk] -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set floor [expr {$latest - 50.0}]

set sram_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
  if {[regexp {^(clk|wclk|rclk)$} [get_property $pin lib_pin_name]]} {
    set owner [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    dict lappend sram_pins $owner $pin
  }
}

proc htl_sram_arrival {pins} {
  set arrival 1e9
  foreach pin $pins {
    set arrival [expr {min($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}

set added 0
foreach entry $hung_srams {
  lassign $entry inst pins net buffer index
  set owner [string map {\\ {}} [$inst getName]]
  if {![dict exists $sram_pins $owner]} {
    utl::error FLW 942 "no clock pins of $owner in the timing graph"
  }
  for {set stage 1} {$stage <= 6} {incr stage} {
    set arrival [htl_sram_arrival [dict get $sram_pins $owner]]
    if {$arrival >= $floor} {
      break
    }
    set next [odb::dbNet_create $block "sram_clock_net_${index}_$stage"]
    $next setSigType CLOCK
    set extra [odb::dbInst_create $block [$buffer getMaster] "sram_clock_buffer_${index}_$stage"]
    foreach pin $pins {
      [$inst findITerm $pin] connect $next
    }
    [$extra findITerm A] connect $net
    [$extra findITerm Y] connect $next
    lassign [$buffer getLocation] x y
    $extra setLocation $x $y
    $extra setPlacementStatus PLACED
    set net $next
    incr added
    estimate_parasitics -placement
  }
  puts [format "SRAM %s clocked at %.1f ps after %d added buffers" $owner \
    [htl_sram_arrival [dict get $sram_pins $owner]] [expr {$stage - 1}]]
}
puts [format "SRAM clocks: latest register %.1f ps, floor %.1f ps, %d buffers added" $latest $floor $added]

# Cells made here join the supply nets like the rest.
global_connect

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
report_clock_latency -clock core_clk -corner slow
