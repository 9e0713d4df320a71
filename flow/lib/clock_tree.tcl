# Clock gates and the branches below them, for the clock scripts

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  return $gates
}

proc gated_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# Gate drive by load, on the tree's Vt so that gated and free branches
# scale alike between corners
proc size_clock_gates {rules vt} {
  set db [ord::get_db]
  foreach gate [clock_gates] {
    set sinks [gated_sinks $gate]
    set macro 0
    foreach iterm $sinks { if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 } }
    foreach {limit size} $rules {
      if {($limit eq "macro" && $macro) || ($limit ne "macro" && !$macro && [llength $sinks] <= $limit)} {
        $gate swapMaster [$db findMaster ICG${size}_ASAP7_75t_$vt]
        break
      }
    }
  }
}

# Takes out the tree that the builder puts below a gate of few registers,
# which the gate drives well alone. Returns the number of buffers removed.
proc flatten_small_branches {max_sinks} {
  set removed 0
  foreach gate [clock_gates] {
    set gated [[$gate findITerm GCLK] getNet]
    set buffers {}
    set sinks {}
    set nets [list $gated]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
          lappend buffers $inst
          lappend nets [[$inst getFirstOutput] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {![llength $buffers] || [llength $sinks] > $max_sinks} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated
    }
    foreach buffer $buffers {
      set net [[$buffer getFirstOutput] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# Late arrival at the slow corner, in ps
proc late_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Mean arrival at the registers and macros that a clock pin reaches
proc branch_arrival {iterm} {
  set inst [$iterm getInst]
  if {![is_clock_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
    return [late_arrival $iterm]
  }
  set total 0.0
  set count 0
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set total [expr {$total + [branch_arrival $load]}]
    incr count
  }
  expr {$count ? $total / $count : [late_arrival $iterm]}
}

# The clock gate above a net of the tree, if any
proc gate_above {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { return $source }
    if {![is_clock_buffer $source]} break
    set driver [[[$source findITerm A] getNet] getFirstOutput]
  }
  return ""
}

# Gated trees without the tree builder's double-spacing rule. Their nets are
# short, and a block's gated roots can stand together: in the lane the 40
# calendar trees' roots and splits share 8 x 8 um beside the calendar's
# registers, where the rule left markers that no pass of the router cleared.
# Returns the number of nets freed.
proc free_gated_rules {} {
  set freed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [gate_above $net] eq ""} continue
    $net setNonDefaultRule NULL
    incr freed
  }
  return $freed
}

proc is_clock_buffer {inst} {
  regexp {^(clkbuf|delaybuf|clock_delay|clock_leaf_delay)} [$inst getName]
}

# Mean late arrival at the registers that no gate clocks
proc free_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [gate_above [$iterm getNet]] ne ""} continue
    set total [expr {$total + [late_arrival $iterm]}]
    incr count
  }
  expr {$total / $count}
}

# Trims each gated branch to the free registers' mean arrival, or to lead_ps
# ahead of it for a branch that clocks a macro. An early branch shares delay
# buffers with the other early gates of its net. A late one has its gate hung
# higher up the tree, on the net whose arrival suits it best, at most
# hoist_levels up, or one more for a macro's gate. A net of the tree takes
# at most max_added gates, so that the trunk keeps its balance.
proc balance_gated_branches {lead_ps tolerance_ps delay_cell step_ps max_added hoist_levels} {
  set target [free_register_arrival]
  set hoists {}
  set delays {}
  set added {}
  foreach gate [clock_gates] {
    set clock_pin [$gate findITerm CLK]
    set macro 0
    foreach iterm [gated_sinks $gate] { if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 } }
    set excess [expr {[branch_arrival $clock_pin] - $target + ($macro ? $lead_ps : 0)}]
    if {$excess < -$tolerance_ps} {
      lappend delays $gate [expr {round(-$excess / $step_ps)}]
      continue
    }
    if {$excess < $tolerance_ps} continue
    set best [$clock_pin getNet]
    set best_error $excess
    set net $best
    set levels [expr {$macro ? $hoist_levels + 1 : $hoist_levels}]
    while {[incr levels -1] >= 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      set source [$net getFirstOutput]
      if {$source eq "NULL" || ![is_clock_buffer [$source getInst]]} break
      if {[dict exists $added $net] && [dict get $added $net] >= $max_added} continue
      set error [expr {abs($excess - ([late_arrival $clock_pin] - [late_arrival $input]))}]
      if {$error < $best_error - $tolerance_ps} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$clock_pin getNet]} {
      lappend hoists $clock_pin $best
      dict incr added $best
    }
  }

  set by_net {}
  foreach {gate count} $delays {
    if {$count > 0} { dict lappend by_net [[$gate findITerm CLK] getNet] [list $gate $count] }
  }
  set index 0
  dict for {net entries} $by_net {
    set total 0
    set pins {}
    foreach entry $entries {
      lassign $entry gate count
      incr total $count
      lappend pins [get_pins [$gate getName]/CLK]
    }
    set net_name [$net getName]
    for {set stage 0} {$stage < round(double($total) / [llength $entries])} {incr stage} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets $net_name] -load_pins $pins \
        -buffer_name clock_delay_$index -net_name clock_delay_$index
      set net_name clock_delay_$index
      incr index
    }
  }
  foreach {clock_pin net} $hoists {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  estimate_parasitics -placement
  format "target %.1f ps, %d gates hung higher, %d delay buffers ahead of %d gates" \
    $target [expr {[llength $hoists] / 2}] $index [llength [concat {*}[dict values $by_net]]]
}

