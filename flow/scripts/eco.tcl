source [file dirname [info script]]/load.tcl
load_stage $build/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/eco.rpt w]

proc record {label value} {
  puts "eco: $label $value"
  puts $::report [format "%-34s %s" $label $value]
  flush $::report
}

proc record_timing {label} {
  record "worst setup at SS, $label (ps)" [format %.1f [worst_slack -max -corner slow]]
  record "setup TNS at SS, $label (ps)" [format %.1f [total_negative_slack -max -corner slow]]
  record "worst hold at FF, $label (ps)" [format %.1f [worst_slack -min -corner fast]]
  record "slew violations, $label" [sta::max_slew_violation_count]
  record "capacitance violations, $label" [sta::max_capacitance_violation_count]
}

proc violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# the fill comes in the final stage, so none is expected here
remove_fillers

# parasitics extracted from the routes; the SDC is read again after them, because its port delays follow
# the clock arrival
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
record_timing before
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_before_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco_before_hold.rpt

# pins of every signal net, by cell, pin and shape on the die
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set footprints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set footprints [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}
set pins_before [net_pins $block]
set unrouted_before {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set unrouted_before [$net getName] 1
  }
}

# The global router reads its routes back from the guides, and routes the changed nets as the resizer works.
# Its settings are those of the global-route stage, with M2 to M4 blocked in the strips beside a hardened
# partition, so that a changed net that crosses the partition stays on M6 and M7.
source [file dirname [info script]]/routing.tcl
global_route_layers
set strips [partition_strips $block]
global_route -start_incremental

# On a routed design repair_timing builds buffer trees from the global routes, and those read back from the
# guides do not reach every pin (RSZ-0074, or signal 11 in buffer removal). So setup is repaired by sizing
# alone, and slew and capacitance with Steiner trees of the placement. Hold buffers go in at the loads and
# need no tree.
est::set_parasitics_src placement

# A net across a hardened partition takes no buffer, as in the global-route stage. On agc-r6 the repair put
# one BUFx16f on each of 20 such nets, the legalizer moved them up to 53 um back into the west band beside
# their drivers, and 94 of the 414 routing violations lay on their nets.
set crossing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  set box [$inst getBBox]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$x < [$box xMin]} { dict set sides west 1 } elseif {$x > [$box xMax]} { dict set sides east 1 }
    }
    if {[dict size $sides] == 2} { lappend crossing [get_nets [$net getName]] }
  }
}
record "partition crossings, not buffered" [llength $crossing]
if {[llength $crossing]} {
  set_dont_touch $crossing
}
repair_design -slew_margin 0 -cap_margin 0
if {[llength $crossing]} {
  unset_dont_touch $crossing
}

# The repair above estimates wires from placement, so a net that runs around a macro column looks short to it:
# on trial fft-r8b a register's input 41 um from its AO22x1 driver, across two banks of stage 1, read 337.4 ps
# of slew at SS on the extracted parasitics and the repair left it. A driver of a pin that is still over its limit
# on the extracted parasitics takes the next drive strength of its cell, until the pin meets the limit.
proc stronger_masters {master} {
  if {![regexp {^(.*)x([0-9]+[a-z]*)_(ASAP7_75t_[A-Z]+)$} $master -> base drive vt]} { return {} }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach cell [get_lib_cells */${base}x*_$vt] {
    set name [get_name $cell]
    if {[regexp {x1p|xp} $name] || ![regexp "^${base}x\[0-9\]+\[a-z\]*_$vt\$" $name]} continue
    set cell_area [get_property $cell area]
    if {$cell_area > $area} { lappend found [list $name $cell_area] }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}
set upsized 0
foreach name [slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  set driver ""
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { set driver $other }
  }
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  # A fixed cell, such as a planned driver held on its lane, is not legalized again: trial agc-r13's stage
  # stopped at the placement check (DPL-0033) after two planned drivers went from BUFx16f to BUFx24, which did
  # not mend their wire-bound slew either.
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set before [[$inst getMaster] getName]
  foreach master [stronger_masters $before] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[lsearch -exact [slew_violators] $name] < 0} break
  }
  if {[[$inst getMaster] getName] ne $before} {
    incr upsized
    puts "eco: [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps, driver [$inst getName] $before to [[$inst getMaster] getName]"
  }
}
record "drivers upsized for slew, extracted" $upsized
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
record "worst setup at SS, estimate (ps)" [format %.1f [worst_slack -max -corner slow]]
record "worst hold at FF, estimate (ps)" [format %.1f [worst_slack -min -corner fast]]

