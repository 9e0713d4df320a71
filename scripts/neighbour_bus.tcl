# A neighbour's bus routed across the top's abstract on the reserved M7
# tracks. Run in openroad twice with the flow's variables: NEIGHBOUR_STEP=die
# reads the routed top (NEIGHBOUR_DB) and writes the test die (NEIGHBOUR_DEF),
# and NEIGHBOUR_STEP=route routes it over an abstract (NEIGHBOUR_LEF) into
# NEIGHBOUR_DIR.
source flow/lib/common.tcl
source flow/fgx_top/setup.tcl

set step $::env(NEIGHBOUR_STEP)
set die_def $::env(NEIGHBOUR_DEF)

# Test die: the top as a fixed block with a band on every side, and every
# routing layer obstructed in the west and east bands, so that no net can go
# round the block. The bands are whole M7 pitches wide, which keeps the die's
# tracks on the block's. Their obstructions stop two pitches short of the
# block: one track from it they would leave no spacing to the first reserved
# track's wire, and the one track they leave between them and the block is
# too close to either for a wire. Every reserved track of the sampled
# periods carries one net from a pin on the south edge to one on the north
# edge, each on its track's x.
#
# The bus takes every reserved track of a sample of periods: every 15th, the
# last whole one and the part period at the east edge. The detailed router
# takes about 9 minutes an iteration on every third period (656 nets, 3
# iterations to no violations), since each of its workers reads the block's
# pins and obstructions, and that is too slow for the sign-off. The south
# and north bands stay open, since the global router gives some periods
# fewer tracks than they have and moves a few nets through the bands into
# the free corridors of the periods between; with those bands obstructed it
# sends them across the block's obstructions instead.
set sample_every [expr {[info exists ::env(NEIGHBOUR_EVERY)] ? $::env(NEIGHBOUR_EVERY) : 15}]

if {$step eq "die"} {
  if {![file exists $::env(NEIGHBOUR_DB)]} { error "$::env(NEIGHBOUR_DB) is missing" }
  read_db $::env(NEIGHBOUR_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "the top has no $reserved_layer tracks" }
  set half_wire [expr {[$layer getWidth] / 2}]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    lappend corridors [list [$box xMin] [$box xMax]]
  }
  set track_xs [$grid getGridX]
  set periods [expr {[llength $track_xs] / $reserved_period_tracks}]
  set tracks {}
  set sampled {}
  for {set index 0} {$index < [llength $track_xs]} {incr index} {
    set x [lindex $track_xs $index]
    set period [expr {$index / $reserved_period_tracks}]
    if {$period % $sample_every && $period < $periods - 1} continue
    foreach corridor $corridors {
      if {$x - $half_wire >= [lindex $corridor 0] && $x + $half_wire <= [lindex $corridor 1]} {
        lappend tracks $x
        dict incr sampled $period
        break
      }
    }
  }
  if {![llength $tracks]} { error "no reserved $reserved_layer track in $::env(NEIGHBOUR_DB)" }

  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set side [expr {32 * $pitch}]
  set band [expr {4 * $dbu}]
  set pin_length [expr {round($pin_length * $dbu)}]
  set width [expr {[$die dx] + 2 * $side}]
  set height [expr {[$die dy] + 2 * $band}]
  set file [open $die_def.tmp w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN neighbour ;"
  puts $file "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $width $height ) ;"
  puts $file "COMPONENTS 1 ;\n- u_top $design + FIXED ( [expr {$side - [$die xMin]}] [expr {$band - [$die yMin]}] ) N ;\nEND COMPONENTS"
  set routing {}
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] eq "ROUTING"} { lappend routing [$tech_layer getName] }
  }
  set blockages [list [list 0 0 [expr {$side - 2 * $pitch}] $height] [list [expr {$width - $side + 2 * $pitch}] 0 $width $height]]
  puts $file "BLOCKAGES [expr {[llength $blockages] * [llength $routing]}] ;"
  foreach name $routing {
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      puts $file "- LAYER $name RECT ( $bx0 $by0 ) ( $bx1 $by1 ) ;"
    }
  }
  puts $file "END BLOCKAGES"
  puts $file "PINS [expr {2 * [llength $tracks]}] ;"
  set index 0
  foreach x $tracks {
    set x [expr {$x - [$die xMin] + $side}]
    puts $file "- bus_${index}_south + NET bus_$index + DIRECTION INPUT + USE SIGNAL\n  + LAYER $reserved_layer\
      ( -$half_wire 0 ) ( $half_wire $pin_length ) + FIXED ( $x 0 ) N ;"
    puts $file "- bus_${index}_north + NET bus_$index + DIRECTION OUTPUT + USE SIGNAL\n  + LAYER $reserved_layer\
      ( -$half_wire -$pin_length ) ( $half_wire 0 ) + FIXED ( $x $height ) N ;"
    incr index
  }
  puts $file "END PINS\nNETS [llength $tracks] ;"
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    puts $file "- bus_$index ( PIN bus_${index}_south ) ( PIN bus_${index}_north ) ;"
  }
  puts $file "END NETS\nEND DESIGN"
  close $file
  file rename -force $die_def.tmp $die_def
  puts "neighbour die: [llength $tracks] nets on the reserved $reserved_layer tracks of periods [join [dict keys $sampled] {, }], [format %.3f [expr {double($width) / $dbu}]] x [format %.3f [expr {double($height) / $dbu}]] um"
  exit
}

# Bus route over the abstract
set out_dir $::env(NEIGHBOUR_DIR)
file mkdir $out_dir
foreach path [list $::env(NEIGHBOUR_LEF) $die_def] {
  if {![file exists $path]} { error "$path is missing" }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(NEIGHBOUR_LEF)
read_def $die_def
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $reserved_layer]

# Routing layers: the reserved layer and two below it for the global
# router, which needs three, and the reserved layer and the one below it for
# the detailed router. Both are obstructed over the block, so that M7 alone
# crosses it. The kit's DRC deck fails the bus's VIA56 and VIA78 (V5.M6.AUX.2
# and V7.M8.AUX.2), so its jogs in the bands are held to M6.
set below [[$layer getLowerLayer] getLowerLayer]
set_routing_layers -signal [[[$below getLowerLayer] getLowerLayer] getName]-$reserved_layer

# CUGR, since FastRoute rounds each obstruction edge to whole tracks in a
# gcell and takes up to 4 of a period's 16 reserved tracks from the bus.
# Its overflow is reported but judged by the detailed router.
global_route -use_cugr -congestion_report_file $out_dir/congestion.rpt -verbose

set iterations [expr {[info exists ::env(NEIGHBOUR_ITERATIONS)] ? $::env(NEIGHBOUR_ITERATIONS) : 16}]
set_routing_layers -signal [$below getName]-$reserved_layer
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $iterations -verbose 1
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set file [open $out_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

# A net crosses the block when its wire reaches past the block's south and
# north edges within the block's width
set top_box [[$block findInst u_top] getBBox]
set routed 0
set nets 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![llength $box]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
  }
  if {![llength $box]} continue
  lassign $box x0 y0 x1 y1
  if {$y0 < [$top_box yMin] && $y1 > [$top_box yMax] && $x0 >= [$top_box xMin] && $x1 <= [$top_box xMax]} { incr routed }
}
write_def $out_dir/neighbour.def
puts "neighbour bus: $routed of $nets nets routed, $markers routing violations"
exit [expr {$routed == $nets && $markers == 0 ? 0 : 1}]
