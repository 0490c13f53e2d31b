# Nets across a hardened partition, at the level that holds it (placement, clock-tree and global-route stages)
#
# Repair at placement sized the wires across the partition with the average signal layer's resistance
# (32 ohm/um), so it strung each of them into a chain of repeaters that it meant to stand over the partition,
# and the clock-tree stage's repair split them again at 50 um. The legalizer pushed all of those repeaters to the
# partition's edges. Run agc-r7 held 2,635 long-wire buffers, 1,823 of them from placement, on chains of four to
# seven along 350 nets that cross; 740 stood in 18 x 50 um beside the west edge, where the cells covered 95 to
# 100% of the area, and detailed routing left its violations at that spot in run agc-r6. Over the partition the
# routes ride on M6 and M7 (12 ohm/um), where one strong driver carries a net across. So each net that crosses
# gets a planned driver on its driver's side, which drives only the loads on the far side, and a repeater at the
# far edge; the wire between them is left out of every repair of the design rules, which would chain it again.

set crossing_driver BUFx16f_ASAP7_75t_L
set crossing_receiver BUFx6f_ASAP7_75t_L

proc partition_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} { lappend boxes [$inst getBBox] }
  }
  return $boxes
}

proc crossing_sta_pin {iterm} {
  return [get_pins [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
}

# signal nets with instance pins on both sides of a partition
proc crossing_nets {block} {
  set crossing {}
  foreach box [partition_boxes $block] {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set sides {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$x < [$box xMin]} { dict set sides west 1 } elseif {$x > [$box xMax]} { dict set sides east 1 }
      }
      if {[dict size $sides] == 2} { lappend crossing $net }
    }
  }
  return $crossing
}

# A planned driver stands beside the net's own driver when that is within 15 um of the partition, as the bus
# stations are, and otherwise at the edge, level with the far loads. One BUFx16f across the partition and on
# to loads up to 80 um beyond it reached 467 ps of slew at SS on a global route (34 of 333 loads over 320 ps,
# median 245 ps), so a repeater stands at the far edge too; the net from that repeater to the far loads is an
# ordinary one of its band. A net whose far loads all stand within 20 um of the far edge crosses level with
# them even where its own driver is near: beside its driver, symbol_count[1]'s planned driver stood 25 um above
# its station flop, and the net crossed on a slant (u_events_east/q[1], 328.6 ps of slew on trial agc-r11's
# routes, when such a net ended at its loads without a repeater). A net that crosses only after
# the placement stage, such as a scan link that the stitch made, is planned at the repair that first sees it.
# Nets driven by a port keep the ordinary repair, which buffers them at the port.
proc planned_driver {inst} {
  return [regexp {(^|/)cross_[0-9]+(_far)?$} [$inst getName]]
}

# Lanes for the nets that cross
# The planned drivers of a station stood beside its cells, so its bus crossed in the station's height: the
# output bus's 257 nets in 34.6 um, side by side on M6 at the minimum spacing, where the worst carried 52 of
# their 60 fF as coupling (29 far-edge repeaters up to 380 ps of slew at SS, run agc-r8). Twice the spacing
# for them needs 514 M6 tracks, against 541 over the station and fewer over its far repeaters, and the global
# router dropped the rule on 25 nets after 50 overflow iterations (trial agc-r10). So every planned net crosses
# in a lane of its own, a placement row (0.27 um, about four M6 tracks) that no other planned net takes: a group
# of at least spread_groups nets from one unit on one side in adjacent lanes, in the order of its drivers and
# centred on them, and every other net in the free lane nearest to where it crossed before.
#
# No lane runs within three rows (a routing cell) of the pads that the grid's via stacks put on M6 over the
# partition, at the M8 rows, since the routing cells there have no M6 track left. Legalization moved about 20
# planned drivers and far repeaters of trial agc-r12 onto those rows and off their lanes by up to 1.6 um, and
# the global route bent their nets onto M7 and M3 (cross_263's driver and far repeater four rows apart, 360.1 ps
# of slew on the routes). So each planned driver and far repeater stands on its lane's row, at the row's end
# nearest to the partition, FIRM, which legalization keeps.
set ::spread_groups 64

