# Skew between the axi_clk and core_clk pins that the routed top tolerates at
# one corner, from the worst setup and hold slack of the paths between the two
# clocks under the functional constraints
source flow/lib/common.tcl
source flow/fgx_top/setup.tcl

set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_DB)
source $build/macros.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $macro_libs] { read_liberty $lib }
read_liberty $lane_views/${lane_master}_$corner.lib
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics $::env(CHECK_SPEF)
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
  set parasitics "estimates from placement"
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/fgx_top_func.sdc"}]
set_propagated_clock [all_clocks]
puts "clock pin skew $corner on $::env(CHECK_DB) with $parasitics"

# Worst slack of the paths from one clock to the other
proc crossing_slack {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set failures 0
set slack {}
foreach pair {{core_clk axi_clk} {axi_clk core_clk}} {
  lassign $pair from to
  foreach delay {max min} {
    set value [crossing_slack $from $to $delay]
    if {$value eq ""} {
      puts "FAIL clock_pin_skew $corner: no $delay path from $from to $to"
      incr failures
      continue
    }
    dict set slack $from $delay $value
    puts [format "%s to %s %s: worst %s slack %.1f ps" $from $to $corner [expr {$delay eq "max" ? "setup" : "hold"}] $value]
  }
}
if {$failures} {
  puts "FAIL clock pin skew $corner: $failures failures"
  exit 1
}

# axi_clk late at its pin delays the capture of core_clk data, which hurts
# hold there, and the launch of axi_clk data, which hurts setup at core_clk
set late [expr {min([dict get $slack core_clk min], [dict get $slack axi_clk max])}]
set early [expr {min([dict get $slack core_clk max], [dict get $slack axi_clk min])}]
puts [format "allowed skew %s: axi_clk up to %.1f ps after core_clk, up to %.1f ps before it" $corner $late $early]
if {$late < 0 || $early < 0} {
  puts "FAIL clock pin skew $corner: the paths between the clocks miss timing with aligned pins"
  exit 1
}
puts "PASS clock pin skew $corner"
