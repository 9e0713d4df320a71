# fgx_lane clock tree, scan order and repair at both corners
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/clock_tree.tcl
source flow/fgx_lane/setup.tcl

load_stage $build/3_place.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Gates next to their registers and sized to their load
size_clock_gates $clock_gate_sizes $::env(FLOP_VT_TAG)
puts "clock gates moved to their registers: [place_gates_at_sinks $clock_gate_reach]"
puts "clock gates upsized for their span: [upsize_wide_gates $gate_drives_alone $clock_gate_span x2 $::env(FLOP_VT_TAG)]"
detailed_placement

# One tree for free registers and gates alike, so that paths between them
# share most of their clock path. A gate of a few registers drives them
# itself, and only the wider gated nets get a tree of their own.
set wide_nets {}
foreach gate [clock_gates] {
  if {[llength [gated_sinks $gate]] > $gate_drives_alone} { lappend wide_nets [[[$gate findITerm GCLK] getNet] getName] }
}

# The platform's clock wire estimate is for thin metal, and the trunk runs on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join [concat core_clk $wide_nets] " "] -no_insertion_delay \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_branch_arrivals

# Leaves and gated trunks are split before the branches are balanced,
# because a trunk split after balancing put its branch out of balance
puts "leaf delay buffers: [delay_free_leaves $leaf_delay_cell]"
puts "clock leaves: [split_wide_leaves $clock_leaf_span]"
puts "leaf buffers sized to their registers: [size_clock_buffers [leaf_nets] $leaf_buffer_sizes]"
puts "gated trunks split: [split_wide_trunks $clock_trunk_span $clock_macro_clearance]"
puts "trunk buffers sized to their leaves: [size_clock_buffers [gated_trunk_nets] $trunk_buffer_sizes]"

# Gated and free branches balanced, macros ahead: the macro asks 50 ps of
# hold on every input, and its read cycle gains the same time
puts [balance_gated_branches $macro_clock_lead $branch_tolerance $clock_delay_cell $clock_delay_step \
  $branch_gates_a_net $gate_hoist_levels]
report_branch_arrivals

puts "gated clock nets freed of the double-spacing rule: [free_gated_rules]"

# Scan links that cross leaves of the tree are the ones that need hold buffers
puts "scan links between clock leaves: [scan_reorder $build/reports/scan_chains.txt $scan_band_height $build/reports/4_cts.scan_chains.txt $scan_reset_port]"

# Port budgets follow the tree, so the SDC is read again once it exists
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
