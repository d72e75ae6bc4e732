source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/read_views.tcl
source [file dirname [info script]]/reports.tcl
set out $::env(FLOW_OUT)

read_db $out/5_detail.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, which arrives early and costs hold buffers. Their
# clock pins leave the clock for the build and join the register tree after it.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni $macro_clock_pins || [$term getNet] eq "NULL"} continue
    lappend macro_clocks $term
    $term disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

proc leaf_buffers {} {
  # Buffers of the tree that drive register clock pins.
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {[$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside it, a copy of the nearest leaf buffer on that leaf's input,
# so that it sits at the registers' depth of the tree and loads no leaf of theirs. The register files' read and
# write clocks shared one buffer at first and arrived 50 ps after the registers.
set leaves [leaf_buffers]
if {![llength $leaves]} {
  error "the tree has no leaf buffers"
}
set macro_count 0
# The buffer starts 5 um out from the pin, past the halo and the hold-buffer band: legalised into the short
# row beside a register file, two such buffers drew 5.8 mV of ground drop through its thin rails.
set pin_offset [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
foreach macro_term $macro_clocks {
  set pin_box [$macro_term getBBox]
  set macro_box [[$macro_term getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? [$macro_box xMin] - $pin_offset : [$macro_box xMax] + $pin_offset}]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set input [lindex [lmap term [$nearest getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
  incr macro_count
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$macro_count]
  set net [odb::dbNet_create $block clknet_macro_$macro_count]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $macro_term connect $net
  puts "[[$macro_term getInst] getName]/[[$macro_term getMTerm] getName] on [$buffer getName], beside [$nearest getName]"
}
global_connect

# LEGALISATION
detailed_placement
clear_pin_bands
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# INSERTION AND SKEW
# At the slow corner with the late derate, on the rising edge: the arrival at every register and macro clock pin,
# from the level's clock port.
set report $out/6_cts.clock.rpt
file delete $report
clock_arrivals $report "CLOCK ARRIVALS ON THE TREE"
report_clock_latency -digits 1 >> $report
report_clock_skew -digits 1 >> $report

report_stage $report "SLACK ON THE TREE"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# CHECKS AND SAVE
require_constrained
require_legal_macros
require_connected_supplies $supply_nets
write_db $out/6_cts.odb
write_def $out/6_cts.def