# rows that end (west) or start (east) within reach of a partition's edge, by their y
proc lane_rows {block box side reach} {
  set rows {}
  foreach row [$block getRows] {
    set bb [$row getBBox]
    if {[$bb yMax] <= [$box yMin] || [$bb yMin] >= [$box yMax]} continue
    if {$side eq "west"} {
      set gap [expr {[$box xMin] - [$bb xMax]}]
    } else {
      set gap [expr {[$bb xMin] - [$box xMax]}]
    }
    if {$gap < 0 || $gap > $reach} continue
    set y [$bb yMin]
    if {[dict exists $rows $y]} {
      set old [dict get $rows $y]
      set old_bb [$old getBBox]
      set old_gap [expr {$side eq "west" ? [$box xMin] - [$old_bb xMax] : [$old_bb xMin] - [$box xMax]}]
      if {$old_gap <= $gap} continue
    }
    dict set rows $y $row
  }
  return $rows
}

# the y of every planned driver and far repeater that stands already
proc lanes_taken {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)cross_[0-9]+(_far)?[0-9]*$} [$inst getName]]} { dict set taken [[$inst getBBox] yMin] 1 }
  }
  return $taken
}

proc spread_lanes {block box plans pitch margin dbu} {
  set reach [expr {20 * $dbu}]
  set west [lane_rows $block $box west $reach]
  set east [lane_rows $block $box east $reach]
  set taken [lanes_taken $block]
  set blocked [m6_blockages $block $box]
  set clear [expr {3 * $pitch}]
  set free {}
  foreach y [lsort -integer [dict keys $west]] {
    if {![dict exists $east $y] || [dict exists $taken $y]} continue
    if {$y < [$box yMin] + $margin || $y + $pitch > [$box yMax] - $margin} continue
    set near_pad 0
    foreach span $blocked {
      lassign $span bottom top
      if {$y + $pitch > $bottom - $clear && $y < $top + $clear} { set near_pad 1 }
    }
    if {!$near_pad} { lappend free $y }
  }
  set free_count [llength $free]

  set groups {}
  set index 0
  foreach plan $plans {
    if {[dict get $plan group] ne ""} { dict lappend groups [dict get $plan group] $index }
    incr index
  }
  set laned {}
  dict for {group members} $groups {
    set count [llength $members]
    if {$count < $::spread_groups} continue
    set ranked [lsort -integer -index 1 [lmap member $members {list $member [dict get [lindex $plans $member] dy]}]]
    set sum 0
    foreach entry $ranked { incr sum [lindex $entry 1] }
    if {[llength $free] < $count} { error "spread_lanes: $count nets of $group, [llength $free] free lanes" }
    set middle [expr {$sum / $count}]
    set start 0
    while {$start + $count < [llength $free] && [lindex $free [expr {$start + $count / 2}]] < $middle} { incr start }
    set lanes [lrange $free $start [expr {$start + $count - 1}]]
    set free [lreplace $free $start [expr {$start + $count - 1}]]
    set lane 0
    foreach entry $ranked {
      set member [lindex $entry 0]
      lset plans $member [dict replace [lindex $plans $member] y_cross [lindex $lanes $lane]]
      dict set laned $member 1
      incr lane
    }
    puts [format "plan_crossings: %d nets of %s cross in adjacent lanes, y %.2f to %.2f um" \
      $count $group [expr {[lindex $lanes 0] / double($dbu)}] [expr {[lindex $lanes end] / double($dbu)}]]
  }
  set index 0
  foreach plan $plans {
    if {![dict exists $laned $index]} {
      if {![llength $free]} { error "spread_lanes: no free lane left for [llength $plans] nets ($free_count free)" }
      set want [dict get $plan y_cross]
      set best 0
      for {set i 1} {$i < [llength $free]} {incr i} {
        if {abs([lindex $free $i] - $want) < abs([lindex $free $best] - $want)} { set best $i }
      }
      lset plans $index [dict replace $plan y_cross [lindex $free $best]]
      set free [lreplace $free $best $best]
    }
    incr index
  }
  puts [format "plan_crossings: %d nets in lanes, %d of %d free lanes left, clear of %d M6 pad spans" \
    [llength $plans] [llength $free] $free_count [llength $blocked]]
  return [list $plans $west $east]
}

