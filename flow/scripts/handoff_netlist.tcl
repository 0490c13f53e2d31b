source [file dirname [info script]]/load.tcl

# The netlist for integration leaves out fill, decap and tap cells. They have no Liberty view, so a
# selection of Liberty cells finds none of them, and the masters are taken from the database instead.
read_db $build/final.odb
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $::env(HANDOFF_DIR)
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/${level}.v
