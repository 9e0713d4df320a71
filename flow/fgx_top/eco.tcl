# fgx_top settings of the ECO on the routed database (flow/lib/eco.tcl)

# The stage runs up to four times (top.mk); the later rounds change no clock, so
# that their hold repair works on the clock arrivals that the first round's
# extraction gives. In eco_stage, the second round's clock changes left
# seven PCS endpoints 3.6 ps short of hold at FF. The third round is the
# second again, on the second's extraction.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# Client-stage and PCS-stage registers read up to 76 ps of clock slew at the
# typical corner in the first full pass, against 60 ps. Gates are upsized.
# A buffer is no longer moved to its sinks' middle: in eco_stage that moved
# a PCS-stage leaf driver into the channel between two groups of registers
# (30 sinks over 32 x 61 um, 73.8 then 110.5 ps). Such a leaf is split in
# two by eco_split_leaves below.
set eco_clock_slew_ps [expr {$eco_round == 1 ? 50 : 0}]
set eco_clock_upsize {ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set eco_clock_move_max_um 0.0

# Nets that cross a lane row read up to 736 ps against the 320 ps slew
# limit at SS in the first full pass; repair on the extracted wires keeps
# 15% in hand
set eco_repair_design 15

# Setup is repaired by sizing and Vt to 15 ps. Rerouting after the repair
# moved two scan outputs by up to 16 ps in trial runs of the stage on one
# database (scan_out[13] +14.9 ps in one, -1.0 ps in the other).
set eco_setup_margin 15

# Those nets join the south band, the middle channel and the north band.
# In eco_stage 55 pins still read over the limit at SS (worst 542 ps): BUFx2
# and BUFx3 drivers on about 120 um of M3 up a channel between lane columns
# or up the strip that the lane's abstract leaves free along its side edge.
# repair_design had placed its buffers on a straight line over the lane, and
# legalizing took them back to the lane's edge. Before repair_design, a
# buffer whose sinks read more than eco_span_slew_ps at SS on the extracted
# wires is upsized, one step of eco_span_sizes at a time, until they read
# less; from the second round on, what is still over gets a repeater
# (eco_span_repeaters).
set eco_span_slew_ps [expr {320.0 * (1.0 - $eco_repair_design / 100.0)}]
set eco_span_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set eco_span_um 40.0

# Lane clock pins against the registers. The tree stage balances them on
# placement estimates, and in the first full pass the routed registers came
# out 42 ps later at SS (29 ps at FF) while the lanes' feed lines did not
# move, which left the lanes 51 to 60 ps early against a limit of 45.5 ps.
# Each lane feed gets delay buffers towards a lead of lane_lead_ps at SS,
# as long as the lane stays early at FF.
set lane_lead_ps 20.0

# A functional patch changes logic alone: no clock, slew or setup step, so
# that every cell it does not name keeps its size and place. Hold is
# repaired only where it is missed, since the third round leaves some paths
# between 0 and eco_hold_margin that sign-off passes.
if {$eco_patch ne ""} {
  set eco_clock_slew_ps 0
  set eco_repair_design 0
  set eco_setup_margin ""
  set eco_hold_margin 0.0
}
proc eco_lane_lead {} {
  global lane_views lane_master lane_lead_ps
  source flow/lib/top_clock.tcl
  set block [ord::get_db_block]
  set insertions {}
  foreach corner {slow fast} {
    dict set insertions $corner [lindex [lane_insertion $lane_views/${lane_master}_$corner.lib core_clk 400] 0]
  }
  set registers [register_arrivals core_clk]
  set delay_cell BUFx2_ASAP7_75t_$::env(FLOP_VT_TAG)
  set steps {slow 16.0 fast 10.0}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set pin [$inst findITerm core_clk]
    set arrivals [pin_arrivals [sta_pin $pin]]
    set offsets {}
    foreach corner {slow fast} {
      dict set offsets $corner [expr {[dict get $arrivals $corner] + [dict get $insertions $corner] \
        - [lindex [dict get $registers $corner] 2]}]
    }
    set count [expr {int(round((-$lane_lead_ps - [dict get $offsets slow]) / [dict get $steps slow]))}]
    set fast_room [expr {int(floor(-[dict get $offsets fast] / [dict get $steps fast]))}]
    set count [expr {max(0, min($count, $fast_room))}]
    set feed ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set feed [$iterm getInst] }
    }
    puts [format "ECO lane clock: %s %.1f ps (SS) and %.1f ps (FF) from the registers' mean, %d delay buffers ahead of %s" \
      [$inst getName] [dict get $offsets slow] [dict get $offsets fast] $count [$feed getName]]
    if {$count > 0} {
      delay_feed $feed $count $delay_cell clock_lane_eco
    }
  }
}

# Centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock leaf that a buffer or a gate drives and whose sinks read a slow
# edge is split in two: its sinks are parted in two groups by location
# (two-means, seeded at the two ends of the longer side), a copy of the
# driver on the same inputs drives the second group from its middle, and
# the driver goes to the middle of the first group.
proc eco_split_leaves {slow_nets} {
  global moved reroute
  set block [ord::get_db_block]
  set count 0
  foreach entry $slow_nets {
    lassign $entry net worst
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] || [llength $sinks] < 4} continue
    set points {}
    foreach iterm $sinks { lappend points [inst_centre [$iterm getInst]] }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set values [lmap p $points {lindex $p $axis}]
    set centres [list [lindex $points [lsearch -exact $values [tcl::mathfunc::min {*}$values]]] \
      [lindex $points [lsearch -exact $values [tcl::mathfunc::max {*}$values]]]]
    for {set round 0} {$round < 20} {incr round} {
      set groups {{} {}}
      foreach p $points {
        set best 0
        set distances {}
        foreach c $centres {
          lappend distances [expr {abs([lindex $p 0] - [lindex $c 0]) + abs([lindex $p 1] - [lindex $c 1])}]
        }
        set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
        lset groups $side [concat [lindex $groups $side] [list $p]]
      }
      set next {}
      foreach group $groups {
        set n [llength $group]
        lappend next [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]]] / $n)}] \
          [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]]] / $n)}]]
      }
      if {$next eq $centres} break
      set centres $next
    }
    # The copy takes each of the driver's inputs (a gate's clock, enable
    # and test enable) from the same net
    set master [$driver getMaster]
    set name "clock_split_[$driver getName]"
    set copy [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_output"]
    $leaf setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $leaf setNonDefaultRule [$net getNonDefaultRule] }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        lappend inputs [$iterm getNet]
      }
    }
    [$copy getFirstOutput] connect $leaf
    set moves 0
    foreach iterm $sinks p $points {
      set c0 [lindex $centres 0]
      set c1 [lindex $centres 1]
      if {abs([lindex $p 0] - [lindex $c1 0]) + abs([lindex $p 1] - [lindex $c1 1]) <
          abs([lindex $p 0] - [lindex $c0 0]) + abs([lindex $p 1] - [lindex $c0 1])} {
        $iterm disconnect
        $iterm connect $leaf
        incr moves
      }
    }
    foreach inst [list $driver $copy] centre $centres {
      lassign $centre cx cy
      $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    lappend moved $driver $copy
    foreach n [concat $inputs [list $net $leaf]] { dict set reroute [$n getName] $n }
    puts [format "ECO clock split: %s %.1f ps at the typical corner, %d of %d sinks to %s" \
      [$net getName] $worst $moves [llength $sinks] $name]
    incr count
  }
  puts "ECO clock leaves split: $count"
}

# A driver's place on eco_span_sizes. A size that the list skips, such as
# the BUFx5 that the placer's repair gives, stands just below the next
# stronger size there. In release 1.2's first clean rebuild one BUFx5 span
# was passed over in all three rounds and read 320.3 ps at SS in sign-off.
proc span_size_index {family} {
  global eco_span_sizes
  set index [lsearch -exact $eco_span_sizes $family]
  if {$index >= 0} { return $index }
  if {![regexp {^BUFx(\d+)} $family -> drive]} { return -1 }
  set index 0
  foreach size $eco_span_sizes {
    regexp {^BUFx(\d+)} $size -> strength
    if {$strength > $drive} { return [expr {$index - 1}] }
    incr index
  }
  return -1
}