# fixed cells of each row, as x spans by the row's y
proc row_fixed_spans {block} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set bb [$inst getBBox]
    dict lappend spans [$bb yMin] [list [$bb xMin] [$bb xMax]]
  }
  return $spans
}

# a planned cell on its lane's row, at the end nearest to the partition, clear of the row's fixed cells
proc stand_on_lane {inst row side spans_name} {
  upvar $spans_name spans
  set bb [$row getBBox]
  set y [$bb yMin]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set fixed [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
  if {$side eq "west"} {
    set x [expr {[$bb xMin] + (([$bb xMax] - [$bb xMin] - $width) / $site) * $site}]
    set step [expr {-$site}]
  } else {
    set x [$bb xMin]
    set step $site
  }
  while {$x >= [$bb xMin] && $x + $width <= [$bb xMax]} {
    set clash 0
    foreach span $fixed {
      lassign $span low high
      if {$x < $high && $x + $width > $low} { set clash 1; break }
    }
    if {!$clash} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend spans $y [list $x [expr {$x + $width}]]
      return
    }
    incr x $step
  }
  error "stand_on_lane: no room for [$inst getName] on [$row getName]"
}

# y spans of the supply grid's M6 shapes over a partition: the pads of the via stacks that join its M5 pins
# to the M8 rows
proc m6_blockages {block box} {
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq "M6"} { lappend spans [list [$shape yMin] [$shape yMax]] }
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        lassign [$shape getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
          lappend spans [list [expr {$y + [$part yMin]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top
    if {[llength $merged] && $bottom <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $top)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# the cell that now drives a load pin (the buffer that insert_buffer put before it)
proc planned_cell_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "planned_cell_of: [get_full_name $pin] has no driver"
}

proc plan_crossings {block} {
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {15 * $dbu}]
  set reach [expr {20 * $dbu}]
  set margin [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  set planned 0
  set repeated 0
  set skipped {}
  set plans {}
  set boxes [partition_boxes $block]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)cross_([0-9]+)(_far)?$} [$inst getName] -> prefix number]} {
      set index [expr {max($index, [scan $number %d] + 1)}]
    }
  }
  foreach net [crossing_nets $block] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      lappend skipped "[$net getName] (driven by a port)"
      continue
    }
    if {[planned_driver [$driver getInst]]} continue
    lassign [$driver getAvgXY] found dx dy
    set side ""
    foreach box $boxes {
      if {$dx < [$box xMin]} {
        lassign [list west [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] side edge far_edge
        break
      }
      if {$dx > [$box xMax]} {
        lassign [list east [expr {[$box xMax] + $margin}] [expr {[$box xMin] - $margin}]] side edge far_edge
        break
      }
    }
    if {$side eq ""} {
      lappend skipped "[$net getName] (driven from over the partition)"
      continue
    }
    set far {}
    set clock 0
    set reach_far 0
    set y_sum 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
      lassign [$iterm getAvgXY] found x y
      if {($side eq "west" && $x > [$box xMax]) || ($side eq "east" && $x < [$box xMin])} {
        lappend far [crossing_sta_pin $iterm]
        set y_sum [expr {$y_sum + $y}]
        if {abs($x - $far_edge) > $reach} { set reach_far 1 }
      }
    }
    if {$clock} {
      lappend skipped "[$net getName] (clock pins, the clock-tree stage's)"
      continue
    }
    set count [llength $far]
    set y_far [expr {min(max($y_sum / $count, [$box yMin]), [$box yMax])}]
    set group "$side [lindex [split [string map {\\ {}} [[$driver getInst] getName]] /] 0]"
    if {abs($dx - $edge) <= $near && $reach_far} {
      set plan [list y_cross $dy group $group]
    } else {
      set plan [list y_cross $y_far group {}]
    }
    lappend plans [dict merge $plan [dict create far $far far_edge $far_edge reach_far $reach_far edge $edge dy $dy \
      side $side]]
  }
  if {![llength $plans]} {
    puts "plan_crossings: no new net across the partition"
    foreach item $skipped { puts "plan_crossings: not planned: $item" }
    return
  }
  if {[llength $boxes] != 1} { error "plan_crossings: lanes are planned for one partition, found [llength $boxes]" }

  # every planned net in a lane of its own (see spread_groups)
  lassign [spread_lanes $block [lindex $boxes 0] $plans [[[lindex [$block getRows] 0] getSite] getHeight] $margin \
    $dbu] plans rows(west) rows(east)
  set spans [row_fixed_spans $block]

  foreach plan $plans {
    set name cross_$index
    incr index
    set y [dict get $plan y_cross]
    set side [dict get $plan side]
    set other [expr {$side eq "west" ? "east" : "west"}]
    set first [lindex [dict get $plan far] 0]
    insert_buffer -buffer_cell $::crossing_driver -load_pins [dict get $plan far] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {[dict get $plan edge] / double($dbu)}] [expr {$y / double($dbu)}]]
    set inst [planned_cell_of $first]
    stand_on_lane $inst [dict get $rows($side) $y] $side spans
    # Every net in a lane ends at a far repeater on its lane's row. A net planned in a later stage may find its lane
    # far from its loads: on trial agc-r13 four events-station inputs planned at the clock-tree stage crossed at
    # y 135 to 137 um for loads at y 9 to 19 um, a repair buffer stood at the far edge beside the loads, and the
    # net, left out of every repair, ran 125 um down M7 to it (405.9 ps of slew). The repeater makes the rest an
    # ordinary net of its band.
    if {1} {
      insert_buffer -buffer_cell $::crossing_receiver -load_pins [dict get $plan far] -buffer_name ${name}_far \
        -net_name ${name}_far_net -location [list [expr {[dict get $plan far_edge] / double($dbu)}] \
        [expr {$y / double($dbu)}]]
      set inst [planned_cell_of $first]
      stand_on_lane $inst [dict get $rows($other) $y] $other spans
      incr repeated
    }
    incr planned
  }
  puts "plan_crossings: $planned nets across the partition get a planned driver, $repeated of them a repeater at the far edge"
  foreach item $skipped { puts "plan_crossings: not planned: $item" }
}

