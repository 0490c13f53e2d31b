set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD_DIR)/placed.odb"}]
if {![file exists $input]} {
  error "check_floorplan: $input is missing"
}

# A database of the power grid stage holds the macros, pins, supplies, taps and station columns, and no other
# placed cell, so there the keep-outs are checked for the placed cells alone and utilization up to its ceiling.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed pdn}} {
  error "check_floorplan: unknown stage $stage"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $input
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  format %.2f [expr {$value / 1000.0}]
}
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# targets of the floorplan plan
set plan {
  pipit_fft {
    utilization {40 75}
    max_layer M5
    halo 1.08
    supply_layer M5
    edges {
      left {fft_in_* clk rst scan_en scan_in*}
      right {fft_out_* scan_out*}
    }
  }
  pipit_agc {
    utilization {53 59}
    max_layer M7
    halo 1.08
    accumulators fakeregfile_128x64
    supply_layer M9
    edges {
      left {din_* sym_strobe ring_in_* ring_clk ring_rst_n}
      bottom {gcmd_* clk rst_n}
      right {dout_* exp_* ring_out_*}
      top {scan_en test_mode scan_in* scan_out*}
    }
  }
}
set target [dict get $plan $level]

# routing layers of the flow
if {$::env(MAX_ROUTING_LAYER) ne [dict get $target max_layer]} {
  fail "layers: the flow routes up to $::env(MAX_ROUTING_LAYER), the plan to [dict get $target max_layer]"
}
set halo [expr {round([dict get $target halo] * 1000)}]
if {$::env(MACRO_HALO) != [dict get $target halo]} {
  fail "keep-outs: the flow keeps $::env(MACRO_HALO) um around macros, the plan [dict get $target halo] um"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]

# utilization of cells, taps and macros over the core, without fill and decaps; the partition counts with
# its own cells and macros, read from its database of the same stage
proc content {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master getName] eq "pipit_fft"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [content $block]
if {[$block findInst u_fft] ne "NULL"} {
  set partition_input [expr {[info exists ::env(CHECK_PARTITION_ODB)] ? $::env(CHECK_PARTITION_ODB) : "build/pipit_fft/placed.odb"}]
  if {![file exists $partition_input]} {
    error "check_floorplan: $partition_input, which holds the partition's cells, is missing"
  }
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $partition_input
  set used [expr {$used + [content [[$partition_db getChip] getBlock]]}]
  odb::dbDatabase_destroy $partition_db
}
set utilization [expr {100.0 * $used / $core_area}]
lassign [dict get $target utilization] low high
if {$stage eq "placed"} {
  puts [format "utilization %.1f%% (target %s to %s%%)" $utilization $low $high]
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
  }
} else {
  puts [format "utilization %.1f%% before placement (at most %s%%; the lower bound of %s%% is judged after placement)" \
    $utilization $high $low]
  if {$utilization > $high} {
    fail [format "utilization %.1f%% before placement, above %s%%" $utilization $high]
  }
}

# macros: placed, inside the core, on the grid, apart, and turned only so that their pins face logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned [$inst getOrient], so its pins leave the logic side"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box yMin] % 48} {
    fail "macro $name is off the 48 nm M4 track grid, so its pins miss the tracks"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    if {[overlap $box [$other getBBox]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Accumulators stand in two columns of three, the west one against the partition's east edge, with the signal
# pins of both columns facing the channel between them. A pin side counts by the mean x of the macro's pins.
if {[dict exists $target accumulators]} {
  set accumulator_master [dict get $target accumulators]
  set columns {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $accumulator_master} {
      dict lappend columns [[$inst getBBox] xMin] $inst
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  set heights [lmap x $column_x {llength [dict get $columns $x]}]
  if {$heights ne {3 3}} {
    fail "accumulators: $accumulator_master in [llength $column_x] columns of [join $heights {, }], not two of three"
  } else {
    lassign $column_x west_x east_x
    set west_right [::tcl::mathfunc::max {*}[lmap inst [dict get $columns $west_x] {[$inst getBBox] xMax}]]
    set channel [expr {$east_x - $west_right}]
    set partition [$block findInst u_fft]
    if {$partition eq "NULL"} {
      fail "accumulators: no partition u_fft to stand against"
    } else {
      set gap [expr {$west_x - [[$partition getBBox] xMax]}]
      if {$gap < 0 || $gap > $halo} {
        fail "accumulators: the west column stands [um $gap] um from the partition's east edge, not within [um $halo] um"
      }
    }
    if {$channel < 2 * $halo} {
      fail "accumulators: the channel between the columns is [um $channel] um, narrower than two keep-outs"
    }
    foreach {x facing} [list $west_x east $east_x west] {
      foreach inst [dict get $columns $x] {
        set box [$inst getBBox]
        set sum 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          set pin_box [$iterm getBBox]
          set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
          incr pins
        }
        set side [expr {$pins && $sum / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
        if {$side ne $facing} {
          fail "macro [$inst getName] has its pins on its $side side, away from the accumulator channel"
        }
      }
    }
    puts "accumulators: two columns of three at x [um $west_x] and [um $east_x] um, channel [um $channel] um"
  }
}

# keep-outs: no placed cell closer to a macro than its halo, taps aside
set checked 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    if {$stage eq "placed"} {
      fail "cell [$inst getName] is not placed"
    }
    continue
  }
  incr checked
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $halo && [$box xMin] < [$zone xMax] + $halo &&
        [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
puts "keep-outs: $checked placed cells checked[expr {$unplaced ? ", $unplaced not yet placed" : ""}]"
if {$stage eq "pdn" && !$checked} {
  fail "keep-outs: no placed cell to check"
}

# pins on their planned edges and layers
set die [$block getDieArea]
set supply_pins 0
set matched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      incr supply_pins
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne [dict get $target supply_layer]} {
          fail "supply pin $name on [[$shape getTechLayer] getName], not [dict get $target supply_layer]"
        }
      }
    }
    continue
  }
  set edge ""
  dict for {side patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
        dict incr matched $pattern
      }
    }
  }
  if {$edge eq ""} {
    fail "pin $name has no planned edge"
    continue
  }
  set box [$bterm getBBox]
  set at [dict create \
    left [expr {[$box xMin] == [$die xMin]}] \
    right [expr {[$box xMax] == [$die xMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] \
    top [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $at $edge]} {
    fail "pin $name is not on the $edge edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name on [[$shape getTechLayer] getName], above [dict get $target max_layer]"
      }
    }
  }
}

dict for {side patterns} [dict get $target edges] {
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      fail "pins: none matches $pattern, planned on the $side edge"
    }
  }
}
if {!$supply_pins} {
  fail "supply pins: none found"
}

# scan: every flop is a scan flop whose enable comes from scan_en through buffers only
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [string match ICG* $cell]} continue
  if {![$master isSequential] && ![string match {*DFF*} $cell] && ![string match {DHL*} $cell] && ![string match {DLL*} $cell]} continue
  if {![string match SDFH* $cell]} {
    fail "flop [$inst getName] ($cell) is not a scan flop"
    continue
  }
  incr flops
  set net [[$inst findITerm SE] getNet]
  set hops 0
  while {$net ne "NULL" && $net ne $scan_enable && $hops < 16} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr hops
  }
  if {$net ne $scan_enable} {
    fail "flop [$inst getName] takes its scan enable from elsewhere than scan_en"
  }
}
puts "scan flops $flops"

if {$failures} {
  error "check_floorplan: $failures failures on $input"
}
puts "check_floorplan: $level passes"
