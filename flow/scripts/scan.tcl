source [file dirname [info script]]/load.tcl
load_stage $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan inputs stay tied low until the chains are stitched
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# every flop becomes the scan flop of the same drive and flavour; both have only QN, so the polarity holds
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $flop
    if {[$tie getGroup] eq "NULL"} {
      $group addInst $tie
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops replaced"

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left > 0} {
  error "scan: $left flops have no scan equivalent"
}

write_db $build/scan.odb
