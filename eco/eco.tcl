source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/read_views.tcl
source [file dirname [info script]]/reports.tcl
set out $::env(FLOW_OUT)
set start $::env(FLOW_START)

read_db $start.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $out/eco.rpt w]

# QUERIES
# Every object of the change is found from named registers and the structure between them. The names that
# release 1.1's synthesis gave are only compared, so that a query that lands elsewhere stops the run.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc single {what items} {
  if {[llength $items] != 1} {
    error "eco: $what has [llength $items] candidates: [lmap item $items { plain_name $item }]"
  }
  return [lindex $items 0]
}

proc expect {what object name} {
  if {[plain_name $object] ne $name} {
    error "eco: $what is [plain_name $object], release 1.1 has $name"
  }
  puts $::summary [format "found  %-34s %s" $what [plain_name $object]]
}

proc term {inst pin} {
  set found [$inst findITerm $pin]
  if {$found eq "NULL"} {
    error "eco: [plain_name $inst] has no pin $pin"
  }
  return $found
}

proc net_of {inst pin} {
  set net [[term $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain_name $inst]/$pin is open"
  }
  return $net
}

proc driver {net} {
  set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
  return [single "driver of [plain_name $net]" $drivers]
}

proc sinks {net} {
  return [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

proc master_is {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

proc buffer_tree {net} {
  # The net and every net that buffers repeat it to.
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach term [sinks [lindex $tree $index]] {
      set inst [$term getInst]
      if {![master_is $inst {BUF* HB*}]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [$output getNet] ni $tree} { lappend tree [$output getNet] }
    }
  }
  return $tree
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco: $message"
  }
}

# Registers by the name that synthesis gave them, up to its suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![master_is $inst SDF*]} continue
  dict lappend registers [lindex [split [plain_name $inst] \$] 0] $inst
}
proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  return [single "register $name" $found]
}

# LOADER AND QUEUE STATE
set state_0 [register {u_loader.load_state[0]}]
set state_1 [register {u_loader.load_state[1]}]
set state_0_n [net_of $state_0 QN]
set state_1_n [net_of $state_1 QN]
set state_1_next [net_of $state_1 D]
set head_slot_n [net_of [register {u_ctrl.queue_slot[0]}] QN]
set dropping_n [net_of [register u_ctrl.dropping] QN]
set head_kind_0_n [net_of [register {u_ctrl.queue_kind[0]}] QN]
set head_kind_1_n [net_of [register {u_ctrl.queue_kind[1]}] QN]
set entries_n [list [net_of [register {u_loader.entry_valid[0]}] QN] [net_of [register {u_loader.entry_valid[1]}] QN]]
expect "state bit 0, inverted" $state_0_n _01157_
expect "state bit 1, inverted" $state_1_n _01158_
expect "state bit 1, next" $state_1_next _12119_
expect "head slot, inverted" $head_slot_n _02665_
expect "dropping, inverted" $dropping_n _02683_
expect "head kind bit 0, inverted" $head_kind_0_n _01675_
expect "head kind bit 1, inverted" $head_kind_1_n _01676_

# LOAD_DONE
# The AND3 of NOT state bit 1 (an inverter on its QN), state bit 0 inverted (FLUSH is 2) and both row entries empty.
set candidates {}
foreach sink [sinks $state_0_n] {
  set gate [$sink getInst]
  if {![master_is $gate AND3*]} continue
  set inputs [lmap pin {A B C} { net_of $gate $pin }]
  set found 0
  foreach net $inputs {
    set source [driver $net]
    if {[master_is $source INV*] && [net_of $source A] eq $state_1_n} { incr found }
    if {[master_is $source AND2*] && [lsort [lmap pin {A B} { net_of $source $pin }]] eq [lsort $entries_n]} { incr found }
  }
  if {$found == 2} { lappend candidates $gate }
}
set load_done_gate [single "load_done gate" $candidates]
set load_done [net_of $load_done_gate Y]
expect "load_done gate" $load_done_gate _17592_
expect "load_done" $load_done _06186_
set load_done_buffer [[single "load of load_done" [sinks $load_done]] getInst]
require {[master_is $load_done_buffer BUF*]} "load_done drives [plain_name $load_done_buffer], not a buffer"
expect "load_done buffer" $load_done_buffer rebuffer1586
set load_done_tree [buffer_tree $load_done]

