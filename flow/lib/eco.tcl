# ECO on the routed, filled and extracted database: clock leaves whose sinks
# read a slow edge at the typical corner, setup by sizing, then hold buffers.
# Only the changed cells move; their nets and their neighbours' nets are
# routed again. The level's own settings stand in flow/LEVEL/eco.tcl.
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set eco_clock_slew_ps 0
set eco_setup_margin ""
set eco_clock_upsize {}
set eco_clock_move_um 8.0
set eco_clock_move_max_um 30.0
set eco_repair_design 0
set eco_patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : ""}]
if {[file exists flow/$::env(LEVEL)/eco.tcl]} { source flow/$::env(LEVEL)/eco.tcl }
if {$eco_patch ne ""} { source flow/lib/patch.tcl }

# A route that ends on markers of its own is tried again in a session of
# its own, on the database that the last session saved (ECO_RESUME 1 and 2,
# flow/lib/eco_sessions.sh): see the route below
set eco_resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : 0}]
set eco_resumes 2

set ::clock_tree_built 1
read_db [expr {$eco_resume ? "$build/6_final.odb" : "$build/6_1_fill.odb"}]
source $build/macros.tcl
# Three corners, each with its own read of the SPEF: the clock slew limit
# is judged at the typical corner, setup at the slow and hold at the fast
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $macro_libs] { read_liberty -corner $corner $lib }
  if {[info exists lane_views]} { read_liberty -corner $corner $lane_views/${lane_master}_$corner.lib }
}
read_sdc $::sdc
set_parasitic_estimates
set_flow_dont_use
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} { read_spef -corner $corner $build/6_1_fill.spef }

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {!$eco_resume} { puts [format "before the ECO: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints" \
  $setup_before [sta::endpoint_violation_count max] $hold_before [sta::endpoint_violation_count min]] }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
# A functional patch routes again only the nets of cells within half a
# micron of its own: with 2 um its session routed 820 nets, and those beside
# the trunk wire from clock_middle_west added 4.2 fF and 7 ps to it, which
# flat timing read as hold -1.6 ps at FF at lane 0's client-stage registers
set eco_reach_um [expr {$eco_patch ne "" ? 0.5 : 2.0}]
set eco_marker_reach_um 1.0
# Passes of the ECO's detailed route. In the top's first round on the route
# of top_m7_corners the last two markers stood from the sixth pass to the
# 64th in three runs (about 20 minutes); what 32 passes leave goes to a new
# session that frees the nets near it.
set eco_route_passes 32

