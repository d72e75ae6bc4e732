source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
file mkdir $views

read_def $out/10_final.def

# EXTRACTION
# The platform's via resistances come from its RC settings, which the rules leave out. The kit gives one set of
# rules, so each sign-off corner gets the same parasitics under its own name.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach name $::env(FLOW_SPEF_CORNERS) {
  write_spef $views/${design}_$name.spef
}
