source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/cts_steps.tcl
load_stage $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# global route
source [file dirname [info script]]/routing.tcl
global_route_layers
# The pin channels between the delay-line banks are the partition's most congested spot; 100 iterations give the
# router room to clear them (see the clock-tree stage's preview).
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# residual repair, at the levels that ask for it
if {$::env(GRT_REPAIR)} {
  # The clock-tree stage repairs against a preview route, and this repair takes up what the final route moved.
  # Changed nets are routed again incrementally. Repair with global-route parasitics keeps the router's net
  # list current, while an incremental route after a repair against placement parasitics crashed in the router.
  # The incremental routes are not resistance-aware. With it, a hold repair stopped in GRT-0183 (heap underflow
  # in the 3D maze stage).
  grt::set_resistance_aware 0
  set_placement_padding -global -left 0 -right 0
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file $build/reports/congestion_design.rpt

  # Setup is repaired to 50 ps, because the critical endpoints of fft-r2 lost up to 60 ps from the global route
  # to extraction. Hold repair keeps 30 ps of setup, or its buffers took the reset paths to the clock-gate
  # enables down to 16 ps. Scan links within a clock leaf are repaired to 8 ps, since their slack fell by at most
  # 3.7 ps from here to extraction at 99% of them in run fft-r5.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file $build/reports/congestion_setup.rpt
  estimate_parasitics -global_routing
  repair_hold {} 15 8 30 1
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt

  # last electrical repair
  # Timing repair left four bank inputs of stage 1 over 300 ps of slew.
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file $build/reports/congestion_final.rpt

  # hold once more
  # A full estimate after the incremental routes put a scan link of stage 9, whose capture leaf runs around
  # stage 4's macro, at -14.2 ps of hold where the repair had left +15.2 ps, so hold is repaired again against it.
  estimate_parasitics -global_routing
  repair_hold {} 15 8 30 1
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file $build/reports/congestion_last_hold.rpt
  check_placement -verbose
}

# The kit's technology LEF has no antenna rules, so there is no antenna repair.

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $build/reports/grt_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
write_db $build/grt.odb
