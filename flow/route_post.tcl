# ----------------------------------------------------------------------------
# route_post.tcl                  further detailed route while markers remain
# ----------------------------------------------------------------------------

# A detailed route that stops with markers left goes on from its own wires
# when called again. It is called again while the count falls, four times
# at most.
set markers [detailed_route_num_drvs]
for {set call 0} {$call < 4 && $markers > 0} {incr call} {
  puts "Detailed route left $markers markers; routing again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  set previous $markers
  set markers [detailed_route_num_drvs]
  if {$markers >= $previous} {
    break
  }
}
puts "Detailed route ends with $markers markers"
