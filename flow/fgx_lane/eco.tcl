# fgx_lane settings of the ECO on the routed database (flow/lib/eco.tcl)

# Clock pins are held to 60 ps at the typical corner at sign-off; a net of
# the tree over 50 ps there gets a stronger gate, or its driver moved to its
# sinks, and is routed again. The first full pass read 13 pins over 60 ps:
# calendar leaves whose wires detoured or whose driver stood 15 um away, and
# 4-register entry gates (ICGx1) 25 um from their registers.
# The step stays off in the lane for now: its reroute of 266 nets ran the
# router over the whole block for 20 minutes and stopped on a pin that had
# lost its access point (DRT-1231), and the lane's views hold up the top.
set eco_clock_slew_ps 0
set eco_clock_upsize {ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4}

# Setup is repaired by sizing and Vt only, to 15 ps. The input ports' budget
# counts from the register nearest the mean clock arrival, and sign-off's
# extraction puts that mean 10 ps later than the flow's: with 5 ps to spare
# here, 51 PCS inputs read up to -4.9 ps at sign-off.
set eco_setup_margin 15

# Slew and capacitance on the extracted wires, with 10% to spare
set eco_repair_design 10

# Scan-enable nets of more than scan_enable_fanout pins get a buffer tree
# again. The tree built at placement loses its reach once the clock gates
# move to their registers, and after the tree's repairs one buffer drove the
# scan-enable pins of 98 synchronizer clock gates over 23 x 49 um: sign-off
# read 334 ps at FF, and 327 ps after the resizer's own repair.
source flow/lib/scan.tcl
proc eco_level_repair {} {
  global scan_enable_fanout
  set buffers 0
  set trees 0
  foreach net [[ord::get_db_block] getNets] {
    set enables 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SE"} { incr enables } else { incr others }
    }
    if {$enables <= $scan_enable_fanout || $others} continue
    incr buffers [build_buffer_tree $net $scan_enable_fanout BUFx4f_ASAP7_75t_$::env(FLOP_VT_TAG) eco_scan_enable_$trees]
    incr trees
  }
  puts "ECO scan-enable trees: $trees nets, $buffers buffers"
}