# Every repair of the design rules in this session first plans the nets that cross and are not planned yet,
# if asked to, then leaves the planned ones alone. The global-route stage plans none: its buffers would need
# the legalizer's grid, which that stage has not built when it repairs (a floating-point exception in
# insert_buffer's legalization), and its repair takes any net that crosses without a plan.
proc keep_crossings_from_repair {{plan 1}} {
  set ::crossings_planned_here $plan
  rename ::repair_design ::repair_design_with_crossings
  proc ::repair_design {args} {
    set block [ord::get_db_block]
    if {$::crossings_planned_here} { plan_crossings $block }
    set nets {}
    foreach net [crossing_nets $block] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [planned_driver [$iterm getInst]]} { lappend nets [get_nets [$net getName]] }
      }
    }
    puts "repair_design: [llength $nets] planned nets across the partition left out"
    if {[llength $nets]} { set_dont_touch $nets }
    ::repair_design_with_crossings {*}$args
    if {[llength $nets]} { unset_dont_touch $nets }
    reseat_planned_cells $block
  }
}

# Repair may size up a planned cell, which grows from its origin at the row's end into the row's end cap, and
# legalization leaves a FIRM cell where it is (DPL-0033 at the clock-tree stage). Such a cell stands again on
# its own row with its new width.
proc reseat_planned_cells {block} {
  set planned {}
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set bb [$inst getBBox]
    dict lappend spans [$bb yMin] [list [$bb xMin] [$bb xMax] $inst]
    if {[regexp {(^|/)cross_[0-9]+(_far)?[0-9]*$} [$inst getName]]} { lappend planned $inst }
  }
  set rows {}
  foreach row [$block getRows] { dict lappend rows [[$row getBBox] yMin] $row }
  set boxes [partition_boxes $block]
  set moved 0
  foreach inst $planned {
    set bb [$inst getBBox]
    set y [$bb yMin]
    set home ""
    foreach row [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
      set box [$row getBBox]
      if {[$bb xMin] >= [$box xMin] && [$bb xMin] < [$box xMax]} { set home $row }
    }
    if {$home eq ""} { error "reseat_planned_cells: no row holds [$inst getName]" }
    set clash [expr {[$bb xMax] > [[$home getBBox] xMax]}]
    foreach span [dict get $spans $y] {
      lassign $span low high other
      if {$other ne $inst && [$bb xMin] < $high && [$bb xMax] > $low} { set clash 1 }
    }
    if {!$clash} continue
    set side east
    foreach box $boxes {
      if {[$bb xMin] < [$box xMin]} { set side west }
    }
    set others {}
    foreach span [dict get $spans $y] {
      lassign $span low high other
      if {$other ne $inst} { lappend others [list $low $high $other] }
    }
    dict set spans $y $others
    $inst setPlacementStatus PLACED
    set free [dict create $y [lmap span $others {lrange $span 0 1}]]
    stand_on_lane $inst $home $side free
    set box [$inst getBBox]
    dict lappend spans $y [list [$box xMin] [$box xMax] $inst]
    puts "reseat_planned_cells: [$inst getName] stands again on [$home getName] as [[$inst getMaster] getName]"
    incr moved
  }
  return $moved
}

