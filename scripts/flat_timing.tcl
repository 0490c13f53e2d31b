set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set label "flat-timing $mode $corner"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

set sdc constraints/pipit_agc.$mode.sdc
set netlists [list $::env(CHECK_FFT_NETLIST) $::env(CHECK_AGC_NETLIST)]
set spefs [list $::env(CHECK_FFT_SPEF) $::env(CHECK_AGC_SPEF)]
foreach file [list {*}$netlists {*}$spefs $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# cells and macros at this corner; the macros have a typical view only
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_${tag}_nldm] $group]
  }
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x256}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels, the partition linked flat under u_fft
foreach netlist $netlists {
  read_verilog $netlist
}
link_design pipit_agc
if {![llength [get_cells -quiet u_fft]]} {
  fail "the top has no instance u_fft"
}
proc read_parasitics {} {
  read_spef -path u_fft $::env(CHECK_FFT_SPEF)
  read_spef $::env(CHECK_AGC_SPEF)
}
read_parasitics

# The constraints are read as sign-off reads them, after the tree is built, so that the port budgets count from
# the mean clock arrival. The SPEF is read again after them, because a load that the SDC sets after the
# parasitics is timed wrongly until then.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# The top's SDC doubles the derate of the band macros only. The partition's own SDC does the same for its
# delay-line macros, which the flat run would otherwise time at 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# OpenSTA passes no clock edge through a clock gate whose enable or test enable is held at 1, so in shift mode,
# where the SDC holds scan_en and test_mode at 1, every gated register would be left untimed (14,394 endpoints at
# the top). The flat run lets both go free instead, so every path of either mode is timed at the shift clock, a
# superset of the shift paths. The two pins stay static for the whole mode, so their own paths are timed for
# hold only, from the clock's mean arrival.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# parasitics on every loaded net
# OpenSTA keeps one parasitic network for each flat net. The nets across the partition's pins come stitched
# (scripts/stitch_spef.py): the top's piece and the partition's piece joined at the pin, in the top's SPEF.
# Any driver that misses a load, or has loads and no parasitics at all, fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
proc net_of {driver} {
  if {[llength [get_pins -quiet $driver]]} {
    return [get_nets -quiet -of_objects [get_pins $driver]]
  } elseif {[llength [get_ports -quiet $driver]]} {
    return [get_nets -quiet $driver]
  }
  fail "driver $driver of the annotation report not found"
}
proc loads_of {net} {
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}
set unannotated_drivers {}
set partial_loads {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated"} {
      lappend unannotated_drivers $driver
    } else {
      dict set partial_loads $driver {}
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section ne "unannotated"} {
    dict lappend partial_loads $driver $load
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not understood: $line"
  }
}

if {[llength $unannotated_drivers] != $unannotated || [dict size $partial_loads] != $partial} {
  fail "annotation report lists other drivers than it counts"
}

set missing {}
foreach driver $unannotated_drivers {
  if {[loads_of [net_of $driver]]} {
    lappend missing $driver
  }
}
set missing [concat $missing [dict keys $partial_loads]]
foreach driver [lrange $missing 0 9] {
  puts "$label: no parasitics on net [get_full_name [net_of $driver]], driven by $driver"
}

# unconstrained endpoints
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints 0
set shown 0
foreach line [split $unconstrained \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> endpoints]} {
    continue
  } elseif {[string match "  *" $line]} {
    if {[incr shown] <= 10} {
      puts "$label: unconstrained [string trim $line]"
    }
  } elseif {[string trim $line] ne ""} {
    fail "check_setup line not understood: $line"
  }
}

# worst slack: setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
if {$slack > 1e12} {
  fail "no $check path found"
}
report_checks -path_delay $side -group_path_count 5 -digits 1 > $::env(FLAT_OUT)/$mode.$corner.rpt
set endpoint [get_full_name [[sta::worst_slack_vertex $side] pin]]

set summary [format "worst %s %.1f ps at %s, %d nets without parasitics or with loads outside them, %d unconstrained endpoints" \
  $check $slack $endpoint [llength $missing] $endpoints]
if {$slack < 0 || [llength $missing] || $endpoints} {
  fail $summary
}
puts "PASS $label: $summary"
