source [file dirname [info script]]/load.tcl
load_stage $build/grt.odb
set_propagated_clock [all_clocks]

# Detailed route. The top's last passes took 1 to 6 minutes each on fewer than 10 violations (agc-r5: 7 left
# after 22 passes and 95 minutes), so the top stops after 25 and leaves what remains to the ECO stage, which
# routes the nets of the violations again from new guides among the held wires.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set passes [dict get {pipit_fft 64 pipit_agc 25} $level]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $passes -verbose 1

# antennas that the routes made
check_antennas -report_file $build/reports/antenna.rpt
write_db $build/routed.odb