# SLOT_LOADED SET GATES
# Slot 0: an AO32 whose AND3 term is the set, AND2(load_done, rst_n) with the head slot and dropping, both
# inverted and buffered. Slot 1: an AO33 whose set term has the true head slot, an inverter on the former.
set head_slot_tree [buffer_tree $head_slot_n]
set dropping_tree [buffer_tree $dropping_n]
set set_gate_0 [driver [net_of [register {u_ctrl.slot_loaded[0]}] D]]
set set_gate_1 [driver [net_of [register {u_ctrl.slot_loaded[1]}] D]]
require {[master_is $set_gate_0 AO32*]} "slot_loaded\[0\] is driven by [plain_name $set_gate_0], not an AO32"
require {[master_is $set_gate_1 AO33*]} "slot_loaded\[1\] is driven by [plain_name $set_gate_1], not an AO33"
set set_enable [net_of $set_gate_0 A1]
set enable_gate [driver $set_enable]
require {[master_is $enable_gate AND2*]} "the slot 0 set term starts at [plain_name $enable_gate], not an AND2"
require {[llength [lmap pin {A B} { expr {[net_of $enable_gate $pin] in $load_done_tree ? 1 : [continue]} }]] == 1} \
  "the set enable [plain_name $set_enable] does not take load_done"
require {[net_of $set_gate_0 A2] in $head_slot_tree} "slot 0 set term: A2 is not the inverted head slot"
require {[net_of $set_gate_0 A3] in $dropping_tree} "slot 0 set term: A3 is not the inverted dropping"
require {[net_of $set_gate_1 B1] eq $set_enable} "slot 1 set term: B1 is not the set enable"
set head_slot [net_of $set_gate_1 B2]
require {[master_is [driver $head_slot] INV*] && [net_of [driver $head_slot] A] in $head_slot_tree} \
  "slot 1 set term: B2 is not the head slot"
require {[net_of $set_gate_1 B3] eq [net_of $set_gate_0 A3]} "slot 1 set term: B3 differs from the slot 0 dropping pin"
expect "slot 0 set gate" $set_gate_0 _25558_
expect "slot 1 set gate" $set_gate_1 _25560_
expect "set enable" $set_enable _12010_
expect "head slot, inverted, buffered" [net_of $set_gate_0 A2] net3444
expect "head slot" $head_slot _03974_
expect "dropping, inverted, buffered" [net_of $set_gate_0 A3] net901

# ROW ADDRESS BIT 5
# The head slot reaches the address bit 5 of both channel macros through buffers and each macro's address mux.
# The buffer that feeds only the two muxes is the one whose input moves to the held slot.
proc address_cone {macro pin} {
  # Nets of the logic in front of a macro pin, back to registers and macros.
  set cone {}
  set queue [list [net_of $macro $pin]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $cone} continue
    lappend cone $net
    set source [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    if {![llength $source] || [master_is $source {SDF* fakeram*}] || [[$source getMaster] isBlock]} continue
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
  return $cone
}
set head_slot_buffers [buffer_tree $head_slot]
set cones {}
foreach macro {u_chan_mem.u_macro_a.* u_chan_mem.u_macro_b.*} {
  set inst [single "channel macro $macro" [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match $macro [plain_name $inst]] ? $inst : [continue]} }]]
  lappend cones [address_cone $inst {addr_in[5]}]
}
set both [lmap net $head_slot_buffers { expr {$net in [lindex $cones 0] && $net in [lindex $cones 1] ? $net : [continue]} }]
set row_net [single "head slot net that feeds only the address bits 5" [lmap net $both {
  set outside [lmap sink [sinks $net] {
    set output [[$sink getInst] findITerm Y]
    expr {$output ne "NULL" && ([$output getNet] in [lindex $cones 0] || [$output getNet] in [lindex $cones 1]) ? [continue] : $sink}
  }]
  expr {[llength $outside] ? [continue] : $net}
}]]
set row_buffer [driver $row_net]
set row_loads [sinks $row_net]
require {[master_is $row_buffer BUF*] && [llength $row_loads] == 2} \
  "the row slot net [plain_name $row_net] has [llength $row_loads] loads from [plain_name $row_buffer]"
