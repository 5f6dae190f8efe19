# ----------------------------------------------------------------------------
# scan_swap.tcl                   flops to scan flops after the floorplan
# ----------------------------------------------------------------------------

# DFFHQNxN and SDFHxN share D, CLK and QN and the inverting output, so each
# flop keeps its name and connections and gains SE and SI. SI stays open
# until the chains are stitched after the first global placement. The
# masters differ in pin count, which swapMaster refuses, so each flop is
# made anew.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx4_* $master] || [string match DFFL* $master]} {
    utl::error FLW 922 "$master ([$inst getName]) has no scan flop of the same function"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 923 "no SDFHx${drive}_ASAP7_75t_$flavour in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to scan flops"