# A Vt swap keeps a cell's outline and pins and needs no new routing, but
# the incremental global route drops the wires of every net whose cells it
# sees change: in the clean build 28 swaps cost a route of 420 nets, an hour
# at 8 threads. With ECO_PLAN_OUT, a first session repairs setup, writes the
# cells that it changed and stops. With ECO_PLAN, this session makes that
# plan's Vt swaps before the incremental route starts and its other changes
# inside it, and repairs no setup of its own.
set plan_out [expr {[info exists ::env(ECO_PLAN_OUT)] ? $::env(ECO_PLAN_OUT) : ""}]
set plan_resizes {}
set plan_swaps 0
if {!$eco_resume && [info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) ne ""} {
  set file [open $::env(ECO_PLAN)]
  foreach line [split [read -nonewline $file] "\n"] {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} { error "ECO plan: $name is not a $old" }
    if {[regsub {_ASAP7_75t_\w+$} $old ""] eq [regsub {_ASAP7_75t_\w+$} $new ""]} {
      $inst swapMaster [[ord::get_db] findMaster $new]
      incr plan_swaps
    } else {
      lappend plan_resizes $inst $new
    }
  }
  close $file
  set eco_setup_margin ""
  puts [format "ECO plan: %d Vt swaps without new routing, %d cells to resize, setup now %.1f ps" \
    $plan_swaps [expr {[llength $plan_resizes] / 2}] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
# Incremental routing starts ahead of the edits, whose callbacks mark the
# nets that it must route again
remove_fillers
# A level may give the global router a layer above its top one, with no
# capacity, so that the top layer keeps its capacity over hardened blocks
set router_top $max_route_layer
if {[info exists router_top_layer]} { set router_top $router_top_layer }
set_routing_layers -signal $min_route_layer-$router_top -clock $min_clock_layer-$router_top
if {$router_top ne $max_route_layer} { set_global_routing_layer_adjustment $router_top 1.0 }
# A level's own capacity rules for the incremental route
if {[info commands eco_level_route_setup] ne ""} { eco_level_route_setup }
if {!$eco_resume} { global_route -start_incremental }
set existing [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved {}
set reroute [dict create]
set routed_nets [dict create]
foreach {inst new} $plan_resizes { $inst swapMaster [[ord::get_db] findMaster $new] }

# Worst of rise and fall slew at one corner, from report_slews
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  catch {report_slews -scenes $corner -digits 2 [get_pins $pin]}
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {all value} [regexp -all -inline {:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Signal nets of the cells within reach_um (and half a row) of any of insts
proc nets_near {insts reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round($reach_um * $dbu)}]
  set reach_y [expr {round(0.6 * $dbu)}]
  set areas {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      # A patch keeps the tree's wires: on the release run's top, a leaf
      # routed again beside the patch's cells came out 15 ps later at the
      # client-stage registers, and 16 of them missed hold by up to 5 ps
      if {$::eco_patch ne "" && [$net getSigType] eq "CLOCK"} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Hold a net's wire as special wiring, which the router leaves as it is.
# The wire waits as the net's global wire, and its guides in held_guides,
# since the router reads a special net's guides too. Segments and vias come
# from the path iterator. Patches (RECT) take their layer and origin from
# the decoder and their corners from the wire's own entries, because the
# decoder's getRect returns through references, which Tcl cannot pass.
proc hold_net {net} {
  set wire [$net getWire]
  set boxes {}
  set vias {}
  set items [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $items begin $wire
  while {[$items getNextPath $path]} {
    while {[$items getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $item]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend vias [list $via [$point getX] [$point getY]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      lassign $patch x0 y0 x1 y1
      lassign $point x y
      lappend boxes [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  # The router reads a special box as a path of even width and stops on a
  # box that is odd both ways (DRT-0102): such a net stays an ordinary one
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} { return 0 }
  }

  set copy [odb::dbWire_create $net 1]
  $copy append $wire
  odb::dbWire_destroy $wire
  # Boxes of shape type NONE would be extended by half a width at each end
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  }
  foreach via $vias {
    lassign $via via x y
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set ::held_guides [$net getName] $guides
  $net clearGuides
  $net setSpecial
  return 1
}

# Give a held net its wire and guides back
proc release_net {net} {
  $net clearSpecial
  $net destroySWires
  set copy [$net getGlobalWire]
  set wire [odb::dbWire_create $net]
  $wire append $copy
  odb::dbWire_destroy $copy
  foreach entry [dict get $::held_guides [$net getName]] {
    lassign $entry layer via_layer box congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  dict unset ::held_guides [$net getName]
}

# Markers of the ECO's detailed route, each {class x0 y0 x1 y1} in
# microns. The class is mine on a net that the ECO routed, rule for a
# spacing marker between such a net and a tree net that carries the
# double-spacing rule (sign-off's DRC judges it by the LEF's spacing), and
# untouched between nets that it left as they were. The router also marks
# the tree's nets against that rule on M1 and M2 where it leaves them as
# they were, which the full route had passed: in the first clean build the
# lane's ECO ended with 194 markers, all of them spacing against such a
# rule, 5 of them touching a net that it had routed. Every marker must be
# read.
proc eco_markers {report routed_nets} {
  set block [ord::get_db_block]
  set markers {}
  if {![file exists $report]} { return $markers }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {all type sources x0 y0 x1 y1} [regexp -all -inline -line \
    {^\s*violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set mine 0
    set ruled 0
    set names {}
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      lappend names $name
      if {[dict exists $routed_nets $name]} { set mine 1 }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} { set ruled 1 }
    }
    if {!$mine} {
      set class untouched
    } elseif {$ruled && [string trim $type] eq "Metal Spacing"} {
      set class rule
    } else {
      set class mine
    }
    lappend markers [list $class $x0 $y0 $x1 $y1 $names]
  }
  set listed [regexp -all -line {^\s*violation type:} $text]
  if {[llength $markers] != $listed} { error "read [llength $markers] of the $listed markers in $report" }
  return $markers
}

# Signal nets whose guides, or whose held wire's guides, pass any of areas
# (boxes in database units)
proc nets_guided_through {areas} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    if {[dict exists $::held_guides [$net getName]]} {
      foreach entry [dict get $::held_guides [$net getName]] { lappend boxes [lindex $entry 2] }
    }
    foreach box $boxes {
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
          dict set nets [$net getName] $net
          break
        }
      }
      if {[dict exists $nets [$net getName]]} break
    }
  }
  return $nets
}

# Pin access is cleared on every cell and worked out afresh by the router
# before the ECO's route. With the nets held it finds access for
# fewer pins than the full route did, and writing that over the old catalog
# crashed it (signal 11 in dbITerm::setAccessPoint).
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set last_index -1
  set masters [dict create]
  foreach inst [$block getInsts] {
    set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  foreach master [dict values $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $last_index} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
}

# The ECO's detailed route of the freed nets, every other net held. The
# router can stop on a pin of an untouched net that has lost its access
# point next to a changed cell (DRT-1231). That pin's cell and its
# neighbours then lose their wires too, and the route is run again.
proc eco_route {} {
  global build block held routed_nets eco_reach_um min_route_layer max_route_layer min_clock_layer
  clear_pin_access
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
    set failed [catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter $::eco_route_passes -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt >= 4 || ![llength $pins]} { error $message }
    set stuck {}
    foreach {all pin} $pins {
      set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
      if {$inst ne "NULL"} { lappend stuck $inst }
    }
    set freed [nets_near $stuck $eco_reach_um]
    set routed_nets [dict merge $routed_nets $freed]
    foreach net [dict values $freed] {
      if {[dict exists $held [$net getName]]} {
        release_net $net
        dict unset held [$net getName]
      }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, [dict size $freed] more nets freed"
  }
}

if {!$eco_resume} {

# 1. Clock leaves. A net of the tree whose sink reads more than
# eco_clock_slew_ps at the typical corner gets its driver upsized (a gate by
# the level's map) or, where the driver stands 8 to 30 um from its sinks,
# moved to their middle; the net is routed again either way.
if {$eco_clock_slew_ps > 0 && $plan_out eq ""} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  set seen [dict create]
  set slow_nets {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # Sign-off holds the registers' and macros' clock pins to the limit
      if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set worst [expr {max($worst, [pin_slew $name typical])}]
      }
    }
    if {$worst > $eco_clock_slew_ps} { lappend slow_nets [list $net $worst] }
  }
  foreach entry $slow_nets {
    lassign $entry net worst
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      puts [format "ECO clock: %s %.1f ps, driven by a port, routed again" [$net getName] $worst]
      dict set reroute [$net getName] $net
      continue
    }
    set master [[$driver getMaster] getName]
    set action "routed again"
    set family [regsub {_ASAP7_75t_.*} $master ""]
    if {[dict exists $eco_clock_upsize $family]} {
      set bigger [string map [list $family [dict get $eco_clock_upsize $family]] $master]
      $driver swapMaster [[ord::get_db] findMaster $bigger]
      set action "$master to $bigger"
      lappend moved $driver
    } else {
      # Middle of the sinks' bounding box
      set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      }
      set box [$driver getBBox]
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {(abs($dx) + abs($dy)) / double($dbu)}]
      # A feed far from its registers stays on its tap, since moving it
      # would lengthen the spine that the other taps share
      if {$distance > $eco_clock_move_max_um} {
        set action [format "%s left %.1f um from its sinks' middle, routed again" $master $distance]
      } elseif {$distance > $eco_clock_move_um} {
        lassign [$driver getLocation] lx ly
        $driver setLocation [expr {round($lx + $dx)}] [expr {round($ly + $dy)}]
        $driver setPlacementStatus PLACED
        set action [format "%s moved %.1f um to its sinks' middle" $master $distance]
        lappend moved $driver
      }
    }
    foreach iterm [$driver getITerms] {
      set n [$iterm getNet]
      if {$n ne "NULL" && [$n getSigType] ni {POWER GROUND}} { dict set reroute [$n getName] $n }
    }
    puts [format "ECO clock: %s %.1f ps at the typical corner, %s" [$net getName] $worst $action]
  }
  puts "ECO clock nets: [llength $slow_nets]"
}

