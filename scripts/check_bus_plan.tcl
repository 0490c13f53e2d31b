set project [file normalize [file dirname [info script]]/..]
set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/pipit_agc/final.odb"}]
set placed_only [expr {[info exists ::env(BUS_PLAN_PLACED)] && $::env(BUS_PLAN_PLACED) eq "1"}]
set tolerance 10.0
set problems 0

proc fail {message} {
  puts "FAIL $message"
  incr ::problems
}

proc finish {note} {
  if {$::problems} {
    puts "bus plan: FAIL ([count $::problems problem])"
    exit 1
  }
  puts "bus plan: PASS$note"
  exit 0
}

proc count {number noun} {
  return "$number $noun[expr {$number == 1 ? {} : {s}}]"
}

proc um {value} {
  format %.1f [expr {$value / 1000.0}]
}

# A cell is the flow's own when its name is not one that synthesis gives (_123_ or a register name with $):
# repeaters, fanout trees and hold buffers.
proc flow_cell {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  expr {![regexp {^_[0-9]+_$} $leaf] && [string first \$ $leaf] < 0}
}

proc tie_cell {inst} {
  regexp {^TIE} [[$inst getMaster] getName]
}

# the most specific group of the plan that holds an instance, or none
proc owner {inst} {
  set name [$inst getName]
  set found ""
  foreach group $::groups {
    if {($name eq $group || [string match "$group/*" $name]) && [string length $group] > [string length $found]} {
      set found $group
    }
  }
  return $found
}

# Glue is what a bus may pass through between its units: top-level gates of no unit and the flow's own
# repeaters, wherever they are named.
proc glue {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  expr {[flow_cell $inst] || [string first / [$inst getName]] < 0}
}

# drivers of a net traced back through glue, each as {owner driver x y}
proc sources {net} {
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  dict set ::sources $net {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] ok x y
      lappend found [list port:[$bterm getName] [$bterm getName] $x $y]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[glue $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[sources [$input getNet]]
        }
      }
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend found [list [owner $inst] [$inst getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  set found [lsort -unique $found]
  dict set ::sources $net $found
  return $found
}

proc from_group {source groups} {
  set group [lindex $source 0]
  if {[lsearch -exact $groups $group] >= 0} {
    return 1
  }
  if {[string match port:* $group]} {
    foreach pattern $groups {
      if {[string match $pattern [string range $group 5 end]]} {
        return 1
      }
    }
  }
  return 0
}

# nets from a sink back to the sources in the given groups
proc collect {net groups} {
  if {[dict exists $::collected $net]} return
  set reaches 0
  foreach source [sources $net] {
    if {[from_group $source $groups]} {
      set reaches 1
    }
  }
  if {!$reaches} return
  dict set ::collected $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![glue [$iterm getInst]]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        collect [$input getNet] $groups
      }
    }
  }
}

proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# routed length of a wire by routing level, in all and over a box, with the vias over the box that reach
# down to the level; each segment counts along its centre line
proc wire_lengths {wire box} {
  lassign $box box_left box_bottom box_right box_top
  set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set x_min [$shape xMin]
      set y_min [$shape yMin]
      set x_max [$shape xMax]
      set y_max [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        if {$x_max > $box_left && $x_min < $box_right && $y_max > $box_bottom && $y_min < $box_top} {
          dict incr lengths $level,vias
        }
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level == 0} continue
      set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
      if {$x_max - $x_min >= $y_max - $y_min} {
        set start [expr {$x_min + $width / 2}]
        set end [expr {$x_max - $width / 2}]
        set across [expr {($y_min + $y_max) / 2}]
        set low $box_left
        set high $box_right
        set inside [expr {$across >= $box_bottom && $across <= $box_top}]
      } else {
        set start [expr {$y_min + $width / 2}]
        set end [expr {$y_max - $width / 2}]
        set across [expr {($x_min + $x_max) / 2}]
        set low $box_bottom
        set high $box_top
        set inside [expr {$across >= $box_left && $across <= $box_right}]
      }
      dict incr lengths $level,all [expr {$end - $start}]
      if {$inside} {
        dict incr lengths $level,over [expr {max(0, min($end, $high) - max($start, $low))}]
      }
    }
  }
  set result {}
  foreach level [lsort -unique -integer [lmap key [dict keys $lengths] {lindex [split $key ,] 0}]] {
    set values {}
    foreach kind {all over vias} {
      lappend values [expr {[dict exists $lengths $level,$kind] ? [dict get $lengths $level,$kind] : 0}]
    }
    lappend result $level {*}$values
  }
  return $result
}

