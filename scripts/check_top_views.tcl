# The top's timing model at one corner against the routed top's own timing.
# Run in openroad with CHECK_LIB (the model), CHECK_DB, CHECK_SPEF,
# CHECK_CORNER (slow, typical or fast) and the flow's variables.
source flow/lib/common.tcl
source flow/fgx_top/setup.tcl

set corner $::env(CHECK_CORNER)
set model_path $::env(CHECK_LIB)
set output_load 10.0

# At the SDC's 10 fF, which lies between the model's load points of 5.76
# and 11.52 fF, its clock to output read up to 1.5 ps early at SS, so
# every arc is held to 2 ps
set tolerance 2.0

# Arcs of a model written by write_timing_model, by pin, kind and clock
proc read_model {path} {
  set arcs {}
  set pin ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related $pin
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related $pin
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
      set index {}
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {values\("([^"]*)"\)} $line -> text] && $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
      set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
      dict set arcs [list $type $pin $related $edge] [list $index [split [string map {" " ""} $text] ,]]
    }
  }
  close $file
  return $arcs
}

# A table's value at one load, interpolated linearly and held at its ends
proc table_value {index values load} {
  if {![llength $index]} { return [lindex $values 0] }
  set last [expr {[llength $index] - 1}]
  if {$load <= [lindex $index 0]} { return [lindex $values 0] }
  if {$load >= [lindex $index $last]} { return [lindex $values $last] }
  for {set i 1} {$load > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

set model [read_model $model_path]
puts "model $model_path: [dict size $model] tables"

# Routed top at the model's corner, lanes by their model of the same corner
read_db $::env(CHECK_DB)
source $build/macros.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $macro_libs] { read_liberty $lib }
set lane_lib $lane_views/${lane_master}_$corner.lib
read_liberty $lane_lib
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/fgx_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# write_timing_model leaves the derates, the uncertainty and the port
# budgets out of its arcs, so the derates go here too, and the margins
# below count from the port without the uncertainty
unset_timing_derate
set_load $output_load [all_outputs]

set failures 0
set compared 0
set worst 0.0
set reference {}
proc compare {key value} {
  global model tolerance failures compared worst reference corner output_load
  dict set reference $key 1
  lassign $key kind port clock edge
  if {![dict exists $model $key]} {
    puts "FAIL $kind $corner $port $edge to $clock: the model has no arc, the routed top [format %.1f $value] ps"
    incr failures
    return
  }
  lassign [dict get $model $key] index values
  set model_value [table_value $index $values $output_load]
  set error [expr {abs($model_value - $value)}]
  incr compared
  if {$error > $worst} { set worst $error }
  if {$error > $tolerance} {
    puts "FAIL $kind $corner $port $edge to $clock: model [format %.1f $model_value] ps, routed top [format %.1f $value] ps"
    incr failures
  }
}

proc ps {seconds} { sta::time_sta_ui $seconds }

# Setup and hold at the inputs: data from the port to the register, less
# the capture clock's network delay, plus the library's check. Each search
# frees the paths of the one before, so they are read at once. The worst
# slack's path has the largest margin only where the clock's delay counts
# in the slack; the caller gives how many paths to read, one an endpoint.
proc input_margins {margins ends args} {
  set delay [lindex $args [expr {[lsearch $args -path_delay] + 1}]]
  foreach end [find_timing_paths {*}$args -group_path_count $ends -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_path_delay]} continue
    set clock [get_name [[$end target_clk_edge] clock]]
    set data [expr {[ps [[$end path] arrival]] - [ps [[[$end path] start_path] arrival]]}]
    set capture [ps [$end target_clk_delay]]
    set check [ps [$end margin]]
    set margin [expr {$delay eq "max" ? $data - $capture + $check : $capture - $data + $check}]
    if {![dict exists $margins $clock] || $margin > [dict get $margins $clock]} { dict set margins $clock $margin }
    if {[$end is_path_delay]} { dict set margins path_delay 1 }
  }
  return $margins
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach edge {rise fall} {
    foreach {delay kind} {max setup_rising min hold_rising} {
      set margins [input_margins {} 1 -${edge}_from $port -path_delay $delay]

      # Bounds by set_max_delay share one path group, whatever the clock,
      # and ignore the clock's latency (the SDC's -ignore_clock_latency), so
      # that the worst slack's path need not have the largest margin: every
      # endpoint's path is read. In the release candidate's top, the worst
      # slack's path gave axi_aresetn's fall 42.6 ps of setup at FF and the
      # model 45.1 ps.
      if {[dict exists $margins path_delay]} {
        set margins {}
        foreach clock [all_clocks] {
          set margins [input_margins $margins 100000 -${edge}_from $port -to $clock -path_delay $delay]
        }
        dict unset margins path_delay
      }
      dict for {clock margin} $margins { compare [list $kind $name $clock $edge] $margin }
    }
  }
}

# Clock to output at the SDC's load, from the launch clock's edge at the pin
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_output_delay]} continue
      set clock [get_name [[$end target_clk_edge] clock]]
      compare [list rising_edge $name $clock $edge] [ps [[$end path] arrival]]
    }
  }
}

# Clock insertion, from the clock pin to every register, the lanes' own
# registers included
set lane_model [read_model $lane_lib]
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set edge_times [dict create rise 0.0 fall [ps [lindex [$clock waveform] 1]]]
  foreach edge {rise fall} {
    set earliest {}
    set latest {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [expr {[get_property $pin arrival_min_$edge] - [dict get $edge_times $edge]}]
      set late [expr {[get_property $pin arrival_max_$edge] - [dict get $edge_times $edge]}]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] getName] eq $lane_master} {
        set lane_pin [[[sta::sta_to_db_pin $pin] getMTerm] getName]
        set early [expr {$early + [lindex [dict get $lane_model [list min_clock_tree_path $lane_pin $lane_pin $edge]] 1 0]}]
        set late [expr {$late + [lindex [dict get $lane_model [list max_clock_tree_path $lane_pin $lane_pin $edge]] 1 0]}]
      }
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
      if {$latest eq "" || $late > $latest} { set latest $late }
    }
    compare [list min_clock_tree_path $port $port $edge] $earliest
    compare [list max_clock_tree_path $port $port $edge] $latest
  }
}

# Arcs of the model that the routed top does not have
foreach key [dict keys $model] {
  lassign $key kind port clock edge
  if {![dict exists $reference $key]} {
    puts "FAIL $kind $corner $port $edge to $clock: not in the routed top"
    incr failures
  }
}

if {$failures} {
  puts "FAIL top views $corner: $failures of [expr {$compared + $failures}] arcs off or missing, worst difference [format %.2f $worst] ps (at most $tolerance)"
  exit 1
}
puts "PASS top views $corner: $compared arcs within [format %.2f $worst] ps of the routed top (at most $tolerance)"
