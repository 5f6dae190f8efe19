# ----------------------------------------------------------------------------
# write_routed_netlist.tcl        routed stage as a netlist, logic cells only
# ----------------------------------------------------------------------------

read_db $::env(HTL_DB_IN)

# Taps, fill and decaps have supply pins only and carry no logic.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HTL_NETLIST_OUT)
puts "Wrote $::env(HTL_NETLIST_OUT) without [llength $physical] physical cell types"
