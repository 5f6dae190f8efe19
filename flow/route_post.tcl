# ----------------------------------------------------------------------------
# route_post.tcl                  further detailed route while markers remain
# ----------------------------------------------------------------------------

# A detailed route that stops with markers left goes on from its own wires
# when called again, so the route is called up to twice more.
for {set call 0} {$call < 2} {incr call} {
  set markers [detailed_route_num_drvs]
  if {$markers == 0} {
    break
  }
  puts "Detailed route left $markers markers; routing again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
