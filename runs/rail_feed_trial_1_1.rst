rail_feed_trial_1_1: rail feeds for the north band's VSS rail, ahead of the group-start patch
===========================================================================================

The trial of release 1.1's patch (run record patch_trial_1_1) failed
sign-off's static IR check on VSS: 2.602% against 2.0%, 18.2 mV at
``hold14568`` (365.283, 238.14 um), a buffer at the east end of the north
band. This record is of the cause, of the rail feeds that
``flow/lib/rail_feed.py`` adds to release 1.0.1's routed top ahead of the
patch, and of a full sign-off of both levels on the result. Like
patch_trial_1_1 it is a trial on a copy of the build of the run record
release_1_0_1, not the clean rebuild that release 1.1 needs.

The cause
---------

Read from release 1.0.1's routed top (``6_final.odb``) with OpenROAD's
database commands:

* The east column's lanes reach the die's east edge (``u_lane7`` spans x
  290.45 to 370.58 um of 370.656), so the north band above them, y 238.14
  to 245.97 um, has no channel to its east.
* The grid generator cuts the top's M5 straps at the lanes' halo of 1 um
  and ends each at the first rail that it crosses. The band's first row,
  ``ROW_878``, starts at y 238.14, 1.06 um above the lanes, so its lower
  rail, a VSS rail, lies under no VSS strap: the VSS straps of the band
  start at y 238.657 (the next VSS rail, 238.68), the VDD straps at 238.387.
* That rail has M2 to M3 vias only at x 1.09 and in the channels (x 282.12
  and 287.52 in the east one). East of x 287.5 it runs 82 um on its own
  0.018 um M1 and M2, and ``hold14568`` sits on it at x 365.

The rows of the south band end at y 6.75 um with a VDD rail under the
straps, so the south band has no such rail. In release 1.0.1's sign-off
the node read 9.3 mV; with release 1.1's group start, which brings every
lane's client stage into sign-off's workload from the first multiframe,
it read 18.2 mV.

The rail feeds
--------------

``flow/lib/rail_feed.py`` (OpenROAD's Python, in the stage ``7_patch``
before the patch's session) finds, for every supply net, each M5 strap that
ends short of the next follow-pin rail of its net and the rail it does
cross there. It then adds, only where every new shape keeps one routing
pitch (0.036 um on M2, M3 and V2; 0.048 um on M4, M5, V3 and V4) from each
shape of another net (signal wires and vias, special wires, ports, cell
pins and obstructions, the lanes as whole blocks):

* the strap's own via stack (VIA23, VIA34, VIA45 and the M3 patch) moved
  down to the unfed rail, and the M5 between; and
* elsewhere along that rail, M3 jumpers on the M3 tracks, a single VIA23
  on the unfed rail and one on the fed rail 0.54 um above, at least 0.54 um
  apart; on V2 and M3 the jumper also keeps the pitch from its own net's
  shapes.

No signal net is touched. The patch's session then routes its own nets
round the new shapes.

On the copied build, at commit 0cc1ca7, ``make top-patch THREADS=8`` (00:28 to 00:39, with
both levels' ``6_final`` databases given to make as done)::

   rail feeds: 7 stacks added, 53 skipped for another net's shape, 151 jumpers

The skipped stacks were blocked on M5 (22), M4 (12), M2 (10) and M3 (9),
by the lanes' pin wires that run north through the halo. 19 jumpers and one
stack lie east of the channel at x 287.5: at x 308.5, 328.4 to 331.6,
339.1 to 342.9 and 365.0 to 369.4, and the stack at 368.58. The longest
stretch of the rail without a feed there is now 22 um, against 82. The
patch's session then read::

   ECO patch: 18 cells added, 8 removed, 18 nets made, 8 removed, 69 nets to route again
   ECO nets rerouted: 820
   ECO route violations: 0 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   worst setup slack (ps): 11.8
   worst hold slack (ps): 2.8
   patch check: every cell, pin and removal of flow/fgx_top/patch.tcl as the database holds it
   7_patch: 534.10 s

``make check-rail-feed`` on the result read all 1,162 feed shapes back as
VSS shapes, each clear of every other net's shapes by the pitch, after the
patch's route, and failed, as it must, on the start database (which has no
feed) and on ``tests/cases/rail_feed_bad.txt`` (a VSS shape over a VDD
strap and an unparsed line)::

   rail feed cases: the start database and the bad report fail
   PASS rail_feed: 1162 shapes read back, 0 failures

``runs/fgx_top_rail_feeds.png`` shows the feeds of the band's east end
(x 290 to 371 um, y 235.5 to 241.5 um) over the cells, drawn by
``flow/lib/layout_image.py`` from this trial's boxes and feed report (the
target ``top-final-image`` writes it from a build).