# Registers that no gate clocks get one buffer ahead of them on each leaf
# net of the tree, worth a small clock gate, so that gated and free
# registers hang at the same depth. Returns the buffers added.
proc delay_free_leaves {delay_cell} {
  set index 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]] || [gate_above $net] ne ""} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $pins]} continue
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name clock_leaf_delay_$index -net_name clock_leaf_delay_$index
    incr index
  }
  estimate_parasitics -placement
  return $index
}

# Bounding box of a set of pins, in database units: {x0 y0 x1 y1}
proc pin_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Puts an instance's centre at a point
proc move_center {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The placer leaves some gates next to their enable logic, up to 28 um from
# the registers that they clock, and the gated net's slew then reached 62 ps
# at TT on an ICGx1. Each gate is moved to within reach_um of its sinks' box,
# which lengthens its enable only as far as needed. Returns the gates moved.
proc place_gates_at_sinks {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach gate [clock_gates] {
    set sinks [gated_sinks $gate]
    if {![llength $sinks]} continue
    lassign [pin_box $sinks] x0 y0 x1 y1
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set new_x [expr {min(max($x, $x0 - $reach), $x1 + $reach)}]
    set new_y [expr {min(max($y, $y0 - $reach), $y1 + $reach)}]
    if {$new_x == $x && $new_y == $y} continue
    move_center $gate $new_x $new_y
    incr moved
  }
  return $moved
}

# A gate that drives its registers alone over a wide box gets a stronger
# drive. Returns the gates resized.
proc upsize_wide_gates {max_sinks span_um size vt} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster ICG${size}_ASAP7_75t_$vt]
  set resized 0
  foreach gate [clock_gates] {
    set sinks [gated_sinks $gate]
    if {[llength $sinks] > $max_sinks || [llength $sinks] < 2} continue
    if {[string match ICGx1_* [[$gate getMaster] getName]] == 0} continue
    lassign [pin_box $sinks] x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 <= $span} continue
    $gate swapMaster $master
    incr resized
  }
  return $resized
}

# Leaf nets of the tree: a clock buffer that drives registers and macros only
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set leaf [llength $loads]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} { set leaf 0 }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

# A copy of a net's buffer, fed from the same net, takes over some of its
# loads. The new net is named after the old one rather than after the copy,
# since sign-off's netlist reader refuses a net that shares an instance's
# name. Returns the new net.
proc copy_driver {net loads} {
  set block [ord::get_db_block]
  set buffer [[$net getFirstOutput] getInst]
  set name [$buffer getName]_split
  set index 1
  while {[$block findInst $name] ne "NULL"} { set name [$buffer getName]_split[incr index] }
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set net_name [$net getName]_split
  set index 1
  while {[$block findNet $net_name] ne "NULL"} { set net_name [$net getName]_split[incr index] }
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $copy setPlacementStatus PLACED
  return $output
}

# A leaf of the tree whose registers lie far apart is split by location,
# each part driven by a copy of its buffer from the same net, until no leaf
# spans more than max_span_um: the clock wires of ASAP7 are resistive, and
# a 20 x 23 um leaf read 100 ps of slew at TT. Every leaf buffer then stands
# at the centre of its registers' box, since the tree builder places a leaf
# for its whole cluster, and after a split the kept half's buffer had stood
# 14 um from its farthest register. Returns the leaves split and moved.
proc split_wide_leaves {max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr {round($max_span_um * $dbu)}]
  set split 0
  set nets [leaf_nets]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} continue
    lassign [pin_box $loads] x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 <= $max_span} continue
    lassign [split_by_location $loads [expr {([llength $loads] + 1) / 2}]] kept moved
    lappend nets $net [copy_driver $net $moved]
    incr split
  }

  set moved 0
  foreach net [leaf_nets] {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    lassign [pin_box $loads] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set box [[$driver getInst] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) <= 2 * $dbu} continue
    move_center [$driver getInst] $x $y
    incr moved
  }
  estimate_parasitics -placement
  format "%d leaves split, %d leaf buffers at their registers" $split $moved
}

# Late arrival of a rising clock at a pin, in ps, at each corner
proc corner_arrivals {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $corner] || [dict get $found $corner] < $time} { dict set found $corner $time }
  }
  $paths finish
  return $found
}

