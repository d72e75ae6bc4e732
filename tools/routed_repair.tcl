# ROUTED REPAIR
# Sourced by flow/detail_route.tcl for a level that sets routed_hold_margin, right after detailed routing, with
# both corners loaded. The layout tool's own routed repair mends the remaining misses on the extracted routes:
# it sizes or adds cells where the routes show a miss, routes their nets again within the signal layers,
# extracts again, and undoes a round that makes things worse.
define_process_corner -ext_model_index 0 X
set routed_extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set routed_route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# HOLD
# First hold alone, with every net open to it.
repair_routed_timing -hold_margin $routed_hold_margin -skip_design \
  -extract_args $routed_extract_args -route_args $routed_route_args

# LIMITS
# Then slew and capacitance, on the nets that break them and on no other. Left free, the design repair of a
# round also cut the top's long clamp-enable and reset nets into chains of small buffers, which took setup from
# +47.6 ps to -55 ps, and every such round was undone. A net that runs round the partition is far longer than its placement
# showed, as the test mode's net to the core clock gate was. The nets are taken from the extracted routes with
# the test controls' case analysis lifted, as in the repair at placement, against 288 ps, 90% of the cells'
# 320 ps slew limit, so that sign-off's own extraction has room.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
set_max_transition 288 [current_design]
extract_parasitics {*}$routed_extract_args
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limit_report [sta::redirect_string_end]
set limit_nets {}
foreach line [split $limit_report \n] {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
  if {$net ne ""} { lappend limit_nets [get_full_name $net] }
}
set limit_nets [lsort -unique $limit_nets]
puts "routed repair: [llength $limit_nets] nets at or over 90% of a limit: [lrange $limit_nets 0 19]"
if {[llength $limit_nets]} {
  set others [lmap net [get_nets *] { expr {[get_full_name $net] in $limit_nets ? [continue] : [get_full_name $net]} }]
  set_dont_touch $others
  repair_routed_timing -skip_hold -extract_args $routed_extract_args -route_args $routed_route_args
  unset_dont_touch $others
}
read_sdc $::env(FLOW_SDC)
