# Steps of the clock-tree stage, as procedures, for a level that holds a hardened partition (cts_top.tcl).
# A procedure that a stage script calls reaches the stage's variables as globals.

# Each leaf takes the sinks of a 25 um circle at most. Clock wires are estimated on wire_layer. At the top the
# router puts the tree's long wires on M6 and M7. With M6's resistance the register leaves' latencies came within
# 3 ps of the routed ones on average (21 ps at worst), where M5's were 32 ps slow on average (66 ps at worst).
proc cts_build_tree {{wire_layer M3} {macro_diameter 380}} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
  set_wire_rc -clock -layer $wire_layer
  repair_clock_inverters
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -macro_clustering_max_diameter $macro_diameter -repair_clock_nets
  cts_legalize
}

# Repair drops buffers over the partition, and the legalizer's own search for them took ten minutes a call: they
# go to the nearer side of the partition, outside its halo, first.
proc cts_legalize {} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} { lappend partitions [$inst getBBox] }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $partitions {
      if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo || $y < [$box yMin] || $y > [$box yMax]} continue
      set width [[$inst getMaster] getWidth]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        $inst setLocation [expr {[$box xMin] - $halo - $width}] $y
      } else {
        $inst setLocation [expr {[$box xMax] + $halo}] $y
      }
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {2000 400}
}

# timing with the tree, and with the port budgets that follow it
proc cts_time_with_tree {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# setup then hold at both corners; iterations bounds each repair's run time (0: none)
proc cts_repair {{setup_iterations 0} {hold_iterations 0} {partition ""}} {
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 50
  # Repair drops the long-wire buffers of a net that crosses the partition over it, and only legalization takes
  # them to its edges, 100 um away: legalize before the timing repair sees them.
  cts_legalize
  set held {}
  if {$partition ne ""} { set held [size_crossing_drivers $partition] }
  estimate_parasitics -placement
  # Margins: from here to global route, hold slack fell by 2.4 ps at most at 95% of the register endpoints (by
  # up to 8 ps at the input ports), and setup slack by up to 19 ps on the few paths within 50 ps. A hold
  # margin of 13 ps left four scan links at 9.4 ps at FF after global route.
  set setup_bound [expr {$setup_iterations ? [list -max_iterations $setup_iterations] : {}}]
  set hold_bound [expr {$hold_iterations ? [list -max_iterations $hold_iterations] : {}}]
  # Asked for 25 ps at once, setup repair stalled at -110 ps on the scan ports' paths across the partition,
  # which it mends from 5 ps
  repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$setup_bound -verbose
  repair_timing -setup -setup_margin 25 -repair_tns 100 {*}$setup_bound -verbose
  repair_hold $hold_bound
  line_up_hold_chains
  # Legalization moves the repair's buffers, by up to 43 um where they were dropped over the partition, and a
  # second round mends what that changed (30 setup and 50 hold endpoints in a trial).
  cts_legalize
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 25 -repair_tns 100 {*}$setup_bound -verbose
  repair_hold $hold_bound
  line_up_hold_chains
  # global_connect skips an instance that is marked do-not-touch
  foreach inst $held { $inst setDoNotTouch 0 }
  cts_legalize
  check_placement -verbose
}

# Scan links between registers take a hold margin of their own. A link between neighbours of one leaf has about
# 12 ps of hold slack at FF, and the margin of 14 ps put one buffer into 1,410 of the 1,489 links that got any
# (run agc-r4). With 8 ps the worst link lost 6.4 ps from here to global route. Scan input ports keep the
# common margin, since with their pins beside the chains their paths lost 12 ps. With leaf_only set, only links
# whose two flops hang on one clock net take the scan margin.
proc repair_hold {bound {margin 14} {scan_margin 10} {setup_margin 0} {leaf_only 0}} {
  set links {}
  foreach pin [get_pins -quiet -hierarchical -filter "lib_pin_name == SI"] {
    set term [sta::sta_to_db_pin $pin]
    if {[fed_from_port $term] || ($leaf_only && ![within_leaf $term])} continue
    lappend links $pin
  }
  repair_timing -hold -hold_margin $scan_margin -setup_margin $setup_margin {*}$bound -verbose
  set_false_path -hold -to $links
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$bound -verbose
  unset_path_exceptions -hold -to $links
}

# Hold buffers in series stand evenly on the line from the chain's driver to its loads. Each repair pass put its
# buffers at their own pins, and legalization scattered them around the sample input registers: a chain of ten
# hold buffers from a din_data pin to its register 10 um away ran 100 to 166 um of wire, and on trial agc-r11's
# routes eight of them took 489 ps at SS (61 ps each, where a BUFx2 with its load gives about 30).
proc line_up_hold_chains {} {
  set block [ord::get_db_block]
  set chains 0
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set start [net_source_point [[$inst findITerm A] getNet]]
    if {$start eq ""} continue
    set chain [list $inst]
    while {1} {
      set out [[[lindex $chain end] findITerm Y] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || [llength [$out getBTerms]] || ![is_hold_buffer [[lindex $loads 0] getInst]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    if {![llength $loads]} continue
    lassign [iterms_centre $loads] x_end y_end
    lassign $start kind x_start y_start
    set count [llength $chain]
    set index 0
    foreach buffer $chain {
      incr index
      set share [expr {$index / double($count + 1)}]
      $buffer setLocation [expr {round($x_start + $share * ($x_end - $x_start))}] \
        [expr {round($y_start + $share * ($y_end - $y_start))}]
    }
    incr chains
  }
  puts "line_up_hold_chains: $chains chains"
}

# mean position of a list of instance pins, in database units
proc iterms_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  return [list $x $y]
}

proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# where a net is driven from, a port or a cell that is no hold buffer: {kind x y}, or "" for a hold buffer
proc net_source_point {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[is_hold_buffer [$iterm getInst]]} { return "" }
    lassign [$iterm getAvgXY] found x y
    return [list cell $x $y]
  }
  return ""
}

