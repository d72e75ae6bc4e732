source $::env(FLOW_SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach {lef lib} $block_views {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# USED SPARES
# The spare cells that an ECO has taken, from its list (first column, after a header row).
set used {}
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
  set list [open $::env(PICTURE_USED)]
  foreach line [lrange [split [read $list] "\n"] 1 end] {
    if {[string trim $line] ne ""} {
      lappend used [lindex [split $line "\t"] 0]
    }
  }
  close $list
  if {![llength $used]} {
    error "picture: no cells in $::env(PICTURE_USED)"
  }
}

# PICTURE
# Cells, macros and pins, with the supply straps hidden: they would cover the cells. The spare cells are
# highlighted in orange and the used ones in green. A highlight needs the viewer, so the picture is drawn in a
# headless viewer session.
set draw [list save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)]
set marks ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set group [expr {$name in $used ? 0 : 4}]
  append marks "select -type Inst -name $name -highlight $group\n"
}
gui::show "$marks$draw\ngui::hide" false
