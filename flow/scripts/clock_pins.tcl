source [file dirname [info script]]/load.tcl
load_stage $build/eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/clock_pins.rpt w]

proc record {label value} {
  puts "clock_pins: $label $value"
  puts $::report [format "%-44s %s" $label $value]
  flush $::report
}

# timing on the ECO stage's own extraction of these routes
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Port registers of the core clock: the first registers after its input ports and the last before its output
# ports. Sign-off holds each one's clock arrival within 5% of the period of the mean of them all, at every
# corner; the stage moves a register beyond SKEW_TARGET to another leaf of its own tree. Arrivals are the late
# ones at the slow corner and the early ones at the fast corner, so the target keeps 7 ps from the limit for the
# derate between them and for the leaf wire.
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set target [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : $limit - 7.0}]
set registers {}
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]}]
}
proc stops {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

# forward from the inputs through logic to the first registers
set front {}
foreach name {din_* sym_strobe exp_ready} {
  foreach port [get_ports $name] {
    lappend front [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set seen {}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set registers [$inst getName] $inst
    } elseif {![stops $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}

# back from the outputs through logic to the last registers
set front {}
foreach name {dout_* gcmd_* exp_valid exp_last exp_data*} {
  foreach port [get_ports $name] {
    lappend front [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set seen {}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[is_register $inst]} {
    dict set registers [$inst getName] $inst
  } elseif {![stops $inst]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend front [$input getNet]
      }
    }
  }
}
record "port registers" [dict size $registers]

proc clock_arrival {pin corner} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  return [get_property [get_pins $pin] $property]
}

proc mean_arrivals {registers} {
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {name inst} $registers {
      set sum [expr {$sum + [clock_arrival $name/CLK $corner]}]
    }
    dict set means $corner [expr {$sum / [dict size $registers]}]
  }
  return $means
}

proc worst_offset {arrivals means} {
  set worst 0.0
  foreach corner {slow fast} {
    set offset [expr {[dict get $arrivals $corner] - [dict get $means $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

set means [mean_arrivals $registers]
record "mean arrival at SS (ps)" [format %.1f [dict get $means slow]]
record "mean arrival at FF (ps)" [format %.1f [dict get $means fast]]

# Leaf buffers of one tree share the name of its root net. A register takes the leaf within 40 um whose
# arrival brings it nearest the mean at both corners, and its own wire from the leaf is taken to add the same
# delay as before.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] all root]} {
    dict lappend leaves $root $inst
  }
}

set moved {}
set left {}
dict for {name inst} $registers {
  set clock_pin [$inst findITerm CLK]
  set arrivals [dict create slow [clock_arrival $name/CLK slow] fast [clock_arrival $name/CLK fast]]
  set offset [worst_offset $arrivals $means]
  if {abs($offset) <= $target} continue
  set net [$clock_pin getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$driver getName] all root]} {
    lappend left "$name [format %+.1f $offset] ps, driven by [$driver getName], not a leaf buffer"
    continue
  }
  set driver_arrivals [dict create slow [clock_arrival [$driver getName]/Y slow] fast [clock_arrival [$driver getName]/Y fast]]
  lassign [$inst getLocation] x y
  set best ""
  set best_offset $offset
  foreach leaf [dict get $leaves $root] {
    if {$leaf eq $driver} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    set predicted {}
    foreach corner {slow fast} {
      dict set predicted $corner [expr {[clock_arrival [$leaf getName]/Y $corner] + [dict get $arrivals $corner] \
        - [dict get $driver_arrivals $corner]}]
    }
    set candidate [worst_offset $predicted $means]
    if {abs($candidate) < abs($best_offset)} {
      set best $leaf
      set best_offset $candidate
    }
  }
  if {$best eq "" || abs($best_offset) > $target} {
    lappend left "$name [format %+.1f $offset] ps, no leaf within reach brings it under [format %.1f $target] ps"
    continue
  }
  lappend moved [list $inst $net [[$best findITerm Y] getNet] $offset $best_offset [$best getName]]
}

# the moves and their global routes
source [file dirname [info script]]/routing.tcl
global_route_layers
set strips [partition_strips $block]
global_route -start_incremental
foreach move $moved {
  lassign $move inst old_net new_net offset predicted leaf
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $new_net
  foreach changed [list $old_net $new_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  record "moved [$inst getName]" "from [format %+.1f $offset] ps to [format %+.1f $predicted] ps, onto $leaf"
}
foreach line $left {
  record "left" $line
}
record "registers moved" [llength $moved]
if {[llength $moved]} {
  global_route -end_incremental
}
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}

# The router routes the changed clock nets among the kept wires. It reads the other nets as they are and may
# move them, so the level's routing check is the one of the final database.
if {[llength $moved]} {
  detailed_route -output_drc $build/reports/clock_pins_drc.rpt -droute_end_iter 25 -verbose 1
  set channel [open $build/reports/clock_pins_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  record "routing violations" $violations
  if {$violations} {
    error "clock_pins: the route left $violations violations"
  }
}
if {![design_is_routed -verbose]} {
  error "clock_pins: nets left unrouted"
}
global_connect
write_db $build/pins.odb

# timing on the new routes; extraction rewrites the wires, which is harmless once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/pins.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/pins.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set means [mean_arrivals $registers]
set worst 0.0
set worst_name ""
dict for {name inst} $registers {
  set offset [worst_offset [dict create slow [clock_arrival $name/CLK slow] fast [clock_arrival $name/CLK fast]] $means]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
record "largest offset from the mean, after (ps)" "[format %+.1f $worst] at $worst_name"
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
record "worst setup at SS, after (ps)" [format %.1f $setup]
record "worst hold at FF, after (ps)" [format %.1f $hold]
close $report
if {$setup < 0 || $hold < 0 || abs($worst) > $limit} {
  file delete $build/pins.odb
  error "clock_pins: the moved registers leave setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, offset [format %.1f $worst] ps"
}
