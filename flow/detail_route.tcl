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
# A level that sets routed_hold_margin has its remaining misses mended on the extracted routes, at both corners,
# by the script that the make include names in FLOW_ROUTED_REPAIR.
if {[info exists routed_hold_margin]} {
  if {![info exists ::env(FLOW_ROUTED_REPAIR)]} {
    error "routed_hold_margin is set, but FLOW_ROUTED_REPAIR names no routed repair script"
  }
  source $::env(FLOW_ROUTED_REPAIR)
}

# ANTENNAS
# The kit states no antenna rules and has no diode cell, so the check must find nothing; a violation stops here.
set antennas [check_antennas -report_file $out/9_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after routing"
}

# SAVE
write_db $out/9_route.odb