# Pin access: a pin on routing level p reaches the lowest planned level L through a via stack, with a wire on
# each level from p + 1 to L - 1 that joins the via below to the via above. That via stands on the nearest track
# of the level above, at most one pitch away, and the wire is no shorter than the level's minimum area requires.
# In ASAP7 this is 0.036 um on M2, 0.048 um on M3, 0.059 um on M4 and 0.064 um on M5, so a cell pin on M1 needs
# 0.084 um below M4 and 0.207 um below M6, and a macro or partition pin on M4 needs 0.064 um below M6.
proc level_access {level} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findRoutingLayer $level]
  set width [$layer getWidth]
  set dbu [$tech getDbUnitsPerMicron]
  set area_length [expr {round([$layer getArea] * $dbu * $dbu / $width) - $width}]
  expr {max([[$tech findRoutingLayer [expr {$level + 1}]] getPitch], $area_length)}
}

proc pin_level {pin} {
  set levels {}
  if {[string match *dbBTerm* $pin]} {
    foreach bpin [$pin getBPins] {
      foreach box [$bpin getBoxes] {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  } else {
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          lappend levels [$layer getRoutingLevel]
        }
      }
    }
  }
  if {![llength $levels]} {
    error "a pin of net [[$pin getNet] getName] has no shape on a routing layer"
  }
  ::tcl::mathfunc::min {*}$levels
}

