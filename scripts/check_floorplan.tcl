set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD_DIR)/placed.odb"}]
if {![file exists $input]} {
  error "check_floorplan: $input is missing"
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
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# targets of the floorplan plan
set plan {
  pipit_fft {
    utilization {40 75}
    max_layer M5
    supply_layer M5
    edges {
      left {fft_in_* clk rst scan_en scan_in*}
      right {fft_out_* scan_out*}
    }
  }
  pipit_agc {
    utilization {53 59}
    max_layer M7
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
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]

# utilization of cells, taps and macros over the core; the partition counts with its own cells and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pipit_fft"} {
    set summary build/pipit_fft/reports/place_summary.txt
    if {![file exists $summary] || ![regexp {Design area ([0-9.]+) um\^2} [exec cat $summary] -> content]} {
      error "check_floorplan: no partition area in $summary"
    }
    set used [expr {$used + $content * 1e6}]
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign [dict get $target utilization] low high
puts [format "utilization %.1f%% (target %s to %s%%)" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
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

# keep-outs: no placed cell closer to a macro than its halo, taps aside
set halo [expr {round($::env(MACRO_HALO) * 1000)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} continue
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $halo && [$box xMin] < [$zone xMax] + $halo &&
        [$box yMax] > [$zone yMin] - $halo && [$box yMin] < [$zone yMax] + $halo} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# pins on their planned edges and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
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
