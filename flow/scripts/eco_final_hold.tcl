# The last step of the top's ECO stage, in a session of its own: hold by threshold flavour on the parasitics
# extracted from the ECO stage's final routes. The hold buffers of the stage are timed with their nets estimated
# from placement, and the whole-top route that follows moves every wire a little: on the clean run of commit
# 7b6d7e1 hold at FF went from +0.7 ps on the estimate to -0.1 ps on the new routes. A flavour keeps the cell's
# outline, pins and obstructions, so the routes and their parasitics stay as they are.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_vt.tcl
load_stage $build/eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set report [open $build/reports/eco.rpt a]

proc record {label value} {
  puts "eco: $label $value"
  puts $::report [format "%-34s %s" $label $value]
  flush $::report
}

set margin $::env(ECO_HOLD_MARGIN)
set port_margin [expr {$margin + $::env(ECO_PORT_HOLD_OFFSET)}]
record "worst hold at FF, routes (ps)" [format %.1f [worst_slack -min -corner fast]]
record "worst hold at SS, routes (ps)" [format %.1f [worst_slack -min -corner slow]]
lassign [swap_for_hold $margin $::env(ECO_SETUP_MARGIN)] swapped tried
record "cells to a slower flavour on the routes" "$swapped of $tried tried"
lassign [swap_for_hold $port_margin $::env(ECO_SETUP_MARGIN) 4 [list -from [all_inputs -no_clocks]]] swapped_ports tried
record "the same from the input ports ([format %.0f $port_margin] ps)" "$swapped_ports of $tried tried"
record "worst hold at FF, routes, flavours (ps)" [format %.1f [worst_slack -min -corner fast]]
record "worst hold at SS, routes, flavours (ps)" [format %.1f [worst_slack -min -corner slow]]
record "worst setup at SS, routes, flavours (ps)" [format %.1f [worst_slack -max -corner slow]]
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco_final_hold.rpt
if {$swapped + $swapped_ports} {
  check_placement -verbose
  write_db $build/eco.odb
}
close $report
