# ----------------------------------------------------------------------------
# pins.tcl                        ports in the contract's edge order
# ----------------------------------------------------------------------------

source $::env(HTL_FLOORPLAN_TCL)

set block [ord::get_db_block]
set wanted [dict create]
foreach pin $::htl_pins {
  dict set wanted [lindex $pin 0] [lrange $pin 1 2]
}

# ============================================================================
# Every port must have a place, and every place a port
# ============================================================================

set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $wanted $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 911 "ports without a place: [lrange $missing 0 9]"
}

# ============================================================================
# Place
# ============================================================================

dict for {name location} $wanted {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 912 "no port $name in the netlist"
  }
  place_pin -pin_name $name -layer $::htl_pin_layer -location $location \
    -pin_size $::htl_pin_size
}
puts "Placed [dict size $wanted] ports"
