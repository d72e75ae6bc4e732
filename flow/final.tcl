source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/read_views.tcl
source [file dirname [info script]]/reports.tcl
set out $::env(FLOW_OUT)

read_db $out/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# PARTITION OUTPUT BUDGETS
# Settings may name partition outputs whose paths are held to the partition's budget (pdec.tcl). Each round takes
# the worst path from each such output on the placed wire estimate and gives every gate on it after the clamp,
# up to the capturing register or macro, its LVT twin; the swaps keep the routes.
if {[info exists budget_outputs]} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $budget_rounds} {incr round} {
    estimate_parasitics -placement
    foreach name $budget_outputs {
      set ends [find_timing_paths -through [get_pins $name] -path_delay max -group_path_count 1]
      if {![llength $ends]} { error "budget output $name has no timed path" }
      set end [lindex $ends 0]
      set swapped {}
      set after 0
      # The path's pins run from its endpoint back to the clock; only those past the output count.
      foreach pin [lreverse [[$end path] pins]] {
        if {!$after} {
          set after [expr {[get_full_name $pin] eq $name}]
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem] || [string match u_clamps.* [$inst getName]]} continue
        if {[[$inst getMaster] isSequential]} continue
        set twin [$db findMaster ${stem}L]
        if {$twin eq "NULL"} { error "no LVT twin of $master" }
        $inst swapMaster $twin
        lappend swapped [$inst getName]
      }
      puts "budget output $name, round $round: slack [format %.1f [expr {[$end slack] * 1e12}]] ps before,\
        [llength $swapped] cells to LVT: $swapped"
    }
  }
}

# FILL
# Fillers only: decap cells placed among routed wires can break spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS AND SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches.
require_constrained
require_legal_macros
require_connected_supplies $supply_nets
write_db $out/10_final.odb
write_def $out/10_final.def
write_verilog $out/10_final.v

# EXTRACTED TIMING
# The kit gives one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_final.spef
foreach name $corners {
  read_spef -corner [dict get $roles $name] $out/10_final.spef
}
set report $out/10_final.timing.rpt
file delete $report
report_stage $report "SLACK ON THE EXTRACTED ROUTES"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
