# A routed top in which every net of one bus within a band is moved onto its planned layers, M4 and M5, except
# its longest net, which is moved down to M2 and M3. Each segment keeps its centre line and its direction, and
# the vias are dropped. The bus plan check must report that bus with that net alone beyond pin access.
set bus $::env(BAD_BUS)
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# nets of the bus, as the check listed them
set names {}
set listing [open $::env(BAD_NETS)]
foreach line [split [read $listing] \n] {
  if {[regexp {^(\S+) (.+)$} $line -> listed name] && $listed eq $bus} {
    lappend names $name
  }
}
close $listing
if {![llength $names]} {
  error "make_bad: $::env(BAD_NETS) lists no net of $bus"
}

# segments of a wire as {level x1 y1 x2 y2} along their centre lines
proc segments {wire} {
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level == 0} continue
      set x_min [$shape xMin]
      set y_min [$shape yMin]
      set x_max [$shape xMax]
      set y_max [$shape yMax]
      set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
      if {$x_max - $x_min >= $y_max - $y_min} {
        set y [expr {($y_min + $y_max) / 2}]
        lappend found [list $level [expr {$x_min + $width / 2}] $y [expr {$x_max - $width / 2}] $y]
      } else {
        set x [expr {($x_min + $x_max) / 2}]
        lappend found [list $level $x [expr {$y_min + $width / 2}] $x [expr {$y_max - $width / 2}]]
      }
    }
  }
  return $found
}

set longest ""
set longest_length -1
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set length 0
  foreach segment [segments [$net getWire]] {
    lassign $segment level x1 y1 x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  if {$length > $longest_length} {
    set longest $net
    set longest_length $length
  }
}
if {$longest eq ""} {
  error "make_bad: no net of $bus carries a wire"
}

# a net's wire again with every segment from the given level up on the given pair, horizontal segments on the
# first level of the pair and vertical ones on the second
proc relayer {net from pair} {
  set moved [segments [$net getWire]]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $moved {
    lassign $segment level x1 y1 x2 y2
    if {$level >= $from} {
      set level [lindex $pair [expr {$x1 == $x2}]]
    }
    $encoder newPath [[[ord::get_db] getTech] findRoutingLayer $level] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
  }
  $encoder end
}

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  if {$net eq $longest} {
    relayer $net 4 {2 3}
  } else {
    relayer $net 1 {4 5}
  }
}
puts [format "lowered %s of %s, %.1f um of wire" [$longest getName] $bus [expr {$longest_length / 1000.0}]]
set chosen [open $::env(BAD_NET) w]
puts -nonewline $chosen [$longest getName]
close $chosen

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
