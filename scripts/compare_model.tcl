# The hand-off timing model against the netlist it stands for, at SS in the functional mode, port by port.
#
# Both sides are timed with the same constraints: the hand-off SDC's clocks, uncertainty, case analysis, loads and
# the exceptions between ports, with every input and output delay at 0 against its clock edge at the port. So a
# port's slack on one side differs from the other's by the difference of the arc behind it: setup and hold time
# at an input, clock to output at an output. The netlist side reads the hand-off netlist with the level's SPEF
# and the SDC's derates, as the model was written; the model side reads the model in a wrapper of the same ports,
# with the SDC's derates that act on every cell.
# Neither side has a driving cell, as the model was written without one.
#
# COMPARE_SIDE=netlist writes the wrapper, the constraints and the netlist's slacks; COMPARE_SIDE=model writes
# the model's slacks and the comparison. A port with a path on one side and none on the other is listed.
set level $::env(COMPARE_LEVEL)
set out $::env(COMPARE_DIR)
set side $::env(COMPARE_SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "FAIL compare-model $::level: $message"
  exit 1
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_SS_nldm] $group]
  }
}

if {$side eq "netlist"} {
  foreach lib $::env(COMPARE_MACRO_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design $level

  # the constraints of the comparison, from the hand-off SDC with its continued lines joined
  set channel [open $::env(COMPARE_SDC)]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set common {}
  set derates {}
  set delays 0
  foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    switch -- $command {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_load {
        lappend common $line
      }
      set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
        if {[regexp {get_pins|get_cells} $line]} {
          puts "compare-model $level: exception on inner pins left out: [string range $line 0 120]"
          continue
        }
        lappend common $line
      }
      set_input_delay - set_output_delay {
        if {![regsub {^(\s*set_(?:in|out)put_delay)\s+[-0-9.]+ } $line {\1 0 } line]} {
          fail "delay line not understood: $line"
        }
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        lappend common $line
        incr delays
      }
      set_timing_derate {
        lappend derates $line
      }
      set_driving_cell - current_design - "" {
      }
      default {
        if {![string match "#*" $command]} {
          fail "SDC command not understood: $command"
        }
      }
    }
  }
  if {!$delays} {
    fail "no port delays in $::env(COMPARE_SDC)"
  }
  set channel [open $out/compare.sdc w]
  puts $channel [join $common \n]
  close $channel
  # ports that the mode holds at a constant carry no arc
  set constant {}
  foreach line $common {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports \{([^\}]*)\}\]} $line -> ports]} {
      lappend constant {*}$ports
    }
  }
  set channel [open $out/constant_ports.txt w]
  puts $channel [join $constant \n]
  close $channel
  set channel [open $out/derates.sdc w]
  puts $channel [join $derates \n]
  close $channel

  # the wrapper: one instance of the model, each port to the port of its name
  set bus_direction {}
  set bus_bits {}
  set scalars {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [sta::port_direction $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict set bus_direction $base $direction
      dict lappend bus_bits $base $bit
    } else {
      lappend scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  foreach {name direction} $scalars {
    lappend declarations "  $direction $name;"
    lappend connections "    .${name}(${name})"
  }
  dict for {base bits} $bus_bits {
    lappend declarations "  [dict get $bus_direction $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    lappend connections "    .${base}(${base})"
  }
  set ports [concat [dict keys $bus_bits] [lmap {name direction} $scalars {set name}]]
  set channel [open $out/wrapper.v w]
  puts $channel "module ${level}_wrapper ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $level u_model (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel

  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  read_sdc $out/compare.sdc
  foreach line $derates {
    eval $line
  }
  read_spef $::env(COMPARE_SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(COMPARE_MODEL)
  read_verilog $out/wrapper.v
  link_design ${level}_wrapper
  read_sdc $out/compare.sdc
  # the derates that an integration applies to the model as to any cell; those of the level's own macros have
  # nothing to act on here
  set channel [open $out/derates.sdc]
  foreach line [split [string trim [read $channel]] \n] {
    if {[regexp {get_lib_cells} $line]} continue
    eval $line
  }
  close $channel
} else {
  fail "COMPARE_SIDE is $side"
}

# worst setup and hold slack of the paths through each port, in ps
set channel [open $out/constant_ports.txt]
set constant_ports [split [string trim [read $channel]] \n]
close $channel
set channel [open $out/$side.tsv w]
set found 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports || $port in $constant_ports} continue
  foreach check {max min} {
    set slack [get_property [get_ports $port] slack_$check]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack none
    } else {
      set slack [format %.1f $slack]
      incr found
    }
    puts $channel "$port\t[dict get {max setup min hold} $check]\t$slack"
  }
}
close $channel
if {!$found} {
  fail "no port has a timed path on the $side side"
}
puts "compare-model $level: $found port checks timed on the $side side"
if {$side eq "netlist"} {
  exit 0
}

# the comparison
proc read_tsv {file} {
  set found {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] port check slack
    dict set found "$port $check" $slack
  }
  close $channel
  return $found
}
set netlist [read_tsv $out/netlist.tsv]
set model [read_tsv $out/model.tsv]
if {[lsort [dict keys $netlist]] ne [lsort [dict keys $model]]} {
  fail "the two sides list different ports"
}
set rows {}
set one_sided {}
dict for {key slack} $netlist {
  set other [dict get $model $key]
  if {$slack eq "none" && $other eq "none"} continue
  if {$slack eq "none" || $other eq "none"} {
    lappend one_sided "$key: netlist $slack, model $other"
    continue
  }
  lappend rows [list [expr {$other - $slack}] $key $slack $other]
}
if {![llength $rows]} {
  fail "no port check is timed on both sides"
}
set rows [lsort -real -index 0 $rows]
set report [open $out/model_compare.rpt w]
puts $report "Timing model of $level against its netlist and SPEF at SS, functional mode: slack of the model less that of the netlist (ps)"
puts $report [format "checks on both sides %d, on one side only %d" [llength $rows] [llength $one_sided]]
set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 0])}] {*}$row}]] 0]
puts $report [format "largest difference %+.1f ps at %s (netlist %s, model %s)" [lindex $worst 1] [lindex $worst 2] \
  [lindex $worst 3] [lindex $worst 4]]
puts $report "most optimistic model checks:"
foreach row [lrange [lreverse $rows] 0 9] {
  puts $report [format "  %+7.1f  %-28s netlist %8s  model %8s" {*}$row]
}
puts $report "most pessimistic model checks:"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %+7.1f  %-28s netlist %8s  model %8s" {*}$row]
}
puts $report "checks timed on one side only:"
foreach item $one_sided {
  puts $report "  $item"
}
close $report
puts "compare-model $level: [llength $rows] port checks compared, largest difference [format %+.1f [lindex $worst 1]] ps at [lindex $worst 2]"
