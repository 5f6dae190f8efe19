# ----------------------------------------------------------------------------
# check_clock.tcl                 clock arrival at every sink, one corner
# ----------------------------------------------------------------------------

set step      $::env(HTL_CHECK_STEP)
set def_file  $::env(HTL_CHECK_DEF)
set spef_file $::env(HTL_CHECK_SPEF)
set platform  $::env(FLOW_HOME)/platforms/asap7
set macros    {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# ============================================================================
# Libraries of the corner
# ============================================================================

# Standard cells first, since the first library sets the time unit (ps).
if {$step ne "extract"} {
  set code [dict get {slow SS typical TT fast FF} $step]
  foreach flavour {L R SL} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        puts "CHECK ERROR no single Liberty file for $group $flavour $code"
        exit 1
      }
      read_liberty [lindex $found 0]
    }
  }
  # The macros have one typical view, which serves every corner.
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# ============================================================================
# Layout
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  puts "CHECK EXTRACTED $spef_file"
  exit 0
}
read_spef $spef_file

# ============================================================================
# Constraints, clocks propagated
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(HTL_CHECK_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks $::env(HTL_CHECK_CLOCK)]
if {[llength $clock] != 1} {
  puts "CHECK ERROR no clock $::env(HTL_CHECK_CLOCK)"
  exit 1
}

# ============================================================================
# Sinks: register clock pins and SRAM clock pins
# ============================================================================

set sinks [dict create]
foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_insts [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach inst $macro_insts {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {^(clk|wclk|rclk)$} [get_property $pin lib_pin_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# Port registers: the first register behind each fabric input and ahead of
# each fabric output.
set fabric_inputs  [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set port_insts [dict create]
foreach pin [get_fanout -from $fabric_inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_insts [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $fabric_outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_insts [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ============================================================================
# Arrival of the rising edge, late and early
# ============================================================================

set report [open $::env(HTL_CHECK_SINKS) w]
puts $report "# corner $step, clock [get_name $clock], late and early arrival in ps"
dict for {name pin} $sinks {
  set inst [get_cells -of_objects $pin]
  set kind [expr {[get_property $inst ref_name] in $macros ? "macro" : "register"}]
  set port [expr {[dict exists $port_insts [get_full_name $inst]] ? "fab" : "-"}]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $report "SINK $kind $port $late $early $name"
}
close $report

# ============================================================================
# Parasitics on the clock network
# ============================================================================

# A clock net without parasitics would be timed as an ideal wire.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {![string match "*/*" $name] || [llength [get_pins -quiet $name]] != 1} {
    continue
  }
  if {[sta::is_clock [get_pins $name]]} {
    puts "CHECK ERROR clock driver $name has no parasitics"
    incr bare
  }
}
if {$bare > 0} {
  exit 1
}

puts "CHECK SINKS [dict size $sinks] written to $::env(HTL_CHECK_SINKS)"
exit 0
