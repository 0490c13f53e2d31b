set timing_view 1
source [file dirname [info script]]/load.tcl

# views of the routed partition carry its extracted parasitics and clock tree; the early views for
# continuous integration come from the placed database with estimated wires and ideal clocks
if {$::env(VIEW_STAGE) eq "final"} {
  load_stage $build/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
} else {
  load_stage $build/placed.odb
  estimate_parasitics -placement
}

# The partition's views for the top go to views/ as LEVEL_CORNER.lib. Hand-off views name their mode
# (VIEW_MODE, with the mode's SDC as SDC_FILE) and their folder (VIEW_DIR); the abstract comes with the
# functional mode's slow view.
set corner $::env(VIEW_CORNER)
set dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
set name [expr {[info exists ::env(VIEW_MODE)] ? "${level}_$::env(VIEW_MODE)_$corner" : "${level}_$corner"}]
file mkdir $dir
write_timing_model -library_name $name -cell_name $level $dir/$name.lib
if {$corner eq "slow" && (![info exists ::env(VIEW_MODE)] || $::env(VIEW_MODE) eq "func")} {
  write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}
