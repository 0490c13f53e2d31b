set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file dirname [info script]]/../..]
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# timing views, slow corner first for the reports; a view of this level is written with its corner alone
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
      set name asap7sc7p5t_[string map [list @ ${vt}_${tag}_nldm] $group]
      read_liberty -corner $corner $platform/lib/NLDM/$name
    }
  }
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# cells that no stage may choose
proc restrict_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */SDF* */DFFHQx4*}]
}

proc load_stage {input} {
  set ::flow_scan_free 1
  read_db $input
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  restrict_cells
}
