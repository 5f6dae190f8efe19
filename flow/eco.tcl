# ----------------------------------------------------------------------------
# eco.tcl                         functional ECO on the routed release
# ----------------------------------------------------------------------------

# make eco-layout runs this in the flow's environment of variant eco1.
# HTL_ECO_BASE is the release's results folder, HTL_ECO_PATCH the patch
# that scripts/eco_patch.py wrote; results go to RESULTS_DIR.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage_start [clock seconds]
set base        $::env(HTL_ECO_BASE)
set drc_report  $::env(REPORTS_DIR)/5_route_drc.rpt

# Worst slack by corner, on the parasitics last read
proc eco_timing {label} {
  puts "ECO timing $label"
  report_worst_slack -max
  report_worst_slack -min
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
  }
}

# One corner of extraction rules serves both timing corners.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Master, place and placement status of every cell but fill
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Pins of every signal net, with the place of their cells
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Cells that are new or have another master are free to move; every other
# cell is LOCKED for the placers and PLACED again after them. With spread
# set, the new cells are first spread from their starting places to the
# flow's placement density, so that they do not crowd one spot.
proc eco_place_changed {block cells {spread 0}} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {$spread} {
    global_placement -incremental -skip_routability -density $::env(PLACE_DENSITY)
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The new cones put many loads on some register outputs. Buffer trees and
# sizes come from the repair of slew, load and fanout, for which every cell
# of the release is marked do-not-touch, so that only the ECO's cells and
# new buffers change.
proc eco_repair_design {block cells} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# A net of the release that the new logic reads keeps its old loads alone:
# the new loads move behind one buffer beside the driver, so that the
# release's paths see one small load more. Clock and scan pins stay, and a
# net that has no load of the release left (an old D net that now feeds
# only its new gate) needs no buffer.
proc eco_isolate {block cells} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver NULL
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $cells [[$iterm getInst] getName]]} {
        incr kept
      } elseif {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || $kept == 0 || [llength $loads] == 0 ||
        ![dict exists $cells [$driver getName]]} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> flavour
    incr count
    set buffer [odb::dbInst_create $block \
      [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] eco1_isolation_$count]
    set output [odb::dbNet_create $block eco1_isolated_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "ECO: $count nets of the release give their new loads a buffer"
}

# Cells of the release that no longer stand where they stood
proc eco_moved {block cells} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
        [lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  return $moved
}

# Nets whose pins changed lose their wires and are routed again.
proc eco_route_changed {block pins_before} {
  global_route -end_incremental
  set pins_after [eco_net_pins $block]
  set changed {}
  dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  puts "ECO: [llength $changed] nets with changed pins to route"

  # A route that ends with markers goes on from its own wires when called
  # again, while the count falls.
  detailed_route -output_drc $::drc_report -verbose 1
  set markers [detailed_route_num_drvs]
  for {set call 0} {$call < 4 && $markers > 0} {incr call} {
    detailed_route -output_drc $::drc_report -verbose 1
    set previous $markers
    set markers [detailed_route_num_drvs]
    if {$markers >= $previous} {
      break
    }
  }
  puts "ECO: detailed route ends with $markers markers"
  if {$markers > 0} {
    error "ECO: $markers router markers left, see $::drc_report"
  }
  return $changed
}

# ============================================================================
# New flops: clock, scan enable and scan chain
# ============================================================================

# Chains 0 to 7 run on core_clk and are kept balanced, as the scan plan of
# the specification asks; a new flop joins the chain of a near flop.
set core_chains {0 1 2 3 4 5 6 7}

# New flops are clocked in groups of at most leaf_size by copies of leaf
# buffers that drive more than leaf_sinks pins. The fabric port registers'
# own clock buffers, which the tree set to their arrival window, are not
# copied.
set leaf_sinks  20
set leaf_size   24

# The flop that a scan net shifts into, through buffers and inverters, or
# the scan output port
proc eco_chain_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set below [eco_chain_next [[$inst findITerm Y] getNet]]
      if {$below ne {}} {
        return $below
      }
    }
  }
  return {}
}

proc eco_chain {block number} {
  set bterm [$block findBTerm "scan_in\[$number\]"]
  if {$bterm eq "NULL"} {
    error "ECO: no port scan_in\[$number\]"
  }
  set members {}
  set next [eco_chain_next [$bterm getNet]]
  while {[lindex $next 0] eq "flop"} {
    set flop [lindex $next 1]
    lappend members $flop
    if {[llength $members] > 100000} {
      error "ECO: chain $number does not end"
    }
    set next [eco_chain_next [[$flop findITerm QN] getNet]]
  }
  if {[lindex $next 0] ne "port" || [[lindex $next 1] getName] ne "scan_out\[$number\]"} {
    error "ECO: chain $number does not reach scan_out\[$number\]"
  }
  return $members
}

