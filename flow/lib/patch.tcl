# Functional patch of a routed block, sourced by flow/lib/eco.tcl when
# ECO_PATCH names a patch file. The file is a list of edits:
#
#   patch_net    NET                      a new net
#   patch_cell   INST MASTER {PIN NET ..}  a new cell and its connections
#   patch_pin    INST PIN NET             an existing pin moved to NET
#   patch_remove INST                     a cell that the edits leave unread
#
# Applied, the edits change the database; checked, the same file is read
# against the database and every difference is a failure.

set patch_mode apply
set patch_failures {}
set patch_added {}
set patch_nets [dict create]
set patch_removed 0
set patch_nets_removed 0

proc patch_fail {message} {
  lappend ::patch_failures $message
  if {$::patch_mode eq "apply"} { error "patch: $message" }
}

# Names as the netlist writes them; the database escapes their brackets
proc patch_lookup {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return NULL
}

proc patch_find_net {name} {
  set net [patch_lookup Net $name]
  if {$net eq "NULL"} { patch_fail "net $name is not in the database" }
  return $net
}

proc patch_find_inst {name} {
  set inst [patch_lookup Inst $name]
  if {$inst eq "NULL"} { patch_fail "cell $name is not in the database" }
  return $inst
}

# The net on a pin of a cell that the patch reads from
proc pin_net {name pin} {
  set inst [patch_find_inst $name]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    patch_fail "$name/$pin is on no net"
    return ""
  }
  return [[$iterm getNet] getName]
}

proc patch_net {name} {
  set block [ord::get_db_block]
  if {$::patch_mode eq "apply"} {
    if {[patch_lookup Net $name] ne "NULL"} { patch_fail "new net $name is in the database already" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set ::patch_nets $name $net
  } else {
    patch_find_net $name
  }
}

proc patch_cell {name master_name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { patch_fail "no master $master_name for $name"; return }
  if {$::patch_mode eq "apply"} {
    if {[patch_lookup Inst $name] ne "NULL"} { patch_fail "new cell $name is in the database already" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { patch_fail "$master_name has no pin $pin" }
      $iterm connect [patch_find_net $net_name]
      dict set ::reroute $net_name [patch_find_net $net_name]
    }
    patch_place $inst
    lappend ::patch_added $inst
  } else {
    set inst [patch_find_inst $name]
    if {$inst eq "NULL"} return
    if {[[$inst getMaster] getName] ne $master_name} { patch_fail "$name is a [[$inst getMaster] getName], not a $master_name" }
    if {![$inst isPlaced]} { patch_fail "$name is not placed" }
    foreach {pin net_name} $connections { patch_check_pin $inst $pin $net_name }
  }
}

proc patch_pin {name pin net_name} {
  set inst [patch_find_inst $name]
  if {$inst eq "NULL"} return
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { patch_fail "$name has no pin $pin"; return }
  if {$::patch_mode eq "apply"} {
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set ::reroute [$old getName] $old }
    $iterm disconnect
    $iterm connect [patch_find_net $net_name]
    dict set ::reroute $net_name [patch_find_net $net_name]
  } else {
    patch_check_pin $inst $pin $net_name
  }
}

proc patch_remove {name} {
  set block [ord::get_db_block]
  if {$::patch_mode eq "apply"} {
    set inst [patch_find_inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && [$load isInputSignal]} { patch_fail "$name drives [[$load getInst] getName]/[[$load getMTerm] getName]" }
        }
        if {[llength [$net getBTerms]]} { patch_fail "$name drives a port" }
      }
      lappend nets $net
    }
    odb::dbInst_destroy $inst

    # A net left with no pin goes too; the others are routed again
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset ::reroute [$net getName]
        odb::dbNet_destroy $net
        incr ::patch_nets_removed
      } else {
        dict set ::reroute [$net getName] $net
      }
    }
    incr ::patch_removed
  } elseif {[patch_lookup Inst $name] ne "NULL"} {
    patch_fail "removed cell $name is still in the database"
  }
}

proc patch_check_pin {inst pin net_name} {
  patch_find_net $net_name
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { patch_fail "[$inst getName] has no pin $pin"; return }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    patch_fail "[$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $net_name"
  }
}

# A new cell starts at the middle of the other pins on its nets; the ECO's
# legalization then moves it to a free site
proc patch_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { patch_fail "new cell [$inst getName] has no placed neighbour on its nets"; return }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
  $inst setPlacementStatus PLACED
}

proc patch_apply {file} {
  set ::patch_mode apply
  set ::patch_failures {}
  source $file
  puts "ECO patch: [llength $::patch_added] cells added, $::patch_removed removed, [dict size $::patch_nets] nets made,\
    $::patch_nets_removed removed, [dict size $::reroute] nets to route again"
}

# The edits read back against the database, after the route; the router's
# markers are counted by the ECO itself
proc patch_check {file report} {
  set ::patch_mode check
  set ::patch_failures {}
  source $file
  set out [open $report w]
  foreach failure $::patch_failures { puts $out "FAIL $failure" }
  puts $out "patch check: [llength $::patch_failures] failures"
  close $out
  if {[llength $::patch_failures]} {
    foreach failure [lrange $::patch_failures 0 9] { puts "patch check: $failure" }
    error "patch check: [llength $::patch_failures] failures"
  }
  puts "patch check: every cell, pin and removal of $file as the database holds it"
}
