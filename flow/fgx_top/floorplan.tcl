# fgx_top floorplan: scan flops, outline from the lanes, lanes, pins, M7 reservation, taps and power grid
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/top_outline.tcl
source flow/fgx_top/setup.tcl

read_physical_views
read_lef $lane_lef
read_timing_views
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
set_flow_dont_use

set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
proc um {dbu_value} { expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Scan flops
puts "scan flops swapped in: [scan_swap $non_scan_flops]"

# Outline from the lane's abstract
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]
set outline [top_outline $lane_width $lane_height]
set die_width [dict get $outline width]
set die_height [dict get $outline height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um (aspect %.3f) for lanes of %.3f x %.3f um, west band %.3f um, north band %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height [dict get $outline west] [dict get $outline north]]

# Lanes, in their slots by lane number. A lane's pins must land on the
# top's tracks, so its corner snaps to the pitch of its pin layers, counted
# from the mirrored edge under MY. Each lane is placed from its western or
# southern neighbour and snaps towards it, so the channels stay within width.
# The east column is flush with the die's east edge, which has no pins, and
# stands beyond the core there.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  if {![regexp {(\d+)$} [$inst getName] -> number]} { error "[$inst getName] carries no lane number" }
  dict set lanes $number $inst
}
if {[dict size $lanes] != $lane_rows * $lane_columns} {
  error "found [dict size $lanes] $lane_master instances for [expr {$lane_rows * $lane_columns}] slots"
}

proc master_pin_center {master layer_name} {
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  error "[$master getName] has no pin on $layer_name"
}
set vertical [[ord::get_db_tech] findLayer [dict get $pin_layer south]]
set horizontal [[ord::get_db_tech] findLayer [dict get $pin_layer east]]
set x_pitch [$vertical getPitch]
set y_pitch [$horizontal getPitch]
set x_track [lindex [[$block findTrackGrid $vertical] getGridX] 0]
set y_track [lindex [[$block findTrackGrid $horizontal] getGridY] 0]
set lane_pin_x [lindex [master_pin_center $lane [$vertical getName]] 0]
set lane_pin_y [lindex [master_pin_center $lane [$horizontal getName]] 1]
proc snap {value pitch phase direction} {
  set steps [expr {($value - $phase) / double($pitch)}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  expr {round($steps * $pitch + $phase)}
}

foreach number [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $number]
  lassign [lane_slot $outline $number] x y orientation
  set x [expr {$x * $dbu_per_um}]
  set y [expr {$y * $dbu_per_um}]
  set y_direction up
  if {$number % $lane_rows} {
    set below [[dict get $lanes [expr {$number - 1}]] getBBox]
    set x [$below xMin]
    set y [expr {[$below yMax] + $lane_channel * $dbu_per_um}]
    set y_direction down
  } elseif {$number >= $lane_rows} {
    set x [expr {[[[dict get $lanes [expr {$number - $lane_rows}]] getBBox] xMax] + $lane_channel * $dbu_per_um}]
  }
  set x_phase [expr {$orientation eq "R0" ? $x_track - $lane_pin_x : $x_track - [$lane getWidth] + $lane_pin_x}]
  $inst setOrient $orientation
  $inst setLocation [snap $x $x_pitch $x_phase down] [snap $y $y_pitch [expr {$y_track - $lane_pin_y}] $y_direction]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-8s lane %d %-2s at %.3f %.3f" [$inst getName] $number $orientation [um [$box xMin]] [um [$box yMin]]]
}

