# Holds the top's abstract (CHECK_LEF) to the routed top (CHECK_DB): pins,
# obstructed layers, the reserved M7 tracks open across the block and every
# M7 shape of the top under an obstruction. Run in openroad with the flow's
# variables.
source flow/lib/common.tcl
source flow/fgx_top/setup.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# A check that stops with an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} { verdict $name 0 "could not run: $message" }
}

proc summary {problems good} {
  expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : $good}
}

set database $::env(CHECK_DB)
set abstract $::env(CHECK_LEF)
foreach path [list $database $abstract] {
  if {![file exists $path]} {
    verdict inputs 0 "$path is missing"
    puts "top abstract check of $abstract: $passed passed, $failed failed"
    exit 1
  }
}
read_db $database
read_lef $abstract

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bounds [$block getBBox]
set layer [$tech findLayer $reserved_layer]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# The abstract's macro, placed with its origin at the die's lower left
set macro [[lindex [$db getLibs] end] findMaster $design]
if {$macro eq "NULL"} {
  verdict inputs 0 "$abstract holds no macro $design"
  puts "top abstract check of $abstract: $passed passed, $failed failed"
  exit 1
}
set obstructions {}
foreach box [$macro getObstructions] {
  lappend obstructions [list [$box getTechLayer] [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
    [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}] [$box getDesignRuleWidth]]
}
proc obstructions_on {layer} {
  set boxes {}
  foreach obstruction $::obstructions {
    if {[lindex $obstruction 0] eq $layer} { lappend boxes [lrange $obstruction 1 end] }
  }
  lsort -integer -index 0 $boxes
}

# Pins: every port of the top with the same shapes, the supplies on their layer
check pins {
  set problems {}
  if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
    lappend problems "macro of [um [$macro getWidth]] x [um [$macro getHeight]] um for a die of [um [$die dx]] x [um [$die dy]] um"
  }
  set supplies 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$macro findMTerm $name]
    if {$mterm eq "NULL"} { lappend problems "$name missing"; continue }
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    set pin_shapes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $pin_shapes]} {
      lappend problems "$name has [llength $pin_shapes] shapes in the abstract, [llength $shapes] in the top"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supplies
      if {[$mterm getSigType] ne [$bterm getSigType]} { lappend problems "$name is [$mterm getSigType] in the abstract" }
      foreach shape $pin_shapes {
        if {[lindex $shape 0] ne $supply_pin_layer} { lappend problems "$name has a shape on [lindex $shape 0]"; break }
      }
    }
  }
  if {[llength [$macro getMTerms]] != [llength [$block getBTerms]]} {
    lappend problems "[llength [$macro getMTerms]] pins in the abstract for [llength [$block getBTerms]] ports"
  }
  verdict pins [expr {![llength $problems]}] [summary $problems \
    "[llength [$block getBTerms]] ports with their shapes, $supplies supplies on $supply_pin_layer"]
}

# Other layers: each routing layer the top uses, other than the reserved one,
# obstructed over the block, and the cuts next to the reserved layer too
check layers {
  set problems {}
  set used {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set used [$box getTechLayer] 1 }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach box [[$inst getMaster] getObstructions] { dict set used [$box getTechLayer] 1 }
    }
  }
  set required {}
  foreach used_layer [dict keys $used] {
    if {[$used_layer getType] eq "ROUTING" && $used_layer ne $layer} { lappend required $used_layer }
  }
  lappend required [$layer getLowerLayer] [$layer getUpperLayer]
  set names {}
  foreach required_layer $required {
    lappend names [$required_layer getName]
    set whole 0
    foreach box [obstructions_on $required_layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 <= [$bounds xMin] && $y0 <= [$bounds yMin] && $x1 >= [$bounds xMax] && $y1 >= [$bounds yMax]} { set whole 1 }
    }
    if {!$whole} { lappend problems "[$required_layer getName] not obstructed over the block" }
  }
  verdict layers [expr {![llength $problems]}] [summary $problems \
    "[join [lsort -dictionary $names] {, }] obstructed over the block"]
}

# Reserved tracks from the top's own track grid and reservation obstructions
set grid [$block findTrackGrid $layer]
set track_xs [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set half_wire [expr {[$layer getWidth] / 2}]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend corridors [list [$box xMin] [$box xMax]]
}
set reserved {}
foreach x $track_xs {
  set inside 0
  foreach corridor $corridors {
    if {$x - $half_wire >= [lindex $corridor 0] && $x + $half_wire <= [lindex $corridor 1]} { set inside 1; break }
  }
  lappend reserved $inside
}
set layer_obstructions [obstructions_on $layer]

