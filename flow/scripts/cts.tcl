source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/cts_steps.tcl
load_stage $build/stitched.odb
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# clock tree
# The global router keeps only the trunk on M4 and up, and routes leaf nets on M2 and M3 like signals. Leaves of
# the gated branches, whose registers spread over 50 um, then reached 180 ps of wire delay, so each leaf takes
# the sinks of a 25 um circle at most. Clock wires are estimated on M3, the leaves' layer.
# The trunk nets get no non-default rule. Their upper levels meet in the channel between banks 2 and 3 of stage 1,
# where M4 is blocked over both macros and strap pairs take much of M5, and with double spacing each trunk wire
# took two tracks there. The first global route overflowed in the channel, the router put a delay-chain net
# below its clock layers, and the next incremental route stopped in GRT-0183 (heap underflow) on that net.
set_wire_rc -clock -layer M3
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -balance_levels -repair_clock_nets \
  -apply_ndr none

# long leaves
# Every clock net that drives sinks over more than 20 um gets a buffer for its loads in each 12 um square. The
# tree builder clusters sinks only in trees of more than 200, so leaves of the small trees (ungated control
# registers, clock gates, counters) spanned up to 100 um and reached 240 ps of slew at the typical corner.
set block [ord::get_db_block]
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sinks 0
  set others 0
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[[$term getMTerm] getSigType] eq "CLOCK" || ([$master isBlock] && [string match *clk [[$term getMTerm] getName]])} {
      incr sinks
    } elseif {![regexp {^(BUF|INV)} [$master getName]]} {
      incr others
    }
  }
  if {!$sinks || $others || [llength $xs] < 2} continue
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > 20000} {
    lappend long_leaves [$net getName]
  }
}
set index 0
foreach name $long_leaves {
  set groups {}
  foreach term [[$block findNet $name] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    dict lappend groups [expr {$x / 12000}],[expr {$y / 12000}] [list [$term getInst] [[$term getMTerm] getName] $x $y]
  }
  dict for {key loads} $groups {
    set pins {}
    set x 0
    set y 0
    foreach load $loads {
      lappend pins [get_pins [get_full_name [sta::find_instance [[lindex $load 0] getName]]]/[lindex $load 1]]
      set x [expr {$x + [lindex $load 2]}]
      set y [expr {$y + [lindex $load 3]}]
    }
    set count [llength $loads]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -buffer_name clkleaf_$index \
      -net_name clkleaf_${index}_net -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]]
    [[[sta::sta_to_db_inst [get_cells $buffer]] getFirstOutput] getNet] setSigType CLOCK
    incr index
  }
}
puts "split [llength $long_leaves] clock leaves with $index buffers"

# macro clock pins
# A macro clock pin is 25 fF, so a net with three of them reached 58 ps of slew at the typical corner. Every
# macro after the first on such a net gets a copy of the net's driver, fed from the driver's own input, so that
# its latency does not change.
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set macros {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[[$term getInst] getMaster] isBlock]} {
      dict lappend macros [$term getInst] $term
    }
  }
  if {$driver eq "NULL" || [dict size $macros] < 2 || [llength [concat {*}[dict values $macros]]] < 3} continue
  set source [[[$driver getInst] findITerm A] getNet]
  foreach macro [lrange [dict keys $macros] 1 end] {
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clkmacro_$copies]
    set wire [odb::dbNet_create $block clkmacro_${copies}_net]
    $wire setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $wire
    lassign [[lindex [dict get $macros $macro] 0] getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach term [dict get $macros $macro] {
      $term disconnect
      $term connect $wire
    }
    incr copies
  }
}
puts "copied $copies drivers of macro clock pins"

# legalize the tree, then time with it and the port budgets that follow it
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {2000 400}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 50
detailed_placement -max_displacement {2000 400}