# a scan input whose launching flop, through buffers, shares the capturing flop's clock net
proc within_leaf {iterm} {
  set capture [[$iterm getInst] findITerm CLK]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return 0 }
    if {[[$driver getMaster] isSequential]} {
      set launch [$driver findITerm CLK]
      return [expr {$launch ne "NULL" && $capture ne "NULL" && [$launch getNet] eq [$capture getNet]}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# an input pin reached from a port through buffers alone
proc fed_from_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc cts_finish {} {
  report_clock_skew -setup
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  global_connect
  write_db $::build/cts.odb
}

# --- the hardened partition's clock pin ---
# The tree builder puts a partition's clock pin on its macro tree and delays the register tree until the pin
# meets the insertion delay of the partition's view (about 1,150 ps at the top in run agc-r1). So the pin leaves
# the clock net before the tree is built, and is joined after it by a root buffer of its own at the clock port.

# the partition instance and its clock pin: {instance iterm net}
proc partition_clock_pin {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "partition_clock_pin: no hardened partition $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "partition_clock_pin: $instance/$pin is not connected" }
  return [list $inst $iterm [$iterm getNet]]
}

# the clock port's net after the tree: the port drives the tree's root buffers
proc clock_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "clock_port_net: no port $port" }
  return [$bterm getNet]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# a buffer from net to a new net; the loads listed move to the new net
proc insert_clock_buffer {name master_name net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "insert_clock_buffer: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads { $iterm disconnect; $iterm connect $out }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  place_near $inst $x $y
  return $inst
}

# the point of the core nearest (x, y), 2 um inside its edge
proc core_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# The partition's mean register latency, from its slow view: midway between the view's minimum and maximum
# clock tree paths, in ps.
proc partition_view_latency {lib_file cell pin} {
  set text [read [set f [open $lib_file]]]
  close $f
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "partition_view_latency: $lib_file is not in ps" }
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} { error "partition_view_latency: no $type of $cell/$pin in $lib_file" }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# the clock arrival at a pin at one corner, midway between early and late, in ps
proc pin_clock_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { error "pin_clock_arrival: no $clock arrival at $pin at $corner" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# --- SRAM clock pins on the register tree ---
# The tree builder gives macros a tree of their own and delays the register tree to meet it (11 delay buffers,
# about 180 ps, at the top). So the SRAM clock pins leave the clock net before the tree is built. After it, each
# SRAM gets a driver of its own beside its clock pins, fed from the input net of the nearest leaf buffer of the
# ungated register tree, and balance_leaves then sets its latency like a leaf's. A copy of the leaf placed beside
# the leaf drove up to 86 um of wire to the SRAM, with 200 ps of slew at the pin, and routed 100 ps earlier than
# its estimate.

# the clock pins of the macros on net, the partitions left out: a list of iterms
proc macro_clock_pins {net skip} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $skip} { lappend pins $iterm }
  }
  return $pins
}