expect "row address slot net" $row_net net1297
expect "row address slot buffer" $row_buffer rebuffer1297
expect "row address slot buffer input" [net_of $row_buffer A] net1299

# RESET
# rst: the OR2 of the inverted outputs of the decoder reset's synchronizer and stretch, then buffers. The NOR
# takes the net of that tree with a pin nearest to it.
set sync_n [net_of [register u_dec_reset.u_sync.sync_out] QN]
set stretch_n [net_of [register u_dec_reset.g_stretch.release_q] QN]
set reset_gate [single "reset OR2" [lmap sink [sinks $sync_n] {
  set gate [$sink getInst]
  expr {[master_is $gate OR2*] && [lsort [lmap pin {A B} { net_of $gate $pin }]] eq [lsort [list $sync_n $stretch_n]] ? $gate : [continue]}
}]]
set reset_tree [buffer_tree [net_of $reset_gate Y]]
expect "reset" [lindex $reset_tree 0] _03743_

proc pin_point {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc nearest_net {term nets} {
  # The net with a pin nearest to the pin, in Manhattan distance.
  lassign [pin_point $term] x y
  set best ""
  foreach net $nets {
    foreach other [$net getITerms] {
      lassign [pin_point $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $net
      }
    }
  }
  return [list $chosen [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# CLOCK LEAVES
# Nets of buffers of clk_dec's tree that drive flop clock pins; the SRAMs' own clock buffers are left out. The
# top has no clock gate of its own, so every leaf runs free.
set leaves {}
foreach pin [all_registers -clock [get_clocks clk_dec] -clock_pins -edge_triggered] {
  set term [sta::sta_to_db_pin $pin]
  if {![master_is [$term getInst] SDF*]} continue
  set net [$term getNet]
  if {$net eq "NULL" || $net in $leaves} continue
  if {[master_is [driver $net] BUF*]} { lappend leaves $net }
}
require {[llength $leaves] > 0} "no clk_dec leaf nets"
foreach net $leaves {
  require {[string match clknet_leaf_*_clk_dec [$net getName]]} "clock leaf [$net getName] is not named as release 1.1's leaves"
}

# SPARE CELLS
# The list in eco/ names the used cells. Each must be a complete, unused cell of its set: inputs on the set's
# tie net, output open, master as the settings' mix.
set spare_masters [dict create]
foreach entry $spare_mix {
  dict set spare_masters [lindex $entry 0] [lindex $entry 1]
}
set spare_list [dict create]
set spare_file [open $::env(FLOW_SPARES)]
gets $spare_file
while {[gets $spare_file line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line \t] name set_index kind role
  require {$name eq "spare_${set_index}_${kind}0"} "spare list: $name is not the $kind of set $set_index"
  dict set spare_list $name [list $set_index $kind $role]
}
close $spare_file
set tie_nets [lsort -unique [lmap {name entry} $spare_list { string cat spare_[lindex $entry 0]_low }]]

set used_spares {}
proc spare {set_index kind} {
  set name spare_${set_index}_${kind}0
  require {[dict exists $::spare_list $name]} "$name is not in the spare list"
  set inst [$::block findInst $name]
  require {$inst ne "NULL"} "no spare cell $name"
  require {[[$inst getMaster] getName] eq [dict get $::spare_masters $kind]} "$name is a [[$inst getMaster] getName]"
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      require {[$term getNet] ne "NULL" && [[$term getNet] getName] eq "spare_${set_index}_low"} \
        "$name/[[$term getMTerm] getName] is not on its tie net"
    } else {
      require {[$term getNet] eq "NULL"} "$name/[[$term getMTerm] getName] is not open"
    }
  }
  lappend ::used_spares $inst
  return $inst
}

set last_nand [spare 22 nand]
set last_flop [spare 22 flop]
set slot_inverter [spare 22 inv]
set busy_nand [spare 25 nand]
set idle_inverter [spare 25 inv]
set slot_gate [spare 25 aoi]
set slot_flop [spare 25 flop]
set kind_gate [spare 26 oai]
set kept_gate [spare 26 aoi]
set kept_flop [spare 26 flop]
set kept_nor [spare 26 nor]
require {[llength $used_spares] == [dict size $spare_list]} "the spare list names [dict size $spare_list] cells, the change uses [llength $used_spares]"

lassign [nearest_net [term $kept_nor B] $reset_tree] reset reset_distance
puts $summary [format "found  %-34s %s (%.1f um from the NOR)" "reset net for the NOR" [plain_name $reset] $reset_distance]
set leaf_of [dict create]
foreach flop [list $last_flop $slot_flop $kept_flop] {
  lassign [nearest_net [term $flop CLK] $leaves] leaf distance
  dict set leaf_of [$flop getName] $leaf
  puts $summary [format "found  %-34s %s (%.1f um, %d pins)" "clock leaf of [$flop getName]" [$leaf getName] $distance [llength [$leaf getITerms]]]
}

# TIMING BEFORE
# Both corners in one session as the flow's late stages, each with its own read of the parasitics. The design
# has no generated clock, so no latency mixes corners. The constraints are read again once the parasitics are
# in, so that the port delays follow the extracted clock arrivals.
proc read_parasitics {spef} {
  foreach name $::corners {
    read_spef -corner [dict get $::roles $name] $spef
  }
  read_sdc $::env(FLOW_SDC)
}

proc worst {scene delay pins} {
  # Worst slack of the paths through any of the pins at one corner, or "-" where none pass.
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

proc design_figures {} {
  # Worst setup and hold slack and the sum of the negative ones at each corner.
  set figures {}
  foreach name $::corners {
    set scene [dict get $::roles $name]
    foreach delay {max min} {
      set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        get_property $end slack }]]
      set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
      set negative [tcl::mathop::+ 0.0 {*}[lmap end $failing { get_property $end slack }]]
      dict set figures $name $delay [list $worst $negative]
    }
  }
  return $figures
}

