# ROUTED REPAIR
# Sourced by flow/detail_route.tcl for a level that sets routed_hold_margin, right after detailed routing, with
# both corners loaded. The layout tool's own routed repair mends the remaining misses on the extracted routes:
# it sizes or adds cells where the routes show a miss, routes their nets again within the signal layers,
# extracts again, and undoes a round that makes things worse.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