# Level's own clock step, if any
if {[info commands eco_level_clock] ne "" && $plan_out eq ""} { eco_level_clock }

# Level's own repair ahead of the resizer's, if any
if {[info commands eco_level_repair] ne "" && $plan_out eq ""} { eco_level_repair }

# 2. Slew and capacitance on the extracted wires, then setup by sizing and
# Vt only: the routed nets keep their buffers
if {$eco_repair_design && $plan_out eq ""} {
  repair_design -slew_margin $eco_repair_design -cap_margin $eco_repair_design
}
if {$eco_setup_margin ne "" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
}
if {$plan_out ne ""} {
  set file [open $plan_out.tmp w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $file [list $name [dict get $masters $name] [[$inst getMaster] getName]]
      incr count
    }
  }
  close $file
  file rename -force $plan_out.tmp $plan_out
  puts [format "ECO plan: %d cells changed, setup %.1f ps" $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  exit
}

# 3. A functional patch: its cells and rewired pins join the changed cells
# and nets below, and hold is repaired on its paths too
if {$eco_patch ne "" && !$eco_resume} { patch_apply $eco_patch }

# 4. Hold buffers
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning
}

set added {}
set resized 0
set swapped 0
set swapped_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && [lsearch -exact $moved $inst] < 0} {
    # A swap of Vt alone keeps the cell's outline and pins, but the
    # incremental global route drops its nets' wires: they are routed again
    if {[regsub {_ASAP7_75t_\w+$} [dict get $masters $name] ""] eq [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]} {
      incr swapped
      lappend swapped_insts $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] $net }
      }
    } else {
      lappend moved $inst
      incr resized
    }
  }
}
puts "ECO buffers: [llength $added], cells resized by timing repair: $resized, Vt swaps: $swapped"
set changed [concat $added $moved]

