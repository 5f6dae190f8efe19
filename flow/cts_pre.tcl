# ----------------------------------------------------------------------------
# cts_pre.tcl                     SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well before the
# registers. The SRAMs' clock pins are taken off here and hung on the
# register tree's leaves afterwards.

set block [ord::get_db_block]
set ::htl_sram_clocks {}
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::htl_sram_clocks [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::htl_sram_clocks] SRAM clock pins off the tree"
