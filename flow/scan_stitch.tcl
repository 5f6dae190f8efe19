# ----------------------------------------------------------------------------
# scan_stitch.tcl                 scan chains by location, one clock each
# ----------------------------------------------------------------------------

# Chains 0 to 7 share core_clk and are balanced; every other clock has one
# chain of its own. SDFHx1 has only QN, so each stage inverts the shifted
# data. No chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_clocks {
  core_clk    {0 1 2 3 4 5 6 7}
  phy_rx_clk0 {8}
  phy_rx_clk1 {9}
  phy_rx_clk2 {10}
  phy_rx_clk3 {11}
  phy_tx_clk  {12}
  ring_clk    {13}
}
set band_height [expr {round(1.08 * $dbu)}]
set port_buffer [$db findMaster $::env(HOLD_BUF_CELL)]

# ============================================================================
# Clock root of each scan flop
# ============================================================================

# Walk from a clock pin back through buffers, inverters and clock gates to
# the port. An odd count of inverters would mean the falling edge.
proc htl_clock_root {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [htl_clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    utl::error FLW 931 "no clock port found for [$inst getName]"
  }
  lassign $root clock inverted
  if {$inverted} {
    utl::error FLW 932 "[$inst getName] runs on the falling edge of $clock"
  }
  if {![dict exists $chain_clocks $clock]} {
    utl::error FLW 933 "[$inst getName] runs on $clock, which has no chain"
  }
  dict lappend domains $clock $inst
}

# ============================================================================
# Order by location
# ============================================================================