Sign-off
--------

``signoff run signoff/fgx_top.toml --only ir -j 8`` on the trial (after the
lane's sign-off below)::

   PASS  ir           2 of 2 items passed, 474 s
   drop/VDD: 1.0739 % (at most 2), 7.52 mV at u_lane4 (238.404, 61.293)
   drop/VSS: 1.0564 % (at most 2), 7.39 mV at u_lane6 (330.516, 60.909)

``hold14568`` now reads 0.81 mV on VSS, and the worst M1 node of the band
east of x 290 reads 3.21 mV on VSS and 5.23 mV on VDD. The worst node of
either net is now at a lane's pins, as in release 1.0.1.

The full sign-off of both levels, on the same build, in the trial's
checkout, with ``--record`` (so the record check compares nothing and
writes the figures that ``runs/signoff.csv`` now holds):

* lane, ``-j 4``, 00:28 to 00:45, beside the patch::

     SIGNOFF PASS fgx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     figures: bench_cycles=2409 ... power_mw=36.916 period_ns=0.909 setup_slack_ns=0.012281 hold_slack_ns=0.009432

* top, ``-j 8``, 01:04 to 01:34, after ``make handoff``::

     PASS  frozen       7 of 7 items passed, 141 s
     PASS  equiv        6 of 6 items passed, 283 s
     PASS  lvs          7 of 7 items passed, 535 s
     PASS  ir           2 of 2 items passed, 733 s
     PASS  mutants      2 of 2 items passed, 1195 s
     PASS  drc          3 of 3 items passed, 1734 s
     PASS  levels       1 of 1 items passed, 0 s
     figures: bench_cycles=2409 ... synth_cells=8907 cell_area_um2=2715.2 wire_length_um=3.9403e+05 power_mw=305.66 period_ns=0.909 setup_slack_ns=0.018906 hold_slack_ns=0.002837
     SIGNOFF PASS fgx_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane's power reads 36.92 mW against release 1.0.1's 35.09, and the
top's 305.66 mW against 289.53: every lane's clients now run from the
group's first multiframe in the workload. The lane's GDS, netlist and
views are release 1.0.1's; its IR check passes on the new power. Setup and
hold at the top are the patch's (setup +18.9 ps, the AXI read path; hold
+2.8 ps at SS at the client stage's registers), as in patch_trial_1_1's
second trial.

The same two sign-off runs were repeated at commit ed9db9f, which holds
these figures in ``runs/signoff.csv``, so that the record check compared
them: both read SIGNOFF PASS (lane 29 checks, top 31), the record check
passing at each. The top's ``[frozen]`` figures in that run::

   cells_added=18 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=694
   setup_slack_func_SS_ns=0.018906 hold_slack_func_SS_ns=0.002837 hold_slack_func_FF_ns=0.005744

``make signoff`` on the trial
------------------------------

``make signoff THREADS=8`` then ran in the trial's checkout at ed9db9f,
with both levels' ``6_final`` databases given to make as done, to try the
target with the own checks beside the two sign-off runs (02:34 on). Its
sign-off runs, at ``-j 6``::

   SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fgx_top: 31 passed; not applicable: antenna, rebuilt, faults

The own checks' sub-makes are not given make's ``-o`` options, and the
stamp of the top's ECO rounds holds the ECO scripts, which release 1.1
changed (its patch mode), so ``check-top-final`` rebuilt the top's
``6_final`` from the copied ``6_1_fill`` with release 1.1's flow (three
rounds, 02:44 to 04:11) and then ``7_patch`` (04:14 to 04:23). Both came
out the same as before: ``6_final.odb`` and ``6_final.v`` are
byte for byte release 1.0.1's, the patch that ``scripts/start_patch.py``
wrote from it equals the committed one, the feed report is the same, and
``7_patch.v`` is the first trial's. No stamp of an earlier stage of either
level changed. So release 1.1's flow rebuilds release 1.0.1's top exactly
at ``THREADS=8``, as release 1.1's clean rebuild needs.

