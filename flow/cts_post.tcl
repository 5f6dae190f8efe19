# ----------------------------------------------------------------------------
# cts_post.tcl                    clock tree additions and scan order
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

# ============================================================================
# Fabric port registers against the latest sink
# ============================================================================

# The fabric's stream ports are synchronous with its own 380 ps tree, so the
# port registers must be clocked within the top 40 ps of this tree. They sit
# near the clock entry and come early. Only the ports' registers below the
# floor get a buffer of their own at their leaf, and more in series where one
# is not enough. A fixed buffer at every port leaf cost every path out of the
# port registers that time, twice the setup TNS.
proc htl_latest_sink {} {
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks core_clk] -rise_clock [get_clocks core_clk] -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set port_pins [dict create]
set fabric_inputs  [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set port_cells {}
foreach pin [concat [get_fanout -from $fabric_inputs -endpoints_only -flat] \
                    [get_fanin -to $fabric_outputs -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    lappend port_cells [get_cells -of_objects $pin]
  }
}
set core_sinks [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -rise_clock [get_clocks core_clk] -clock_pins] {
  dict set core_sinks [get_full_name $pin] 1
}
foreach cell $port_cells {
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
    if {[dict exists $core_sinks [get_full_name $pin]]} {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
}

set port_leaves [dict create]
dict for {name pin} $port_pins {
  dict lappend port_leaves [get_full_name [get_nets -of_objects $pin]] $pin
}

proc htl_earliest {pins} {
  set arrival 1e9
  foreach pin $pins {
    set arrival [expr {min($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}

set latest [htl_latest_sink]
set port_floor [expr {$latest - $::env(HTL_PORT_CLOCK_WINDOW)}]
set delay_master [lindex $::env(CTS_BUF_LIST) 0]
set lift_buffers {}
dict for {leaf pins} $port_leaves {
  for {set stage 0} {$stage < 3} {incr stage} {
    if {[htl_earliest $pins] >= $port_floor} {
      break
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set centre [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    lappend lift_buffers [insert_buffer -buffer_cell $delay_master -load_pins $pins \
      -location $centre -buffer_name port_clock_buffer -net_name port_clock_net]
    estimate_parasitics -placement
  }
}
set port_arrivals [lmap pin [dict values $port_pins] {get_property $pin arrival_max_rise}]
puts [format "Fabric port registers: %d on %d leaves, floor %.1f ps, %d buffers, now %.1f to %.1f ps" \
  [dict size $port_pins] [dict size $port_leaves] $port_floor [llength $lift_buffers] \
  [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]

# ============================================================================
# Early leaves against the latest sink
# ============================================================================

# With the port registers held near the latest sink, the earliest leaves set
# the skew. A leaf whose earliest register lies further before the latest
# sink than the window gets one buffer ahead of its registers.
set leaf_floor [expr {[htl_latest_sink] - $::env(HTL_LEAF_CLOCK_WINDOW)}]
set leaves [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -rise_clock [get_clocks core_clk] -clock_pins] {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set early_buffers {}
dict for {leaf pins} $leaves {
  if {[htl_earliest $pins] >= $leaf_floor} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set centre [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  lappend early_buffers [insert_buffer -buffer_cell $delay_master -load_pins $pins \
    -location $centre -buffer_name leaf_clock_buffer -net_name leaf_clock_net]
}
estimate_parasitics -placement
puts [format "Early leaves: %d of %d below %.1f ps took a buffer" \
  [llength $early_buffers] [dict size $leaves] $leaf_floor]

# ============================================================================
# Delay at the clock entry
# ============================================================================

# The tree builder aims at the shortest insertion, but the fabric's tree
# reaches 380 ps. A chain of buffers between the port and the tree's root
# moves every sink alike, so no path between registers and no port budget
# changes. Buffers are added until the latest sink reaches the aim, which
# allows for the routed wires coming in below the placement estimate.
set entry_net [[$block findBTerm core_clk] getNet]
set entry_box [[$block findBTerm core_clk] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {[$entry_box yMin] / double($dbu) - 3.0}]
set entry_aim $::env(HTL_CLOCK_ENTRY_AIM)
set entry_buffers {}
for {set stage 0} {$stage < 12} {incr stage} {
  set latest [htl_latest_sink]
  if {$latest >= $entry_aim - 34.0} {
    break
  }
  lappend entry_buffers [insert_buffer -buffer_cell $delay_master -net [$entry_net getName] \
    -location [list $entry_x [expr {$entry_y - 1.5 * $stage}]] \
    -buffer_name clock_entry_buffer -net_name clock_entry_net]
  estimate_parasitics -placement
}

# One buffer of the chain moves every sink by about 24 ps, more than the
# room between the insertion limit and the port window. The last buffer is
# therefore chosen among sizes and flavours (18 to 35 ps there), and where
# that leaves the latest sink more than 2 ps off the aim, the one before it
# is swapped for a faster size too.
set trim_masters {
  BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx24_ASAP7_75t_SL
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R
}
set stage [llength $entry_buffers]
set trim [insert_buffer -buffer_cell $delay_master -net [$entry_net getName] \
  -location [list $entry_x [expr {$entry_y - 1.5 * $stage}]] \
  -buffer_name clock_entry_buffer -net_name clock_entry_net]
set before [lindex $entry_buffers end]
lappend entry_buffers $trim
estimate_parasitics -placement

set best [list $delay_master $delay_master [expr {abs([htl_latest_sink] - $entry_aim)}]]
foreach before_master [list $delay_master BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL] {
  if {[lindex $best 2] <= 2.0 || ($before eq "" && $before_master ne $delay_master)} {
    break
  }
  if {$before ne ""} {
    replace_cell [get_cells $before] [lindex [get_lib_cells */$before_master] 0]
  }
  foreach master $trim_masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      continue
    }
    replace_cell [get_cells $trim] [lindex [get_lib_cells */$master] 0]
    estimate_parasitics -placement
    set error [expr {abs([htl_latest_sink] - $entry_aim)}]
    if {$error < [lindex $best 2]} {
      set best [list $before_master $master $error]
    }
  }
}
lassign $best before_master trim_master
if {$before ne ""} {
  replace_cell [get_cells $before] [lindex [get_lib_cells */$before_master] 0]
}
replace_cell [get_cells $trim] [lindex [get_lib_cells */$trim_master] 0]
estimate_parasitics -placement
puts [format "Clock entry: %d buffers, the last two %s and %s, latest sink %.1f ps against an aim of %.1f ps" \
  [llength $entry_buffers] $before_master $trim_master [htl_latest_sink] $entry_aim]

# Repair would size or remove the hand-placed buffers again.
foreach buffer [concat $entry_buffers $lift_buffers $early_buffers] {
  set_dont_touch $buffer
}

# ============================================================================
# Scan chains in clock leaf order
# ============================================================================

# The chains were stitched by place before the tree existed, so a chain
# changes leaf every few flops, and each step from an earlier leaf to a later
# one needs hold buffers on the shift path (4,800 of them in run 008). Each
# chain keeps its flops, but the flops of one leaf now follow each other,
# with the leaves in the order that the chain met them.
proc htl_reaches {net target} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $target} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Scan inputs on the net, directly or behind buffers and pairs of inverters
proc htl_scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    lassign $pending current parity
    set pending [lrange $pending 2 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$parity} {
          utl::error FLW 946 "[$inst getName] takes its scan input inverted"
        }
        lappend found $iterm
      } elseif {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet] $parity
      } elseif {[regexp {^INV} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
      }
    }
  }
  return $found
}

# A new port buffer goes 2 um inside the die from its pin; detailed placement
# below makes it legal.
set port_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]

proc htl_place_at_port {inst bterm} {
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

# Removes repeaters left without loads, up to the first net that has others.
proc htl_remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set reordered 0
set leaf_steps_before 0
set leaf_steps_after 0
for {set number 0} {[$block findBTerm "scan_in\[$number\]"] ne "NULL"} {incr number} {
  set out_name "scan_out\[$number\]"
  set loads [htl_scan_loads [[$block findBTerm "scan_in\[$number\]"] getNet]]
  if {[llength $loads] != 1} {
    utl::error FLW 943 "scan_in\[$number\] feeds [llength $loads] scan inputs"
  }
  set first_net [[lindex $loads 0] getNet]
  set chain {}
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set loads [htl_scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] != 0 || ![htl_reaches [[[lindex $chain end] findITerm QN] getNet] $out_name]} {
    utl::error FLW 944 "chain $number does not end at $out_name after [llength $chain] flops"
  }

  # leaves in the order of their mean place on the chain
  set members [dict create]
  set index 0
  foreach inst $chain {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf items} $members {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $items]}] $leaf]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach member [dict get $members [lindex $item 1]] {
      lappend order [lindex $member 1]
    }
  }

  # A synchronizer's first stage must not end the chain.
  if {[string match *stage1_reg* [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index]
      if {![string match *stage1_reg* [$inst getName]]} {
        set order [concat [lreplace $order $index $index] [list $inst]]
        break
      }
    }
  }

  foreach {list name} [list $chain leaf_steps_before $order leaf_steps_after] {
    set previous {}
    foreach inst $list {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne {} && $leaf ne $previous} {
        incr $name
      }
      set previous $leaf
    }
  }

  # The scan output port moves to the new last flop by itself. A repeater
  # on its old way can also drive functional loads, so moving that
  # repeater's input would rewire the function as well.
  set out_bterm [$block findBTerm $out_name]
  set out_net [$out_bterm getNet]
  if {![htl_reaches [[[lindex $chain end] findITerm QN] getNet] $out_name]} {
    utl::error FLW 945 "chain $number does not reach $out_name from its last flop"
  }

  # repeaters left on the old links go once they drive nothing
  set old_links {}
  foreach inst $chain {
    lappend old_links [[[$inst findITerm SI] getNet] getName]
    [$inst findITerm SI] disconnect
  }
  $out_bterm disconnect
  set previous $first_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # The port gets a buffer of its own, as the stitch gave it, since the last
  # flop's output may also feed functional logic, which a port may not meet
  # without a buffer between.
  set port_net [odb::dbNet_create $block "scan_out_leaf_net_$number"]
  $out_bterm connect $port_net
  set port_buffer [odb::dbInst_create $block $port_master "scan_out_leaf_buffer_$number"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $port_net
  htl_place_at_port $port_buffer $out_bterm
  lappend old_links [$out_net getName]
  foreach name $old_links {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      htl_remove_unloaded $net
    }
  }
  incr reordered [llength $order]
}
puts "Scan chains: $reordered flops in leaf order, leaf changes $leaf_steps_before before and $leaf_steps_after after"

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
