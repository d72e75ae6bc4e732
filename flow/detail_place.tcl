source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)

read_db $out/4_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# PORT BUFFERS
# A buffer at each port, so that no port meets logic directly: the raw macro data and the scan inputs entered
# their first flops unbuffered, and chan_rd left through a net that also fed logic inside, at 276 ps of slew.
buffer_ports
# buffer_ports leaves alone a port that a kept cell drives (the clamps on the partition's scan outputs), so those
# get their buffer here.
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {[$pin isOutputSignal] && [$driver isDoNotTouch]} {
      # The tool will not buffer after a kept driver, so the flag is lifted for the insertion alone.
      $driver setDoNotTouch 0
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net
      $driver setDoNotTouch 1
      puts "port buffer after kept cell [$driver getName] on [$term getName]"
    }
  }
}

# Later repair may remove an input's port buffer and rebuffer the port's net, leaving the port to meet logic
# beside the new buffer (llr_data[1] and [2] fed an OR4 so in the first 32-lane top), so each input's port
# buffer is kept. Repair buffers behind it where it needs more drive. Only buffers are kept: the test mode,
# held by case analysis, has no port buffer here and drives the core clock gate, which kept would have
# stretched the clock tree by 150 ps.
foreach port [all_inputs -no_clocks] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# ELECTRICAL REPAIR
# Slew, capacitance and fanout first, on wires estimated from the global placement. The scan enable and the
# test mode are constant in both modes by case analysis, which hides their nets' slews from repair (unbuffered,
# the far SE pins had 385 ps, and the top's test mode 450 ps at two gates 150 um from its pin), so the case
# analysis is lifted for this step.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
repair_design
read_sdc $::env(FLOW_SDC)

# SETUP REPAIR
# The worst paths are carry chains of x1 full adders with a few femtofarads of wire, so sizing mends them
# before the tree; repair after the tree then starts from met paths.
repair_timing -setup -copy_registers off

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# HOLD-BUFFER BANDS
# The holders in front of the macro pins kept logic out up to here. The bands stay as soft blockages, free for
# the hold buffers of the clock-tree stage.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match band_holder_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# CHECKS AND SAVE
require_constrained
require_legal_macros
require_connected_supplies $supply_nets
write_db $out/5_detail.odb
write_def $out/5_detail.def
write_verilog $out/5_detail.v
