source [file dirname [info script]]/load.tcl
load_stage $build/tapcell.odb

source $project/flow/$level/pdn.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/pdn.odb