proc report_through {report title pins} {
  global corners roles
  set file [open $report a]
  puts $file "\n$title"
  close $file
  foreach name $corners {
    set scene [dict get $roles $name]
    report_checks -through $pins -path_delay max -scenes $scene -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
    report_checks -through $pins -path_delay min -scenes $scene -group_path_count 3 -digits 1 >> $report
  }
}

set rewired_pins [list \
  [$load_done_buffer getName]/A [$set_gate_0 getName]/A1 [$set_gate_0 getName]/A2 [$set_gate_0 getName]/A3 \
  [$set_gate_1 getName]/B1 [$set_gate_1 getName]/B2 [$set_gate_1 getName]/B3 [$row_buffer getName]/A]
read_parasitics $start.spef
set report $out/eco.timing.rpt
file delete $report
report_stage $report "RELEASE 1.1: WHOLE DESIGN"
report_through $report "RELEASE 1.1: PATHS THROUGH THE PINS THAT THE CHANGE REWIRES" [get_pins $rewired_pins]
set before [dict create]
foreach pin $rewired_pins {
  foreach name $corners {
    foreach delay {max min} {
      dict set before $pin $name $delay [worst [dict get $roles $name] $delay [get_pins $pin]]
    }
  }
}
set through_before [dict create]
foreach name $corners {
  foreach delay {max min} {
    dict set through_before $name $delay [worst [dict get $roles $name] $delay [get_pins $rewired_pins]]
  }
}
set design_before [design_figures]

