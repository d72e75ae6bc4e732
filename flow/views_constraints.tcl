source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
file mkdir $views

read_db $out/10_final.odb
read_spef $views/${design}_SS.spef
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# Written out with the port budgets' reference registers resolved at the slow corner, so that the file reads
# without the helper that finds them.
read_sdc $::env(FLOW_SDC)
write_sdc $views/${design}_$::env(FLOW_MODE).sdc
