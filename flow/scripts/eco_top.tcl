# ECO stage of the level that holds a hardened partition: the common ECO stage, whose hold repair is done on the
# extracted parasitics instead (eco_vt.tcl): first by threshold flavour, which moves no cell and no wire, then
# by a buffer at each endpoint still under the margin. Both run once the common stage has opened its
# incremental global route and before it turns the resizer to placement estimates. On run agc-r6, 119 hold
# buffers in the west band at 77 to 91% density and the routes around them were what the ECO route could not
# finish.
source [file dirname [info script]]/eco_vt.tcl
# is_hold_buffer
source [file dirname [info script]]/cts_steps.tcl
set ::vt_hold_done 0
# the partition's registers against the top's at FF (agc-1.0 around fft-1.0: 9 ps), the most that the flat mean
# of both levels can come before the top's own
set ::port_hold_offset 9
# the same for setup, where the flat mean comes later: on agc-r13 around fft-r8b the register nearest the flat
# mean was clocked 10.1 ps after the top's at SS, and sym_strobe with +6.8 ps at the top had -3.4 ps flat
set ::port_setup_offset 15

# Hold buffers that the clock-tree stage put on input-port paths, on placement estimates, and that the routed
# clock tree no longer needs. On agc-r13, sym_strobe reached its register through six of them: +70.6 ps of hold
# at FF and +6.8 ps of setup at SS on the routed parasitics. On each input-port path under the setup target at
# SS, one hold buffer at a time goes, the one with the most delay first, and comes back if the endpoint's hold,
# timed with the merged net estimated from placement, falls under the floor.
proc vt_setup_slack_at {endpoint} {
  set paths [find_timing_paths -to [vt_endpoint_pin $endpoint] -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} { return 1e6 }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc trim_port_hold_buffers {setup_target hold_floor {rounds 8}} {
  set block [ord::get_db_block]
  set removed 0
  set restored 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
                        -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_target] {
      set points [get_property $path_end points]
      set buffers {}
      for {set i 1} {$i < [llength $points]} {incr i} {
        set term [sta::sta_to_db_pin [get_property [lindex $points $i] pin]]
        if {$term eq "NULL" || [[$term getMTerm] getName] ne "Y" || ![is_hold_buffer [$term getInst]]} continue
        set delay [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points $i-1] arrival]}]
        lappend buffers [list [[$term getInst] getName] $delay]
      }
      if {[llength $buffers]} {
        lappend candidates [vt_endpoint [$path_end pin]] [lmap entry [lsort -real -decreasing -index 1 $buffers] {
          lindex $entry 0
        }]
      }
    }
    set gained 0
    foreach {endpoint names} $candidates {
      if {[vt_setup_slack_at $endpoint] >= $setup_target} continue
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {[llength [$out_net getBTerms]]} continue
        set nets [list [$in_net getName] [$out_net getName]]
        set loads {}
        foreach iterm [$out_net getITerms] {
          if {![$iterm isInputSignal]} continue
          lappend loads [get_pins [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
        }
        # remove_buffers with an empty or unmatched argument strips every buffer, so it gets the name itself
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} continue
        foreach net $nets {
          if {[$block findNet $net] ne "NULL"} { est::estimate_parasitic_net [sta::find_net $net] }
        }
        if {[vt_hold_slack $endpoint] < $hold_floor} {
          set net_name [lindex $nets 1]
          if {[$block findNet $net_name] ne "NULL"} { set net_name ${name}_net }
          insert_buffer -buffer_cell $master -load_pins $loads -location [list [expr {$x / 1000.0}] \
            [expr {$y / 1000.0}]] -buffer_name $name -net_name $net_name
          foreach net [list {*}$nets $net_name] {
            if {[$block findNet $net] ne "NULL"} { est::estimate_parasitic_net [sta::find_net $net] }
          }
          incr restored
          continue
        }
        incr removed
        incr gained
        break
      }
    }
    puts [format "trim_port_hold_buffers: round %d: %d input-port endpoints under %.1f ps of setup, %d buffers out,\
      worst hold %.1f ps at FF, worst setup %.1f ps at SS" $round [expr {[llength $candidates] / 2}] $setup_target \
      $gained [worst_slack -min -corner fast] [vt_setup_slack]]
    if {!$gained} break
  }
  return [list $removed $restored]
}
rename ::global_route ::global_route_common
# Buffers go where the flavours leave hold below the margin. They once went only below zero, since every new
# cell took a route among held wires, and on agc-r8 the check rounds after the route of 3 buffers' nets kept
# finding the same 3 markers. The stage now routes the whole top again, and that route moves every wire a
# little: on the clean run of commit 7b6d7e1, 14 buffers put in to 0 ps left +0.7 ps at FF on the estimate
# and -0.1 ps on the new routes, at a scan link whose cells had no slower flavour left.
#
# The flavours change before the incremental route opens, since that route takes every net of a changed cell
# as changed and drops its wires (239 nets on agc-r6 for 57 cells); the buffers come after, so that it routes
# their nets.
proc ::global_route {args} {
  set first [expr {!$::vt_hold_done && "-start_incremental" in $args}]
  if {$first} {
    set ::vt_hold_done 1
    lassign [swap_for_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)] swapped tried
    record "cells to a slower flavour for hold" "$swapped of $tried tried"
    # The top's port budgets count from the mean clock arrival of its own registers, and flat timing counts
    # from the mean over both levels' registers. On agc-1.0 the partition's registers came 9 ps before the
    # top's at FF, so the flat mean came 4.2 ps earlier, and the scan input with +3.4 ps of hold at the top's
    # sign-off had -1.3 ps flat. Paths from the input ports keep a margin of that offset more, by flavour
    # only; an earlier mean only eases the output ports' hold.
    set port_margin [expr {$::env(ECO_HOLD_MARGIN) + $::port_hold_offset}]
    lassign [swap_for_hold $port_margin $::env(ECO_SETUP_MARGIN) 4 [list -from [all_inputs -no_clocks]]] swapped tried
    record "cells to a slower flavour for hold from the input ports ([format %.0f $port_margin] ps)" \
      "$swapped of $tried tried"
    lassign [trim_port_hold_buffers [expr {$::env(ECO_SETUP_MARGIN) + $::port_setup_offset}] $port_margin] \
      removed restored
    record "hold buffers out of input-port paths short of setup" "$removed ($restored put back)"
    record "worst hold at FF, flavours (ps)" [format %.1f [worst_slack -min -corner fast]]
    record "worst setup at SS, flavours (ps)" [format %.1f [worst_slack -max -corner slow]]
  }
  ::global_route_common {*}$args
  if {$first} {
    record "hold buffers, extracted timing" [buffer_for_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]
    record "worst hold at FF, hold buffers (ps)" [format %.1f [worst_slack -min -corner fast]]
  }
}

# the common stage's hold repair, on placement estimates, gives way to the two above
rename ::repair_timing ::repair_timing_common
proc ::repair_timing {args} {
  if {"-hold" in $args} {
    record "hold repair on placement estimates" "not run, hold was repaired on the extracted parasitics"
    return
  }
  ::repair_timing_common {*}$args
}
# Any change routes the whole top again from its guides, with the routed stage's passes (eco.tcl). The check
# rounds after a route among held wires did not converge here: 14, 12 and 3 markers on agc-r8, and in trial
# agc-r11b 22 markers and a route that ended with 18 violations.
set ::env(ECO_ROUTE_ALL) 1
set ::env(ECO_ROUTE_PASSES) 25
source [file dirname [info script]]/eco.tcl

# hold by flavour on the final routes (eco_final_hold.tcl), in a session of its own, since the extraction above
# has rewritten the wires of this session's database
set ::env(ECO_PORT_HOLD_OFFSET) $::port_hold_offset
if {[catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) [file dirname [info script]]/eco_final_hold.tcl \
               >& $build/eco_final_hold.log}]} {
  file delete $build/eco.odb
  error "eco: the last hold step failed, see $build/eco_final_hold.log"
}