# Drivers of long spans, upsized on the extracted wires (see eco_span_slew_ps)
proc eco_span_drivers {} {
  global moved reroute eco_span_slew_ps eco_span_sizes eco_span_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set left 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(\w+)$} $master -> family vt]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [inst_centre $inst] x y
    set far 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [inst_centre [$iterm getInst]] sx sy
      set far [expr {max($far, (abs($sx - $x) + abs($sy - $y)) / double($dbu))}]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {$far < $eco_span_um} continue
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [pin_slew $pin slow])}] }
    if {$worst <= $eco_span_slew_ps} continue
    set start [span_size_index $family]
    if {$start < 0} continue
    set before $worst
    set now $master
    foreach size [lrange $eco_span_sizes [expr {$start + 1}] end] {
      set bigger [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      if {$bigger eq "NULL"} continue
      $inst swapMaster $bigger
      set now [$bigger getName]
      set worst 0.0
      foreach pin $pins { set worst [expr {max($worst, [pin_slew $pin slow])}] }
      if {$worst <= $eco_span_slew_ps} break
    }
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set n [$iterm getNet]
      if {$n ne "NULL" && [$n getSigType] ni {POWER GROUND}} { dict set reroute [$n getName] $n }
    }
    if {$worst > $eco_span_slew_ps} {
      incr left
      lappend ::span_left $net
    }
    puts [format "ECO span: %s %s to %s over %.0f um, %.1f to %.1f ps at SS" [$inst getName] $master $now $far $before $worst]
    incr count
  }
  puts "ECO span drivers upsized: $count, still over: $left"
}

# Midpoint of a routed net's longest straight segment, in database units
proc longest_segment_middle {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set best 0
  set middle {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} { set last {} }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        if {$length > $best} {
          set best $length
          set middle [list [expr {([lindex $point 0] + [lindex $last 0]) / 2}] [expr {([lindex $point 1] + [lindex $last 1]) / 2}]]
        }
      }
      set last $point
    }
  }
  return [list $best $middle]
}

# From the second round on, a span that upsizing left over eco_span_slew_ps gets
# a repeater at the middle of its longest routed segment, where that lies
# outside the lanes or along a lane's side edge: such routes run up the
# channels between lane columns, which have rows. Nets with one sink only.
proc eco_span_repeaters {nets} {
  global moved reroute
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes [$inst getBBox] }
  }
  set count 0
  set index 0
  foreach net $nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {$driver eq "" || [llength $sinks] != 1 || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} continue
    lassign [longest_segment_middle $net] length middle
    if {$length < 40 * $dbu} continue
    # The lane's abstract leaves a strip of M3 free along one side edge, and
    # most of these routes run up that strip: their repeater stands in the
    # channel next to it
    lassign $middle x y
    set inside 0
    foreach box $lanes {
      if {$x > [$box xMin] - $dbu && $x < [$box xMax] + $dbu && $y > [$box yMin] - $dbu && $y < [$box yMax] + $dbu} {
        if {$x < [$box xMin] + 2 * $dbu} {
          set x [expr {[$box xMin] - 2 * $dbu}]
        } elseif {$x > [$box xMax] - 2 * $dbu} {
          set x [expr {[$box xMax] + 2 * $dbu}]
        } else {
          set inside 1
        }
      }
    }
    if {$inside} {
      puts [format "ECO span repeater: %s left, its longest segment (%.0f um) runs over a lane" [$net getName] [expr {$length / double($dbu)}]]
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> vt
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]
    # A later round finds the earlier rounds' names taken: the next free one
    while {[$block findInst span_repeater_$index] ne "NULL" || [$block findNet span_repeater_${index}_output] ne "NULL"} { incr index }
    set name "span_repeater_$index"
    incr index
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_output"]
    set sink [lindex $sinks 0]
    $sink disconnect
    $sink connect $output
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    lappend moved $repeater
    foreach n [list $net $output] { dict set reroute [$n getName] $n }
    puts [format "ECO span repeater: %s at (%.1f, %.1f), middle of a %.0f um segment" [$net getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$length / double($dbu)}]]
    incr count
  }
  puts "ECO span repeaters: $count"
}

proc eco_level_clock {} {
  global eco_round slow_nets eco_patch
  if {$eco_patch ne ""} return
  set ::span_left {}
  if {$eco_round == 1} {
    if {[info exists slow_nets]} { eco_split_leaves $slow_nets }
    eco_lane_lead
  }
  eco_span_drivers
  if {$eco_round >= 2} { eco_span_repeaters $::span_left }
}

# The incremental global route of each round gets the route stage's rules
# at the lanes' side edges (flow/fgx_top/edges.tcl), so that the guides of
# the nets it routes again follow them too
source flow/fgx_top/edges.tcl
proc eco_level_route_setup {} { lane_edge_capacity }
