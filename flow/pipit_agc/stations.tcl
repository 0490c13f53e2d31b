# west station of the output bus
# The station is placed in a column against the partition's west halo, so that the 256-bit bus leaves the west
# band only as the wires from this station to the east station at the dout pins. Left free, the placer moved
# the station and half of the compensation into the east band (run agc-3).
set block [ord::get_db_block]
set partition [$block findInst u_fft]
set partition_x [[$partition getBBox] xMin]
set partition_y [[$partition getBBox] yMin]
set partition_top [[$partition getBBox] yMax]
set halo 1080

set station {}
foreach inst [$block getInsts] {
  if {[string match "u_dout_west/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend station $inst
  }
}
set station [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $station]
if {[llength $station] < 257} {
  error "west station: found [llength $station] cells, expected at least 257"
}

# occupied spans of the fixed cells (taps) in each row
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_span {taken y x_min x_max} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span left right
    if {$left < $x_max && $right > $x_min} {
      return 0
    }
  }
  return 1
}

# two cells in every other row, from the middle of the partition's height outwards
set rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $partition_y && $y < $partition_top} {
    lappend rows [list [expr {abs($y - ($partition_y + $partition_top) / 2)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set right_edge [expr {$partition_x - $halo}]
set placed 0
set index 0
foreach entry $rows {
  set row [lindex $entry 1]
  set y [lindex [$row getOrigin] 1]
  if {($y / [[$row getSite] getHeight]) % 2} {
    continue
  }
  set site [[$row getSite] getWidth]
  set x $right_edge
  set count 0
  while {$count < 2 && $index < [llength $station] && $x > $right_edge - 40 * $site * 10} {
    set inst [lindex $station $index]
    set width [[$inst getMaster] getWidth]
    set left [expr {(($x - $width) / $site) * $site}]
    if {[free_span $taken $y $left [expr {$left + $width}]]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $left [expr {$left + $width}]]
      incr index
      incr count
      set x $left
    } else {
      set x [expr {$left - $site}]
    }
  }
  if {$index >= [llength $station]} {
    break
  }
}
if {$index < [llength $station]} {
  error "west station: placed $index of [llength $station] cells"
}
puts "west station: [llength $station] cells against the partition at x [expr {$right_edge / 1000.0}] um"