# Latency by kind of sink at each corner
proc report_branch_arrivals {} {
  sta::worst_slack_cmd max
  set kinds {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set kind [expr {[gate_above [$iterm getNet]] eq "" ? "free" : "gated"}]
    dict for {corner time} [corner_arrivals $iterm] { dict lappend kinds "$corner $kind" $time }
  }
  foreach gate [clock_gates] {
    foreach iterm [gated_sinks $gate] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      dict for {corner time} [corner_arrivals $iterm] { dict lappend kinds "$corner macro" $time }
    }
  }
  foreach kind [lsort [dict keys $kinds]] {
    set values [dict get $kinds $kind]
    puts [format "clock arrival %-12s %5d pins  %6.1f to %6.1f ps, mean %6.1f" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# A clock buffer sized to its loads: the tree builder gives every buffer a
# BUFx12f, whose input is four times a BUFx4's, and seven such leaves on one
# gated trunk, spread over 40 um, loaded it to 122 ps at SS. The free
# leaves' delay buffers keep the size that matches a small gate. Rules are
# {most_loads master}. Returns the buffers resized.
proc size_clock_buffers {nets rules} {
  set resized 0
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clock_leaf_delay* [$driver getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    foreach {most master} $rules {
      if {$loads > $most} continue
      if {[[$driver getMaster] getName] ne $master} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        incr resized
      }
      break
    }
  }
  estimate_parasitics -placement
  return $resized
}

# Trunks of the gated branches: nets below a gate that a clock buffer drives
# and that drive clock buffers only
proc gated_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]] || [gate_above $net] eq ""} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![is_clock_buffer [$iterm getInst]]} { set loads -1; break }
      incr loads
    }
    if {$loads > 0} { lappend trunks $net }
  }
  return $trunks
}

# Macro outlines with their halo, in database units: {x0 y0 x1 y1} each
proc macro_boxes {halo_um} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Whether a macro lies between two of the pins, across its width or height,
# so that a wire between them must cross over the macro or go round it
proc straddles_macro {iterms boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set sides {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {$y > $y0 && $y < $y1} {
        if {$x <= $x0} { dict set sides west 1 }
        if {$x >= $x1} { dict set sides east 1 }
      }
      if {$x > $x0 && $x < $x1} {
        if {$y <= $y0} { dict set sides south 1 }
        if {$y >= $y1} { dict set sides north 1 }
      }
    }
    if {([dict exists $sides west] && [dict exists $sides east]) || \
        ([dict exists $sides south] && [dict exists $sides north])} { return 1 }
  }
  return 0
}

proc pin_span {iterms} {
  lassign [pin_box $iterms] x0 y0 x1 y1
  expr {$x1 - $x0 + $y1 - $y0}
}

# Two groups of pins cut along either axis at any point: the fewest groups
# that straddle a macro first, then the smaller of the larger span
proc split_around_macros {iterms boxes} {
  set best {}
  foreach axis {0 1} {
    set keyed {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend keyed [list $x $y $iterm]
    }
    set sorted {}
    foreach item [lsort -integer -index $axis $keyed] { lappend sorted [lindex $item 2] }
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
      set first [lrange $sorted 0 $cut-1]
      set second [lrange $sorted $cut end]
      set cost [list [expr {[straddles_macro $first $boxes] + [straddles_macro $second $boxes]}] \
        [expr {max([pin_span $first], [pin_span $second])}]]
      if {![llength $best] || [lindex $cost 0] < [lindex $best 0 0] || \
          ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
        set best [list $cost $first $second]
      }
    }
  }
  lrange $best 1 2
}

# A spot for a buffer off the macros: a point inside one moves to the edge
# that makes the shortest way from its driver through the point
proc clear_of_macros {x y from_x from_y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best {}
    foreach {edge_x edge_y} [list $x0 $y $x1 $y $x $y0 $x $y1] {
      set length [expr {abs($edge_x - $from_x) + abs($edge_y - $from_y) + abs($edge_x - $x) + abs($edge_y - $y)}]
      if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $edge_x $edge_y] }
    }
    return [lrange $best 1 2]
  }
  list $x $y
}

# A gated trunk whose leaf buffers lie far apart, or on both sides of a
# macro, is split like a leaf, and each trunk buffer then stands at the
# centre of its leaves, off the macros. The forty calendar gates crowd the
# north end of a deskew macro with their registers on three sides of it.
# Once the leaves were split, one trunk drove seven leaves over 17 x 39 um,
# and the global router, short of room among the gates, reached the three
# beside the macro round its south end on over 100 um of wire. Returns the
# trunks split.
proc split_wide_trunks {max_span_um halo_um} {
  set block [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set boxes [macro_boxes $halo_um]
  set nets [gated_trunk_nets]
  set split 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} continue
    if {[pin_span $loads] <= $max_span && ![straddles_macro $loads $boxes]} continue
    lassign [split_around_macros $loads $boxes] kept moved
    lappend nets $net [copy_driver $net $moved]
    incr split
  }

  foreach net [gated_trunk_nets] {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    lassign [pin_box $loads] x0 y0 x1 y1
    set source [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    lassign [$source getAvgXY] found from_x from_y
    move_center [$driver getInst] {*}[clear_of_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $from_x $from_y $boxes]
  }
  estimate_parasitics -placement
  return $split
}
