# ----------------------------------------------------------------------------
# synth.tcl                       gatesyn synthesis at the slow corner
# ----------------------------------------------------------------------------

# Run from the project root:
#   gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES..

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first and alone gives the flip-flops; SLVT and RVT add logic
# cells, and the RVT sequential view only the kit's clock gate. The memories
# come last, since their views are in ns and pF. The list is kept for the
# equivalence check.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}

foreach vt {LVT SLVT RVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libraries $lib_dir/fakeram_256x64.lib
lappend libraries $lib_dir/fakeram7_256x32.lib
lappend libraries $lib_dir/fakeregfile_128x64.lib

foreach library $libraries {
  read_liberty $library
}

set list_file [open $out_dir/libraries.txt w]
puts $list_file [join $libraries \n]
close $list_file

# ============================================================================
# Cell choice
# ============================================================================

# Every flip-flop must have a scan twin (SDFH, SDFL) for the swap in layout,
# so DFFHQx4, DFFLQx4 and the asynchronous set and reset flop are barred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4* DFFLQx4* DFFASRHQN*
  DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R
  ICG*_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and polarity, and none is joined or dropped as
# constant, so that the sign-off check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Queues of up to 8,192 bits are built from flip-flops; anything larger
# belongs in a memory macro and stops the run.
set_memory_limit 8192

# ============================================================================
# Clock gating
# ============================================================================

# Enables shared by 32 bits or more get the kit's clock gate, and smaller
# sets keep their multiplexers, so that the tree has few gated branches.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

# ============================================================================
# Design and constraints
# ============================================================================

read_slang -top htl {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis and results
# ============================================================================

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_estimate -path_count 4
report_checks -path_count 20 -format end
report_checks -path_count 10
write_netlist $out_dir/htl.v

# ============================================================================
# Test enable of the inferred clock gates
# ============================================================================

# Inferred gates come with their test enable tied low. Scan shift needs every
# gate open, so those test enables move to scan_en, which is 0 in functional
# mode.
set netlist_file [open $out_dir/htl.v]
set netlist [read $netlist_file]
close $netlist_file

set tied_low {}
foreach {match net} [regexp -all -inline {TIELOx1_ASAP7_75t_\w+\s+\S+\s+\(\s*\.L\((\S+)\)} $netlist] {
  lappend tied_low $net
}

set edited {}
set cell ""
set moved 0
foreach line [split $netlist \n] {
  regexp {^\s*(\S+)\s+\S+\s+\($} $line -> cell
  if {$cell eq "ICGx1_ASAP7_75t_R" && [regexp {^(\s*)\.SE\((\S+)\)(,?)$} $line -> indent net comma] && $net in $tied_low} {
    set line "$indent.SE(scan_en)$comma"
    incr moved
  }
  lappend edited $line
}

set netlist_file [open $out_dir/htl.v w]
puts -nonewline $netlist_file [join $edited \n]
close $netlist_file
puts "clock gates whose test enable moved to scan_en: $moved"

write_cell_counts -netlist $out_dir/htl.v -top htl $out_dir/cell_counts.txt

# ============================================================================
# Cell summary
# ============================================================================

# Counts by kind and threshold voltage, from the flat cell counts.
array set count {cells 0 flops 0 clock_gates 0 latches 0 memories 0 buffers 0 LVT 0 SLVT 0 RVT 0}
set counts_file [open $out_dir/cell_counts.txt]
foreach line [split [read $counts_file] \n] {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} continue
  lassign $line number area cell
  if {$cell eq "cells"} continue
  if {[string match fake* $cell]} {
    incr count(memories) $number
    continue
  }
  incr count(cells) $number
  switch -glob $cell {
    DFF* - SDF* { incr count(flops) $number }
    ICG*        { incr count(clock_gates) $number }
    DHL* - DLL* { incr count(latches) $number }
    BUF* - INV* { incr count(buffers) $number }
  }
  switch -glob $cell {
    *_ASAP7_75t_L  { incr count(LVT) $number }
    *_ASAP7_75t_SL { incr count(SLVT) $number }
    *_ASAP7_75t_R  { incr count(RVT) $number }
  }
}
close $counts_file

set summary [open $out_dir/cell_summary.txt w]
foreach {name label} {
  cells       "standard cells"
  flops       "flip-flops, each with a scan twin"
  clock_gates "clock gates"
  latches     "latches"
  buffers     "buffers and inverters"
  memories    "memory macros"
  LVT         "LVT cells"
  SLVT        "SLVT cells"
  RVT         "RVT cells"
} {
  puts $summary [format "%-36s %8d" $label $count($name)]
}
puts $summary [format "%-36s %8.1f" "SLVT share of cells (%)" [expr {100.0 * $count(SLVT) / max(1, $count(cells))}]]
close $summary