# Pins from the committed plan, which must be made for this lane size
set file [open $pin_file]
set plan_text [read $file]
close $file
if {![regexp {# lane (\S+) (\S+)} $plan_text -> plan_width plan_height] ||
    abs($plan_width - $lane_width) > 0.001 || abs($plan_height - $lane_height) > 0.001} {
  error "$pin_file is not made for a lane of $lane_width x $lane_height um; run make top-pin-plan"
}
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

# M7 reservation: in every period of 48 tracks, the first 16 are obstructed
# for the full height. The obstruction ends half a wire beyond the outer
# tracks, so the next track keeps exactly its minimum spacing.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set track_grid [$block findTrackGrid $reserved]
set track_xs [$track_grid getGridX]
set half_wire [expr {[$reserved getWidth] / 2}]
set obstructions 0
for {set first 0} {$first + $reserved_tracks <= [llength $track_xs]} {incr first $reserved_period_tracks} {
  set x0 [expr {[lindex $track_xs $first] - $half_wire}]
  set x1 [expr {[lindex $track_xs [expr {$first + $reserved_tracks - 1}]] + $half_wire}]
  odb::dbObstruction_create $block $reserved $x0 0 $x1 [[$block getDieArea] yMax]
  incr obstructions
}
puts "$reserved_layer reservation: $obstructions obstructions of $reserved_tracks tracks"

# Taps and end caps; rows stop a halo short of each lane
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# Tie cells one per load, next to it
set tie_library [get_name [get_property [lindex [get_lib_cells TIEHIx1_ASAP7_75t_$::env(FLOP_VT_TAG)] 0] library]]
repair_tie_fanout $tie_library/TIEHIx1_ASAP7_75t_$::env(FLOP_VT_TAG)/H
repair_tie_fanout $tie_library/TIELOx1_ASAP7_75t_$::env(FLOP_VT_TAG)/L

# Power grid. M1 and M2 rails and M5 and M6 straps serve the bands and
# channels. M7 straps, a VDD and a VSS in the free part of every second
# reservation period, land on the lanes' M6 supply pins, and M8 and M9
# straps feed them from the bumps. The M6 to M7 and M8 to M9 vias get a
# wider cut pitch, which the kit's via spacing rules need.
set track_pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
set period [um [expr {$reserved_period_tracks * $track_pitch}]]
set strap_width 0.544
set strap_spacing 0.256
set strap_start [expr {[um [expr {[lindex $track_xs $reserved_tracks] - $half_wire}]] + 0.192}]
set strap_offset [expr {$strap_start + $strap_width / 2 - $core_margin}]

# With a pair in every fourth period the top dropped 2.24% on VDD and 2.45% on
# VSS against 2.0%, worst at the lanes: the IR solver draws each lane's current
# at the middle of each of its M6 pins, up to 3.5 um of thin M6 from the
# nearest M7 strap. So the pairs come every second period, in the phase that
# puts one nearest the lanes' centre lines. Lane columns stand about 15
# periods apart, so one phase serves all four.
set strap_pitch [expr {2 * $period}]
set pair_centre [expr {$core_margin + $strap_offset + ($strap_width + $strap_spacing) / 2}]
set worst_miss {}
foreach phase {0 1} {
  set miss 0.0
  foreach inst [dict values $lanes] {
    set box [$inst getBBox]
    set distance [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $pair_centre - $phase * $period}]
    set miss [expr {max($miss, abs($distance - $strap_pitch * round($distance / $strap_pitch)))}]
  }
  if {$worst_miss eq "" || $miss < $worst_miss} {
    set worst_miss $miss
    set strap_phase $phase
  }
}
puts [format "M7 pairs every %.3f um, phase %d, at most %.3f um from a lane's centre line" $strap_pitch $strap_phase $worst_miss]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# pdngen's offset is to the centre of the first strap, which is VDD here
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_phase * $period}] -starts_with POWER
# With 1.6 um straps every 8 um the top's VSS read 2.28% in the die's
# north-east corner, 24 um east and 15 um north of its bump, where the
# current spreads sideways on these two layers. The kit allows 2 um at most,
# so the straps are 2 um wide every 6 um, two thirds more metal.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name lanes -macro -cells $lane_master -halo [lrepeat 4 $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

puts [utilization_line]
save_stage 2_floorplan
