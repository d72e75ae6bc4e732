source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/read_views.tcl
set out $::env(FLOW_OUT)
set views $::env(FLOW_VIEWS)
set work $::env(FLOW_VIEWS_WORK)
file mkdir $views $work

read_db $out/10_final.odb
read_spef $views/${design}_SS.spef
set ::clock_tree_built 1

# CONSTRAINTS
# The timing model would count the input driver into every arc, so it comes from the functional constraints
# less their set_driving_cell lines. The budgets count from the mean clock arrival of this corner.
set source [open $::env(FLOW_SDC)]
set lines [lmap line [split [read $source] \n] { expr {[string match set_driving_cell* $line] ? [continue] : $line} }]
close $source
set copy [open $work/${design}_model_$corner.sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $work/${design}_model_$corner.sdc
write_sdc $work/${design}_model_${corner}_written.sdc

# TIMING MODEL
set role [dict get $roles $corner]
write_timing_model -library_name ${design}_$role $views/${design}_$role.lib

# SWITCHED SUPPLY
# The model names only the supplies of the top's own cells. The partition's rail VDD_DEC is a supply pin of the
# abstract too, so it is added at the same voltage.
set model $views/${design}_$role.lib
set file [open $model]
set text [read $file]
close $file
if {![regexp {voltage_map\("VDD", ([0-9.]+)\);} $text -> volts] || ![string match {*pg_pin("VSS")*} $text]} {
  error "cannot find the supplies in $model"
}
regsub {(\n *)voltage_map\("VSS"} $text "\\1voltage_map(\"$switched_net\", $volts);&" text
regsub {(\n *)pg_pin\("VSS"\) \{} $text \
  "\\1pg_pin(\"$switched_net\") {\\1  pg_type : primary_power;\\1  voltage_name : \"$switched_net\";\\1}&" text
set file [open $model w]
puts -nonewline $file $text
close $file
