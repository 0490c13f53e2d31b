# The router reads kept wires back as its own and checks them in every tile of its first three passes, 6 minutes
# and 20 GB each on the partition. It also drops the taper of the clock nets' non-default rule at their pins,
# so their pin vias and patches break the rule's double spacing to the rails, which gave most of the 359 false
# violations of such a pass.
# So each kept wire is copied into special wiring, which the router takes as fixed metal, and the net's own wire
# is detached meanwhile. Its cell pins are disconnected too, since the router fails (signal 11) on cell pins of
# special signal nets, and its guides are set aside, since it refuses them on special nets (DRT-0218). A kept
# wire on M1 or M2 over a cell that was placed here would block that cell's pins, so its net is routed again.
# A net with a wire on M1 to M3 in one of the halo boxes keeps its wire unheld, so that the router can move it,
# unless it has a non-default rule.
proc hold_wires {block zones bucket {halo {}}} {
  set walk [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set held {}
  set blocked {}
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set shapes {}
    set blocking 0
    set near 0
    set rule [$net getNonDefaultRule]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set point [$shape cget -point]
          lappend shapes [list $via [$point getX] [$point getY]]
          set layer [[$via getBottomLayer] getName]
        } else {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set layer [[$box getTechLayer] getName]
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {!$near && $rule eq "NULL" && [dict size $halo] && $layer in {M1 M2 M3}} {
          set near [overlaps $halo $bucket $x1 $y1 $x2 $y2]
        }
        if {$blocking || [dict size $zones] == 0 || $layer ni {M1 M2}} continue
        set blocking [overlaps $zones $bucket $x1 $y1 $x2 $y2]
      }
    }
    if {$blocking} {
      odb::dbWire_destroy $wire
      lappend blocked [$net getName]
      continue
    }
    if {$near} {
      lappend kept [$net getName]
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      odb::dbSBox_create $special {*}$item NONE
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
    set terms [$net getITerms]
    foreach term $terms {
      $term disconnect
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $terms $guides
  }
  return [list $held $blocked $kept]
}

# whether a box overlaps one in the bucketed boxes
proc overlaps {boxes bucket x1 y1 x2 y2} {
  for {set x [expr {$x1 / $bucket}]} {$x <= $x2 / $bucket} {incr x} {
    for {set y [expr {$y1 / $bucket}]} {$y <= $y2 / $bucket} {incr y} {
      if {![dict exists $boxes $x,$y]} continue
      foreach box [dict get $boxes $x,$y] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc release_wires {held} {
  foreach {net wire terms guides} $held {
    release_one $net $wire $terms $guides
  }
}

# the held net whose disconnected pins include an instance pin
proc held_net {held iterm} {
  foreach {net wire terms guides} $held {
    if {$iterm in $terms} {
      return $net
    }
  }
  return NULL
}

# releases one net and returns the list of those still held
proc release_net {held net} {
  set rest {}
  foreach {other wire terms guides} $held {
    if {$other eq $net} {
      release_one $net $wire $terms $guides
    } else {
      lappend rest $other $wire $terms $guides
    }
  }
  return $rest
}

proc release_one {net wire terms guides} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
  foreach term $terms {
    $term connect $net
  }
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
}