# the leaf buffers of the ungated tree below net: buffers reached through buffers only, which drive a register
proc register_leaf_buffers {net} {
  set leaves {}
  set todo [list [list $net ""]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current driver
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo [list $out $inst] }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        set drives_register 1
      }
    }
    if {$drives_register && $driver ne ""} { lappend leaves $driver }
  }
  return $leaves
}

proc hang_on_leaves {pins root_net} {
  set leaves [register_leaf_buffers $root_net]
  if {![llength $leaves]} { error "hang_on_leaves: no register leaf buffer below [$root_net getName]" }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_macro {}
  foreach iterm $pins { dict lappend by_macro [[$iterm getInst] getName] $iterm }
  # the driver is named after its SRAM, without the backslashes of odb's names, which the SPEF reader refuses
  dict for {name iterms} $by_macro {
    lassign [iterms_centre $iterms] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    # just outside the macro's halo, on the side of its clock pins
    set box [[[lindex $iterms 0] getInst] getBBox]
    set step [expr {round(3.0 * $dbu)}]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step : [$box xMax] + $step}]
    lassign [core_point $x $y] x y
    set driver [insert_clock_buffer cts_sram_[string map {\\ {} / _ . _ [ _ ] _} $name] [[$best getMaster] getName] \
      [[$best findITerm A] getNet] {} $x $y]
    set out [[$driver findITerm Y] getNet]
    foreach iterm $iterms { $iterm connect $out }
    puts [format "hang_on_leaves: %s fed from the input of %s, %.1f um away" $name [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}

# --- leaves ---
# The tree builder balances the branches behind clock gates coarsely against the ungated tree (their registers
# were clocked up to 200 ps early at the top), and the ungated leaves spread over 140 ps at SS, because it reaches
# the east band's leaves by short branches. Hold repair took 8,000 buffers on that tree.
# Each leaf, the buffer or gate that drives sinks and nothing else of the tree, and each SRAM driver, is given
# the number of chain buffers that brings its mean latency nearest a high quantile of the register latencies at
# both corners. A chain goes in at the highest buffer or gate whose leaves all want it, so that an early branch
# takes one chain, not one at each leaf. An SRAM driver that is late moves to the net one level up. Branches of
# long wires and branches of many cells scale apart between SS and FF, and no buffer flavour bridges that: about
# 30 ps between them remain at one corner or the other.

# the tree below net, the sinks of the instances in skip left out: {name {inst input parent children sinks}} for
# each buffer and gate; sinks that share a net with further branches get a leaf buffer of their own
proc clock_nodes {net skip} {
  set nodes {}
  set todo [list [list $net ""]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current parent
    if {$current eq "NULL"} continue
    set sinks {}
    set branches {}
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend branches $inst
      } elseif {[$inst getName] ni $skip} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] && [llength $branches]} {
      lassign [[lindex $sinks 0] getAvgXY] found x y
      lappend branches [insert_clock_buffer cts_leaf_[$current getId] BUFx12f_ASAP7_75t_L $current $sinks $x $y]
      set sinks {}
    }
    if {[llength $sinks] && $parent ne ""} { dict set nodes $parent sinks $sinks }
    foreach inst $branches {
      set gate [string match ICG* [[$inst getMaster] getName]]
      set name [$inst getName]
      dict set nodes $name [dict create inst $inst input [$inst findITerm [expr {$gate ? "CLK" : "A"}]] \
        parent $parent children {} sinks {}]
      if {$parent ne ""} { dict set nodes $parent children [concat [dict get $nodes $parent children] [list $name]] }
      lappend todo [list [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet] $name]
    }
  }
  return $nodes
}

# {pin name: {slow ps fast ps}} for every clock pin of a register or macro
proc sink_latencies {clock} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict set found [get_full_name $pin] [dict map {corner time} $corners { sta::time_sta_ui $time }]
  }
  return $found
}

proc iterm_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# the value below which a share of the values lies
proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

# the least chain that the leaves below a node want; "" where no leaf is timed
proc subtree_want {nodes wants name} {
  set least [expr {[dict exists $wants $name] ? [dict get $wants $name] : ""}]
  foreach child [dict get $nodes $name children] {
    set want [subtree_want $nodes $wants $child]
    if {$want ne "" && ($least eq "" || $want < $least)} { set least $want }
  }
  return $least
}