# Markers that the detailed route left: their nets and the nets of the cells
# beside them are routed again with the ECO's own
set route_markers 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
  set file [open $build/reports/5_2_route_drc.rpt]
  set text [read $file]
  close $file
  set areas {}
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline -line \
    {^\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr route_markers
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.*)$} $source -> name] && [set net [$block findNet $name]] ne "NULL"} {
        dict set reroute $name $net
      }
    }
    lappend areas [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {
      expr {round($value * $dbu)}
    }]
  }
  if {$route_markers != [regexp -all -line {^\s*violation type:} $text]} {
    error "read $route_markers of the markers in 5_2_route_drc.rpt"
  }
  set beside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
        lappend beside $inst
        break
      }
    }
  }
  foreach {name net} [nets_near $beside $eco_reach_um] { dict set reroute $name $net }

  # A marker at a lane's edge has no cell beside it. There the nets whose
  # guides pass the marker are freed too, and the marker's own nets get new
  # guides: in the top's first run a short on M6 at u_lane7's pin edge came
  # back in the ECO on the same guides with every neighbour held.
  set marker_nets [dict keys $reroute]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $reroute [$net getName]]} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set crossed 0
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
          set crossed 1
          break
        }
      }
      if {$crossed} {
        dict set reroute [$net getName] $net
        break
      }
    }
  }
  foreach name $marker_nets {
    set net [dict get $reroute $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    $driver disconnect
    $driver connect $net
  }
  puts "ECO markers of the detailed route: $route_markers, [llength $beside] cells beside them,\
    [expr {[dict size $reroute] - [llength $marker_nets]}] nets whose guides pass them"
}

