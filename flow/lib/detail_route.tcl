# Detailed routing
source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
load_stage $build/5_1_global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

if {![grt::have_routes]} { error "5_1_global_route.odb holds no global routes" }
# A level may stop the router before its stubborn-tile passes: with
# route_passes in its setup, the passes 0 to route_passes run, and the
# markers left are the ECO's
if {![info exists route_passes]} { set route_passes 64 }
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $route_passes -verbose 1
set markers 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
  set file [open $build/reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "detailed route violations: $markers"

# A few markers are left to the ECO, which routes their nets again with
# every other net held
save_stage 5_2_route
if {$markers > 50} { error "$markers routing violations remain" }
