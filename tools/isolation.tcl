# POWER INTENT ON THE LAYOUT
# Reads a level's routed database with the design's UPF and writes every net that passes from one supply to
# another, with the cells that the UPF's strategies would take as isolation. scripts/power/check_isolation.py
# then judges the clamps, the isolation control and the core clock gate on that list and the routed netlist.
source $::env(FLOW_SETTINGS)
source flow/read_views.tcl
set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)

read_db $out/$stage.odb
read_upf -file $::env(FLOW_UPF)
report_domain_crossings > $out/$stage.crossings.txt
puts "crossings written to $out/$stage.crossings.txt"
