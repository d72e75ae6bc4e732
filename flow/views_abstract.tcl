source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
file mkdir $views

read_db $out/10_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMPS
# The chip places one bump a rail every 50 um in columns from x = 22.5 um, VDD and VDD_DEC in rows from
# y = 35 um and VSS in rows from y = 10 um, each a 16 um pad. A pad whose centre lies over the partition
# carries VDD_DEC, any other supply pad VDD, and a pad centred within 8 um of the die's edge is left out.
set bump_pitch 50.0
set bump_pad 16.0
set bump_column 22.5
set supply_row 35.0
set ground_row 10.0
set bump_clearance 8.0

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set partition {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters} {
    set partition [$inst getBBox]
  }
}
if {$partition eq ""} {
  error "no hardened partition in $design"
}

set pads {}
for {set x $bump_column} {$x <= $die_width - $bump_clearance} {set x [expr {$x + $bump_pitch}]} {
  foreach {row nets} [list $supply_row {VDD VDD_DEC} $ground_row {VSS VSS}] {
    for {set y $row} {$y <= $die_height - $bump_clearance} {set y [expr {$y + $bump_pitch}]} {
      if {$x < $bump_clearance || $y < $bump_clearance} continue
      set over [expr {$x * $dbu > [$partition xMin] && $x * $dbu < [$partition xMax] &&
                      $y * $dbu > [$partition yMin] && $y * $dbu < [$partition yMax]}]
      lappend pads [list [lindex $nets $over] $x $y]
    }
  }
}

# SUPPLY PINS AND MESH
# Each pad takes, as its net's pin, the M8 and M9 straps of that net whose centre line lies under it, cut to
# the pad. The rest of the mesh becomes obstruction, so that nothing of the chip's is routed over it.
set pins [dict create]
set mesh {}
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      # M8 runs across and M9 upright: along is the strap's own direction, across the other.
      if {$layer eq "M8"} {
        set along [list [$box xMin] [$box xMax]]
        set across [list [$box yMin] [$box yMax]]
      } else {
        set along [list [$box yMin] [$box yMax]]
        set across [list [$box xMin] [$box xMax]]
      }
      set centre [expr {([lindex $across 0] + [lindex $across 1]) / 2.0}]
      set cuts {}
      foreach pad $pads {
        lassign $pad pad_net x y
        if {$pad_net ne $net_name} continue
        lassign [expr {$layer eq "M8" ? [list $y $x] : [list $x $y]}] pad_across pad_along
        set low [expr {round(($pad_across - $bump_pad / 2) * $dbu)}]
        set high [expr {round(($pad_across + $bump_pad / 2) * $dbu)}]
        if {$centre < $low || $centre > $high} continue
        set start [expr {max([lindex $along 0], round(($pad_along - $bump_pad / 2) * $dbu))}]
        set end [expr {min([lindex $along 1], round(($pad_along + $bump_pad / 2) * $dbu))}]
        if {$start >= $end} continue
        dict lappend pins $net_name [list $layer $across [list $start $end]]
        lappend cuts [list $start $end]
      }
      # What the pads leave of the strap stays obstruction.
      set from [lindex $along 0]
      foreach cut [lsort -integer -index 0 $cuts] {
        if {[lindex $cut 0] > $from} { lappend mesh [list $layer $across [list $from [lindex $cut 0]]] }
        set from [expr {max($from, [lindex $cut 1])}]
      }
      if {$from < [lindex $along 1]} { lappend mesh [list $layer $across [list $from [lindex $along 1]]] }
    }
  }
}
foreach net_name $supply_nets {
  if {![dict exists $pins $net_name]} {
    error "no strap of $net_name lies under a bump"
  }
  puts "supply pin $net_name: [llength [dict get $pins $net_name]] shapes under [llength [lsearch -all -index 0 $pads $net_name]] bumps"
}

proc lef_rect {shape} {
  lassign $shape layer across along
  set dbu $::dbu
  if {$layer eq "M8"} {
    lassign $along x0 x1
    lassign $across y0 y1
  } else {
    lassign $across x0 x1
    lassign $along y0 y1
  }
  format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
}

# ABSTRACT
# The layout tool's abstract gives the signal pins and blocks every layer in use over the whole outline. Its
# supply pins (whole straps) and its M8 and M9 blocks are replaced by the pins and mesh above.
set draft $views/${design}_draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set source [open $draft]
set lines [split [read $source] \n]
close $source

set kept {}
set skip ""
set in_obs 0
set obs_layer ""
foreach line $lines {
  if {$skip ne ""} {
    if {[string trim $line] eq "END $skip"} { set skip "" }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && $name in $supply_nets} {
    set skip $name
    continue
  }
  if {$line eq "  OBS"} {
    foreach net_name $supply_nets {
      lappend kept "  PIN $net_name" "    DIRECTION INOUT ;" \
        "    USE [expr {$net_name eq $ground_net ? "GROUND" : "POWER"}] ;" "    PORT"
      foreach layer {M8 M9} {
        lappend kept "      LAYER $layer ;"
        foreach shape [dict get $pins $net_name] {
          if {[lindex $shape 0] eq $layer} { lappend kept [lef_rect $shape] }
        }
      }
      lappend kept "    END" "  END $net_name"
    }
    set in_obs 1
  }
  if {$in_obs && [regexp {^    LAYER (\S+) ;$} $line -> obs_layer]} {
    if {$obs_layer ni {M8 M9}} { lappend kept $line }
    continue
  }
  if {$in_obs && $line eq "  END"} {
    foreach layer {M8 M9} {
      lappend kept "    LAYER $layer ;"
      foreach shape $mesh {
        if {[lindex $shape 0] eq $layer} { lappend kept [string range [lef_rect $shape] 2 end] }
      }
    }
    set in_obs 0
    lappend kept $line
    continue
  }
  if {$in_obs && $obs_layer in {M8 M9}} continue
  lappend kept $line
}
if {$in_obs || $skip ne ""} {
  error "cannot read the layout tool's abstract $draft"
}
set abstract [open $views/$design.lef w]
puts -nonewline $abstract [join $kept \n]
close $abstract
file delete $draft