proc leaf_means {nodes latencies} {
  set means {}
  set register_times {slow {} fast {}}
  dict for {name node} $nodes {
    set sum {slow 0.0 fast 0.0}
    set count 0
    foreach iterm [dict get $node sinks] {
      set pin [iterm_name $iterm]
      if {![dict exists $latencies $pin]} continue
      incr count
      set block [[[$iterm getInst] getMaster] isBlock]
      foreach corner {slow fast} {
        set time [dict get $latencies $pin $corner]
        dict set sum $corner [expr {[dict get $sum $corner] + $time}]
        if {!$block} { dict lappend register_times $corner $time }
      }
    }
    if {$count} { dict set means $name [dict map {corner sum} $sum { expr {$sum / $count} }] }
  }
  return [list $means $register_times]
}

proc leaf_goal {name target sram_lead} {
  if {![string match cts_sram_* $name]} { return $target }
  return [dict map {corner time} $target { expr {$time - [dict get $sram_lead $corner]} }]
}

proc insert_chain {node masters round} {
  set inst [dict get $node inst]
  set input [dict get $node input]
  lassign [$inst getLocation] x y
  set index 0
  foreach master $masters {
    insert_clock_buffer cts_leaf_delay_${round}_${index}_[$inst getId] $master [$input getNet] [list $input] $x $y
    incr index
  }
}

# Chains of the LVT buffer first, where every leaf below a node wants it at both corners. Then each leaf takes
# its last few buffers in RVT or SLVT, whose delays scale by 0.53 and 0.61 from SS to FF against LVT's 0.58, to
# come nearest the target at both corners. An SRAM driver aims sram_lead (ps at SS and FF) ahead of the registers.
proc balance_leaves {clock root_net skip flavours {sram_lead {slow 0 fast 0}} {share 0.9} {tolerance 6} {rounds 4}} {
  set nodes [clock_nodes $root_net $skip]
  set leaf_count 0
  dict for {name node} $nodes { if {[llength [dict get $node sinks]]} { incr leaf_count } }
  puts "balance_leaves: [dict size $nodes] buffers and gates, $leaf_count of them leaves"
  estimate_parasitics -placement
  # chain buffers' delays at SS and FF, in ps, beside a leaf buffer's input
  set delays [dict create [lindex $flavours 0] {16.0 9.0} [lindex $flavours 1] {20.5 10.5} [lindex $flavours 2] {13.5 8.0}]
  set main [lindex $flavours 0]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [leaf_means $nodes [sink_latencies $clock]] means register_times
    if {$round == 0} { set target [dict map {corner times} $register_times { quantile $times $share }] }
    set trim [expr {$round >= $rounds - 2}]

    set wants {}
    set worst 0.0
    set moved 0
    set chains 0
    dict for {name mean} $means {
      set goal [leaf_goal $name $target $sram_lead]
      set early_slow [expr {[dict get $goal slow] - [dict get $mean slow]}]
      set early_fast [expr {[dict get $goal fast] - [dict get $mean fast]}]
      set worst [expr {max($worst, abs($early_slow), abs($early_fast))}]
      # a late SRAM driver takes its clock one level up
      if {[string match cts_sram_* $name] && $early_slow < -$tolerance && !$trim} {
        set input [dict get $nodes $name input]
        set parent [dict get $nodes $name parent]
        set grandparent [expr {$parent eq "" ? "" : [dict get $nodes $parent parent]}]
        if {$grandparent ne ""} {
          $input disconnect
          $input connect [[[dict get $nodes $grandparent inst] findITerm Y] getNet]
          dict set nodes $parent children [lsearch -all -inline -not -exact [dict get $nodes $parent children] $name]
          dict set nodes $grandparent children [concat [dict get $nodes $grandparent children] [list $name]]
          dict set nodes $name parent $grandparent
          incr moved
        }
        continue
      }
      lassign [dict get $delays $main] slow_step fast_step
      if {!$trim} {
        dict set wants $name [expr {max(0, min(int($early_slow / $slow_step + 0.25), int($early_fast / $fast_step + 0.25)))}]
        continue
      }
      # the last buffers of a leaf, in three flavours
      set best {}
      set best_cost [expr {max(abs($early_slow), abs($early_fast))}]
      if {$best_cost < $tolerance} continue
      foreach count {1 2 3 4} {
        for {set slow_count 0} {$slow_count <= $count} {incr slow_count} {
          for {set fast_count 0} {$slow_count + $fast_count <= $count} {incr fast_count} {
            set masters {}
            foreach {flavour number} [list [lindex $flavours 1] $slow_count [lindex $flavours 2] $fast_count \
                                        $main [expr {$count - $slow_count - $fast_count}]] {
              lappend masters {*}[lrepeat $number $flavour]
            }
            set add_slow 0.0
            set add_fast 0.0
            foreach master $masters {
              lassign [dict get $delays $master] step_slow step_fast
              set add_slow [expr {$add_slow + $step_slow}]
              set add_fast [expr {$add_fast + $step_fast}]
            }
            set cost [expr {max(abs($early_slow - $add_slow), abs($early_fast - $add_fast))}]
            if {$cost < $best_cost - 2} { set best $masters; set best_cost $cost }
          }
        }
      }
      if {[llength $best]} {
        insert_chain [dict get $nodes $name] $best $round
        incr chains [llength $best]
      }
    }

    # chains at the highest node that all its leaves want, from the roots down
    if {!$trim} {
      set todo {}
      dict for {name node} $nodes { if {[dict get $node parent] eq ""} { lappend todo [list $name 0] } }
      while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item name above
        set want [subtree_want $nodes $wants $name]
        if {$want eq ""} continue
        if {$want > $above} {
          insert_chain [dict get $nodes $name] [lrepeat [expr {$want - $above}] $main] $round
          incr chains [expr {$want - $above}]
        }
        foreach child [dict get $nodes $name children] { lappend todo [list $child [expr {max($want, $above)}]] }
      }
    }
    incr total $chains
    puts [format "balance_leaves: round %d, target %.1f ps at SS and %.1f ps at FF, worst leaf %.1f ps off,\
      %d buffers added, %d SRAM drivers moved up" $round [dict get $target slow] [dict get $target fast] $worst \
      $chains $moved]
    estimate_parasitics -placement
  }
  lassign [leaf_means $nodes [sink_latencies $clock]] means register_times
  set worst 0.0
  dict for {name mean} $means {
    set goal [leaf_goal $name $target $sram_lead]
    foreach corner {slow fast} { set worst [expr {max($worst, abs([dict get $mean $corner] - [dict get $goal $corner]))}] }
  }
  puts [format "balance_leaves: %d buffers in all, worst leaf %.1f ps off" $total $worst]
}