Flat timing fails at FF
~~~~~~~~~~~~~~~~~~~~~~~

Among the own checks of that run, ``make check-flat`` (the top with the
lane's netlist and parasitics in all eight lanes) fails on the patched
top, where release 1.0.1 passed with hold +2.6 ps::

   PASS flat_timing func slow: setup 20.9 ps, 0 violating endpoints, register to register
   FAIL flat_timing func fast: hold -1.6 ps, 6 violating endpoints, register to register; ports hold 7.0 ps (0), setup 371.8 ps (0) for information; 98 s
   PASS flat_timing shift slow: setup 9111.9 ps, 0 violating endpoints, register to register
   PASS flat_timing shift fast: hold 3.2 ps, 0 violating endpoints, register to register

The six endpoints are lane 0's client-stage registers at the top,
``client_block[38]`` (-1.6 ps), ``[0]`` (-1.0), ``[48]`` (-0.9), ``[40]``
(-0.8), ``[52]`` (-0.5) and ``[19]`` (-0.0), each fed from
``u_lane0/u_tagger.cli_block_n[...]``. The same script on the unpatched
``6_final`` of the same build passes (+2.6 ps; ``client_block[38]`` +5.4
ps). Along ``client_block[38]``'s path the data arrives at the same time
(285.3 against 285.1 ps), and the capturing clock 7.2 ps later (282.0
against 274.8 ps): the wire from the trunk buffer ``clock_middle_west`` to
``clock_balance_406474`` now takes 27.0 ps with 31.6 fF on the net, against
about 20 ps and 27.4 fF. That net's wire is the same 72 shapes and 144.8
um in both databases (it is a clock net, which the patch round holds), so
the change is its coupling to signal nets that the patch's session routed
again beside it in the middle of the die. Sign-off, which times the lanes
by their models, reads hold +2.8 ps at SS and +5.7 ps at FF.

Every other own check of the run passed, ``check-patch``,
``check-rail-feed``, ``check-top-views`` (7,572 arcs within 1.72, 1.39 and
1.24 ps), ``check-top-abstract``, ``check-neighbour-bus`` (no marker beyond
the top's own 143,440), ``check-reset-x``, ``gatesim-cases``, the latency
checks, ``check-group-start`` (all four runs) and ``check-power-sources``
among them, and E3 found no withdrawn shape (7 DEF, 8 GDS, 4 LEF, 20
databases, 22 netlists). ``make signoff`` ended with status 2 on
``check-flat`` alone.

The patch round's reach
~~~~~~~~~~~~~~~~~~~~~~~

The patch round routed again every net of the cells within 2 um of its
own, the reach of the ECO rounds. From commit f233a4a it takes 0.5 um. The
stage ran again on a second copy of the same build, with that setting
(05:22 to 05:29, ``THREADS=8``)::

   ECO patch: 18 cells added, 8 removed, 18 nets made, 8 removed, 69 nets to route again
   ECO nets rerouted: 485
   ECO route violations: 0 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   worst setup slack (ps): 18.6
   worst hold slack (ps): 8.3
   7_patch: 404.13 s

and ``make check-flat`` on it passes at every mode and corner::

   PASS flat_timing func slow: setup 21.9 ps, 0 violating endpoints, register to register
   PASS flat_timing func fast: hold 2.6 ps, 0 violating endpoints, register to register
   PASS flat_timing shift slow: setup 9112.9 ps, 0 violating endpoints, register to register
   PASS flat_timing shift fast: hold 3.1 ps, 0 violating endpoints, register to register

``client_block[38]`` reads +4.9 ps, its capturing clock reaching it at
275.4 ps (274.8 in release 1.0.1), with 28.1 fF on the trunk's net.

``signoff run signoff/fgx_top.toml -j 10 --record`` on that build, with the
lane's report of the run above (05:38 to 06:06)::

   PASS  frozen, equiv, lvs, ir, mutants, drc and the rest
   cells_added=18 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=436
   setup_slack_func_SS_ns=0.021913 hold_slack_func_SS_ns=0.010407 hold_slack_func_FF_ns=0.008313
   drop/VDD: 1.0739 % (at most 2); drop/VSS: 1.0564 % (at most 2)
   SIGNOFF PASS fgx_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures replace the first patch run's in ``runs/signoff.csv``: setup
+21.9 ps, hold +8.3 ps, wire 393,997 um, power 305.66 mW. The record
check has not yet compared them in a run of its own.

The views that ``make handoff`` wrote from it (with make told that
``7_patch.odb`` was done, since f233a4a changes ``flow/lib/eco.tcl`` by a
comment beside the setting that this run used) differ from release
1.0.1's in the same files as above, and the lane's GDS and SPEF in their
time stamps alone. The same 3,786 arcs stand in the top's models at each
corner, with their largest changes at SS::

   largest change of rising_edge cell_fall: 15.9731 at client_id[155] (related core_clk)
   largest change of setup_rising rise_constraint: 11.1134 at core_rst_n (related core_clk)
   largest change of hold_rising rise_constraint: 4.0223 at test_mode (related core_clk)
   largest change of min_clock_tree_path cell_rise: 0.1433 at axi_clk (related -)

The timing models
-----------------

This section is of the first patch run, with the reach of 2 um; the
views of the second are in *The patch round's reach*.
``make handoff`` on the trial wrote the top's views from the patched top.
Against release 1.0.1's hand-off folder, the lane's views, the top's
abstract, pin order and constraints are the same files; the top's netlist,
SPEF, GDS and its three timing models differ. ``scripts/compare_lib_arcs.py``
finds the same 3,786 arcs in both releases' models at each corner, no arc
added or lost, and their largest changes at SS::

   largest change of rising_edge cell_fall: 31.7880 at client_id[133] (related core_clk)
   largest change of setup_rising fall_constraint: 18.9606 at scan_in[6] (related core_clk)
   largest change of min_clock_tree_path cell_fall: 0.3022 at core_clk (related -)

The path to ``client_id[133]`` is the same cells in both; the patch's
session routed the net from ``place3058`` to ``_07325_`` again, 19.4 fF
against 27.3, and the port's worst clock to output fell from 803.7 to
771.0 ps at SS (OpenSTA on each release's routed top with its SPEF and the
functional SDC). The clock's insertion changed by 0.3 ps at most.

What was not done
-----------------

* This is not release 1.1's clean rebuild: the patch ran on a copy of
  release 1.0.1's build, and its sign-off ran in the trial's checkout. The
  lane and the top's stages up to ``6_1_fill`` were not rebuilt with
  release 1.1's flow; their stamps did not change.
* The feeds keep a clearance of one pitch, which is wider than the kit's
  spacing; sign-off's DRC passed on them, and no tighter placement was
  tried.
* The IR drop of the neighbouring rows was not studied beyond the band's
  east end; the die's worst nodes are now at the lanes' pins.
