proc require_constrained {} {
  # Unconstrained endpoints, unclocked registers, missing port delays and unbroken loops. The spare flops'
  # clock pins are tied low (spares.tcl), so they are taken off the list of unclocked registers.
  with_output_to_variable findings { check_setup -verbose }
  set kept {}
  foreach group [regexp -all -inline {\S[^\n]*(?:\n[ \t]+[^\n]*)*} $findings] {
    set pins [lrange [split $group \n] 1 end]
    set others [lsearch -all -inline -not -regexp $pins {^\s+spare_[^/]+/CLK$}]
    if {[llength $pins] && ![llength $others]} continue
    lappend kept [join [concat [lindex [split $group \n] 0] $others] \n]
  }
  if {[llength $kept]} {
    puts [join $kept \n]
    error "timing constraints are incomplete"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lindex $edges 0] < [$core xMin] || [lindex $edges 1] < [$core yMin] ||
        [lindex $edges 2] > [$core xMax] || [lindex $edges 3] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges ox0 oy0 ox1 oy1
      if {[lindex $edges 0] < $ox1 && $ox0 < [lindex $edges 2] && [lindex $edges 1] < $oy1 && $oy0 < [lindex $edges 3]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
}

proc require_connected_supplies {nets {grid_check 1}} {
  # Every supply pin is on one of the nets. The grid check needs legal cells, so it waits for detailed placement.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        error "supply pin [$inst getName]/[[$term getMTerm] getName] is not on [join $nets { or }]"
      }
    }
  }
  # A net that only bumps feed has no terminal in the design; its pieces must still join.
  global bump_nets
  if {$grid_check} {
    foreach net $nets {
      if {[info exists bump_nets] && $net in $bump_nets} {
        check_power_grid -net $net -dont_require_terminals
      } else {
        check_power_grid -net $net
      }
    }
  }
}

proc pin_band_boxes {} {
  # The bands in front of the macros' pins, as floorplan.tcl cuts them: on the pin side of each macro, the
  # settings' pin_band wide, its far side snapped outwards onto the site grid, as tall as the macro.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($::pin_band * $dbu)}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set far [expr {[$core xMin] + ([$box xMax] + $band - [$core xMin] + $site - 1) / $site * $site}]
      lappend boxes [list [$box xMax] [$box yMin] [expr {min($far, [$core xMax])}] [$box yMax]]
    } else {
      set far [expr {[$core xMin] + ([$box xMin] - $band - [$core xMin]) / $site * $site}]
      lappend boxes [list [expr {max($far, [$core xMin])}] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  return $boxes
}

proc pin_band_cells {boxes} {
  # Placed cells inside the bands, as two lists: logic, and the buffers and inverters that the bands are for.
  set logic {}
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach band $boxes {
      lassign $band x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend buffers $inst
        } else {
          lappend logic $inst
        }
        break
      }
    }
  }
  return [list $logic $buffers]
}

proc clear_pin_bands {} {
  # Once the holders are gone, legalisation may shift a logic cell into a band, which is kept for the hold
  # buffers at the macro pins. Such cells are legalised again with the bands blocked and the buffers already
  # in them held in place; the blockages go again afterwards.
  set boxes [pin_band_boxes]
  lassign [pin_band_cells $boxes] logic buffers
  if {![llength $logic]} return
  puts "pin bands: [llength $logic] logic cells legalised out: [lmap inst $logic { $inst getName }]"
  foreach inst $buffers { $inst setPlacementStatus FIRM }
  set block [ord::get_db_block]
  set blockages [lmap box $boxes { odb::dbBlockage_create $block {*}$box }]
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $buffers { $inst setPlacementStatus PLACED }
  lassign [pin_band_cells $boxes] logic
  if {[llength $logic]} {
    error "pin bands: [llength $logic] logic cells still inside: [lmap inst $logic { $inst getName }]"
  }
}