# PLACEMENT AND WIRING BEFORE
proc placement {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [placement]

proc wiring {} {
  # A print of each routed net's wire: its length, its count of wire codes and its bounding box.
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set prints [$net getName] [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $prints
}
set wiring_before [wiring]

# INCREMENTAL SESSION
# The routes follow the edits from here to the end of the session.
set began [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# CONGESTION AT CHANNEL MACRO A
# Release 1.1's tightest global-routing area lies at channel macro A's pin edge, (36.5, 87.8) to (38.8, 90.1) um,
# filled to 99% of what detailed routing can take; the window takes 4 um round it. The change's pins all lie more
# than 30 um north of it, so the route needs no restriction there, but the run stops if a rerouted net's guide or
# wire enters it. Its usage is read from the routes of the session, at its start and after the global route.
set crowded_area {32.5 83.8 42.8 94.1}
proc window_usage {area} {
  # Global-routing usage against capacity by signal layer over the window's gcells, and its fullest gcell.
  global block dbu signal_layers
  set grid [$block getGCellGrid]
  lassign $area x0 y0 x1 y1
  set columns [list [$grid getXIdx [expr {round($x0 * $dbu)}]] [$grid getXIdx [expr {round($x1 * $dbu)}]]]
  set rows [list [$grid getYIdx [expr {round($y0 * $dbu)}]] [$grid getYIdx [expr {round($y1 * $dbu)}]]]
  lassign [split $signal_layers -] bottom top
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set usage {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
    set capacity 0
    set used 0
    set fullest 0.0
    for {set column [lindex $columns 0]} {$column <= [lindex $columns 1]} {incr column} {
      for {set row [lindex $rows 0]} {$row <= [lindex $rows 1]} {incr row} {
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_usage [$grid getUsage $layer $column $row]
        incr capacity [expr {round($cell_capacity)}]
        incr used [expr {round($cell_usage)}]
        if {$cell_capacity > 0} { set fullest [expr {max($fullest, $cell_usage / $cell_capacity)}] }
      }
    }
    dict set usage [$layer getName] [list $used $capacity $fullest]
  }
  return $usage
}
set crowding_before [window_usage $crowded_area]

# EDITS
# dont_touch comes off the used spare cells alone; a set's tie net loses it only while one of its pins is taken
# off, and gets it back.
foreach inst $used_spares {
  $inst setDoNotTouch 0
}
set touched [dict create]
set changed_pins {}
proc rewire {inst pin net} {
  set pin_term [term $inst $pin]
  set old [$pin_term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set kept [$old isDoNotTouch]
    if {$kept} {
      require {[$old getName] in $::tie_nets} "[plain_name $inst]/$pin is on the kept net [$old getName]"
      $old setDoNotTouch 0
    }
    $pin_term disconnect
    if {$kept} { $old setDoNotTouch 1 }
  }
  $pin_term connect $net
  dict set ::touched [$net getName] $net
  lappend ::changed_pins [$inst getName]/$pin
}
proc new_net {name} {
  require {[$::block findNet $name] eq "NULL"} "net $name exists"
  return [odb::dbNet_create $::block $name]
}

# Last beat: the flop stores NOT load_last = NAND(state bit 1 next, NOT state bit 1), so its QN is load_last.
set last_next_n [new_net eco_load_last_next_n]
set load_last [new_net eco_load_last]
rewire $last_nand A $state_1_next
rewire $last_nand B $state_1_n
rewire $last_nand Y $last_next_n
rewire $last_flop D $last_next_n
rewire $last_flop CLK [dict get $leaf_of [$last_flop getName]]
rewire $last_flop QN $load_last

# Held slot: loaded with the head slot while the loader is idle (state 0), held otherwise.
set busy [new_net eco_loader_busy]
set idle [new_net eco_loader_idle]
set slot_next [new_net eco_rows_slot_next]
set slot_n [new_net eco_rows_slot_n]
set slot [new_net eco_rows_slot]
rewire $busy_nand A $state_1_n
rewire $busy_nand B $state_0_n
rewire $busy_nand Y $busy
rewire $idle_inverter A $busy
rewire $idle_inverter Y $idle
rewire $slot_gate A1 $idle
rewire $slot_gate A2 $head_slot_n
rewire $slot_gate B1 $busy
rewire $slot_gate B2 $slot_n
rewire $slot_gate Y $slot_next
rewire $slot_flop D $slot_next
rewire $slot_flop CLK [dict get $leaf_of [$slot_flop getName]]
rewire $slot_flop QN $slot_n
rewire $slot_inverter A $slot_n
rewire $slot_inverter Y $slot

# Kept rows: loaded with load_kind != KIND_DROP while idle. The dropped kind is dropping OR both kind bits set.
set dropped [new_net eco_load_dropped]
set kept_next [new_net eco_rows_kept_next]
set kept_n [new_net eco_rows_kept_n]
set kept_live [new_net eco_rows_kept_out_of_reset]
rewire $kind_gate A1 $dropping_n
rewire $kind_gate A2 $dropping_n
rewire $kind_gate B1 $head_kind_0_n
rewire $kind_gate B2 $head_kind_1_n
rewire $kind_gate Y $dropped
rewire $kept_gate A1 $idle
rewire $kept_gate A2 $dropped
rewire $kept_gate B1 $busy
rewire $kept_gate B2 $kept_n
rewire $kept_gate Y $kept_next
rewire $kept_flop D $kept_next
rewire $kept_flop CLK [dict get $leaf_of [$kept_flop getName]]
rewire $kept_flop QN $kept_n
rewire $kept_nor A $kept_n
rewire $kept_nor B $reset
rewire $kept_nor Y $kept_live

# Existing pins: the control's load_done tree takes load_last; slot_loaded is set from load_done, the held
# slot and the kept rows (with the reset, which the set enable carried before); the row address takes the held slot.
rewire $load_done_buffer A $load_last
rewire $set_gate_0 A1 $load_done
rewire $set_gate_1 B1 $load_done
rewire $set_gate_0 A2 $slot_n
rewire $set_gate_1 B2 $slot
rewire $set_gate_0 A3 $kept_live
rewire $set_gate_1 B3 $kept_live
rewire $row_buffer A $slot

# CELLS UNCHANGED
set cells_after [placement]
set added [llength [lmap name [dict keys $cells_after] { expr {[dict exists $cells_before $name] ? [continue] : $name} }]]
set removed [llength [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]]
set moved 0
set resized 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} continue
  set now [dict get $cells_after $name]
  if {[lindex $now 0] ne [lindex $cell 0]} { incr resized }
  if {[lrange $now 1 end] ne [lrange $cell 1 end]} { incr moved }
}
if {$added || $removed || $moved || $resized} {
  error "eco: cells added $added, removed $removed, moved $moved, resized $resized"
}

# INCREMENTAL ROUTE
# Every net that gained or lost a pin loses its wire and is routed again. The global route's report is kept
# and read for its overflow, which must be none.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
with_output_to_variable global_report { global_route -end_incremental -verbose }
puts $global_report
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $global_report -> over_h over_v overflow]} {
  error "eco: the incremental global route gave no congestion report"
}
if {$overflow} {
  error "eco: the incremental global route left an overflow of $overflow"
}
regexp {Routed nets: (\d+)} $global_report -> globally_routed
set crowding_after [window_usage $crowded_area]

