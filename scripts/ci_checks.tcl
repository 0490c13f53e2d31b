source [file dirname [info script]]/../flow/scripts/load.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# the signoff SDC, read as signoff reads it; ci_flow.sh fails on any object it names that is not found
read_db $build/placed.odb
puts "ci_checks: reading $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "sdc: $message"
}
puts "ci_checks: read"
source $platform/setRC.tcl
estimate_parasitics -placement

# every endpoint and port constrained
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    fail "constrained: $line"
  }
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# macros placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "macros: none found"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "supply: [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply: $net $message"
  }
}

if {$failures} {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: pass"
