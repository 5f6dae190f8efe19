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

# The sublink comes from the unit instance (u_retry0, u_rx_buffer1); within
# one unit the macros take the slots in name order, so the two halves of a
# word sit in one pin pair.
proc htl_unit_macros {block master owner sublink} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "^u_${owner}${sublink}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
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