# A chain runs down the west half of its strip, band by band, and back up
# the east half, so both ends lie at the north edge with the scan ports.
proc htl_band_order {insts band_height descending} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$y / $band_height}] $x $inst]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set result {}
  set band_list {}
  set current {}
  foreach item [lsort -integer -index 0 $order $keyed] {
    if {$current ne {} && [lindex $item 0] != $current} {
      lappend band_list $band
      set band {}
    }
    set current [lindex $item 0]
    lappend band $item
  }
  if {$current ne {}} {
    lappend band_list $band
  }
  set forward 1
  foreach band $band_list {
    set sorted [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $band]
    foreach item $sorted {
      lappend result [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $result
}

proc htl_strip_order {insts band_height} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {
    list [lindex [$inst getLocation] 0] $inst
  }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  return [concat [htl_band_order $west $band_height 1] [htl_band_order $east $band_height 0]]
}

# A synchronizer's first stage must not drive a scan output: move the last
# other flop of the chain to its end.
proc htl_fix_chain_end {chain} {
  set last [lindex $chain end]
  if {![string match *stage1_reg* [$last getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match *stage1_reg* [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  utl::error FLW 934 "a chain holds only synchronizer first stages"
}

set chains [dict create]
set chain_clock [dict create]
dict for {clock numbers} $chain_clocks {
  if {![dict exists $domains $clock]} {
    utl::error FLW 935 "no scan flops on $clock for chains $numbers"
  }
  set insts [dict get $domains $clock]
  set count [llength $numbers]
  set by_x [lsort -integer -index 0 [lmap inst $insts {
    list [lindex [$inst getLocation] 0] $inst
  }]]
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set members [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    set chain [htl_fix_chain_end [htl_strip_order $members $band_height]]
    dict set chains [lindex $numbers $strip] $chain
    dict set chain_clock [lindex $numbers $strip] $clock
  }
}

# ============================================================================
# Stitch
# ============================================================================

proc htl_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 936 "cannot create net $name"
  }
  return $net
}

proc htl_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [htl_new_net [$inst getBlock] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# New port buffers go a few microns inside the die from their pin.
proc htl_place_near {inst bterm} {
  set box  [$bterm getBBox]
  set die  [[$inst getBlock] getDieArea]
  set step [expr {2 * [[$inst getBlock] getDbUnitsPerMicron]}]
  set y    [$box yMin]
  if {$y > ([$die yMax] / 2)} {
    set y [expr {$y - $step}]
  } else {
    set y [expr {$y + $step}]
  }
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus PLACED
}

# Removes a driver left without loads, and then whatever drove only it.
proc htl_remove_dangling {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq {}} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

dict for {number chain} $chains {
  set scan_in  [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 937 "no scan_in or scan_out port for chain $number"
  }

  # scan input through a port buffer to the first flop
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [htl_new_net $block "scan_in\[$number\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$number"]
  htl_place_near $buffer $scan_in
  [$buffer findITerm A] connect $in_net
  set previous [htl_new_net $block "scan_in_buffered_$number"]
  [$buffer findITerm Y] connect $previous

  foreach inst $chain {
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $previous
    set previous [htl_output_net $inst]
  }

  # scan output: the port keeps a buffer, now fed by the last flop
  set out_net [$scan_out getNet]
  set driver {}
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    htl_remove_dangling $old
  } else {
    if {$driver ne {}} {
      $driver disconnect
    }
    if {$out_net eq "NULL"} {
      set out_net [htl_new_net $block "scan_out\[$number\]"]
      $scan_out connect $out_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$number"]
    htl_place_near $buffer $scan_out
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  puts [format "Chain %2d: %5d flops on %s" $number [llength $chain] \
    [dict get $chain_clock $number]]
}

# ============================================================================
# Scan enable tree
# ============================================================================

# scan_en reaches every scan flop and clock gate. It gets a tree of its own:
# the sinks are split into quadrants at their medians until a leaf buffer
# drives at most 32 pins, and each buffer above drives up to four. Buffers
# and inverters that synthesis or placement put on the net are taken out
# first.

set flavour [lindex [split $::env(TAP_CELL_NAME) _] end]
set leaf_master   [$db findMaster BUFx4_ASAP7_75t_$flavour]
set branch_master [$db findMaster BUFx8_ASAP7_75t_$flavour]
set leaf_size 32

# Walks the net through buffers and inverters; each sink comes with the
# count of inversions above it, modulo two.
proc htl_enable_sinks {net} {
  set sinks {}
  set repeaters {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    lassign $pending current parity
    set pending [lrange $pending 2 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend repeaters $inst
        set below [expr {[string match *INV* $master] ? 1 - $parity : $parity}]
        lappend pending [[$inst findITerm Y] getNet] $below
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  return [list $sinks $repeaters]
}

proc htl_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Cuts items into parts of equal count: quadrants at the medians, or for two
# or three parts, slices along the wider side.
proc htl_split {items parts} {
  if {$parts == 4} {
    set by_x [lsort -integer -index 0 $items]
    set half [expr {[llength $by_x] / 2}]
    set result {}
    foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      lappend result {*}[htl_split $side 2]
    }
    return $result
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $wide $items]
  set count [llength $sorted]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    if {$last >= $first} {
      lappend result [lrange $sorted $first $last]
    }
  }
  return $result
}

# Each item is {x y iterm}; returns the input pin of the buffer that drives
# them, with its place.
proc htl_enable_branch {block items leaf_master branch_master leaf_size} {
  global htl_enable_count
  set count [llength $items]
  if {$count <= $leaf_size} {
    set master $leaf_master
    set loads $items
  } else {
    set parts [expr {min(4, int(ceil(double($count) / $leaf_size)))}]
    set loads [lmap part [htl_split $items $parts] {
      htl_enable_branch $block $part $leaf_master $branch_master $leaf_size
    }]
    set master $branch_master
  }
  incr htl_enable_count
  set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$htl_enable_count"]
  set net [odb::dbNet_create $block "scan_enable_net_$htl_enable_count"]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  lassign [htl_centre $loads] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
}

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
lassign [htl_enable_sinks $enable_net] sinks old_repeaters
foreach repeater $old_repeaters {
  set output [[$repeater findITerm Y] getNet]
  odb::dbInst_destroy $repeater
  if {$output ne "NULL" && $output ne $enable_net} {
    odb::dbNet_destroy $output
  }
}
set items {0 {} 1 {}}
foreach sink $sinks {
  lassign $sink iterm parity
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  dict lappend items $parity [list $x $y $iterm]
}

# Sinks that saw scan_en inverted keep that through one inverter at the
# root of their own tree.
set ::htl_enable_count 0
foreach parity {0 1} {
  set group [dict get $items $parity]
  if {[llength $group] == 0} {
    continue
  }
  set root [htl_enable_branch $block $group $leaf_master $branch_master $leaf_size]
  if {$parity == 0} {
    [lindex $root 2] connect $enable_net
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_$flavour] \
      scan_enable_inverter]
    set inverted [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $inverted
    [lindex $root 2] connect $inverted
    $inverter setLocation [lindex $root 0] [lindex $root 1]
    $inverter setPlacementStatus PLACED
  }
}
puts "scan_en: [llength $sinks] pins under $::htl_enable_count buffers,\
  [llength $old_repeaters] earlier buffers and inverters removed,\
  [llength [dict get $items 1]] pins inverted"

# Cells made here join the supply nets like the rest.
global_connect
