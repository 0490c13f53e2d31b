source [file dirname [info script]]/load.tcl
load_stage $build/scan.odb

# taps every 25 um keep each cell within the 30 um well-tap distance
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $build/tapcell.odb
