# global router settings of the route, global-route and ECO stages

# The router takes the clock layers only for the trunk, so leaf nets and long signal nets went to M2 and M3,
# up to 46 ohm/um, and a leaf of a gated branch reached 200 ps of wire delay. Less room on M2 and M3 and a
# resistance-aware layer choice move them up: the leaf fell to 47 ps.
proc global_route_layers {} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.1
}

# The strips north and south of a hardened partition hold no cells, and the router ran nets that cross the
# partition through them on M2, as wires of 192 um with 830 ps of slew at sign-off. M2 to M4 are blocked there
# while the router runs, so that the crossings ride on M6 and M7 as the bus plan has them. A region adjustment
# left the top row of routing cells open, so the caller removes the blockages again before it writes the
# database.
#
# M6 keeps all its tracks, over the partition and beside it. Agc-r4's buses across the partition overflowed
# the 4 of 9 M6 tracks a routing cell that the router counted there, and its overflow iterations bent them from
# row to row on M7, up to twice their span and 424 ps of slew at the far buffer. M6 was then counted twice over
# (-1.0) and halved again outside the partitions, but any reduction of M6 underflows at the 334 routing-cell
# edges where the grid's via stacks leave no M6 track (GRT-0113): they wrapped to 65,531 tracks, and the
# router saw free room there in every route up to agc-r8. At no reduction M6 has no underflow.
proc partition_strips {block} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set strips {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} continue
    set box [$inst getBBox]
    foreach {low high} [list [$die yMin] [$box yMin] [$box yMax] [$die yMax]] {
      if {$high <= $low} continue
      foreach layer {M2 M3 M4} {
        lappend strips [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $low [$box xMax] $high]
      }
    }
    if {![llength $strips]} continue
    set_global_routing_layer_adjustment M6 0.0
  }
  return $strips
}
