# Global-route capacity at the lanes' side edges, for the top's route stage
# (flow/fgx_top/route.tcl) and its ECO's incremental route
# (flow/fgx_top/eco.tcl)
#
# The lane's obstruction reaches its pin edge on M6, so a global-route cell
# that straddles that edge holds only the channel's part of it. The global
# router planned M6 jogs of spans there, and the detailed router shorted two
# of them into u_lane7 and could not route them otherwise. Those cells get
# no M6 capacity.
#
# An M6-M7 via on an M7 track within 59 nm of a lane's side edge reaches
# into the M6 obstruction there (the lane's own at its pin edge, the
# strip's at the other) with its enclosure. The detailed router ended on
# such vias, on M7 wires that the guides had led along the edge (run record
# top_eco_pin_edges), and obstructing V6 there did not keep it from them.
# The cells that straddle either side edge get no M7 capacity. An edge at
# the die's edge, where nothing routes, is left out: the global router
# refuses a region outside its grid (GRT-0066).
proc lane_edge_capacity {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_edges 0
  set side_edges 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set edges [dict create [$box xMin] {} [$box xMax] {}]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
      if {[$obstruction xMax] != [$master getWidth]} continue
      dict lappend edges [expr {$mirrored ? [$box xMin] : [$box xMax]}] M6
      incr pin_edges
    }
    foreach edge [dict keys $edges] {
      set layers [dict get $edges $edge]
      if {$edge - [$die xMin] >= $dbu && [$die xMax] - $edge >= $dbu} {
        lappend layers M7
        incr side_edges
      }
      foreach layer $layers {
        set_global_routing_region_adjustment [list [expr {($edge - $dbu) / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {($edge + $dbu) / double($dbu)}] \
          [expr {[$box yMax] / double($dbu)}]] -layer $layer -adjustment 1.0
      }
    }
  }
  puts "lane pin edges without M6 capacity: $pin_edges, side edges without M7 capacity: $side_edges"
}
