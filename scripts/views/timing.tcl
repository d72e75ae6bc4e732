set facts [open $::env(VIEWS_FACTS) w]
sta::set_thread_count $::env(VIEWS_THREADS)
proc emit {args} { puts $::facts [join $args \t]; flush $::facts }
proc ps {value} { format %.3f $value }

# LIBRARIES, NETLIST AND PARASITICS
foreach library $::env(VIEWS_LIBERTY) { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

set unlinked 0
foreach cell [sta::network_leaf_instances] {
  if {[$cell liberty_cell] eq "NULL"} { incr unlinked; emit unlinked [get_full_name $cell] }
}
emit linked [sta::network_leaf_instance_count] $unlinked

# CONSTRAINTS
# The written constraints name their reference registers, so they read without the helper. The tree stands.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
emit sdc $::env(VIEWS_SDC)

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}
emit unannotated $unannotated

# WORST SLACK
set_cmd_units -time ps -capacitance fF
emit worst_setup [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
emit worst_hold [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -digits 2 > $::env(VIEWS_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 2 > $::env(VIEWS_REPORT).hold.rpt

if {!$::env(VIEWS_PORTS)} {
  emit end
  close $facts
  exit
}

# PORTS
# Arrival and slack of each transition at each port. The uncertainty is taken off first, since a timing model
# holds none, so that each port's setup and hold can be set against the model's arcs.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  emit clock [get_name $clock] [ps [sta::time_sta_ui [$clock period]]]
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                    slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $pin $property]
    lappend values [expr {[string is double -strict $value] ? [ps $value] : "-"}]
  }
  emit port $name [get_property $port direction] {*}$values
}

# CLOCK AT THE PORT REGISTERS
# The latest and earliest arrival of each clock's rising edge at the clock pin of every register that an input
# port reaches or that drives an output port, from the ideal edge at the clock port.
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set clock_of [get_full_name $pin] [list [get_name $clock] [lindex [$clock waveform] 0]]
  }
}
proc arrival {pin side edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { return "-" }
  ps [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
}
proc clock_pins {instance} {
  lmap pin [get_pins -of_objects $instance -filter "direction == input"] {
    expr {[dict exists $::clock_of [get_full_name $pin]] ? $pin : [continue]}
  }
}
set seen [dict create]
set everything {-group_path_count 10000000 -endpoint_path_count 1}
foreach end [sta::find_timing_paths -from [all_inputs] -path_delay max {*}$everything] {
  if {[[$end pin] is_top_level_port]} continue
  foreach pin [clock_pins [[$end pin] instance]] { dict set seen [get_full_name $pin] $pin }
}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max {*}$everything] {
  set start [get_property $end startpoint]
  if {[dict exists $clock_of [get_full_name $start]]} { dict set seen [get_full_name $start] $start }
}
dict for {name pin} $seen {
  lassign [dict get $clock_of $name] clock edge
  set master [get_name [[$pin instance] liberty_cell]]
  emit port_register $clock [arrival $pin max $edge] [arrival $pin min $edge] $name $master
}
emit end
close $facts
