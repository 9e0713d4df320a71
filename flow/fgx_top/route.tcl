# fgx_top global route, with overflow and timing judged on its wires
source flow/lib/common.tcl
source flow/fgx_top/setup.tcl

set ::clock_tree_built 1
load_stage $build/4_cts.odb
set_propagated_clock [all_clocks]
puts "lane views: $lane_views"
set block [ord::get_db_block]

# The lane's timing views give its pins no slew limit, so repair left the
# nets into the lanes' east-edge inputs at up to 1,247 ps. Every pin is held
# to the cells' 320 ps, as sign-off holds the lane's own input cells.
set_max_transition 320 [current_design]

# Connections that must go round a lane
#
# A sink in the same lane row as its driver but on the far side of a lane
# can only be reached through a band or the middle channel, since the lane
# takes every horizontal layer. The repair's incremental route stopped on
# such a net (GRT-0183, heap underflow in the 3D maze router) when it put a
# buffer in the channel beside the lane, which left a net whose box lies
# over the lane. Each of these connections gets a repeater at both corners
# of its way round, in the band or channel, so that every net's box holds
# a path, and the repair's buffers on the three legs stay in channels.
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend lane_boxes [$inst getBBox] }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc crossed_lane {x0 y0 x1 y1} {
  global lane_boxes dbu
  set edge [expr {$dbu / 2}]
  foreach box $lane_boxes {
    if {$y0 <= [$box yMin] || $y0 >= [$box yMax] || $y1 <= [$box yMin] || $y1 >= [$box yMax]} continue
    if {min($x0, $x1) <= [$box xMin] + $edge && max($x0, $x1) >= [$box xMax] - $edge} { return $box }
  }
  return ""
}

# Corner of the way round: the pin's own x, moved off a lane edge into the
# channel, at the middle of the band or channel next to the row
proc corner_x {x} {
  global lane_boxes dbu
  foreach box $lane_boxes {
    if {abs($x - [$box xMax]) < $dbu} { return [expr {[$box xMax] + 2 * $dbu}] }
    if {abs($x - [$box xMin]) < $dbu} { return [expr {[$box xMin] - 2 * $dbu}] }
  }
  return $x
}
proc corner_y {box y0 y1} {
  global lane_boxes die
  set above [$die yMax]
  set below [$die yMin]
  foreach other $lane_boxes {
    if {[$other yMin] >= [$box yMax]} { set above [expr {min($above, [$other yMin])}] }
    if {[$other yMax] <= [$box yMin]} { set below [expr {max($below, [$other yMax])}] }
  }
  set up [expr {2 * [$box yMax] - $y0 - $y1}]
  set down [expr {$y0 + $y1 - 2 * [$box yMin]}]
  if {$up <= $down} { return [expr {([$box yMax] + $above) / 2}] }
  return [expr {([$box yMin] + $below) / 2}]
}
proc add_repeater {net loads x y master} {
  set block [ord::get_db_block]
  set name "lane_corner_[incr ::corner_repeaters]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}
set corner_repeaters 0
set corner_nets 0
set corner_master BUFx4_ASAP7_75t_$::env(FLOP_VT_TAG)
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found xd yd
  if {!$found} continue
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found xs ys
    if {!$found} continue
    set box [crossed_lane $xd $yd $xs $ys]
    if {$box eq ""} continue
    dict lappend groups [expr {int([corner_y $box $yd $ys])}] $iterm
  }
  if {![dict size $groups]} continue
  incr corner_nets
  dict for {y loads} $groups {
    set first [add_repeater $net $loads [corner_x $xd] $y $corner_master]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found xs ys
      add_repeater $first [list $iterm] [corner_x $xs] $y $corner_master
    }
  }
}
puts "lane corners: $corner_nets nets, $corner_repeaters repeaters"
if {$corner_repeaters} {
  detailed_placement
  check_placement
}