# The touched nets' new guides, held against the crowded window.
proc in_window {box} {
  lassign $::crowded_area x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 * $::dbu && [$box xMin] < $x1 * $::dbu && [$box yMax] > $y0 * $::dbu && [$box yMin] < $y1 * $::dbu}]
}
set guides_in_window {}
foreach net [dict values $touched] {
  foreach guide [$net getGuides] {
    if {[in_window [$guide getBox]]} { lappend guides_in_window "[$net getName]/[[$guide getLayer] getName]" }
  }
}
if {[llength $guides_in_window]} {
  error "eco: rerouted nets have guides in the crowded window: [lsort -unique $guides_in_window]"
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set routed [clock seconds]

# CHECKS
# The router's own count, a rule check of the whole layout, open wires and antennas must all be nil.
drt::check_drc -output_file $out/eco.check_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set opens [check_wiring]
set antennas [check_antennas -report_file $out/eco.antenna.rpt]
if {$violations || $markers || $opens || $antennas} {
  error "eco: $violations routing violations, $markers rule violations, $opens wiring faults, $antennas antenna violations"
}
check_placement -verbose
require_constrained
require_legal_macros
require_connected_supplies $supply_nets

# Nets whose wire the route changed: the touched ones, and any neighbour that the router moved.
set wiring_after [wiring]
set rerouted {}
dict for {name print} $wiring_after {
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $print} { lappend rerouted $name }
}
set neighbours [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]
set wires_in_window [lmap name $rerouted { expr {[in_window [[[$block findNet $name] getWire] getBBox]] ? $name : [continue]} }]
if {[llength $wires_in_window]} {
  error "eco: rerouted nets have wire in the crowded window: $wires_in_window"
}

