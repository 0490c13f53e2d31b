source [file dirname [info script]]/load.tcl
load_stage $build/placed.odb
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# timing at the slow corner, hold at the fast one
set reports $build/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

# macro reads
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set macro_outputs {}
foreach master [lsort -unique $masters] {
  lappend macro_outputs {*}[get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == output"]
}
report_checks -corner slow -path_delay max -through $macro_outputs -group_path_count 10 -digits 1 > $reports/place_macro_read.rpt

# electrical rules, area and cells
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_cell_usage -verbose -file $reports/place_cells.rpt
with_output_to_variable area { report_design_area }
set cells 0
set slvt 0
set flops 0
set taps 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
}

set summary [open $reports/place_summary.txt w]
foreach {label side corner} {"setup wns" max slow "hold wns" min fast} {
  puts $summary [format "%s %.1f ps (%s)" $label [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}] $corner]
}
puts $summary [format "setup tns %.1f ps (slow)" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]]
puts $summary [string trim $area]
puts $summary [format "cells %d (%.0f um2), of which SLVT %d (%.1f%%), scan flops %d, taps and endcaps %d" \
  $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}] $flops $taps]
close $summary