# preview route
# Placement parasitics miss the detours of wires that cross the macro columns, whose M4 is blocked: clock
# latencies differed from the global route by up to 70 ps, and long data nets by 100 to 200 ps. Branches and
# timing are therefore repaired against the parasitics of a global route, read back as SPEF so that nets
# changed by the repair are estimated from placement. The routes are dropped, and the next stage routes again.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.1
# The preview serves only the parasitics, and the global-route stage routes again: it may end with overflow. With
# the twiddle trees flattened (fft-r8), its route ended with 3 vertical overflows in the pin channel between
# stage 1's third and fourth banks after 50 iterations, and the stage stopped there (GRT-0116).
global_route -congestion_iterations 50 -resistance_aware -allow_congestion -congestion_report_file $build/reports/cts_congestion.rpt
estimate_parasitics -global_routing -spef_file $build/preview.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# port registers
# The top times every port path from the mean register latency, and the port registers must stay within 5% of
# the period of it. A split leaf puts a buffer and up to 35 ps of wire in front of its registers, which left five
# input registers 62 ps late in run fft-r3. A port register more than 20 ps late at the preview route therefore
# takes its clock from one level further up, if that brings it nearer the mean, and those more than 20 ps
# early get a delay buffer below. The scan enable is held low in functional mode, so its registers do not count.
proc port_registers {block} {
  set registers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] eq "scan_en"} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getITerms] {
        if {$input ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
        if {[[$term getMTerm] getSigType] eq "CLOCK"} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend nets [expr {$input ? [[$inst getFirstOutput] getNet] : [[$inst findITerm A] getNet]}]
        } elseif {[[$inst getMaster] isSequential]} {
          dict set registers $inst 1
        }
      }
    }
  }
  return [dict keys $registers]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# A copy of a clock buffer, fed from the buffer's own input, takes the given loads at their centre. Returns the
# names of the nets that changed.
proc copy_driver {driver loads name} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set source [[$inst findITerm A] getNet]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set wire [odb::dbNet_create $block ${name}_net]
  $wire setSigType CLOCK
  [$copy findITerm A] connect $source
  [$copy findITerm Y] connect $wire
  set x 0
  set y 0
  foreach term $loads {
    lassign [$term getAvgXY] found term_x term_y
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
  }
  $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $copy setPlacementStatus PLACED
  set changed [list [$source getName] [[$driver getNet] getName] [$wire getName]]
  foreach term $loads {
    $term disconnect
    $term connect $wire
  }
  return $changed
}

proc sta_pin {term} {
  return [get_pins [get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]]
}

proc mean_arrival {registers} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

set registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
set ports [port_registers $block]
set mean [mean_arrival $registers]
set late {}
foreach inst $ports {
  set clock [$inst findITerm CLK]
  set offset [expr {[get_property [sta_pin $clock] arrival_max_rise] - $mean}]
  set driver [driver_of [$clock getNet]]
  if {$offset <= 20.0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set input [[$driver getInst] findITerm A]
  if {abs([get_property [sta_pin $input] arrival_max_rise] - $mean) < $offset} {
    dict lappend late [[$clock getNet] getName] $clock
    puts [format "port register %s %.1f ps late on %s, %.1f ps of slew" [$inst getName] $offset \
      [[$input getNet] getName] [get_property [sta_pin $input] slew_max]]
  }
}

# slow clock pins
# A leaf whose driver stands on the far side of a macro from its registers is routed around the macro's end,
# since M2 and M4 are blocked over it. A leaf of stage 9 took 103 um of wire for a 20 um span in run fft-r4 and
# reached 87 ps of slew at the typical corner. Registers across a macro from their driver, or over 45 ps at the
# preview route, therefore get a copy of their clock driver, fed from its input, for each 12 um square.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc across_macro {driver term} {
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$term getAvgXY] found x y
  foreach box $::macros {
    if {min($x, $driver_x) < [$box xMin] && max($x, $driver_x) > [$box xMax] && min($y, $driver_y) > [$box yMin] \
        && max($y, $driver_y) < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set handled [concat {*}[dict values $late]]
set slow {}
foreach pin $registers {
  set term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  set driver [driver_of [$term getNet]]
  if {$term in $handled || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > 45.0 || [across_macro $driver $term]} {
    lassign [$term getAvgXY] found x y
    dict lappend slow [$driver getInst],[expr {$x / 12000}],[expr {$y / 12000}] $term
    puts [format "clock pin %s %.1f ps slew on %s" [get_full_name $pin] $slew [[$term getNet] getName]]
  }
}

# Late port registers move onto the input net of their clock buffer. Where that net is slow, more than 40 ps at
# the buffer's input, they get a copy of the net's driver instead, since moved registers hung at the far end of
# ungated leaves up to 55 um long reached 65 ps of slew at the typical corner in run fft-r4. The changes are made
# while the route is still in place, and their nets are estimated from placement once the preview parasitics
# are read back.
set moved_nets {}
set port_copies 0
set moved 0
dict for {name clocks} $late {
  set input [[[driver_of [$block findNet $name]] getInst] findITerm A]
  set leaf [driver_of [$input getNet]]
  if {[get_property [sta_pin $input] slew_max] > 40.0 && $leaf ne "NULL" \
      && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    lappend moved_nets $name {*}[copy_driver $leaf $clocks clkportcopy_$port_copies]
    incr port_copies
  } else {
    lappend moved_nets $name [[$input getNet] getName]
    foreach clock $clocks {
      $clock disconnect
      $clock connect [$input getNet]
    }
  }
  incr moved [llength $clocks]
}

set slow_copies 0
dict for {key terms} $slow {
  lappend moved_nets {*}[copy_driver [driver_of [[lindex $terms 0] getNet]] $terms clkslow_$slow_copies]
  incr slow_copies
}

# A clock buffer whose registers have all moved drives nothing, and the router stops on its output pin
# (DRT-0222), so it goes with its net.
set emptied 0
foreach name [lsort -unique $moved_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set terms [$net getITerms]
  if {[llength $terms] != 1 || ![[lindex $terms 0] isOutputSignal] || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy [[lindex $terms 0] getInst]
  odb::dbNet_destroy $net
  set moved_nets [lsearch -all -inline -not -exact $moved_nets $name]
  incr emptied
}
grt::clear_route_guides
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/preview_$corner.spef
  file delete $build/preview_$corner.spef
}
foreach name [lsort -unique $moved_nets] {
  est::estimate_parasitic_net [sta::find_net $name]
}
puts "[llength $ports] port registers, $moved moved up the tree with $port_copies driver copies, $emptied split buffers removed"
puts "$slow_copies driver copies for slow clock pins"

# early branches
# Branches behind a clock gate that arrive more than 25 ps before the mean of the registers get a delay at the
# gate's output, one buffer a round. Most of them serve the two-port and flop lines, up to 94 ps early at the
# preview route, and two scan ends on them were 64 ps off the mean. The first buffer drives the branch, and
# each later one goes between the gate and the chain as a weak buffer, since a buffer in front of the branch
# relieves the stage before it and adds only about 10 ps.
proc clock_gate_of {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set gate [clock_gate_of [$inst findITerm CLK]]
  if {$gate ne ""} {
    dict lappend branches [$gate getName] [get_pins [get_full_name [sta::find_instance [$inst getName]]]/CLK]
  }
}
set delays 0
foreach round {1 2 3 4 5} {
  set mean [mean_arrival $registers]
  set early {}
  dict for {name pins} $branches {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set offset [expr {$sum / [llength $pins] - $mean}]
    if {$offset < -25.0} {
      lappend early $name
      puts [format "branch %s %.1f ps early in round %d" $name [expr {-$offset}] $round]
    }
  }
  foreach name $early {
    set gate [$block findInst $name]
    set loads {}
    set cell BUFx4f_ASAP7_75t_L
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [get_pins [get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]]
        if {[string match clkdelay_* [[$term getInst] getName]]} {
          set cell BUFx2_ASAP7_75t_R
        }
      }
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clkdelay_$delays \
      -net_name clkdelay_${delays}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    [[[sta::sta_to_db_inst [get_cells $buffer]] getFirstOutput] getNet] setSigType CLOCK
    incr delays
  }
  if {![llength $early]} break
}
puts "$delays delay buffers on early branches"

# early port registers, a delay buffer for each leaf and round
set port_delays 0
foreach round {1 2 3} {
  set mean [mean_arrival $registers]
  set early {}
  foreach inst $ports {
    set clock [$inst findITerm CLK]
    set offset [expr {[get_property [sta_pin $clock] arrival_max_rise] - $mean}]
    if {$offset < -20.0} {
      dict lappend early [[$clock getNet] getName] $clock
      puts [format "port register %s %.1f ps early in round %d" [$inst getName] [expr {-$offset}] $round]
    }
  }
  dict for {name clocks} $early {
    set loads {}
    set x 0
    set y 0
    foreach clock $clocks {
      lappend loads [sta_pin $clock]
      lassign [$clock getAvgXY] found term_x term_y
      set x [expr {$x + $term_x}]
      set y [expr {$y + $term_y}]
    }
    set count [llength $clocks]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name clkport_$port_delays \
      -net_name clkport_${port_delays}_net -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]]
    [[[sta::sta_to_db_inst [get_cells $buffer]] getFirstOutput] getNet] setSigType CLOCK
    incr port_delays
  }
  if {![dict size $early]} break
}
set mean [mean_arrival $registers]
set offsets [lmap inst $ports {expr {[get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise] - $mean}}]
puts [format "%d delay buffers on early port registers, port registers %+.1f to %+.1f ps from the mean" $port_delays \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# SRAM clock lead
# An SRAM holds its inputs for 50 ps at every corner, where a register's clock-to-output time falls to about 30 ps
# at FF, and the tree builder clocks each SRAM through a chain of delay buffers of its own, up to 22 ps at FF
# after the registers that write it. Hold repair put four to nine buffers into most write data bits of stages 1
# to 4 in run fft-r4 (2,795 in all). Each SRAM's chain therefore gives up the buffer nearest the tree, or once
# only its driver is left takes its clock one level further up, until its inputs meet the hold margin at FF. A
# step is taken only where the setup slack of the inputs at SS covers its delay, and never onto a net more than
# 60 um away. A step up that leaves more than 40 ps of slew at the buffer's input is taken back, since two of
# them reached 66 and 85 ps at SS on a global route in a trial without that check.
set hold_margin 20
set setup_margin 50
set lead_reach 60000
set lead_slew 40.0

proc worst_slack {pins side corner} {
  set paths [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1]
  if {![llength $paths]} { return 1e6 }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# the data inputs that a macro clock pin samples
proc sampled_inputs {term} {
  set clock [[$term getMTerm] getName]
  set pins {}
  foreach other [[$term getInst] getITerms] {
    set net [$other getNet]
    if {![$other isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [[$other getMTerm] getName]
    if {$name in {clk wclk rclk} || ($clock eq "wclk" && ![string match w* $name]) || \
        ($clock eq "rclk" && ![string match r* $name])} continue
    lappend pins [sta_pin $other]
  }
  return $pins
}

# a buffer whose every load is a macro clock pin or another such buffer
proc feeds_macros_only {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {[[$load getMaster] isBlock]} continue
    if {![feeds_macros_only $load]} { return 0 }
  }
  return 1
}

proc drives_macro {inst} {
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk wclk rclk} && [$term getNet] ne "NULL"} { lappend sram_clocks $term }
  }
}
set lead_start {}
foreach term $sram_clocks {
  set pins [sampled_inputs $term]
  dict set lead_start [iterm_name $term] [list [worst_slack $pins min fast] [worst_slack $pins max slow] \
    [get_property [sta_pin $term] arrival_max_rise]]
}
set lead_removed 0
set lead_climbs 0
set lead_held {}
for {set round 1} {$round <= 10} {incr round} {
  # the topmost buffer above each SRAM that feeds SRAMs alone, with the largest need and the least room of the
  # pins below, since an SRAM clocked early loses only setup slack
  set roots {}
  foreach term $sram_clocks {
    set driver [driver_of [$term getNet]]
    if {$driver eq "NULL"} continue
    set root [$driver getInst]
    while {1} {
      set above [driver_of [[$root findITerm A] getNet]]
      if {$above eq "NULL" || ![feeds_macros_only [$above getInst]]} break
      set root [$above getInst]
    }
    if {![feeds_macros_only $root]} continue
    set pins [sampled_inputs $term]
    set need [expr {$hold_margin - [worst_slack $pins min fast]}]
    set room [expr {[worst_slack $pins max slow] - $setup_margin}]
    set name [$root getName]
    if {[dict exists $roots $name]} {
      lassign [dict get $roots $name] known_need known_room
      set need [expr {max($need, $known_need)}]
      set room [expr {min($room, $known_room)}]
    }
    dict set roots $name [list $need $room]
  }
  set changed {}
  dict for {name figures} $roots {
    lassign $figures need room
    if {$need < 4.0 || [dict exists $lead_held $name]} continue
    set root [$block findInst $name]
    set input [$root findITerm A]
    if {![drives_macro $root]} {
      set step [expr {[get_property [sta_pin [$root findITerm Y]] arrival_max_rise] - [get_property [sta_pin $input] arrival_max_rise]}]
      if {$step > $room} continue
      set source [$input getNet]
      set output [[$root findITerm Y] getNet]
      lappend changed [$source getName]
      foreach term [$output getITerms] {
        if {[$term getInst] eq $root} continue
        $term disconnect
        $term connect $source
      }
      odb::dbInst_destroy $root
      odb::dbNet_destroy $output
      incr lead_removed
      puts [format "SRAM clock lead: round %d, %s removed, %.1f ps at SS" $round $name $step]
      continue
    }
    set parent [driver_of [$input getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
    set upper [[[$parent getInst] findITerm A] getNet]
    set upper_driver [driver_of $upper]
    if {$upper_driver eq "NULL"} continue
    lassign [$upper_driver getAvgXY] found x y
    lassign [$input getAvgXY] found root_x root_y
    if {abs($x - $root_x) + abs($y - $root_y) > $lead_reach} continue
    set step [expr {[get_property [sta_pin $input] arrival_max_rise] - [get_property [sta_pin [[$parent getInst] findITerm A]] arrival_max_rise]}]
    if {$step > $room} continue
    set lower [$input getNet]
    $input disconnect
    $input connect $upper
    est::estimate_parasitic_net [sta::find_net [$lower getName]]
    est::estimate_parasitic_net [sta::find_net [$upper getName]]
    set slew [get_property [sta_pin $input] slew_max]
    if {$slew > $lead_slew} {
      $input disconnect
      $input connect $lower
      est::estimate_parasitic_net [sta::find_net [$lower getName]]
      est::estimate_parasitic_net [sta::find_net [$upper getName]]
      dict set lead_held $name 1
      puts [format "SRAM clock lead: round %d, %s kept off %s, %.1f ps of slew at SS" $round $name [$upper getName] $slew]
      continue
    }
    lappend changed [$lower getName] [$upper getName]
    incr lead_climbs
    puts [format "SRAM clock lead: round %d, %s onto %s, %.1f ps at SS" $round $name [$upper getName] $step]
  }
  if {![llength $changed]} break
  foreach name [lsort -unique $changed] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
foreach term $sram_clocks {
  set pins [sampled_inputs $term]
  lassign [dict get $lead_start [iterm_name $term]] hold setup arrival
  puts [format "SRAM clock %s: %.1f ps earlier at SS, hold at FF %+.1f to %+.1f ps, setup at SS %+.1f to %+.1f ps" \
    [iterm_name $term] [expr {$arrival - [get_property [sta_pin $term] arrival_max_rise]}] $hold \
    [worst_slack $pins min fast] $setup [worst_slack $pins max slow]]
}
puts "SRAM clock lead: $lead_removed chain buffers removed, $lead_climbs steps up the tree"

# timing repair against the preview route, setup then hold at both corners
# Setup is repaired to 50 ps and hold to 20 ps, for what the final route takes back, and hold repair keeps
# 30 ps of setup. A scan link between two flops of one leaf takes 10 ps: such a link has 10 to 20 ps of hold
# slack at FF, and the common margin put a buffer into 2,424 links in run fft-r4. Links across leaves keep the
# common margin, because their slack fell by up to 17.7 ps from the global route to extraction in run fft-r5,
# against 9.9 ps within a leaf.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold {} $hold_margin 10 30 1
detailed_placement -max_displacement {2000 400}
check_placement -verbose

report_clock_skew -setup
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_connect
write_db $build/cts.odb
