# fgx_lane floorplan: scan flops, outline, deskew macros, pins, taps and power grid
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/fgx_lane/setup.tcl

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
set_flow_dont_use

set block [ord::get_db_block]
proc um {dbu_value} { expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {um_value} { expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Scan flops before sizing, since the outline counts their area
puts "scan flops swapped in: [scan_swap $non_scan_flops]"

# Cell and macro area
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set banks [expr {$deskew_depth / $macro_entries}]
if {[llength $macros] != 2 * $banks} {
  error "expected [expr {2 * $banks}] $macro_master for a depth of $deskew_depth, found [llength $macros]"
}

# Outline: the core holds cells and macros at the target utilization, and its
# shape makes the top 3:2 with its rows and columns of lanes, channels and
# bands. The core width is then slope x core height + offset.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set top_fixed_height [expr {$top_south_band + $top_north_band + ($top_rows - 1) * $top_channel + 2 * $top_rows * $core_margin}]
set top_fixed_width [expr {$top_west_band + ($top_columns - 1) * $top_channel + 2 * $top_columns * $core_margin}]
set slope [expr {$top_aspect * $top_rows / double($top_columns)}]
set offset [expr {($top_aspect * $top_fixed_height - $top_fixed_width) / $top_columns}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_area)) / (2 * $slope)}]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site] ne "NULL"} { set site_master [$library findSite $site] }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
if {[dict exists $frozen_core $deskew_depth]} {
  puts [format "outline from the cells %.3f x %.3f um, held at the frozen core" $core_width $core_height]
  lassign [dict get $frozen_core $deskew_depth] core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

# Deskew macros. Those of one block share their write data; each block gets
# a pair of columns whose pin edges face across a logic channel, the left
# column mirrored. Banks fill the left column first.
set groups {}
set names {}
foreach inst $macros { lappend names [$inst getName] }
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  dict lappend groups [[[$inst findITerm {wdata_in[0]}] getNet] getName] $inst
}
if {[dict size $groups] != 2} { error "deskew macros do not split into two blocks by write data" }
set blocks {}
foreach name [lsort -dictionary [lmap members [dict values $groups] {[lindex $members 0] getName}]] {
  dict for {net members} $groups {
    if {[[lindex $members 0] getName] eq $name} { lappend blocks $members }
  }
}

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set span [expr {2 * $pair_width + $macro_pair_gap}]
set first_x [expr {$core_margin + ($core_width - $span) / 2}]
set middle_y [expr {$core_margin + $core_height / 2}]
set site_step [dbu $site_width]
set track_step [dbu 0.048]
set stack_step [expr {int(ceil([$macro getHeight] / double($track_step))) * $track_step}]
set placement {}
foreach members $blocks pair {0 1} {
  set left_count [expr {([llength $members] + 1) / 2}]
  set columns [list [lrange $members 0 $left_count-1] [lrange $members $left_count end]]
  foreach column $columns side {left right} {
    set x [expr {$first_x + $pair * ($pair_width + $macro_pair_gap) + ($side eq "right" ? $macro_width + $macro_channel : 0)}]
    set x [expr {[dbu $core_margin] + round(([dbu $x] - [dbu $core_margin]) / double($site_step)) * $site_step}]
    set y [expr {[dbu $middle_y] - [llength $column] * $stack_step / 2}]
    set y [expr {round($y / double($track_step)) * $track_step}]
    foreach inst $column {
      set orientation [expr {$side eq "left" ? "MY" : "R0"}]
      place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
      [$block findInst [$inst getName]] setPlacementStatus FIRM
      lappend placement [format "%-40s block %d %-5s %s at %.3f %.3f" [$inst getName] $pair $side $orientation [um $x] [um $y]]
      incr y $stack_step
    }
  }
}
puts [join $placement "\n"]

# Pins from the committed plan, centred on tracks of their edge's layer
set plan [read_pin_plan $pin_file]
set positions [pin_positions $plan $die_width $die_height]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $positions [$bterm getName]]} { error "[$bterm getName] has no place in $pin_file" }
}
foreach port [dict keys $positions] {
  if {[$block findBTerm $port] eq "NULL"} { error "$pin_file names $port, which $design lacks" }
  lassign [dict get $positions $port] edge position
  set layer [dict get $pin_layer $edge]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [um [$tech_layer getWidth]]
  set pitch [um [$tech_layer getPitch]]
  set position [expr {round(($position - $pitch / 4) / $pitch) * $pitch + $pitch / 4}]
  switch $edge {
    south { set location [list $position [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
    north { set location [list $position [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
    west  { set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length $width] }
    east  { set location [list [expr {$die_width - $pin_length / 2}] $position]; set size [list $pin_length $width] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
}

# Taps and end caps; rows stop a halo short of each macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tie cells one per load, next to it
set tie_library [get_name [get_property [lindex [get_lib_cells TIEHIx1_ASAP7_75t_$::env(FLOP_VT_TAG)] 0] library]]
repair_tie_fanout $tie_library/TIEHIx1_ASAP7_75t_$::env(FLOP_VT_TAG)/H
repair_tie_fanout $tie_library/TIELOx1_ASAP7_75t_$::env(FLOP_VT_TAG)/L

# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6, and
# denser M5 straps over each macro down to its M4 rails. The M5 straps stand
# 2.7 um apart, because at 5.4 um the lane dropped 1.34% on VSS against its
# share of 1.0%, on the M1 rails at the end of a row beside a macro; M6 stays
# at 5.4 um, since with both at 2.7 um detailed routing took 110 minutes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name deskew_macros -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid deskew_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid deskew_macros -layers {M4 M5}
add_pdn_connect -grid deskew_macros -layers {M5 M6}
pdngen

puts [utilization_line]
save_stage 2_floorplan
