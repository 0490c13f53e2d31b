source [file dirname [info script]]/load.tcl

read_verilog $::env(NETLIST)
link_design $level
set flow_scan_free 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
restrict_cells

# outline, macros, pins and keep-outs of this level
source $project/flow/$level/floorplan.tcl

write_db $build/floorplan.odb
