# Abstract of the routed top for chip integration, with the M7 reservation open
source flow/lib/common.tcl
source flow/fgx_top/setup.tcl

set output $::env(ABSTRACT_OUT)
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bounds [$block getBBox]
set layer [$tech findLayer $reserved_layer]

# Pins and obstructions of every occupied layer
write_abstract_lef -bloat_occupied_layers $output.bloated
set file [open $output.bloated]
set text [read $file]
close $file
file delete $output.bloated

# Reserved tracks: a track is reserved when its wire lies inside one of the
# floorplan's obstructions that span the die's height
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} { error "$::env(ABSTRACT_DB) has no $reserved_layer tracks" }
set track_xs [$grid getGridX]
set half_wire [expr {[$layer getWidth] / 2}]
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend corridors [list [$box xMin] [$box xMax]]
}
set reserved {}
foreach x $track_xs {
  set inside 0
  foreach corridor $corridors {
    if {$x - $half_wire >= [lindex $corridor 0] && $x + $half_wire <= [lindex $corridor 1]} {
      set inside 1
      break
    }
  }
  lappend reserved $inside
}
set reserved_count [llength [lsearch -all $reserved 1]]
if {!$reserved_count} { error "no $reserved_layer track lies under a full-height obstruction" }

# M7 obstructions over every run of tracks outside the reservation. The
# wire of a run's outer track next to the reservation gets an obstruction of
# its own, one wire wide, and the rest of the run one wide obstruction. The
# kit's spacing table asks 0.072 um from wide metal, and a single wide
# obstruction would keep a neighbour off the reserved tracks at either end
# of a corridor, which stand the minimum 0.032 um from the top's wires.
set left [expr {min([$die xMin], [$bounds xMin])}]
set right [expr {max([$die xMax], [$bounds xMax])}]
set bottom [expr {min([$die yMin], [$bounds yMin])}]
set top [expr {max([$die yMax], [$bounds yMax])}]
set count [llength $track_xs]
set spans {}
for {set first 0} {$first < $count} {incr first} {
  if {[lindex $reserved $first]} continue
  set last $first
  while {$last + 1 < $count && ![lindex $reserved [expr {$last + 1}]]} { incr last }
  set inner_first $first
  set inner_last $last
  if {$first > 0} {
    set x [lindex $track_xs $first]
    lappend spans [list [expr {$x - $half_wire}] [expr {$x + $half_wire}]]
    incr inner_first
  }
  if {$last < $count - 1 && $last >= $inner_first} {
    set x [lindex $track_xs $last]
    lappend spans [list [expr {$x - $half_wire}] [expr {$x + $half_wire}]]
    incr inner_last -1
  }
  if {$inner_first <= $inner_last} {
    set x0 [expr {$first == 0 ? $left : [lindex $track_xs $inner_first] - $half_wire}]
    set x1 [expr {$last == $count - 1 ? $right : [lindex $track_xs $inner_last] + $half_wire}]
    lappend spans [list $x0 $x1]
  }
  set first $last
}

proc lef_rect {x0 y0 x1 y1} {
  set values {}
  foreach value [list $x0 $y0 $x1 $y1] { lappend values [format %.11g [expr {double($value) / $::dbu}]] }
  return "     RECT  [join $values] ;\n"
}

set layer_obs "    LAYER $reserved_layer ;\n"
foreach span [lsort -integer -index 0 $spans] {
  append layer_obs [lef_rect [lindex $span 0] $bottom [lindex $span 1] $top]
}

# The cuts below and above stay obstructed, since a bus across the block
# needs no via there
set cut_obs ""
foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
  append cut_obs "    LAYER [$cut getName] ;\n" [lef_rect [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
}

# The M7 part of the macro's obstructions replaced
set start [string first "\n  OBS\n" $text]
if {$start < 0} { error "write_abstract_lef gave no obstructions" }
set start [expr {$start + [string length "\n  OBS\n"]}]
set first_line [string first "\n    LAYER $reserved_layer ;\n" $text [expr {$start - 1}]]
if {$first_line < 0} {
  set text [string range $text 0 [expr {$start - 1}]]$layer_obs$cut_obs[string range $text $start end]
} else {
  set end [expr {$first_line + [string length "\n    LAYER $reserved_layer ;\n"]}]
  while {[string range $text $end [expr {$end + 9}]] eq "     RECT "} { set end [expr {[string first "\n" $text $end] + 1}] }
  set text [string replace $text [expr {$first_line + 1}] [expr {$end - 1}] "$layer_obs$cut_obs"]
}

set file [open $output.tmp w]
puts -nonewline $file $text
close $file
file rename -force $output.tmp $output
puts [format "abstract %s: %d of %d %s tracks reserved in %d corridors, open over %.3f um; %d %s obstructions" \
  $output $reserved_count $count $reserved_layer [llength $corridors] [expr {double($top - $bottom) / $dbu}] \
  [llength $spans] $reserved_layer]
