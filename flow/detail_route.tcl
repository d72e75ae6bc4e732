source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)

read_db $out/8_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/9_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ROUTED REPAIR
# A level that sets routed_hold_margin has its remaining misses mended on the extracted routes, at both corners:
# cells are sized or added where the routes show a miss, their nets routed again within the signal layers, and
# a round that makes things worse is undone.
if {[info exists routed_hold_margin]} {
  define_process_corner -ext_model_index 0 X
  repair_routed_timing -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ANTENNAS
# The kit states no antenna rules and has no diode cell, so the check must find nothing; a violation stops here.
set antennas [check_antennas -report_file $out/9_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after routing"
}

# SAVE
write_db $out/9_route.odb
