set timing_view 1
source [file dirname [info script]]/load.tcl
load_stage $build/placed.odb
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