# An SRAM driver that took its clock from far up the tree hangs on a long wire: three of them saw 322 to 324 ps
# of slew at their inputs on the global route, over the 320 ps limit. Such a wire gets a repeater halfway.
proc repeat_long_feeds {pattern master_name {limit 60}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend drivers $inst }
  }
  set count 0
  foreach inst $drivers {
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found from_x from_y
    lassign [$input getAvgXY] found to_x to_y
    if {abs($from_x - $to_x) + abs($from_y - $to_y) <= $limit * $dbu} continue
    insert_clock_buffer [$inst getName]_feed $master_name $net [list $input] [expr {($from_x + $to_x) / 2}] \
      [expr {($from_y + $to_y) / 2}]
    incr count
  }
  puts "repeat_long_feeds: $count repeaters"
}

# --- nets across the partition ---
# No buffer can stand over the partition, so a net that crosses it carries about 195 um of wire from one band to
# the other. Driven by the BUFx6f that repair leaves there, such nets reached 530 ps of slew at global route on
# M6 and M7. Their buffer drivers take the strongest buffer of their flavour, and keep it through the timing
# repair.
proc size_crossing_drivers {partition_name {master_prefix BUFx16f}} {
  set block [ord::get_db_block]
  set box [[$block findInst $partition_name] getBBox]
  set sized 0
  set others {}
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set side [expr {$x < [$box xMin] ? "west" : ($x > [$box xMax] ? "east" : "")}]
      if {[$iterm isOutputSignal]} { set driver $iterm; set driver_side $side } else { dict set sides $side 1 }
    }
    if {$driver eq "" || $driver_side eq ""} continue
    set other [expr {$driver_side eq "west" ? "east" : "west"}]
    if {![dict exists $sides $other]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9a-z]+(_ASAP7_75t_[A-Z]+)$} $master -> flavour]} {
      lappend others [$net getName]
      continue
    }
    if {$master ne "$master_prefix$flavour"} {
      $inst swapMaster [[ord::get_db] findMaster $master_prefix$flavour]
      incr sized
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
  puts "size_crossing_drivers: $sized buffers sized up; [llength $others] crossing nets have another driver"
  foreach name [lrange $others 0 9] { puts "size_crossing_drivers: $name" }
  return $held
}
