# The top before placement with three planted faults, each of which the floorplan check must report: the dout_*
# pins moved to the north edge, a history macro turned upside down, and an accumulator of the east column
# mirrored, so that its pins face away from the channel. The target adds a fourth, a routing layer setting of M8.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

# a macro turned in place, on its own outline
proc turn {inst orientation} {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  puts "turned [$inst getName] to $orientation"
}

# output samples on the north edge, one M5 pin every 0.192 um from x 250 um
set x 250000
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match dout_* [$bterm getName]]} continue
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[$db getTech] findLayer M5] $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]
  $pin setPlacementStatus PLACED
  incr x 192
  incr moved
}
puts "moved $moved dout pins to the north edge"

set history {}
set east_accumulators {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend history [$inst getName]}
    fakeregfile_128x64 {
      if {[$inst getOrient] eq "R0"} {
        lappend east_accumulators [$inst getName]
      }
    }
  }
}
if {![llength $history] || ![llength $east_accumulators]} {
  error "make_bad: no history macro or no unturned accumulator in $::env(BAD_SOURCE)"
}
turn [$block findInst [lindex [lsort -dictionary $history] 0]] R180
turn [$block findInst [lindex [lsort -dictionary $east_accumulators] 0]] MY

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
