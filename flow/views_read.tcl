set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(FLOW_VIEW_FILE)
set design $::env(FLOW_DESIGN)
set facts [open $::env(FLOW_VIEW_FACTS) w]
proc emit {args} { puts $::facts [join $args \t] }

# ABSTRACT
# Each pin's use, direction and shapes, and the side of the outline that the shape touches (inside for a
# shape that touches none, as the bump pins do); then the obstruction of each layer.
if {[string match *.lef $view]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $view
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$view holds no macro $design"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  emit size [$master getType] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set sides {}
        if {[$box yMax] == $height} { lappend sides north }
        if {[$box yMin] == 0} { lappend sides south }
        if {[$box xMin] == 0} { lappend sides west }
        if {[$box xMax] == $width} { lappend sides east }
        emit pin [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] \
          [expr {[llength $sides] ? [join $sides ,] : "inside"}] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
      }
    }
  }
  foreach box [$master getObstructions] {
    emit obstruction [[$box getTechLayer] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
}

# TIMING MODEL
# Each pin with its direction, and each arc set with its role; an early set carries an sdf_cond.
if {[string match *.lib $view]} {
  read_liberty $view
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    error "$view holds [llength $cells] cells named $design"
  }
  set cell [lindex $cells 0]
  emit library [get_full_name $cells]
  foreach pin [get_lib_pins -of_objects $cells] {
    emit lib_pin [get_name $pin] [get_property $pin direction]
  }
  foreach arcs [$cell timing_arc_sets] {
    emit arc [get_name [$arcs from]] [get_name [$arcs to]] [$arcs role] [expr {[$arcs sdf_cond] eq "" ? "late" : "early"}]
  }
}
# POWER INTENT
# The UPF needs the design it names, so this session reads the routed database with it; each power domain
# with its supply and elements.
if {[string match *.upf $view]} {
  source $::env(FLOW_SETTINGS)
  source [file dirname [info script]]/read_views.tcl
  read_db $::env(FLOW_OUT)/10_final.odb
  read_upf -file $view
  set domains [[ord::get_db_block] getPowerDomains]
  if {![llength $domains]} {
    error "$view defines no power domain"
  }
  foreach domain $domains {
    emit domain [$domain getName] [llength [$domain getElements]] [join [$domain getElements] " "]
  }
}
emit end
close $facts
