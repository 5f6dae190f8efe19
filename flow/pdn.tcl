# ----------------------------------------------------------------------------
# pdn.tcl                         power grid, rails to M9 straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M8 and M9 carry the chip's supply, so the block's pins sit on M9. No
# signal uses them, so their straps are twice as dense as M7's: the receive
# row draws half the block's power and needs the short feed from M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 4.000

# Default via arrays above M6 break the deck's cut spacing, so the cut
# pitches are set here (V6 at 78 nm, V8 at 114 nm).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid over every SRAM
# ============================================================================

# The SRAMs' supply pins run east-west on M4; M5 straps cross them and meet
# the core grid's M6. A receive regfile draws 9.2 mW on the workload, its
# Liberty power and the estimate together, and a single strap pair put about
# 2 mA through each M5 to M6 via. Pairs at 2.7 um share that current: three
# on an 8.36 um macro, six on a 16.72 um one.
#
# A strap beside the signal pins takes the M5 tracks that the pins escape
# on, so every pair keeps 1.4 um or more off the pin edge (west for R0 and MX,
# east for MY and R180), and the core grid's straps keep off that edge
# through the grid's halo on that side only.
set sram_masters {}
foreach inst [find_macros] {
  lappend sram_masters [[$inst getMaster] getName]
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -name sram_west -macro -cells $sram_masters -orient {R0 MX} \
  -voltage_domains CORE -halo {1.08 0 0 0} -grid_over_boundary
define_pdn_grid -name sram_east -macro -cells $sram_masters -orient {MY R180} \
  -voltage_domains CORE -halo {0 0 1.08 0} -grid_over_boundary

add_pdn_stripe -grid sram_west -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.50
add_pdn_stripe -grid sram_east -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.00

foreach grid {sram_west sram_east} {
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}
