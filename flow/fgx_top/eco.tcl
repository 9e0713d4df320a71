# fgx_top settings of the ECO on the routed database (flow/lib/eco.tcl)

# Client-stage and PCS-stage registers read up to 76 ps of clock slew at the
# typical corner in the first full pass, against 60 ps
set eco_clock_slew_ps 50
set eco_clock_upsize {ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}

# Nets that cross a lane on M7 read up to 736 ps against the 320 ps slew
# limit at SS in the first full pass; repair on the extracted wires keeps
# 15% in hand
set eco_repair_design 15
set eco_setup_margin 5

# Lane clock pins against the registers. The tree stage balances them on
# placement estimates, and in the first full pass the routed registers came
# out 42 ps later at SS (29 ps at FF) while the lanes' feed lines did not
# move, which left the lanes 51 to 60 ps early against a limit of 45.5 ps.
# Each lane feed gets delay buffers towards a lead of lane_lead_ps at SS,
# as long as the lane stays early at FF.
set lane_lead_ps 20.0
proc eco_level_clock {} {
  global lane_views lane_master lane_lead_ps
  source flow/lib/top_clock.tcl
  set block [ord::get_db_block]
  set insertions {}
  foreach corner {slow fast} {
    dict set insertions $corner [lindex [lane_insertion $lane_views/${lane_master}_$corner.lib core_clk 400] 0]
  }
  set registers [register_arrivals core_clk]
  set delay_cell BUFx2_ASAP7_75t_$::env(FLOP_VT_TAG)
  set steps {slow 16.0 fast 10.0}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set pin [$inst findITerm core_clk]
    set arrivals [pin_arrivals [sta_pin $pin]]
    set offsets {}
    foreach corner {slow fast} {
      dict set offsets $corner [expr {[dict get $arrivals $corner] + [dict get $insertions $corner] \
        - [lindex [dict get $registers $corner] 2]}]
    }
    set count [expr {int(round((-$lane_lead_ps - [dict get $offsets slow]) / [dict get $steps slow]))}]
    set fast_room [expr {int(floor(-[dict get $offsets fast] / [dict get $steps fast]))}]
    set count [expr {max(0, min($count, $fast_room))}]
    set feed ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set feed [$iterm getInst] }
    }
    puts [format "ECO lane clock: %s %.1f ps (SS) and %.1f ps (FF) from the registers' mean, %d delay buffers ahead of %s" \
      [$inst getName] [dict get $offsets slow] [dict get $offsets fast] $count [$feed getName]]
    if {$count > 0} {
      delay_feed $feed $count $delay_cell clock_lane_eco
    }
  }
}