# Straight guides for the nets in lanes
# Each planned net with a far repeater runs from its planned driver to that repeater on one placement row, but the
# global router still sent 62 of 274 of them off their lanes on trial agc-r13: 19 ran a routing-cell row of the
# grid's M6 pads, which have no M6 track, and its overflow iterations then bent them from row to row on M7, up to
# 180 um of M7 on a 205 um span and 435.8 ps of slew at the far repeater on the global-route estimate (cross_94
# left its lane on M3 before the partition's edge and crossed on a pad row). Each lane holds one net and a
# routing-cell row two, of its eight M6 tracks, so the guides of these nets are written anew, straight along the
# lane: a via stack at each pin's routing cell and one M6 guide between them (with an M7 jog where the two pins
# fall into neighbouring rows of routing cells). The detailed router follows the guides.
proc straight_guides {block} {
  set tech [[$block getDataBase] getTech]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend layers [$tech findLayer $name] }
  set written 0
  set kept {}
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)cross_[0-9]+$} [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![regexp {(^|/)cross_[0-9]+_far[0-9]*$} [[[lindex $loads 0] getInst] getName]]} continue
    # the routing cells of the two pins, from the guides that reach them
    set cells {}
    foreach guide [$net getGuides] {
      if {[$guide isConnectedToTerm]} { lappend cells [$guide getBox] }
    }
    set pins {}
    foreach iterm [list [$inst findITerm Y] [lindex $loads 0]] {
      lassign [$iterm getAvgXY] found x y
      # the nearest routing cell that the router joined to a pin (a pin on a cell's edge may sit in either)
      set cell ""
      set best 1e12
      foreach box $cells {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx + $dy < $best} { lassign [list $box [expr {$dx + $dy}]] cell best }
      }
      if {$cell eq "" || $best > [$cell dx]} break
      lappend pins $cell
    }
    if {[llength $pins] != 2} {
      lappend kept [$net getName]
      continue
    }
    lassign $pins near far
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach cell $pins {
      for {set index 0} {$index < 5} {incr index} {
        odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $cell 0
      }
    }
    set m6 [lindex $layers 5]
    set m7 [lindex $layers 6]
    set low [expr {min([$near xMin], [$far xMin])}]
    set high [expr {max([$near xMax], [$far xMax])}]
    odb::dbGuide_create $net $m6 $m6 [odb::new_Rect $low [$near yMin] $high [$near yMax]] 0
    if {[$near yMin] != [$far yMin]} {
      odb::dbGuide_create $net $m6 $m7 $far 0
      odb::dbGuide_create $net $m6 $m7 [odb::new_Rect [$far xMin] [$near yMin] [$far xMax] [$near yMax]] 0
      odb::dbGuide_create $net $m7 $m7 [odb::new_Rect [$far xMin] [expr {min([$near yMin], [$far yMin])}] \
        [$far xMax] [expr {max([$near yMax], [$far yMax])}]] 0
    }
    incr written
  }
  puts "straight_guides: $written nets in lanes guided straight, [llength $kept] kept their own guides"
  foreach name $kept { puts "straight_guides: kept $name (its pins not found in its guides)" }
}