# The obstruction that keeps a neighbour's wire on track x off the layer,
# by the kit's spacing table for the wider shape and the run alongside
set reach [$layer getSpacing [$die dx] [$die dy]]
proc blocking_obstruction {x} {
  global layer layer_obstructions half_wire die reach
  set wire_width [$layer getWidth]
  set x0 [expr {$x - $half_wire}]
  set x1 [expr {$x + $half_wire}]
  foreach box $layer_obstructions {
    lassign $box ox0 oy0 ox1 oy1 rule_width
    if {$ox0 >= $x1 + $reach} break
    if {$ox1 <= $x0 - $reach} continue
    set width [expr {$rule_width >= 0 ? $rule_width : min($ox1 - $ox0, $oy1 - $oy0)}]
    set run [expr {min($oy1, [$die yMax]) - max($oy0, [$die yMin])}]
    set spacing [$layer getSpacing [expr {max($width, $wire_width)}] [expr {max($run, 0)}]]
    set dx [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
    set dy [expr {max($oy0 - [$die yMax], [$die yMin] - $oy1, 0)}]
    if {$dx * $dx + $dy * $dy < $spacing * $spacing} { return $box }
  }
  return ""
}

# Reservation: in every whole period of tracks, each reserved track open
# from the south edge to the north edge, no obstruction within spacing of
# its wire; the tracks of a part period at the east edge likewise
check reservation_open {
  if {![llength $track_xs]} { error "the top has no $reserved_layer tracks" }
  set periods [expr {[llength $track_xs] / $reserved_period_tracks}]
  set problems {}
  set whole 0
  set open_total 0
  set part ""
  for {set period 0} {$period * $reserved_period_tracks < [llength $track_xs]} {incr period} {
    set count 0
    set open 0
    set blocker ""
    for {set index [expr {$period * $reserved_period_tracks}]} \
        {$index < min(($period + 1) * $reserved_period_tracks, [llength $track_xs])} {incr index} {
      if {![lindex $reserved $index]} continue
      incr count
      set box [blocking_obstruction [lindex $track_xs $index]]
      if {$box eq ""} { incr open } elseif {$blocker eq ""} { set blocker $box }
    }
    incr open_total $open
    set at [um [lindex $track_xs [expr {$period * $reserved_period_tracks}]]]
    if {$period < $periods} {
      if {$count == $reserved_tracks} { incr whole }
      if {$count != $reserved_tracks} {
        lappend problems "period $period at $at um has $count reserved tracks in the top"
      } elseif {$open != $count} {
        lappend problems [format "period %d at %s um: %d of %d reserved %s tracks open (obstruction %s to %s um)" \
          $period $at $open $count $reserved_layer [um [lindex $blocker 0]] [um [lindex $blocker 2]]]
      }
    } elseif {$count} {
      set part ", $open of $count in the part period at the east edge"
      if {$open != $count} { lappend problems "part period at $at um: $open of $count reserved tracks open" }
    }
  }
  if {!$whole} { lappend problems "no whole period of $reserved_tracks reserved tracks in the top" }
  verdict reservation_open [expr {![llength $problems]}] [summary $problems \
    "$whole periods with $reserved_tracks of $reserved_tracks reserved $reserved_layer tracks open from the south edge to the north edge$part ($open_total tracks)"]
}

# The top's M7 shapes and the cuts below and above them
set shapes {}
proc add_via {via x y owner} {
  global layer shapes
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne $layer && $box_layer ne [$layer getLowerLayer] && $box_layer ne [$layer getUpperLayer]} continue
    lappend shapes [list $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] "$owner via [$via getName]"]
  }
}
proc touches_layer {via} {
  global layer
  expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}
}

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[touches_layer $via]} { add_via $via {*}[$shape getViaXY] [$net getName] }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "[$net getName] wire"]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[touches_layer $via]} { add_via $via {*}[$box getViaXY] [$net getName] }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$net getName] strap"]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$bterm getName] pin"]
      }
    }
  }
}

# An instance whose master has shapes on M7 counts with its whole box
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists master_layers($master)]} {
    set master_layers($master) 0
    foreach box [$master getObstructions] { if {[$box getTechLayer] eq $layer} { set master_layers($master) 1 } }
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] { if {[$box getTechLayer] eq $layer} { set master_layers($master) 1 } }
      }
    }
  }
  if {$master_layers($master)} {
    set box [$inst getBBox]
    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$inst getName] cell"]
  }
}

proc covered {shape boxes} {
  lassign $shape shape_layer x0 y0 x1 y1
  foreach box $boxes {
    lassign $box ox0 oy0 ox1 oy1
    if {$ox0 > $x0} break
    if {$x0 >= $ox0 && $x1 <= $ox1 && $y0 >= $oy0 && $y1 <= $oy1} { return 1 }
  }
  return 0
}

# Every M7 wire, strap and via of the top under an M7 obstruction
check covered {
  set problems {}
  set counted 0
  foreach shape $shapes {
    if {[lindex $shape 0] ne $layer} continue
    incr counted
    if {![covered $shape $layer_obstructions]} {
      lappend problems [format "%s at %s %s um outside the %s obstructions" [lindex $shape 5] \
        [um [lindex $shape 1]] [um [lindex $shape 2]] $reserved_layer]
    }
  }
  if {!$counted} { lappend problems "the top has no $reserved_layer shape" }
  verdict covered [expr {![llength $problems]}] [summary $problems \
    "$counted $reserved_layer wires, straps and via shapes of the top under [llength $layer_obstructions] obstructions"]
}

# Every V6 and V7 cut of the top under an obstruction of its layer
check cuts {
  set problems {}
  set counted 0
  foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
    set boxes [obstructions_on $cut]
    foreach shape $shapes {
      if {[lindex $shape 0] ne $cut} continue
      incr counted
      if {![covered $shape $boxes]} {
        lappend problems [format "%s %s cut at %s %s um unobstructed" [lindex $shape 5] [$cut getName] \
          [um [lindex $shape 1]] [um [lindex $shape 2]]]
      }
    }
  }
  verdict cuts [expr {![llength $problems]}] [summary $problems \
    "$counted [[$layer getLowerLayer] getName] and [[$layer getUpperLayer] getName] cuts of the top under obstructions"]
}

puts "top abstract check of $abstract: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
