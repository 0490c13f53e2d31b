# Clock-tree stage of a level that holds a hardened partition. The partition's clock pin and the SRAM clock pins
# are kept off the tree builder's nets. Each SRAM gets a driver of its own from the register tree after it, and
# the partition's pin is joined from the clock port by a root buffer of its own. The leaves of the tree and the
# SRAM drivers are then delayed to a common latency at both corners, and either the top's tree or the
# partition's branch is delayed by a chain of buffers at the port, until the partition's mean register latency
# (its pin's arrival plus the midpoint of its view's clock tree paths) meets the mean latency of the top's
# registers at the slow corner.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/cts_steps.tcl
# the repair of the design rules leaves the nets across the partition to their plan (crossings.tcl)
source [file dirname [info script]]/crossings.tcl
keep_crossings_from_repair
# every legalization first stands again a planned cell that a repair has sized up
rename cts_legalize cts_legalize_common
proc cts_legalize {} {
  reseat_planned_cells [ord::get_db_block]
  cts_legalize_common
}
load_stage $build/stitched.odb
set block [ord::get_db_block]

set partition_name u_fft
set partition_view [lsearch -inline -glob $::env(MACRO_LIBS_SLOW) */pipit_fft_slow.lib]
if {$partition_view eq ""} { error "cts_top: no slow view of pipit_fft among the macro views" }
lassign [partition_clock_pin $partition_name clk] partition partition_pin clock_net
$partition_pin disconnect
set sram_pins [macro_clock_pins $clock_net [list $partition_name]]
foreach iterm $sram_pins { $iterm disconnect }
puts "cts_top: [llength $sram_pins] SRAM clock pins off the clock net"

cts_build_tree M6
hang_on_leaves $sram_pins [clock_port_net clk]

# The partition's root buffer stands beside the partition's clock pin, 70 um from the clock port. Placed at the
# port, it drove that wire with the pin's load, and the pin's latency came out 22 ps shorter at global route
# than estimated here, which the partition's outputs lost in hold.
set port_net [clock_port_net clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [core_point [$port_box xCenter] [$port_box yCenter]] port_x port_y
lassign [$partition_pin getAvgXY] found pin_x pin_y
lassign [core_point [expr {$pin_x - 3 * [$block getDbUnitsPerMicron]}] $pin_y] root_x root_y
set root [insert_clock_buffer cts_partition_clk BUFx12f_ASAP7_75t_L $port_net {} $root_x $root_y]
$partition_pin connect [[$root findITerm Y] getNet]
cts_legalize
cts_time_with_tree

# leaves of both clocks
set flavours {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL}
balance_leaves clk [clock_port_net clk] [list $partition_name] $flavours {slow 80 fast 50} 0.9 6 6
balance_leaves ring_clk [clock_port_net ring_clk] {} $flavours
repeat_long_feeds cts_sram_* BUFx12f_ASAP7_75t_L
cts_legalize
estimate_parasitics -placement

# balance
set inside [partition_view_latency $partition_view pipit_fft clk]
puts "cts_top: the partition's view gives a mean register latency of [format %.1f $inside] ps after its pin"
set step_master BUFx4f_ASAP7_75t_L
set partition_head $root
for {set step 0} {$step < 40} {incr step} {
  set top [mean_clock_arrival clk slow]
  set pin_arrival [pin_clock_arrival $partition_name/clk clk slow]
  set delta [expr {$pin_arrival + $inside - $top}]
  puts [format "cts_top: step %d: top registers %.1f ps, partition pin %.1f ps, partition registers %.1f ps, \
    difference %.1f ps" $step $top $pin_arrival [expr {$pin_arrival + $inside}] $delta]
  if {$step > 0 && ($delta * $last < 0 || abs($delta) < 8)} {
    if {abs($delta) > abs($last)} { puts "cts_top: the last step overshot by more than it closed" }
    break
  }
  if {abs($delta) < 8} break
  set last $delta
  # the loads of the port net on the side that is early move behind one more buffer
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set is_partition [expr {[$iterm getInst] eq $partition_head}]
    if {($delta > 0) != $is_partition} { lappend loads $iterm }
  }
  if {![llength $loads]} { error "cts_top: nothing to delay on the early side" }
  set buffer [insert_clock_buffer cts_balance_$step $step_master $port_net $loads $port_x $port_y]
  if {$delta < 0} { set partition_head $buffer }
  estimate_parasitics -placement
}
cts_legalize
# the port budgets follow the balanced tree
cts_time_with_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup repair is bounded. Hold repair runs to its margin: with its iterations bounded it left the input ports
# 45 ps short, and with the tree balanced it converges.
cts_repair 600 0 $partition_name
cts_finish