# Lane edge strips
#
# The lane's abstract leaves a strip of 0.817 um free on M1 to M6 along
# the edge that has no pins. The top's routes ran up that strip on M5, and
# their vias came within spacing of the lane's obstruction (five markers
# that the router did not clear in 55 passes). The strip is obstructed at
# the top on each of the lane's layers.
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    if {$mirrored} {
      set x0 [expr {[$box xMax] - [$obstruction xMax]}]
      set x1 [expr {[$box xMax] - [$obstruction xMin]}]
    } else {
      set x0 [expr {[$box xMin] + [$obstruction xMin]}]
      set x1 [expr {[$box xMin] + [$obstruction xMax]}]
    }
    foreach {left right} [list [$box xMin] $x0 $x1 [$box xMax]] {
      if {$right - $left <= 0 || $right - $left > $dbu} continue
      odb::dbObstruction_create $block $layer $left [$box yMin] $right [$box yMax]
      incr strips
    }
  }
}
puts "lane edge strips obstructed: $strips"

# No M6 capacity at the lanes' pin edges, and no M7 capacity at either
# side edge (flow/fgx_top/edges.tcl)
source flow/fgx_top/edges.tcl
lane_edge_capacity

# Signals on M2 to M7 and clocks from M4 up. M8 and M9 carry only the grid,
# and the M7 reservation stands in the database as obstructions.
#
# The global router treats the top routing layer as blocked over a block
# that obstructs every layer below it. With M7 on top it gave M7 no
# capacity over the lanes (274,389 resources, against 538,489 with a layer
# above it), and nearly every span across a lane row went up a channel
# between lane columns on M3 instead. M8 is therefore given to the router
# with no capacity, which keeps signals off it and leaves M7 open over the
# lanes. Detailed routing stops at M7 (final.tcl). M7 takes no derating of
# its own, since the reservation and the straps already hold most of it.
set_routing_layers -signal $min_route_layer-$router_top_layer -clock $min_clock_layer-$router_top_layer
foreach {layer adjustment} [list M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0 $router_top_layer 1.0] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose -resistance_aware
estimate_parasitics -global_routing

# The repairs' incremental routes run without the resistance-aware mode:
# with it, the 3D maze router stopped on a repaired span (GRT-0183, heap
# underflow). Spans keep the layers of the first route.
grt::set_resistance_aware 0
report_stage 5_1_global_route_before_repair

# Spans: nets whose driver and a sink lie on opposite sides of a lane row
proc crosses_row {y0 y1} {
  global bottoms tops
  foreach bottom $bottoms top $tops {
    if {min($y0, $y1) < $bottom && max($y0, $y1) > $top} { return 1 }
  }
  return 0
}
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend bottoms [[$inst getBBox] yMin]
  lappend tops [[$inst getBBox] yMax]
}
set bottoms [lsort -integer -unique $bottoms]
set tops [lsort -integer -unique $tops]
set span_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set sink_ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {[$iterm isOutputSignal]} { set driver [list [[$iterm getInst] getName] $y] } elseif {[$iterm isInputSignal]} { lappend sink_ys $y }
  }
  if {$driver eq ""} continue
  foreach y $sink_ys {
    if {[crosses_row [lindex $driver 1] $y]} {
      lappend span_drivers [lindex $driver 0]
      break
    }
  }
}

# Repair on the routed wires, with the tree stage's hold margin
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60

# Legalizing moves cells, whose nets are then routed again
global_route -start_incremental

# A span crosses a lane on about 110 um of M7. Its driver, in a band or in
# the middle channel, is upsized one step at a time until its sinks read
# span_slew_ps at SS: repair_design leaves such spans at up to 272 ps. The
# swaps come after the repair commands, since a swap made between
# estimate_parasitics and a repair command stops that command (EST-0104),
# and the router routes the swapped nets again below.
set span_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8}
set span_slew_ps 220.0
proc worst_sink_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}
set upsized 0
set still_over 0
foreach name [lsort -unique $span_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(BUF\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> family vt]} continue
  set start [lsearch -exact $span_sizes $family]
  if {$start < 0 || [worst_sink_slew $inst] <= $span_slew_ps} continue
  foreach size [lrange $span_sizes [expr {$start + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    if {[worst_sink_slew $inst] <= $span_slew_ps} break
  }
  if {[worst_sink_slew $inst] > $span_slew_ps} { incr still_over }
  incr upsized
}
puts "span drivers: [llength [lsort -unique $span_drivers]], upsized: $upsized, still over $span_slew_ps ps: $still_over"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# Upsized drivers and spans routed again can leave setup or hold short:
# with the lane edges obstructed, an AXI read path through two corner
# repeaters read -59.7 ps after that route
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement -verbose

global_connect
report_stage 5_1_global_route
save_stage 5_1_global_route
