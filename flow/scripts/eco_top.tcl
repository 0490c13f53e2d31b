# ECO stage of the level that holds a hardened partition: the common ECO stage, whose hold repair is done on the
# extracted parasitics instead (eco_vt.tcl): first by threshold flavour, which moves no cell and no wire, then
# by a buffer at each endpoint still under the margin. Both run once the common stage has opened its
# incremental global route and before it turns the resizer to placement estimates. On run agc-r6, 119 hold
# buffers in the west band at 77 to 91% density and the routes around them were what the ECO route could not
# finish.
source [file dirname [info script]]/eco_vt.tcl
set ::vt_hold_done 0
# the partition's registers against the top's at FF (agc-1.0 around fft-1.0: 9 ps), the most that the flat mean
# of both levels can come before the top's own
set ::port_hold_offset 9
rename ::global_route ::global_route_common
# Buffers go only where the flavours leave hold below zero, not below the margin: every new cell takes a
# route among held wires, and on agc-r8 the check rounds after the route of 3 buffers' nets kept finding the
# same 3 markers (spacing and line ends on M5 between a rerouted net and a clock net) up to the fifth round,
# where the flavours alone had left hold at +1.2 ps at FF and +5.1 ps at SS.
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
    record "worst hold at FF, flavours (ps)" [format %.1f [worst_slack -min -corner fast]]
    record "worst setup at SS, flavours (ps)" [format %.1f [worst_slack -max -corner slow]]
  }
  ::global_route_common {*}$args
  if {$first} {
    record "hold buffers, extracted timing" [buffer_for_hold 0 $::env(ECO_SETUP_MARGIN)]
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