if {[llength $changed] || [dict size $reroute]} {
  # Only the new, resized and moved cells move when they are legalized
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $existing $name]
    }
  }

  # The nets of the changed cells and of their neighbours lose their wires
  # and are routed again. With only the buffers' own nets freed, the router
  # found a neighbour's pin without an access point (DRT-1231) and 200
  # spacing markers that it did not clear. A Vt swap's neighbours count
  # too: in the clean build the router stopped on a pin beside one, and the
  # retry cost a second route of the whole block.
  set touched [nets_near [concat $changed $swapped_insts] $eco_reach_um]
  foreach name [dict keys $reroute] { dict set touched $name [dict get $reroute $name] }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set routed_nets $touched
  puts "ECO nets rerouted: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt

  # Every other net is held as special wiring while the router works, so
  # that it routes the freed nets alone and checks them against fixed
  # shapes. As ordinary nets, the untouched wires were read into every pass,
  # and the tree's nets came back with markers at their pins: the full route
  # narrows their double-spacing rule to the LEF's spacing at each pin, and
  # the database keeps no trace of that. A session that changed nothing
  # found 233 such markers on M1 and M2 in the signed-off lane, and its ECO
  # routed 29 nets in 58 minutes, most of them spent clearing those.
  set held [dict create]
  set ::held_guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[dict exists $routed_nets [$net getName]]} continue
    if {[hold_net $net]} { dict set held [$net getName] $net }
  }
  puts "ECO nets held: [dict size $held]"

  eco_route
  foreach net [dict values $held] { release_net $net }
} else {
  global_route -end_incremental
  file delete -force $build/reports/6_eco_drc.rpt
}

} else {
  # The last session's route ended on markers of its own that its 64
  # passes could not clear with every neighbour held: in the top's first
  # round on the route of top_m7_corners, M6-M7 vias on the M7 track 24 nm
  # beside a lane's pin edge, whose M6 enclosure reached 3 nm into the
  # lane. The nets whose guides pass within eco_marker_reach_um of such a
  # marker are freed and routed again, with every other net held. This
  # takes a session of its own: a second detailed_route in one session
  # stopped on DRT-0218 for nets that the first had held (run record
  # top_eco_pin_edges).
  set routed_nets [dict create]
  set file [open $build/reports/6_eco_routed.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of 6_eco_routed.txt is not in the database" }
    dict set routed_nets $name $net
  }
  close $file
  set areas {}
  set marker_nets {}
  foreach marker [eco_markers $build/reports/6_eco_drc.rpt $routed_nets] {
    lassign $marker class x0 y0 x1 y1 names
    if {$class ne "mine"} continue
    lappend areas [lmap value [list [expr {$x0 - $eco_marker_reach_um}] [expr {$y0 - $eco_marker_reach_um}] \
      [expr {$x1 + $eco_marker_reach_um}] [expr {$y1 + $eco_marker_reach_um}]] { expr {round($value * $dbu)} }]
    foreach name $names {
      if {[dict exists $routed_nets $name]} { lappend marker_nets $name }
    }
  }
  file rename -force $build/reports/6_eco_drc.rpt $build/reports/6_eco_drc.session$eco_resume.rpt
  set ::held_guides [dict create]
  set freed [nets_guided_through $areas]
  # A net of a marker is freed even where its guides miss the marker. In the
  # top's first round of release 1.2 a short between a routed net's M6 wire
  # and a lane's VDD strap stayed, because that net was held as special
  # wiring, which the router does not check against the strap.
  foreach name $marker_nets { dict set freed $name [$block findNet $name] }
  foreach net [dict values $freed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set routed_nets [$net getName] $net
  }
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[hold_net $net]} { dict set held [$net getName] $net }
  }
  puts "ECO route, session [expr {$eco_resume + 1}]: [llength $areas] markers on the nets it routed,\
    [dict size $freed] nets near them freed, [dict size $held] nets held"
  eco_route
  foreach net [dict values $held] { release_net $net }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Markers count where they touch a net that the ECO routed (eco_markers)
set markers 0
set untouched 0
set rule_spacing 0
foreach marker [eco_markers $build/reports/6_eco_drc.rpt $routed_nets] {
  switch [lindex $marker 0] {
    mine { incr markers }
    rule { incr rule_spacing }
    untouched { incr untouched }
  }
}
puts "ECO route violations: $markers on the nets it routed, $rule_spacing spacing against a tree net's rule, $untouched between nets it left as they were"

# Every signal net with two pins or more must still have its wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "ECO nets without a wire: [llength $unrouted] [lrange $unrouted 0 4]"

# Markers of its own: the database goes out and a new session routes the
# nets near them again (flow/lib/eco_sessions.sh)
if {$markers && ![llength $unrouted] && $eco_resume < $eco_resumes} {
  set file [open $build/reports/6_eco_routed.txt w]
  puts $file [join [dict keys $routed_nets] "\n"]
  close $file
  save_stage 6_final
  puts "ECO route: $markers markers on the nets it routed, routed again in a new session"
  exit 3
}

# The database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow typical fast} { read_spef -corner $corner $build/6_final.spef }
report_stage 6_final
set file [open $build/reports/6_final.summary.txt a]
puts $file "slew violations: [sta::max_slew_violation_count]"
puts $file "capacitance violations: [sta::max_capacitance_violation_count]"
close $file
write_layout_boxes $build/reports/6_final.boxes
if {$eco_patch ne ""} { patch_check $eco_patch $build/reports/6_patch_check.txt }
if {$markers} { error "$markers routing violations remain after the ECO" }
if {[llength $unrouted]} { error "[llength $unrouted] nets have no wire after the ECO" }
