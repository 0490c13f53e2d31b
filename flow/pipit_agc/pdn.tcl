# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the bands, M8 and M9 mesh over everything with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the kit's default via arrays above M6 break the cut spacing, hence the cut pitches
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# band macros take the M5 straps on their M4 rails
set kit_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne "pipit_fft"} {
    lappend kit_macros $master
  }
}
define_pdn_grid -name band_macros -voltage_domains CORE -macro -cells [lsort -unique $kit_macros] -halo {0 0 0 0}
add_pdn_connect -grid band_macros -layers {M4 M5}

# the partition's M5 supply pins join the M8 straps through via stacks
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pipit_fft -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078}

# stations of the long buses
source [file dirname [info script]]/stations.tcl
