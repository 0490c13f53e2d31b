# A placed partition with three planted faults, each of which the floorplan check must report: a macro
# turned upside down, a flop that is not a scan flop, and an input pin moved to the north edge.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    break
  }
}

set pin [lindex [[$block findBTerm fft_in_start] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm fft_in_start]]
odb::dbBox_create $pin [[$db getTech] findLayer M5] $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED

file mkdir build/flow/floorplan_bad
write_db build/flow/floorplan_bad/placed.odb
