# ----------------------------------------------------------------------------
# picture.tcl                     layout picture from a DEF
# ----------------------------------------------------------------------------

set lef $::env(ASAP7_LEF)
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $lef/$macro.lef
}
read_def $::env(HTL_DEF_IN)

# Wires and taps hide the floorplan, so the picture shows cells, macros and
# pins.
proc htl_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  if {[info exists ::env(HTL_PICTURE_HIGHLIGHT)]} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach pattern $::env(HTL_PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  set width [expr {[info exists ::env(HTL_PICTURE_WIDTH)] ? $::env(HTL_PICTURE_WIDTH) : 1200}]
  if {[info exists ::env(HTL_PICTURE_AREA)]} {
    save_image -area $::env(HTL_PICTURE_AREA) -width $width $::env(HTL_PICTURE)
  } else {
    save_image -width $width $::env(HTL_PICTURE)
  }
}
gui::show htl_picture false
