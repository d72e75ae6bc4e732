source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
file mkdir $views

read_db $out/10_final.odb
set block [ord::get_db_block]

# NETLISTS
# With every cell and the supply connections, for LVS and power-aware simulation; without the fill and tap
# cells, which carry no logic, for timing and simulation.
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
    lappend physical_masters [$master getName]
  }
}
set physical_masters [lsort -unique $physical_masters]
puts "physical-only masters: $physical_masters"
write_verilog -include_pwr_gnd $views/${design}_physical.v
write_verilog -remove_cells $physical_masters $views/$design.v
