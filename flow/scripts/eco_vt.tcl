# Hold repair by threshold flavour, on a routed database with its extracted parasitics
#
# Hold is taken at both corners of the session, FF and SS: sign-off found two endpoints 1.1 ps short at SS
# on agc-r8, which the FF repair alone did not see.
#
# The kit's three flavours of a cell share one outline, one set of pin shapes and one obstruction, so a cell
# that takes a slower flavour keeps its place and every wire. On the failing hold paths at FF, each cell of the
# data path, the launching register included and the clock network excluded, steps from SLVT to LVT or from
# LVT to RVT, as long as the path gains and the worst setup slack at SS stays above the margin (or above where
# it was, if that was lower). What this cannot mend is left to the buffering hold repair that follows.

proc vt_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} { return "" }
  if {[[ord::get_db] findMaster $stem$next] eq "NULL"} { return "" }
  return $stem$next
}

# an endpoint is kept as its database pin, or as its name if it is a port
proc vt_endpoint {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term ne "NULL"} { return [list iterm $term] }
  return [list port [get_full_name $pin]]
}

proc vt_endpoint_pin {endpoint} {
  lassign $endpoint kind object
  if {$kind eq "iterm"} {
    return [get_pins [get_full_name [sta::find_instance [[$object getInst] getName]]]/[[$object getMTerm] getName]]
  }
  return [get_ports $object]
}

proc vt_hold_slack {endpoint} {
  set paths [find_timing_paths -to [vt_endpoint_pin $endpoint] -path_delay min -group_path_count 1]
  if {![llength $paths]} { return 1e6 }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc vt_setup_slack {} {
  return [worst_slack -max -corner slow]
}

# A cell whose output carries a clock, such as a clock gate, delays the capture clock of every register behind
# it: on the clean run of commit 7b6d7e1 the second round of flavours took hold at FF from -15.8 to -21.0 ps.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# cells of a path's data side, from its end backwards; clock-network cells are those that drive a clock pin
# of a register or are named by the clock-tree stages
proc vt_path_cells {path_end} {
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^(clkbuf|clkload|cts_|delaybuf|tree[0-9]+_leaf_[0-9_]+_clk)} $name]} continue
    if {[drives_clock $inst]} continue
    if {$inst ni $cells} { lappend cells $inst }
  }
  return $cells
}

# Path objects do not outlive a change of the netlist, so each round takes the failing endpoints and the
# cells of their paths first, by name, and times each endpoint afresh.
proc swap_for_hold {hold_margin setup_margin {rounds 4} {through {}}} {
  set block [ord::get_db_block]
  set setup_floor [expr {min($setup_margin, [vt_setup_slack])}]
  set swapped {}
  set tried 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set failing {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                        -slack_max $hold_margin {*}$through] {
      lappend failing [vt_endpoint [$path_end pin]] [lmap inst [vt_path_cells $path_end] {$inst getName}]
    }
    set gained 0
    foreach {endpoint names} $failing {
      set slack [vt_hold_slack $endpoint]
      if {$slack >= $hold_margin} continue
      foreach name $names {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set slower [vt_slower $master]
        if {$slower eq ""} continue
        incr tried
        $inst swapMaster [[ord::get_db] findMaster $slower]
        set new_slack [vt_hold_slack $endpoint]
        if {$new_slack > $slack + 0.2 && [vt_setup_slack] >= $setup_floor} {
          set slack $new_slack
          dict set swapped $name $slower
          incr gained
          if {$slack >= $hold_margin} break
        } else {
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
      }
    }
    puts [format "swap_for_hold: round %d: %d endpoints under %.1f ps, %d swaps kept, worst hold %.1f ps at FF and \
      %.1f ps at SS, worst setup %.1f ps at SS" $round [expr {[llength $failing] / 2}] $hold_margin $gained \
      [worst_slack -min -corner fast] [worst_slack -min -corner slow] [vt_setup_slack]]
    if {!$gained} break
  }
  return [list [dict size $swapped] $tried]
}

# Hold buffers at the endpoints that the flavours left under the margin, timed on the extracted parasitics,
# with the two nets of each new buffer estimated from placement. The common stage's hold repair times the
# whole design on placement estimates instead, and there put 46 buffers into agc-r6 where two endpoints
# failed on the extracted parasitics. A buffer that takes the worst setup slack under the floor goes again.
proc buffer_for_hold {hold_margin setup_margin {cell BUFx2_ASAP7_75t_R} {most 8}} {
  set block [ord::get_db_block]
  set setup_floor [expr {min($setup_margin, [vt_setup_slack])}]
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    lappend failing [vt_endpoint [$path_end pin]]
  }
  set added 0
  set index 0
  foreach endpoint $failing {
    lassign $endpoint kind term
    if {$kind ne "iterm"} continue
    for {set count 0} {$count < $most && [vt_hold_slack $endpoint] < $hold_margin} {incr count} {
      set old_net [$term getNet]
      lassign [$term getAvgXY] found x y
      while {[$block findInst eco_hold_$index] ne "NULL"} { incr index }
      set name eco_hold_$index
      set pin [get_pins [get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]]
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
      foreach net [list [$old_net getName] ${name}_net] {
        est::estimate_parasitic_net [sta::find_net $net]
      }
      if {[vt_setup_slack] < $setup_floor} {
        # remove_buffers with an empty or unmatched argument strips every buffer, so it gets the name itself
        if {[$block findInst $name] eq "NULL"} { error "buffer_for_hold: $name is gone" }
        remove_buffers $name
        est::estimate_parasitic_net [sta::find_net [$old_net getName]]
        break
      }
      incr added
    }
  }
  puts [format "buffer_for_hold: %d buffers at %d endpoints, worst hold %.1f ps at FF and %.1f ps at SS, \
    worst setup %.1f ps at SS" $added [llength $failing] [worst_slack -min -corner fast] \
    [worst_slack -min -corner slow] [vt_setup_slack]]
  return $added
}
