lane_trial_1_2: the lane laid out from release 1.2's RTL
========================================================

Release 1.2 changes the lane's locator, deskew buffer and tagger, so the
lane gets a new place and route. We ran its flow (``make lane-views
THREADS=8``) on the RTL and flow of main at 2a1eacd, whose lane inputs
match main's later commits, in a build of its own.

The first attempt sized the core from the new cells at 54%. With 12,141
cells it came out one row taller (core 78.138 x 106.650 um, die 80.298 x
108.810 um, 8,737 um2), over the specification's 8,700 um2, and the top's
floorplan then stopped on its pin plan::

   Error: floorplan.tcl, 108 pins/fgx_top.pins is not made for a lane of 80.298 x 108.81 um; run make top-pin-plan

The lane's floorplan now holds the core frozen with the RTL at depth 320
(77.976 x 106.380 um, die 80.136 x 108.540 um), and the cells then fill
54.2% of it at the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - release_1_1 (lane_trunk_split's flow)
     - lane_trial_1_2
   * - cells after synthesis
     - 12,037
     - 12,289
   * - setup, hold after placement (flow estimate)
     -
     - +29.6 ps, -9.3 ps (106 hold misses, repaired at the tree)
   * - setup, hold after the clock tree
     -
     - +1.1 ps, +4.7 ps
   * - setup, hold at global route
     - +0.9 ps, +9.8 ps
     - -2.2 ps (3 endpoints, -4.2 ps in all), +6.1 ps
   * - global route overflow
     - 0
     - 0 (M3 47.6% used, the most)
   * - clock-pin slew at TT, global route estimate
     -
     - 44.9 ps at ``u_buffer.g_bank[2].u_block1.u_macro/rclk`` (aim 50)
   * - utilization after global route
     - 
     - 60.1%

The three setup misses at global route are input-port paths: the input
delay counts from the registers' mean clock arrival, and the lane's
input registers sit early on the tree, so ``pcs_data`` and ``pcs_valid``
into them read -2.2 ps. They are left to the ECO after routing.

Detailed route
--------------

The first detailed route left 7,343, 1,445, 1,042, 117, 39, 15 and 11
violations after its passes 0 to 6 (19 to 26 minutes a pass for the first
four at 8 threads), and then stayed on 11 in the router's stubborn-tile
passes, single-threaded, for over an hour a pass. Run again at 816952d,
with the router stopped after pass 6 (``route_passes``), it repeated those
counts to the marker, in 2 h 18 min. Every one of the 11 markers lies in
one window of 4 x 4 um, at x 28.4 to 31.5 um and y 91.8 to 95.3 um, and
each touches a root or split net of the tagger's gated calendar trees
(``clknet_0_u_tagger.g_calendar[4].clock_b`` and the like)::

   Metal Spacing  net:_00885_ net:clknet_0_u_tagger.g_calendar\[4\].clock_b  (28.3680, 93.7800) - (28.5300, 93.7980) on Layer M2
   Metal Spacing  net:VSS net:clknet_0_u_tagger.g_calendar\[2\].clock_a      (31.0140, 92.3230) - (31.0350, 92.3570) on Layer M3
   Short          net:net2481 net:VDD                                        (31.2270, 95.2930) - (31.2300, 95.3270) on Layer M3

The placed tree explains it. The 40 calendar entries' gates stand at x 38
to 46 um, and the tree builder put each gated tree's root buffer at the
middle of its 16 registers. The entries' registers share one region, so some 55
clock buffers (roots, splits and the main tree's two) stand in an 8 x 8 um
window, and the builder had given 92 of the gated nets its double-spacing
rule. The ECO, which routes the markers' nets and their neighbours again,
freed 552 nets there and its first pass left 2,275 violations after 17
minutes; it was stopped.

The clock-tree stage now takes the rule off every net below a clock gate
(``free_gated_rules``, 92 nets), and keeps it on the main tree's six. The
gated nets are short, and sign-off holds their pins' slew as before. From
the same placement (a7e7eb2, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - gated trees with the rule
     - gated trees without it
   * - setup, hold at global route
     - -2.2 ps (3 endpoints), +6.1 ps
     - -2.2 ps (6 endpoints, -4.6 ps in all), +5.2 ps
   * - global route, M3 used
     - 47.6%
     - 45.9%
   * - detailed route, violations after each pass
     - 7,343, 1,445, 1,042, 117, 39, 15, 11
     - 5,452, 840, 733, 34, 2, 2, 0
   * - detailed route, time at 8 threads
     - 2 h 18 min to pass 6, not clean
     - 24 min, clean
   * - after fill and extraction
     -
     - setup +1.6 ps, hold +6.1 ps
   * - after the ECO (9 Vt swaps, no new routing)
     -
     - setup +5.0 ps, hold +6.1 ps, 60.0% utilized
   * - hand-off views, worst setup and hold inside the lane
     -
     - SS +5.9 and +22.2 ps, TT +42.1 and +17.0 ps, FF +62.0 and +7.3 ps

Sign-off
--------

``signoff run signoff/fgx_lane.toml`` on that lane (a7e7eb2) failed two
checks; every other check that had finished passed (lock, size, structure,
design, LVS, equivalence, routing, grid, crossings, placement, parasitics,
corners, RTL, power, macros)::

   FAIL  electrical   11 of 13 items passed, 739 s
           fail slew/func/FF: 17 pins over; worst u_buffer.g_sync[56].u_gate.u_icg/SE 0.3339 ns (at most 0.32), u_buffer.g_sync[58].u_gate.u_icg/SE 0.3339 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 739 s
           fail setup/func/SS: -0.004891 ns (at least 0), pcs_data[118] to u_locator.word_data[118]$_DFF_P_/D; 51 of 7840 endpoints miss, by 0.1205 ns in all

The 17 pins are the scan-enable (SE) inputs of the deskew buffer's
synchronizer clock gates, all on one net of 98 loads that a repair buffer
(``wire1126``, BUFx16f) drives over 29 x 49 um. The scan-enable tree built
at placement has 24 loads a leaf, but the clock-tree stage then moves the
gates to their registers. The lane's ECO had no slew repair.

The 51 setup misses are PCS inputs. Their budget counts from the register
nearest the mean clock arrival, which sign-off takes as
``u_tagger.calendar_b[3]`` at 228.9 ps, and the flow as
``u_tagger.stage4_select_a0[16]`` at 218.9 ps, with the slow corner alone
in both. The flow read these paths at +5.0 ps and sign-off at -4.9 ps.

The ECO was run again on the same routed lane, each time followed by the
lane's sign-off, in a build of its own:

.. list-table::
   :header-rows: 1

   * - ECO
     - flow after the ECO
     - sign-off
   * - setup margin 15 ps (119 cells swapped or resized), resizer's slew
       repair with 10% to spare (1 buffer)
     - setup -4.6 ps on 19 scan-enable paths, which the flow times at the
       core clock and sign-off's modes do not; hold +5.9 ps
     - slack passes (36 of 36); electrical fails, 14 pins at up to 327.0 ps
       at FF
   * - the same with 20% to spare (again 1 buffer)
     - the same
     - not run; the flow's timer read that pin at 319.6 ps at FF and 302.1
       ps at SS, where the repair aims at 256 ps
   * - margin 15 ps, 10% slew repair, and a new scan-enable tree (24 loads a
       leaf) on every net that drives more SE pins than that (3 nets, 10
       buffers)
     - the ECO's route of 775 nets left 1,338, 221, 165, 12, 11 and 11
       markers after its first six passes and 4 after each of the other 26;
       its second session freed the 98 nets near them and routed clean.
       Setup +15.2 ps, hold +5.6 ps; the flow's timer reads the worst SE
       pin at 16.0 ps at FF and no slew over its limit there
     - every check that had ended passed (placement, size, structure,
       design, LVS, crossings, routing, parasitics, electrical, equivalence,
       slack, corners, grid, clocks, constrained, exceptions, SDC, macros,
       coverage, bench, power, IR, RTL, gatesim, DRC); the run was stopped
       before its last checks (mutants, levels, goals, faults, record), and
       the lock was not compared in that build

The setup margin, the scan-enable trees and the resizer's slew repair are
in the flow from ba4ae91.

The top was synthesized from release 1.2's RTL (9,003 cells of its own,
8,907 in release 1.1) and placed on the placed lane's early views, with
+91.2 ps of setup at placement (flow estimate, before its clock tree); its
clock tree needs the routed lane's views, which refuse the early ones::

   Error: clock.tcl, 28 build/fgx_lane/views_early/fgx_lane_slow.lib was written before the lane's clock tree
