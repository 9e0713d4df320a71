# Flat timing of fgx_top with the lane's netlist and parasitics in every lane instance

set started [clock seconds]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]

proc verdict {result text} {
  puts "$result flat_timing $::mode $::corner: $text"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc existing {files} {
  if {![llength $files]} { error "no file given" }
  foreach file $files {
    if {![file isfile $file] || ![file readable $file]} { error "missing file $file" }
  }
  return $files
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc find_ends {side args} {
  sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

proc report_ends {ends} {
  set options {-format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  sta::report_path_ends $ends
}

proc elapsed {} { expr {[clock seconds] - $::started} }

proc step {text} { puts "\[[elapsed] s\] $text" }

# Runs a command and returns what it printed, so that its warnings can be judged
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error $message }
  return $text
}

if {[catch {
  # OpenROAD's reader wants LEF and flattens the lanes, so that read_spef -path finds no instance
  if {[info commands ::ord::get_db] ne ""} { error "run this script in sta, not openroad" }

  switch $corner {
    slow { set side max; set check setup; set other_side min; set other_check hold; set kit_corner SS }
    fast { set side min; set check hold; set other_side max; set other_check setup; set kit_corner FF }
    default { error "unknown corner $corner, expected slow or fast" }
  }
  if {$mode ni {func shift}} { error "unknown mode $mode, expected func or shift" }

  set cell_libs [existing [setting [string toupper $corner]_LIBS ""]]
  set macro_list [existing [setting FLAT_MACRO_LIST build/fgx_lane/macros.tcl]]
  set top_netlist [existing [setting FLAT_TOP_NETLIST build/fgx_top/7_feed.v]]
  set top_spef [existing [setting FLAT_TOP_SPEF build/fgx_top/7_feed.spef]]
  set lane_netlist [existing [setting FLAT_LANE_NETLIST build/fgx_lane/6_final.v]]
  set lane_spefs [existing [setting FLAT_LANE_SPEFS build/fgx_lane/6_final.spef]]
  set sdc [existing [setting FLAT_SDC constraints/fgx_top_$mode.sdc]]
  foreach {name file} [list "top netlist" $top_netlist "top SPEF" $top_spef "lane netlist" $lane_netlist \
    "lane SPEF" [join $lane_spefs] SDC $sdc] {
    puts [format "%-13s %s" $name $file]
  }

  # Libraries
  # Only the deskew macro's view is read from the list, and any other macro
  # in a netlist is then caught as an unlinked instance.
  suppress_msg 1212
  foreach lib $cell_libs { read_liberty $lib }
  source $macro_list
  set macro_lib [lsearch -inline -glob $macro_libs */fakeregfile_64x64.lib]
  read_liberty [existing $macro_lib]
  step "read [llength $cell_libs] cell libraries and $macro_lib"

  # Netlists
  read_verilog $lane_netlist
  read_verilog $top_netlist
  if {![link_design fgx_top]} { error "fgx_top did not link" }
  set lanes [lsort -dictionary [lmap lane [get_cells -filter "ref_name == fgx_lane" *] { get_full_name $lane }]]
  if {![llength $lanes]} { error "no fgx_lane instance in $top_netlist" }
  step "linked fgx_top with [llength $lanes] lanes: [join $lanes]"

  # Fill and tap cells have no timing view and no pins. Anything else
  # without a view, a lane left as a black box for one, fails.
  set unlinked {}
  set macros {}
  foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] ne "NULL"} {
      if {[get_name [$instance cell]] in $macro_names} { lappend macros $instance }
      continue
    }
    set pins [$instance pin_iterator]
    if {[$pins has_next]} { lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])" }
    $pins finish
  }
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances without a timing view, first [join [lrange $unlinked 0 4] {, }]"
  }

  # Parasitics
  # They are read ahead of the SDC because its port budgets ask for the mean
  # clock arrival. The top SDC sets its loads before that, so the SPEF needs
  # no second read. One lane SPEF serves every lane, or else there is one a lane.
  if {[llength $lane_spefs] == 1} {
    set lane_spefs [lrepeat [llength $lanes] [lindex $lane_spefs 0]]
  }
  if {[llength $lane_spefs] != [llength $lanes]} {
    error "[llength $lane_spefs] lane SPEF files for [llength $lanes] lanes"
  }
  set spef_warnings 0
  incr spef_warnings [regexp -all -line {^Warning} [captured [list read_spef $top_spef]]]
  foreach lane $lanes spef $lane_spefs {
    incr spef_warnings [regexp -all -line {^Warning} [captured [list read_spef -path $lane $spef]]]
  }
  step "read the top SPEF and [llength $lanes] lane SPEF files, $spef_warnings warnings"
  if {$spef_warnings} { error "$spef_warnings warnings while reading SPEF, names in a SPEF that match no net or pin" }

  # A driver that reaches no load needs no parasitics (unused input ports,
  # clock buffers left without sinks). Every other one must be annotated.
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
    error "cannot read report_parasitic_annotation"
  }
  set idle {}
  set unannotated {}
  set partial ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} continue
    # Drivers stand one space in, and a partly annotated driver's loads two
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$partial ne "" || $pin eq "NULL"} { lappend unannotated $name; continue }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} { lappend unannotated $name } else { lappend idle $name }
    $edges finish
  }
  step "parasitics: [llength $unannotated] unannotated or partly annotated drivers with loads, [llength $idle] without loads"
  if {[llength $unannotated]} {
    set places {}
    foreach name $unannotated {
      dict incr places [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
    }
    puts "Drivers without parasitics:\n  [join $unannotated "\n  "]"
    error "[llength $unannotated] nets without parasitics ([join [lmap {place count} $places { list $count in $place }] {, }])"
  }

  # Constraints, as the sign-off modes read them
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $kit_corner
  set ::SIGNOFF_ROLE $corner
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::env($name) [set ::$name] }
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  step "read $sdc"
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts "port delays on $clock count from $pin, the register nearest the mean arrival of all, lanes included"
    }
  }

  # The derates come from the SDC: 5% early and late on cells and nets, and
  # 10% on the deskew macro, which has a typical view only. Any that it
  # leaves out is added here.
  set written_sdc [setting FLAT_OUT build/flat]/${mode}_$corner.sdc
  file mkdir [file dirname $written_sdc]
  write_sdc -no_timestamp $written_sdc
  set derates {}
  set channel [open $written_sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_timing_derate (.*) ([0-9.]+)$} $line -> options factor]} {
      set scope design
    } elseif {[regexp {^set_timing_derate (.*) ([0-9.]+) \[get_lib_cells \{?[^/ ]+/fakeregfile_64x64\}?\]$} $line -> options factor]} {
      set scope macro
    } else {
      continue
    }
    set types [regexp -all -inline {cell_delay|net_delay} $options]
    foreach type [expr {[llength $types] ? $types : {cell_delay net_delay}}] {
      foreach timing {early late} {
        if {[string match "*-$timing*" $options]} { dict set derates "$scope $type $timing" $factor }
      }
    }
  }
  close $channel
  set added {}
  foreach {scope type timing factor} {
    design cell_delay early 0.95 design cell_delay late 1.05
    design net_delay early 0.95 design net_delay late 1.05
    macro cell_delay early 0.90 macro cell_delay late 1.10
  } {
    set key "$scope $type $timing"
    if {![dict exists $derates $key]} {
      if {$scope eq "macro"} {
        set_timing_derate -$timing -$type $factor [get_lib_cells */fakeregfile_64x64]
      } else {
        set_timing_derate -$timing -$type $factor
      }
      lappend added "$key $factor"
    } elseif {$timing eq "early" ? [dict get $derates $key] > $factor : [dict get $derates $key] < $factor} {
      error "the SDC's $key derate of [dict get $derates $key] is less than [expr {round(abs(1 - $factor) * 100)}]%"
    }
  }
  if {[llength $added]} {
    step "derates added, since the SDC leaves them out: [join $added {, }]"
  } else {
    step "derates as the SDC sets them: [join [lmap {key factor} $derates { list $key $factor }] {, }]"
  }

  # Timing
  # Paths from register to register, across the lane boundary too, decide
  # the verdict. Port paths are reported apart, because in a flat session
  # their delays count from the mean clock arrival of all registers, lanes
  # included, while sign-off measures the budgets against the top's own.
  set launchers [concat [all_registers] $macros]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set results {}
  foreach path_side [list $side $other_side] {
    set label [expr {$path_side eq "max" ? "setup" : "hold"}]
    set region_worst {}
    set region_ends {}
    set region_violating {}
    set worst_end ""
    set port_worst Inf
    set port_violating {}

    # A query frees the path ends of the one before, so each is read at once
    foreach end [find_ends $path_side -from $launchers] {
      set slack [$end slack]
      set name [get_full_name [$end pin]]
      if {[[$end pin] is_top_level_port]} {
        set port_worst [expr {min($port_worst, $slack)}]
        if {$slack < 0} { dict set port_violating $name 1 }
        continue
      }
      set region [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
      dict incr region_ends $region
      dict incr region_violating $region [expr {$slack < 0}]
      if {![dict exists $region_worst $region] || $slack < [dict get $region_worst $region]} {
        dict set region_worst $region $slack
      }
      if {$worst_end eq "" || $slack < [$worst_end slack]} { set worst_end $end }
    }
    puts "\nWorst register to register $label path[expr {$path_side eq $side ? "" : ", for information"}]"
    report_ends [list $worst_end]
    foreach query [list [list -from $inputs] [list -to $outputs]] {
      foreach end [find_ends $path_side {*}$query] {
        set port_worst [expr {min($port_worst, [$end slack])}]
        if {[$end slack] < 0} { dict set port_violating [get_full_name [$end pin]] 1 }
      }
    }

    puts "\nRegister to register $label by endpoint region, and paths from or to a port"
    puts [format "%-8s %10s %10s %10s" region "slack ps" endpoints violating]
    foreach region [lsort -dictionary [dict keys $region_worst]] {
      puts [format "%-8s %10s %10d %10d" $region [ps [dict get $region_worst $region]] \
        [dict get $region_ends $region] [dict get $region_violating $region]]
    }
    puts [format "%-8s %10s %10s %10d" ports [ps $port_worst] "" [dict size $port_violating]]
    dict set results $path_side worst [tcl::mathfunc::min {*}[dict values $region_worst]]
    dict set results $path_side violating [tcl::mathop::+ 0 {*}[dict values $region_violating]]
    dict set results $path_side port_worst $port_worst
    dict set results $path_side port_violating [dict size $port_violating]
  }
  step "timed [llength $launchers] registers and macros, [llength $inputs] inputs and [llength $outputs] outputs"

  puts "\nWorst $check path of each group from an input port"
  report_checks -path_delay $side -from $inputs -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  puts "\nWorst $check path of each group to an output port"
  report_checks -path_delay $side -to $outputs -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1

  set worst [dict get $results $side worst]
  set violating [dict get $results $side violating]
  set summary "$check [ps $worst] ps, $violating violating endpoints, register to register;\
    ports $check [ps [dict get $results $side port_worst]] ps ([dict get $results $side port_violating]),\
    $other_check [ps [dict get $results $other_side worst]] ps ([dict get $results $other_side violating]) for information;\
    [elapsed] s"
  if {[llength $added]} { append summary ", derates added: [join $added {, }]" }
  if {$worst < 0 || $violating} { verdict FAIL $summary }
  verdict PASS $summary
} message]} {
  verdict FAIL $message
}