# pin access of every pin of a net up to the given level
proc net_access {net lower} {
  set length 0
  set pins [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  foreach pin $pins {
    for {set level [expr {[pin_level $pin] + 1}]} {$level < $lower} {incr level} {
      if {![dict exists $::level_access $level]} {
        dict set ::level_access $level [level_access $level]
      }
      incr length [dict get $::level_access $level]
    }
  }
  return $length
}
set level_access {}

if {[catch {
  if {![file exists $input]} {
    error "$input is missing"
  }
  source $project/flow/pipit_agc/bus_plan.tcl

  # groups of the plan: stations, and the units and ports at the ends of the buses
  set groups {}
  set stations {}
  foreach {station anchor centre} $bus_stations {
    lappend groups $station
    lappend stations $station
  }
  foreach {bus from to bits layers cycles clock} $bus_routes {
    lappend groups {*}$from {*}$to
  }
  set groups [lsort -unique $groups]

  # Planned sites are the columns that stations.tcl builds in the power grid stage, where the station cells
  # are the only placed cells besides taps and macros, so that database holds every planned cell location.
  set sites_input [expr {[info exists ::env(BUS_PLAN_SITES)] ? $::env(BUS_PLAN_SITES) : "[file dirname $input]/pdn.odb"}]
  if {![file exists $sites_input]} {
    error "$sites_input, which holds the planned sites, is missing"
  }
  set sites_db [odb::dbDatabase_create]
  odb::read_db $sites_db $sites_input
  set planned {}
  foreach inst [[[$sites_db getChip] getBlock] getInsts] {
    set station [owner $inst]
    if {[lsearch -exact $stations $station] < 0 || [flow_cell $inst] || [tie_cell $inst]} continue
    if {![$inst isPlaced]} {
      error "$sites_input: station cell [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    dict set planned $station [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbDatabase_destroy $sites_db

  read_db $input
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set sources {}
  set output ""
  if {[info exists ::env(BUS_PLAN_NETS)]} {
    set output [open $::env(BUS_PLAN_NETS) w]
  }
  set members {}
  foreach inst [$block getInsts] {
    set group [owner $inst]
    if {$group ne ""} {
      dict lappend members $group $inst
    }
  }

  set partition [$block findInst u_fft]
  if {$partition eq "NULL"} {
    error "no partition u_fft"
  }
  set partition_box [$partition getBBox]
  # over the partition means inside its outline less 0.5 um, so that the access to its edge pins does not count
  set over_box [list [expr {[$partition_box xMin] + 500}] [expr {[$partition_box yMin] + 500}] \
    [expr {[$partition_box xMax] - 500}] [expr {[$partition_box yMax] - 500}]]
  set core [$block getCoreArea]
  set halo 1080
  set edge_slack 1000

  # stations: every cell within the planned column grown by the tolerance
  foreach {station anchor centre} $bus_stations {
    if {![dict exists $planned $station]} {
      fail "station $station: no planned cells in $sites_input"
      continue
    }
    set issues {}
    set sites [dict get $planned $station]
    set left [::tcl::mathfunc::min {*}[lmap {name box} $sites {lindex $box 0}]]
    set bottom [::tcl::mathfunc::min {*}[lmap {name box} $sites {lindex $box 1}]]
    set right [::tcl::mathfunc::max {*}[lmap {name box} $sites {lindex $box 2}]]
    set top [::tcl::mathfunc::max {*}[lmap {name box} $sites {lindex $box 3}]]

    # the column itself against the plan: within 1 um of its anchor edge and of its centre line
    switch $anchor {
      partition_west {set edge [expr {[$partition_box xMin] - $halo}]; set gap [expr {$edge - $right}]}
      partition_east {set edge [expr {[$partition_box xMax] + $halo}]; set gap [expr {$left - $edge}]}
      core_east {set edge [$core xMax]; set gap [expr {$edge - $right}]}
      default {error "station $station: unknown anchor $anchor"}
    }
    set centre_dbu [expr {round($centre * 1000)}]
    if {$gap < 0 || $gap > $edge_slack || $centre_dbu < $bottom - $edge_slack || $centre_dbu > $top + $edge_slack} {
      lappend issues "the planned column is not at x [um $edge] across y $centre"
    }

    set worst -1
    set worst_cell ""
    set outside 0
    set missing {}
    set sum_x 0.0
    set sum_y 0.0
    set planned_x 0.0
    set planned_y 0.0
    dict for {name site} $sites {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend missing $name
        continue
      }
      set box [$inst getBBox]
      set over_x [expr {max(0, $left - [$box xMin], [$box xMax] - $right)}]
      set over_y [expr {max(0, $bottom - [$box yMin], [$box yMax] - $top)}]
      set distance [expr {max($over_x, $over_y)}]
      if {$distance > $tolerance * 1000} {
        incr outside
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_cell $name
      }
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      lassign $site x_min y_min x_max y_max
      set planned_x [expr {$planned_x + ($x_min + $x_max) / 2.0}]
      set planned_y [expr {$planned_y + ($y_min + $y_max) / 2.0}]
    }
    set present [expr {[dict size $sites] - [llength $missing]}]
    if {[llength $missing]} {
      lappend issues "[count [llength $missing] {planned cell}] missing (first [lindex $missing 0])"
    }
    set unplanned {}
    if {[dict exists $members $station]} {
      foreach inst [dict get $members $station] {
        if {![flow_cell $inst] && ![tie_cell $inst] && ![dict exists $sites [$inst getName]]} {
          lappend unplanned [$inst getName]
        }
      }
    }
    if {[llength $unplanned]} {
      lappend issues "[count [llength $unplanned] cell] without a planned site (first [lindex $unplanned 0])"
    }
    if {$outside} {
      lappend issues "[count $outside cell] more than $tolerance um out of the column"
    }
    set centroid 0.0
    if {$present} {
      set centroid [expr {hypot(($sum_x - $planned_x) / $present, ($sum_y - $planned_y) / $present)}]
    }
    set text "station $station: $present cells, column x [um $left] to [um $right], y [um $bottom] to [um $top]\
      at $anchor, worst cell [um [expr {max(0, $worst)}]] um out"
    if {$worst > 0} {
      append text " ($worst_cell)"
    }
    append text ", centroid moved [um $centroid] um"
    if {[llength $issues]} {
      fail "$text; [join $issues {; }]"
    } else {
      puts "PASS $text"
    }
  }

  # buses: the nets that lead from the sink groups back to the source groups
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  foreach {bus from to bits layers cycles clock} $bus_routes {
    set unknown {}
    foreach group [concat $from $to] {
      if {![dict exists $members $group] && ![llength [ports $group]]} {
        lappend unknown $group
      }
    }
    if {[llength $unknown]} {
      fail "bus $bus: [join $unknown {, }] [expr {[llength $unknown] == 1 ? {is} : {are}}] neither an instance nor a port"
      continue
    }

    set sinks {}
    foreach group $to {
      if {[dict exists $members $group]} {
        foreach inst [dict get $members $group] {
          if {[flow_cell $inst] || [tie_cell $inst]} continue
          set sequential [[$inst getMaster] isSequential]
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            if {$sequential && [lsearch -exact {SI SE} [[$iterm getMTerm] getName]] >= 0} continue
            lappend sinks $iterm
          }
        }
      } else {
        lappend sinks {*}[ports $group]
      }
    }

    set collected {}
    set drivers {}
    set reach 0
    set pairs 0
    set reach_sum 0.0
    foreach sink $sinks {
      set net [$sink getNet]
      if {[string match *dbBTerm* $sink]} {
        lassign [$sink getFirstPinLocation] ok x y
      } else {
        lassign [$sink getAvgXY] ok x y
      }
      foreach source [sources $net] {
        if {![from_group $source $from]} continue
        lassign $source group driver source_x source_y
        dict set drivers $driver 1
        set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
        set reach [expr {max($reach, $distance)}]
        set reach_sum [expr {$reach_sum + $distance}]
        incr pairs
      }
      collect $net $from
    }
    set nets [dict keys $collected]
    set found [dict size $drivers]
    set text "bus $bus: [join $from] to [join $to], $found of $bits bits, [count [llength $nets] net],\
      reach [um $reach] um (mean [um [expr {$pairs ? $reach_sum / $pairs : 0}]])"
    set issues {}
    if {$found != $bits} {
      lappend issues "$found source bits found, $bits planned"
    }
    if {$output ne ""} {
      foreach net $nets {
        puts $output "$bus [$net getName]"
      }
    }

    if {$placed_only} {
      append text ", layer part not run"
    } elseif {!$routed} {
      lappend issues "not routed (the database holds no signal wires)"
    } else {
      lassign [split $layers -] lower upper
      set lower [[$tech findLayer $lower] getRoutingLevel]
      set upper [[$tech findLayer $upper] getRoutingLevel]
      set total 0
      set on_layers 0
      set over 0
      set over_planned 0
      set access 0
      set unrouted {}
      set strays {}
      set beyond {}
      foreach net $nets {
        if {[$net getWire] eq "NULL"} {
          lappend unrouted [$net getName]
          continue
        }
        set off 0
        foreach {level length length_over vias_over} [wire_lengths [$net getWire] $over_box] {
          set on_plan [expr {$level >= $lower && $level <= $upper}]
          incr total $length
          incr over $length_over
          if {$on_plan} {
            incr on_layers $length
            incr over_planned $length_over
          } else {
            incr off $length
            if {$length_over > 0 || $vias_over > 0} {
              dict lappend strays [$net getName] M$level
            }
          }
        }
        set allowance [net_access $net $lower]
        incr access $allowance
        if {$off > $allowance} {
          lappend beyond [list [$net getName] $off $allowance]
        }
      }
      append text ", routed [um $total] um, [format %.0f [expr {$total ? 100.0 * $on_layers / $total : 0}]]% on $layers,\
        [um [expr {$total - $on_layers}]] um off them against [um $access] um of pin access,\
        [um $over] um over u_fft of which [um $over_planned] um on $layers"
      if {[llength $unrouted]} {
        lappend issues "[count [llength $unrouted] net] not routed (first [lindex $unrouted 0])"
      }
      if {[dict size $strays]} {
        set first [lindex [dict keys $strays] 0]
        lappend issues "[count [dict size $strays] net] off $layers over u_fft (first $first on [lsort -unique [dict get $strays $first]])"
      }
      if {[llength $beyond]} {
        lassign [lindex [lsort -integer -decreasing -index end [lmap item $beyond {list {*}$item [expr {[lindex $item 1] - [lindex $item 2]}]}]] 0] \
          worst worst_off worst_access
        lappend issues "[count [llength $beyond] net] off $layers beyond pin access (worst $worst,\
          [format %.2f [expr {$worst_off / 1000.0}]] um against [format %.2f [expr {$worst_access / 1000.0}]] um)"
      }
    }

    if {[llength $issues]} {
      fail "$text; [join $issues {; }]"
    } else {
      puts "PASS $text"
    }
  }
  if {$output ne ""} {
    close $output
  }
  if {$placed_only} {
    puts "layer part not run: BUS_PLAN_PLACED=1 asks for the placement part alone"
  }
} message]} {
  fail "the check stopped: $message"
}
finish [expr {$placed_only ? " (placement part only, layer part not run)" : ""}]
