source [file dirname [info script]]/load.tcl
load_stage $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# global route
source [file dirname [info script]]/routing.tcl
global_route_layers
set block [ord::get_db_block]
set strips [partition_strips $block]

# A station's bus crosses in lanes a row apart (crossings.tcl), about four M6 tracks. A rule of twice the
# spacing for those nets on M6 as well kept the router in its overflow iterations: it dropped the rule on 20
# nets, and on the clock trees' root nets, after 50 of them (trial agc-r11a).
source [file dirname [info script]]/crossings.tcl
global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $build/reports/congestion.rpt -verbose
foreach obstruction $strips { odb::dbObstruction_destroy $obstruction }

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# electrical repair
# Timing is repaired in the clock-tree stage only: a repair to the partition's margins here would put back the
# hold buffers that the clock tree saves. Without hold buffers on them, SRAM write inputs driven from 30 to
# 60 um away reached 519 ps of slew on the global route. The clock-tree stage repairs against a placement
# estimate, and the incremental routes after this repair are not resistance-aware, since a hold repair with it
# stopped in GRT-0183 (heap underflow in the 3D maze stage).
grt::set_resistance_aware 0
set_placement_padding -global -left 0 -right 0

# A net across the partition can take no buffer over it, and one dropped there is only legalized to the edge,
# so the repair leaves the nets across the partition alone (crossings.tcl).
# A second pass takes the nets that the incremental route of the first sent around the SRAM pin columns.
keep_crossings_from_repair 0
foreach pass {1 2} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file $build/reports/congestion_design_$pass.rpt
}
check_placement -verbose

# The kit's technology LEF has no antenna rules, so there is no antenna repair.

# the nets in lanes follow them (crossings.tcl)
straight_guides $block

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $build/reports/grt_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
write_db $build/grt.odb