# SAVE
# The files take their names only at the end of the run, so that a failed run leaves none that make would take
# for current. The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/10_final.odb.part
write_def $out/10_final.def.part
write_verilog $out/10_final.v.part

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/10_final.spef.part
read_parasitics $out/10_final.spef.part
set final_report $out/10_final.timing.rpt
file delete $final_report
report_stage $final_report "SLACK ON THE EXTRACTED ROUTES"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $final_report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $final_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final_report

report_stage $report "AFTER THE CHANGE: WHOLE DESIGN"
report_through $report "AFTER THE CHANGE: PATHS THROUGH THE SPARE CELLS AND THE REWIRED PINS" [get_pins $changed_pins]
set design_after [design_figures]

# SUMMARY
puts $summary "\nspare cells used"
foreach inst $used_spares {
  lassign [$inst getLocation] x y
  lassign [dict get $spare_list [$inst getName]] set_index kind role
  puts $summary [format "  %-16s %-20s (%6.2f, %6.2f) um  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $role]
}
puts $summary "\ncells added $added, removed $removed, moved $moved, resized $resized"
puts $summary "nets touched, their wires destroyed and routed again: [dict size $touched]"
puts $summary "  [lsort [dict keys $touched]]"
puts $summary "nets routed by the incremental global route: $globally_routed"
puts $summary "nets whose wiring changed: [llength $rerouted], of them untouched neighbours: [llength $neighbours] $neighbours"
puts $summary "global route overflow $overflow, detailed route violations $violations, rule check markers $markers,\
  wiring faults $opens, antenna violations $antennas"
puts $summary "edits and routing took [expr {$routed - $began}] s"
puts $summary "\nglobal-routing usage in the window $crowded_area um at channel macro A, used/capacity and fullest gcell,"
puts $summary "at the session's start and after the incremental global route, which counts the wires anew"
dict for {layer figures} $crowding_before {
  lassign $figures used capacity fullest
  lassign [dict get $crowding_after $layer] used_after capacity_after fullest_after
  puts $summary [format "  %-3s before %5d/%5d %4.0f%%   after %5d/%5d %4.0f%%" $layer $used $capacity [expr {100 * $fullest}] \
    $used_after $capacity_after [expr {100 * $fullest_after}]]
}
puts $summary "rerouted nets with a guide or a wire in the window: none"

puts $summary "\nwhole design, ps: worst slack and sum of the negative ones"
foreach name $corners {
  foreach delay {max min} {
    lassign [dict get $design_before $name $delay] worst_before sum_before
    lassign [dict get $design_after $name $delay] worst_after sum_after
    puts $summary [format "  %-2s %-5s before %7.1f %8.1f   after %7.1f %8.1f" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
      $worst_before $sum_before $worst_after $sum_after]
  }
}
puts $summary "\nworst slack through the change, ps: before through the rewired pins, after through them and the spare cells"
foreach name $corners {
  foreach delay {max min} {
    puts $summary [format "  %-2s %-5s before %7s   after %7s" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
      [dict get $through_before $name $delay] [worst [dict get $roles $name] $delay [get_pins $changed_pins]]]
  }
}
puts $summary "\nworst slack through each changed pin, ps, before (release 1.1) / after; - where no path passes"
set header [list pin]
foreach name $corners {
  lappend header "$name setup" "$name hold"
}
puts $summary [format "  %-22s [string repeat {%-17s } [expr {[llength $header] - 1}]]" {*}$header]
foreach pin $changed_pins {
  set line [list $pin]
  foreach name $corners {
    foreach delay {max min} {
      set old [expr {[dict exists $before $pin] ? [dict get $before $pin $name $delay] : "-"}]
      lappend line [format "%7s / %7s" $old [worst [dict get $roles $name] $delay [get_pins $pin]]]
    }
  }
  puts $summary [format "  %-22s [string repeat {%-17s } [expr {[llength $line] - 1}]]" {*}$line]
}
close $summary

# NAMES
foreach kind {def v spef odb} {
  file rename -force $out/10_final.$kind.part $out/10_final.$kind
}
