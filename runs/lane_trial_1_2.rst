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

Detailed route started with 5,569 violations after the first pass, fell to
1,042, 117, 39, 15 and then 11 in the following passes, and after 3 hours
at 8 threads it was still in the router's stubborn-tile passes on those 11
(release_1_1's lane routed clean in 114 minutes). The machine also ran the
benches and mutants of other work in that time, so the run time is not a
clean figure.
The run ended unfinished there, so the lane's ECO, views and sign-off did
not run, and where the 11 violations lie was not read.

The top was synthesized from release 1.2's RTL (9,003 cells of its own,
8,907 in release 1.1) and placed on the placed lane's early views, with
+91.2 ps of setup at placement (flow estimate, before its clock tree); its
clock tree needs the routed lane's views, which refuse the early ones::

   Error: clock.tcl, 28 build/fgx_lane/views_early/fgx_lane_slow.lib was written before the lane's clock tree
