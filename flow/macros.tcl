# ----------------------------------------------------------------------------
# macros.tcl                      SRAMs into their pin-pair slots
# ----------------------------------------------------------------------------

source $::env(HTL_FLOORPLAN_TCL)

set block [ord::get_db_block]
set masters {
  retry_data fakeram_256x64
  retry_side fakeram7_256x32
  rx_buffer  fakeregfile_128x64
}
set owners {
  retry_data retry
  retry_side retry
  rx_buffer  rx_buffer
}

# ============================================================================
# Find each slot's macros by master and owning unit
# ============================================================================

# The sublink comes from the unit instance (u_retry0, u_rx_buffer1). Within
# one unit the macros are taken by word half first and bank second, so that
# one pin pair holds the same half of two banks (or virtual channels). The
# read multiplexer of each bit and the write bus of each half then stay in
# one channel instead of crossing a neighbouring pair over the macros.
proc htl_unit_macros {block master owner sublink} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {[regexp "^u_${owner}${sublink}\[./\]" $name]} {
      regsub -all {\\?\[[0-9]+\\?\]} $name {} half
      lappend found [list $half $name]
    }
  }
  set found [lsort -dictionary -index 1 $found]
  set found [lsort -dictionary -index 0 $found]
  return [lmap entry $found {lindex $entry 1}]
}

set queues [dict create]
foreach slot $::htl_macro_slots {
  lassign $slot kind sublink
  set key "$kind $sublink"
  if {![dict exists $queues $key]} {
    dict set queues $key [htl_unit_macros $block [dict get $masters $kind] \
      [dict get $owners $kind] $sublink]
  }
}

# ============================================================================
# Place
# ============================================================================

set placed 0
foreach slot $::htl_macro_slots {
  lassign $slot kind sublink x y orient
  set key "$kind $sublink"
  set names [dict get $queues $key]
  if {[llength $names] == 0} {
    utl::error FLW 901 "no macro left for slot $kind of sublink $sublink"
  }
  dict set queues $key [lrange $names 1 end]
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation $orient
  incr placed
}

dict for {key names} $queues {
  if {[llength $names] > 0} {
    utl::error FLW 902 "[llength $names] macros of $key have no slot"
  }
}

set total [llength [find_macros]]
if {$placed != $total} {
  utl::error FLW 903 "$placed of $total macros placed"
}
puts "Placed $placed macros in pin pairs"

# ============================================================================
# Room in front of the pin edges
# ============================================================================

# Each SRAM edge carries up to 212 pins whose wires leave on M4 and turn up
# to M5 just outside it. A soft blockage keeps the placer's cells 3 um off
# each pin edge, so those turns have the strip's tracks to themselves; the
# row-end taps in it stay, and legalisation may still use it.
set dbu   [$block getDbUnitsPerMicron]
set depth [expr {round(3.0 * $dbu)}]
foreach inst [find_macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
puts "Soft blockages 3 um deep in front of [llength [find_macros]] pin edges"
