# fgx_top final views from the database with its rail feeds (flow/lib/rail_feed.py)
source flow/lib/common.tcl
source flow/fgx_top/setup.tcl

set ::clock_tree_built 1
load_stage $build/7_feed.odb
set_propagated_clock [all_clocks]
puts "lane views: $lane_views"

# The DEF goes out before extraction, which drops the router's patches
write_def $build/7_feed.def
write_verilog $build/7_feed.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_feed.spef
read_spef -corner slow $build/7_feed.spef
read_spef -corner fast $build/7_feed.spef
report_stage 7_feed
write_layout_boxes $build/reports/7_feed.boxes
