source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_hold.tcl
load_stage $build/eco.odb
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set report [open $build/reports/eco.rpt a]
set round $::env(ECO_ROUND)

proc record {label value} {
  puts "eco: $label $value"
  puts $::report [format "%-34s %s" $label $value]
  flush $::report
}

set channel [open $build/reports/eco_nets.txt]
set nets [split [string trim [read $channel]] \n]
close $channel

# the nets left free around the changes may have moved too, so their wires are checked as well
set checked $nets
if {[file exists $build/reports/eco_free.txt]} {
  set channel [open $build/reports/eco_free.txt]
  set checked [concat $nets [split [string trim [read $channel]] \n]]
  close $channel
}

# The router reads the design once a session, so a session either checks or routes.
if {$::env(ECO_STEP) eq "route"} {
  set channel [open $build/reports/eco_check.txt]
  set found [split [string trim [read $channel]] \n]
  close $channel

  # every signal net in those markers is routed again among the held wires, with the guides that it has
  set changed {}
  foreach marker $found {
    foreach name [lindex $marker 0] {
      set net [$block findNet $name]
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  set changed [lsort -unique $changed]
  record "nets routed again, route $round" [llength $changed]
  lassign [hold_wires $block {} 2000] held blocked
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
  release_wires $held
  set violations [regexp -all -line {^violation type:} [read [open $build/reports/eco_drc.rpt]]]
  record "routing violations, route $round" $violations
  if {$violations > 0} {
    error "eco: the second route has $violations violations"
  }
  if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
  }
  set channel [open $build/reports/eco_nets.txt w]
  puts $channel [join [lsort -unique [concat $nets $changed]] \n]
  close $channel
  global_connect
  write_db $build/eco.odb
  exit
}

# Markers of the router's checker that name a wire of the nets routed by the ECO stage, in windows of 32 um
# that overlap by 1 um. Markers on the edges of a window or of the checker's own tiles of 7 gcells are false
# and left out.

set window 32000
set walk [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set windows {}
foreach name $checked {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set box [$shape cget -shape]
      for {set x [expr {[$box xMin] / $window}]} {$x <= [$box xMax] / $window} {incr x} {
        for {set y [expr {[$box yMin] / $window}]} {$y <= [$box yMax] / $window} {incr y} {
          dict set windows $x,$y 1
        }
      }
    }
  }
}

set grid [[$block getGCellGrid] getGridX]
set tile [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
set dbu [$block getDbUnitsPerMicron]
set found {}
foreach key [dict keys $windows] {
  lassign [split $key ,] x y
  set box [list [expr {$x * $window - 1000}] [expr {$y * $window - 1000}] \
    [expr {($x + 1) * $window + 1000}] [expr {($y + 1) * $window + 1000}]]
  drt::check_drc -box $box -output_file $build/reports/eco_check.rpt
  set channel [open $build/reports/eco_check.rpt]
  set text [read $channel]
  close $channel
  lassign $box bx1 by1 bx2 by2
  foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    if {![llength [lmap name $names {if {$name in $checked} {set name} continue}]]} continue
    set edge 0
    foreach {low high lower upper} [list $x1 $x2 $bx1 $bx2 $y1 $y2 $by1 $by2] {
      foreach value [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]] {
        set gap [expr {$value % $tile}]
        if {$gap < 100 || $tile - $gap < 100 || $value - $lower < 200 || $upper - $value < 200} {
          set edge 1
        }
      }
    }
    if {!$edge} {
      lappend found [list $names [list $x1 $y1 $x2 $y2]]
    }
  }
}

set found [lsort -unique $found]
record "violations at held wires, check $round" [llength $found]
set channel [open $build/reports/eco_check.txt w]
puts $channel [join $found \n]
close $channel
