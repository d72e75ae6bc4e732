source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/read_views.tcl
source [file dirname [info script]]/reports.tcl
set out $::env(FLOW_OUT)

read_db $out/6_cts.odb
# Port budgets count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
estimate_parasitics -placement

set report $out/7_repair.timing.rpt
file delete $report
report_stage $report "SLACK ON THE TREE"

# ELECTRICAL REPAIR
# Again on the tree, with a fifth of each slew limit kept for the routed wires. The scan enable's tree and the
# test mode's net are included, with their case analysis lifted: left out, the scan enable's far pins reached
# 360 to 370 ps after routing against the 320 ps limit.
# The slews of the lifted nets count only once the parasitics are estimated again.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
repair_design -slew_margin 20
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SETUP AND HOLD
# Both corners in one session: setup binds at the slow one, hold at the fast one. Hold keeps a margin for the
# routed wires and for flat timing across the two levels. Registers keep their names, which the equivalence
# check pairs.
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin $hold_margin -copy_registers off

# LEGALISATION
detailed_placement
clear_pin_bands
check_placement -verbose
estimate_parasitics -placement
report_stage $report "SLACK AFTER REPAIR"
clock_arrivals $report "\nCLOCK ARRIVALS AFTER REPAIR"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CHECKS AND SAVE
require_constrained
require_legal_macros
require_connected_supplies $supply_nets
write_db $out/7_repair.odb
write_def $out/7_repair.def
