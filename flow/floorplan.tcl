source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
require_constrained

# KEPT CELLS AND NETS
# Cells that no repair may size, merge or remove, and the output nets of a block that no repair may buffer; the
# flags travel in the database to every later stage.
if {[info exists kept_cells]} {
  set kept [get_cells $kept_cells]
  if {![llength $kept]} {
    error "no cell matches $kept_cells"
  }
  set_dont_touch $kept
  puts "kept cells: [llength $kept]"
}
if {[info exists kept_block_outputs]} {
  set kept_nets 0
  foreach term [[[ord::get_db_block] findInst $kept_block_outputs] getITerms] {
    if {[[$term getMTerm] getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
    [$term getNet] setDoNotTouch 1
    incr kept_nets
  }
  if {!$kept_nets} {
    error "$kept_block_outputs drives no net"
  }
  puts "kept output nets of $kept_block_outputs: $kept_nets"
}

# OUTLINE
# Core width and height snap to whole sites and rows; the die adds a margin for the pins.
set site_width 0.054
set row_height 0.270
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set placed {}

proc track_shift {inst axis} {
  # The move along x or y, in database units, that puts every signal pin of a placed macro on a track of its
  # layer: the smallest one up or right, or one down or left where that would leave the core. The router
  # reaches no pin that lies between tracks.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set needs {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set across [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$across != ($axis eq "y")} continue
    set grid [$block findTrackGrid $layer]
    lassign [expr {$across ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    set box [$term getBBox]
    set centre [expr {$across ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict set needs [list $step [expr {($origin - $centre) % $step}]] 1
  }
  if {![dict size $needs]} { return 0 }
  set period 1
  foreach need [dict keys $needs] {
    set step [lindex $need 0]
    set a $period
    set b $step
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    set period [expr {$period / $a * $step}]
  }
  lassign [lindex [dict keys $needs] 0] step first
  for {set shift $first} {$shift < $period} {incr shift $step} {
    set fits 1
    foreach need [dict keys $needs] {
      lassign $need other residue
      if {$shift % $other != $residue} { set fits 0 }
    }
    if {$fits} break
  }
  if {!$fits} {
    error "the pins of [$inst getName] lie on no common track grid"
  }
  set box [$inst getBBox]
  set far [expr {$axis eq "y" ? [$box yMax] + $shift > [$core yMax] : [$box xMax] + $shift > [$core xMax]}]
  return [expr {$far && $shift ? $shift - $period : $shift}]
}

foreach rule $macro_places {
  lassign $rule pattern place orientation
  set found [lmap inst $macros { expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]
  if {[llength $found] != 1} {
    error "macro rule $pattern matches [llength $found] instances, not one"
  }
  set inst [lindex $found 0]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {[llength $place] == 2} {
    set place [list at {*}$place]
  }
  switch [lindex $place 0] {
    at           { set x [expr {$core_x0 + [lindex $place 1]}]; set y [expr {$core_y0 + [lindex $place 2]}] }
    north_west   { set x $core_x0; set y [expr {$core_y1 - $height}] }
    north_east   { set x [expr {$core_x1 - $width}]; set y [expr {$core_y1 - $height}] }
    south_west   { set x $core_x0; set y $core_y0 }
    south_east   { set x [expr {$core_x1 - $width}]; set y $core_y0 }
    north_middle { set x [expr {$core_middle - 1.0 - $width}]; set y [expr {$core_y1 - $height}] }
    south_middle { set x [expr {$core_middle + 1.0}]; set y $core_y0 }
    default      { error "unknown macro place $place" }
  }
  # Snap onto the site and row grid from the core's corner, inwards.
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  # Then onto the tracks of its pins.
  set x [expr {$x + double([track_shift $inst x]) / $dbu}]
  set y [expr {$y + double([track_shift $inst y]) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
if {[llength $placed] != [llength $macros]} {
  error "[expr {[llength $macros] - [llength $placed]}] macros have no placement rule"
}

# KEEP-OUTS
# A halo cuts the rows round each macro. The band in front of its pins is filled with fixed holder cells up to
# detailed placement, which keeps logic out, and emptied then, for the hold buffers of the clock-tree stage.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

set holder_masters {}
set holder_count 0
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend holder_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
}

proc hold_band {x0 x1 y0 y1} {
  # Fills the sites of every row segment inside the band, around the taps, with the widest holders that fit.
  global block holder_masters holder_count
  set taps [lmap inst [$block getInsts] { expr {[string match TAPCELL* [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]} }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (max($x0, [$box xMin]) - [$box xMin] + $site - 1) / $site * $site}]
    set stop [expr {min($x1, [$box xMax])}]
    set obstacles [lsort -integer -index 0 [lmap tap $taps {
      expr {[$tap yMin] == [$box yMin] && [$tap xMax] > $start && [$tap xMin] < $stop ? [list [$tap xMin] [$tap xMax]] : [continue]}
    }]]
    lappend obstacles [list $stop $stop]
    set x $start
    foreach obstacle $obstacles {
      lassign $obstacle until after
      foreach master $holder_masters {
        while {$x + [$master getWidth] <= $until} {
          set holder [odb::dbInst_create $block $master band_holder_[incr holder_count]]
          $holder setOrient [$row getOrient]
          $holder setLocation $x [$box yMin]
          $holder setPlacementStatus FIRM
          incr x [$master getWidth]
        }
      }
      set x [expr {max($x, $after)}]
    }
  }
}

foreach inst $placed {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  # The band's far side snaps outwards onto the site grid, so that no cell can reach into it.
  set band [expr {round($pin_band * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set far [expr {[$core xMin] + ([$box xMax] + $band - [$core xMin] + $site - 1) / $site * $site}]
    set edges [list [$box xMax] [expr {min($far, [$core xMax])}]]
  } else {
    set far [expr {[$core xMin] + ([$box xMin] - $band - [$core xMin]) / $site * $site}]
    set edges [list [expr {max($far, [$core xMin])}] [$box xMin]]
  }
  hold_band {*}$edges [$box yMin] [$box yMax]
  [odb::dbBlockage_create $block [lindex $edges 0] [$box yMin] [lindex $edges 1] [$box yMax]] setSoft
}

# PINS
proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return 0
}

proc beside_macro {edge position} {
  # Whether a pin at this place on a west or east edge lies beside a macro that stands at that edge of the core.
  global placed dbu
  set core_box [[ord::get_db_block] getCoreArea]
  foreach inst $placed {
    set box [$inst getBBox]
    set gap [expr {$edge eq "west" ? [$box xMin] - [$core_box xMin] : [$core_box xMax] - [$box xMax]}]
    if {$gap < 0.3 * $dbu && $position * $dbu >= [$box yMin] && $position * $dbu <= [$box yMax]} { return 1 }
  }
  return 0
}

set pinned {}
foreach group $pin_groups {
  lassign $group pattern edge layer from to first last
  set ports [lmap port [get_ports $pattern] { get_name $port }]
  if {$first ne ""} {
    set ports [lmap port $ports { expr {[bus_index $port] >= $first && [bus_index $port] <= $last ? $port : [continue]} }]
  }
  if {![llength $ports]} {
    error "pin group $pattern matches no port"
  }
  set ports [lsort -command {apply {{a b} { expr {[bus_index $a] - [bus_index $b]} }}} $ports]
  set step [expr {($to - $from) / max(1, [llength $ports] - 1)}]
  set position [expr {[llength $ports] > 1 ? $from : ($from + $to) / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 [expr {$core_margin + $position}]] }
      east  { set location [list $die_width [expr {$core_margin + $position}]] }
      north { set location [list [expr {$core_margin + $position}] $die_height] }
      south { set location [list [expr {$core_margin + $position}] 0] }
    }
    set pin_layer $layer
    if {$layer eq "beside_macros"} {
      set pin_layer [expr {[beside_macro $edge [expr {$core_margin + $position}]] ? "M6" : "M4"}]
    }
    place_pin -pin_name $port -layer $pin_layer -location $location -force_to_die_boundary
    lappend pinned $port
    set position [expr {$position + $step}]
  }
}
set unplaced [lmap port [get_ports *] { expr {[get_name $port] in $pinned ? [continue] : [get_name $port]} }]
if {[llength $unplaced]} {
  error "ports without a pin rule: $unplaced"
}

# POWER GRID
source [file dirname [info script]]/${design}_grid.tcl

# CHECKS AND SAVE
require_legal_macros
require_connected_supplies $supply_nets
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