# A clock pin on a tree that no clock gate interrupts
proc eco_free_clock {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest of the candidates {inst x y} that the filter accepts
proc eco_nearest {inst candidates filter} {
  lassign [eco_centre $inst] x y
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {($best eq {} || $distance < $best_distance) && [{*}$filter $other]} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc eco_chain_has_room {inst} {
  return [expr {[dict get $::eco_room [dict get $::eco_chain_of $inst]] > 0}]
}

# The leaf buffer that drives a clock net
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc eco_stitch {block flops} {
  # Chains as the release left them, less the removed flops
  set ::eco_chain_of [dict create]
  set lengths {}
  set members {}
  set leaves {}
  foreach number $::core_chains {
    set chain [eco_chain $block $number]
    lappend lengths [llength $chain]
    foreach inst $chain {
      dict set ::eco_chain_of $inst $number
      lassign [eco_centre $inst] x y
      lappend members [list $inst $x $y]
      set clock_net [[$inst findITerm CLK] getNet]
      if {![info exists leaf_ok($clock_net)]} {
        set driver [eco_net_driver $clock_net]
        set leaf_ok($clock_net) [expr {$driver ne {} &&
          ![string match port_clock_buffer* [$driver getName]] &&
          [llength [$clock_net getITerms]] > $::leaf_sinks &&
          [eco_free_clock [$inst findITerm CLK]]}]
      }
      if {$leaf_ok($clock_net)} {
        lappend leaves [list $clock_net]
      }
    }
  }

  # Each chain is filled up to an equal share of the new total.
  set total [expr [join $lengths +] + [llength $flops]]
  set count [llength $::core_chains]
  set ::eco_room [dict create]
  foreach number $::core_chains length $lengths {
    set share [expr {$total / $count + ($number < $total % $count ? 1 : 0)}]
    dict set ::eco_room $number [expr {max(0, $share - $length)}]
  }
  puts "ECO: core chains of $lengths flops take [llength $flops] new flops, room [dict values $::eco_room]"

  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set next [eco_nearest $flop $members eco_chain_has_room]
    if {$next eq {}} {
      error "ECO: no chain has room for [$flop getName]"
    }
    set number [dict get $::eco_chain_of $next]
    dict incr ::eco_room $number -1

    # The new flop shifts into the chain just ahead of its neighbour.
    set serial [$next findITerm SI]
    set serial_net [$serial getNet]
    $serial disconnect
    [$flop findITerm SI] connect $serial_net
    $serial connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]

    puts "ECO: [$flop getName] ahead of [$next getName] on chain $number"
  }

  set lengths {}
  foreach number $::core_chains {
    lappend lengths [llength [eco_chain $block $number]]
  }
  puts "ECO: core chains now $lengths flops"

  # Clock: the new flops are cut by place into groups of at most leaf_size,
  # and each group gets a leaf buffer of its own, a copy of the nearest leaf
  # buffer of an ungated core_clk branch fed from the same net, so that the
  # release's leaves keep their loads. Each net above the leaves feeds at
  # most one copy, which slows its other leaves by one buffer's input.
  set drivers {}
  foreach leaf $leaves {
    set driver [eco_net_driver [lindex $leaf 0]]
    if {![info exists driver_seen($driver)]} {
      set driver_seen($driver) 1
      lappend drivers [list $driver {*}[eco_centre $driver]]
    }
  }
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[eco_centre $flop]}]]
  set groups [expr {int(ceil(double([llength $flops]) / $::leaf_size))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set count 0
  for {set first 0} {$first < [llength $by_x]} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $::leaf_size} {
      set group [lrange $column $start [expr {$start + $::leaf_size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set best {}
      foreach candidate $drivers {
        lassign $candidate driver driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {($best eq {} || $distance < $best_distance) &&
            ![info exists parent_used([[$driver findITerm A] getNet])]} {
          set best $driver
          set best_distance $distance
        }
      }
      if {$best eq {}} {
        error "ECO: no leaf buffer left to copy for the new flops"
      }
      set parent_used([[$best findITerm A] getNet]) 1
      incr count
      set buffer [odb::dbInst_create $block [$best getMaster] eco1_clock_leaf_$count]
      set net [odb::dbNet_create $block eco1_clock_net_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$best findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [[lindex $item 0] findITerm CLK] connect $net
      }
      set master [$best getMaster]
      $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      puts "ECO: eco1_clock_leaf_$count beside [$best getName] clocks [llength $group] new flops"
    }
  }
}

# ============================================================================
# Release database
# ============================================================================

read_db  $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

read_spef $base/6_final.spef
eco_timing release
set setup_release [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_release  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Fill comes out everywhere and is placed again at the end. The filler
# placer names a cell by its row and site, so every gap that the ECO leaves
# alone gets back the same cells under the same names.
remove_fillers

set cells_before [eco_cells $block]
set pins_before  [eco_net_pins $block]

# ============================================================================
# Patch
# ============================================================================

global_route -start_incremental
source $::env(HTL_ECO_PATCH)

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells $inst
    set is_new($inst) 1
  }
}
puts "ECO: [llength $new_cells] cells added by the patch"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the cells that drive its inputs and
# of those that its outputs drive. New cells take their neighbours' last
# estimate, so that a chain settles between its fixed ends.
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst ||
            [$iterm isOutputSignal] == [$other isOutputSignal]} {
          continue
        }
        if {[info exists estimate($other_inst)]} {
          lassign $estimate($other_inst) x y
        } elseif {![info exists is_new($other_inst)]} {
          set box [$other_inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set estimate($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach inst $new_cells {
  if {![info exists estimate($inst)]} {
    error "ECO: new cell [$inst getName] has no placed neighbour"
  }
  lassign $estimate($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

if {[llength $::eco_flops] > 0} {
  eco_stitch $block $::eco_flops
}

eco_place_changed $block $cells_before 1
eco_isolate $block $cells_before
eco_repair_design $block $cells_before
eco_place_changed $block $cells_before
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
eco_timing placed

# ============================================================================
# Routing
# ============================================================================

set rerouted [eco_route_changed $block $pins_before]

eco_extract
eco_timing "after routing"

# ============================================================================
# Timing repair, only where the ECO took slack below the release's
# ============================================================================

# The release's worst slacks were signed off, so the repair aims at them
# (at 0 if one was negative). A shortfall under 1 ps is extraction noise.
# Setup is mended by sizing alone, hold by new buffers; both go through
# another incremental place and route of the cells they touch.
set setup_aim   [expr {max(0.0, $setup_release)}]
set hold_aim    [expr {max(0.0, $hold_release)}]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_short [expr {$setup_worst < $setup_aim - 1.0}]
set hold_short  [expr {$hold_worst < $hold_aim - 1.0}]
puts [format "ECO: setup %.2f against %.2f, hold %.2f against %.2f" \
  $setup_worst $setup_aim $hold_worst $hold_aim]

if {$setup_short || $hold_short} {
  set_dont_use $::env(DONT_USE_CELLS)
  set pins_repair  [eco_net_pins $block]
  set cells_repair [eco_cells $block]
  global_route -start_incremental

  # A cell of the release may not move. Where the repair moved one to fit
  # a larger size, the cell gets its old size and place back and is left
  # alone by the next try.
  set held_size {}
  for {set try 0} {$try < 3} {incr try} {
    if {$setup_short} {
      repair_timing -setup -setup_margin $setup_aim -hold_margin $hold_aim \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_aim - 1.0} {
      repair_timing -hold -hold_margin $hold_aim -verbose
    }
    set moved [eco_moved $block $cells_before]
    if {[llength $moved] == 0} {
      break
    }
    foreach inst $moved {
      lassign [dict get $cells_before [$inst getName]] master location orient
      puts "ECO: [$inst getName] keeps $master and its place"
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setDoNotTouch 1
      lappend held_size $inst
    }
  }
  foreach inst $held_size {
    $inst setDoNotTouch 0
  }
  eco_place_changed $block $cells_repair
  set rerouted [lsort -unique [concat $rerouted [eco_route_changed $block $pins_repair]]]
  eco_extract
  eco_timing "after repair"
}

# ============================================================================
# Changes against the release
# ============================================================================

# A resized cell may have been moved to fit; any other cell must not move.
set cells_after [eco_cells $block]
set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
    continue
  }
  set now [dict get $cells_after $name]
  set place [expr {[lrange $now 1 2] eq [lrange $cell 1 2] ? "kept" : "moved"}]
  if {[lindex $now 0] ne [lindex $cell 0]} {
    lappend resized "$name [lindex $cell 0] [lindex $now 0] $place"
  } elseif {$place eq "moved"} {
    lappend moved $name
  }
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $cell 0]"
  }
}

set changes [open $::env(REPORTS_DIR)/6_eco_changes.rpt w]
foreach {kind items} [list cells_added $added cells_removed $removed cells_resized $resized \
                        cells_moved $moved nets_rerouted $rerouted] {
  puts "ECO: $kind [llength $items]"
  foreach item $items {
    puts $changes "$kind $item"
  }
}
close $changes
if {[llength $moved] > 0} {
  error "ECO: [llength $moved] cells of the release moved"
}

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ============================================================================
# Results
# ============================================================================

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc     $::env(RESULTS_DIR)/6_final.sdc

puts "ECO: stage took [expr {[clock seconds] - $stage_start}] s"