# Only new cells and cells that changed their outline may move, so every other cell is locked while they are
# legalized. A cell that changed only its threshold flavour keeps its place.
set added 0
set resized 0
set free {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $footprints $name]} {
    incr added
    lappend free $inst
    continue
  }
  lassign [dict get $footprints $name] master_before width height
  if {[$master getName] ne $master_before} {
    incr resized
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[$master getWidth] == $width && [$master getHeight] == $height} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend free $inst
  }
}
set removed [expr {[dict size $footprints] + $added - [llength [$block getInsts]]}]
record "cells added" $added
record "cells removed" $removed
record "cells resized" $resized
if {[llength $free]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The resizer drops the wires of every net that it touches and routes it again globally. Any other net whose
# pins changed or moved loses its wires too.
if {$added || $removed || $resized} {
  dict for {name terms} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# signal nets that the routed stage left in a violation are routed again from new guides. A clock net keeps
# its wires and its partner in the violation moves: agc-r11's ECO route of ring_clk among held wires ended with
# 10 violations to its neighbours.
set channel [open $build/reports/route_drc.rpt]
set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
close $channel
set rerouted 0
foreach source $marked {
  set net [$block findNet [string range $source 4 end]]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
record "nets in routing violations" $rerouted
if {$added || $removed || $resized || $rerouted} {
  global_route -end_incremental
}

set changed {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![dict exists $unrouted_before [$net getName]]} {
    lappend changed [$net getName]
  }
}
set channel [open $build/reports/eco_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
record "nets routed again" [llength $changed]
set routed_violations [violations $build/reports/route_drc.rpt]
record "routing violations, routed stage" $routed_violations
if {[llength $changed] == 0} {
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  record "routing violations, ECO" "not routed, no net changed"
  global_connect
  write_db $build/eco.odb
  record_timing after
  close $report
  exit
}

source [file dirname [info script]]/eco_hold.tcl

# A level may route every signal net again from its guides (ECO_ROUTE_ALL) rather than among held wires. The
# router does not check line ends and corners against held metal, so the check rounds that follow such a route
# kept finding markers at held wires (agc-r8: 14, 12, 3; trial agc-r11b: 22, and 18 violations after the route
# among held wires), where a route of the whole level from its guides is checked as the routed stage's was.
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
set passes 10
set held {}
if {$route_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  record "nets routed again from their guides" [expr {$cleared + [llength $changed]}]
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  set passes $::env(ECO_ROUTE_PASSES)
} else {
  set bucket 2000
  set zones {}
  foreach inst $free {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
        dict lappend zones $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Held wires leave the router no room to move a neighbour. On agc-r6, with every other wire held, the route of
  # 534 nets ended at 414 violations after ten passes (2,487 after the first), 413 of them within 10 um of a new
  # cell and 395 within 0.5 um of a changed net's guides on M1 to M3. So nets with wires on M1 to M3 around each
  # new or moved cell, each violation of the routed stage and the low guides of each changed net keep their
  # wires as the router's own, which it may rip up and route again. Clock nets with a non-default rule stay held,
  # since the router drops their taper.
  set halo_width 2000
  set halo {}
  proc add_halo {x1 y1 x2 y2} {
    upvar halo halo bucket bucket
    for {set x [expr {$x1 / $bucket}]} {$x <= $x2 / $bucket} {incr x} {
      for {set y [expr {$y1 / $bucket}]} {$y <= $y2 / $bucket} {incr y} {
        dict lappend halo $x,$y [list $x1 $y1 $x2 $y2]
      }
    }
  }
  foreach inst $free {
    set box [$inst getBBox]
    add_halo [expr {[$box xMin] - $halo_width}] [expr {[$box yMin] - $halo_width}] \
      [expr {[$box xMax] + $halo_width}] [expr {[$box yMax] + $halo_width}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $build/reports/route_drc.rpt]
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $channel]] {
    add_halo [expr {round($x1 * $dbu) - $halo_width}] [expr {round($y1 * $dbu) - $halo_width}] \
      [expr {round($x2 * $dbu) + $halo_width}] [expr {round($y2 * $dbu) + $halo_width}]
  }
  close $channel
  foreach name $changed {
    foreach guide [[$block findNet $name] getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} continue
      set box [$guide getBox]
      add_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  lassign [hold_wires $block $zones $bucket $halo] held blocked kept
  set changed [concat $changed $blocked]
  record "nets under new cells routed again" [llength $blocked]
  record "nets held as fixed wiring" [expr {[llength $held] / 4}]
  record "nets free around the changes" [llength $kept]
  set channel [open $build/reports/eco_nets.txt w]
  puts $channel [join [lsort $changed] \n]
  close $channel
  set channel [open $build/reports/eco_free.txt w]
  puts $channel [join [lsort $kept] \n]
  close $channel

  # The changed nets get guides around the held wiring. Those kept from the routed stage led a net back into the
  # spot where it had failed, next to a macro edge.
  global_route -allow_congestion
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
}

# Ten passes among held wires, since a few nets among fixed metal either clear early or not at all. The router
# can stop on a pin without an access point (DRT-1231) of a net that was not touched; that net loses its wire and
# the route runs once more.
set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $passes -verbose 1} message]
if {$failed} {
  flush stdout
  set channel [open $build/eco.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set extra {}
  foreach {all pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      # a held net, whose pins are disconnected while it is held
      set net [held_net $held $iterm]
      if {$net eq "NULL"} continue
      set held [release_net $held $net]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend extra [$net getName]
  }
  record "nets of pins without access, routed again" [llength $extra]
  if {[llength $extra]} {
    set changed [concat $changed $extra]
    set channel [open $build/reports/eco_nets.txt w]
    puts $channel [join [lsort $changed] \n]
    close $channel
    set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $passes -verbose 1} message]
  }
}
release_wires $held
if {$failed} {
  record "routing violations, ECO" "failed: $message"
  error "eco: detailed routing failed: $message"
}

set eco_violations [violations $build/reports/eco_drc.rpt]
record "routing violations, ECO" $eco_violations
if {$eco_violations > $routed_violations} {
  error "eco: the routes have $eco_violations violations, the routed stage had $routed_violations"
}
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
global_connect
write_db $build/eco.odb

# timing on the new routes; extraction rewrites the wires, which is harmless once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
record_timing after
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_after_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco_after_hold.rpt
close $report

# The router does not check the corners and line ends of fixed metal against new wires, and it left a corner
# spacing violation to a held wire on the partition. The router reads the design once a session and misses
# the held wires' release, so the new wires are checked, and routed again, in sessions of their own. The
# timing above does not include such a second route.
# A level may ask for more rounds (ECO_CHECK_ROUNDS); each round's check finds fewer markers where the router
# converges. Trial fft-r8b's partition, whose ECO route took 5 nets in stage 1's pin channel, found 11, 8 and 3
# markers in three rounds, where fft-1.0 had found 8, 5 and none, so each level takes up to six.
set check [file dirname [info script]]/eco_check.tcl
set rounds [expr {[info exists ::env(ECO_CHECK_ROUNDS)] ? $::env(ECO_CHECK_ROUNDS) : 6}]
# a route of the whole level holds no wire, so it needs no round
if {$route_all} {
  set rounds 0
}
set found ""
for {set round 1} {$round <= $rounds} {incr round} {
  set ::env(ECO_ROUND) $round
  foreach step {check route} {
    set ::env(ECO_STEP) $step
    if {[catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) $check >& $build/eco_${step}_$round.log}]} {
      file delete $build/eco.odb
      error "eco: $step $round failed, see $build/eco_${step}_$round.log"
    }
    set channel [open $build/reports/eco_check.txt]
    set found [string trim [read $channel]]
    close $channel
    if {$found eq "" || $round == $rounds} break
  }
  if {$found eq ""} break
}
if {$found ne ""} {
  file delete $build/eco.odb
  error "eco: violations at held wires remain after [expr {$rounds - 1}] more routes"
}
