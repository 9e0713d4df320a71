release_1_1: make signoff in one invocation from an empty build folder
=====================================================================

Release 1.1 corrects the group start (Itzehoe-FGX design review, row M9):
the top's aligner now waits for every enabled lane that is not refused and
has no loss of signal, bounded by the expiry of the earliest valid marker.
The top changes by a functional patch on release 1.0.1's routed top, not by
a new place and route, and the patch stage first adds rail feeds to the
north band's lowest VSS rail. The lane does not change.

``make signoff THREADS=8`` was run once in a fresh clone of the repository
at fcdb658 (with its history, from which ``make`` reads release 1.0.1's top
RTL at 4c227eb), with an empty build folder and HOME set to an empty
folder, the environment otherwise holding only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``, and with a copy of the locked limits
beside the clone, where ``signoff run`` looks for them. It started at
06:28 and ended at 12:55 (6 h 27 min). It built the lane from synthesis to its
views and stream; the top from release 1.0.1's RTL on those views through
three ECO rounds to release 1.0.1's routed top; the stage ``7_patch`` on
it (rail feeds, then the patch); the views, streams and hand-off folder; it
ran ``signoff run`` at both levels with every one of our own checks beside
them, and exited with status 0 and no make error.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - lane: synthesis to global route
     - 06:28
     - 7 min
   * - lane: detailed route
     - 06:35
     - 114 min
   * - lane: fill, ECO (no change), views
     - 08:29
     - 3 min
   * - top (release 1.0.1's RTL): synthesis to global route
     - 08:33
     - 10 min
   * - top: detailed route
     - 08:43
     - 44 min
   * - top: fill and extraction
     - 09:27
     - 1 min
   * - top: ECO, first round
     - 09:28
     - 50 min
   * - top: ECO, second round
     - 10:19
     - 30 min
   * - top: ECO, third round
     - 10:48
     - 21 min
   * - top: ``7_patch`` (patch written, rail feeds, patch session, views)
     - 11:10
     - 11 min
   * - both streams, hand-off folder, synthesis of the 1.1 RTL
     - 11:21
     - 4 min
   * - ``signoff run``, lane, ``-j 6``
     - 11:25
     - 15 min
   * - ``signoff run``, top, ``-j 6``
     - 11:40
     - 49 min
   * - our own checks, beside the two sign-off runs
     - 11:25
     - 90 min

Every stage took about 1.4 times as long as in release_1_0_1 (lane
detailed route 114 against 82 min, top 44 against 31, the ECO's rounds 50,
30 and 21 against 36, 22 and 14). For the first 22 minutes a CI run of the
same commit shared the machine; the stages after it were slower by the same
ratio, and no other load of ours ran on the machine until the release runs
below. The figures do not depend on it: the thread count is pinned.

The build
---------

The lane and the top's stages up to ``6_final`` came out as in
release_1_0_1, with the same figures at every stage (top: clock tree -1.0
ps, global route +1.9 ps and no overflow, detailed route clean, ECO rounds
+20.3, +20.3 and +16.8 ps with hold +5.0, +9.0 and +8.3 ps). The routed
databases are byte for byte release 1.0.1's (``cmp`` against that
release's build): the lane's ``6_final.odb``, and the top's ``6_final.odb``
and ``6_final.v``. So the start of the patch is release 1.0.1's routed top
as ``make`` rebuilds it from committed files.

The stage ``7_patch``::

   start patch: 2 cells of the old term rewired, 18 cells added, 8 removed, written to build/fgx_top/reports/7_patch_generated.tcl
   rail feeds: 7 stacks added, 53 skipped for another net's shape, 151 jumpers
   before the ECO: setup 16.8 ps on 0 endpoints, hold 8.3 ps on 0 endpoints
   ECO patch: 18 cells added, 8 removed, 18 nets made, 8 removed, 69 nets to route again
   ECO nets rerouted: 485
   ECO route violations: 0 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   worst setup slack (ps): 18.6
   worst hold slack (ps): 8.3
   patch check: every cell, pin and removal of flow/fgx_top/patch.tcl as the database holds it

``7_patch.odb`` and ``7_patch.v`` are byte for byte those of the second
copy of run record rail_feed_trial_1_1, whose figures ``runs/signoff.csv``
holds.

Sign-off
--------

``make signoff``'s own runs, in the invocation, with the locked limits and
the recorded figures compared::

   SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fgx_top: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run --release`` on the same build, each in a folder of its own.
Both were started at 11:27, when ``make`` began its sign-off runs. The
lane's passed. The top's first run (``-j 4``, 11:27 to 12:37) read SIGNOFF
FAIL, since it reads the lane's sign-off report, which ``make``'s lane run
had not yet written when the top's power check asked for it::

   ERROR power        0 of 1 items passed, 732 s
           error run: macro.report: there is no file build/signoff/fgx_lane/report.json
   ERROR ir           0 of 1 items passed, 732 s
   ERROR levels       0 of 1 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL fgx_top (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: antenna, rebuilt, faults

Its other 27 checks passed. The top's release run was started again once
``make``'s sign-off of both levels had ended, with the build unchanged,
and passed. The release runs:

* lane, 11:27 to 11:49, ``-j 4``::

     PASS  lvs          7 of 7 items passed, 114 s
     PASS  slack        36 of 36 items passed, 191 s
     PASS  ir           2 of 2 items passed, 902 s
     PASS  gatesim      18 of 18 items passed, 1048 s
     PASS  drc          3 of 3 items passed, 1180 s
     PASS  mutants      2 of 2 items passed, 1310 s
     PASS  record       19 of 19 items passed, 0 s
     figures: bench_cycles=2409 ... cell_area_um2=2448.6 wire_length_um=1.4345e+05 power_mw=36.916 period_ns=0.909 setup_slack_ns=0.012281 hold_slack_ns=0.009432
     SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* top, second run, 12:40 to 13:15, ``-j 8``::

     PASS  frozen       7 of 7 items passed, 171 s
     PASS  equiv        6 of 6 items passed, 226 s
     PASS  lvs          7 of 7 items passed, 623 s
     PASS  ir           2 of 2 items passed, 965 s
     PASS  mutants      2 of 2 items passed, 1496 s
     PASS  drc          3 of 3 items passed, 2050 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  record       20 of 20 items passed, 0 s
     figures: bench_cycles=2409 ... synth_cells=8907 cell_area_um2=2715.2 wire_length_um=3.94e+05 power_mw=305.65 period_ns=0.909 setup_slack_ns=0.021913 hold_slack_ns=0.008313
     SIGNOFF PASS fgx_top: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of both levels equals the one that ``runs/signoff.csv`` holds
from rail_feed_trial_1_1's runs, the record check comparing them.

The patch against its start
---------------------------

Sign-off's ``[frozen]`` check, against release 1.0.1's routed top as this
build made it (``build/fgx_top/6_final.odb``), in ``make signoff``'s run::

   PASS  frozen       7 of 7 items passed, 187 s
   ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   listed: 0 frozen.except names that match no change
   cells_added=18 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=436

The eight removed cells are the ones that the configuration names, the
cells of the old wait term, which nothing reads once the patch has
replaced it. The patch adds no register. Sign-off counts 436 nets routed
again where the patch's session reports 485: the rest keep their wires as
they were. Sign-off's equivalence check proves the patched netlist against
the synthesized 1.1 RTL: 1,499 outputs, 3,064 registers' next states,
clocks and resets, and 1,248 macro inputs equal.

Setup and hold of the top in sign-off, before the patch (release 1.0.1's
``signoff run --release``) and after it (this build's):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.1
   * - setup, func, SS
     - +23.8 ps (``s_axi_araddr[5]`` to ``s_axi_rdata[22]``)
     - +21.9 ps (``u_group_aligner.count[6]`` to ``aln_read[7]``)
   * - setup, func, TT and FF
     - +212.7 and +250.1 ps
     - +211.7 and +249.6 ps
   * - hold, func, SS
     - +11.1 ps (``client_block[48]``)
     - +10.4 ps (``client_block[48]``)
   * - hold, func, TT
     - +11.8 ps
     - +11.2 ps
   * - hold, func, FF
     - +8.3 ps (``client_block[261]``)
     - +8.3 ps (``client_block[261]``)
   * - setup, shift, SS
     - +8,205.8 ps
     - +8,207.6 ps
   * - data slew, worst at SS (at most 320 ps)
     - 291.0 ps
     - 311.3 ps (``client_slot[79]``'s D pin)
   * - static IR drop, VDD and VSS (at most 2%)
     - 1.02% and 1.33%
     - 1.07% and 1.06%

The new worst setup path at SS runs through the patched aligner, from its
count register to the read enable of lane 7. The worst data slew rose by
20 ps at a client-stage register's D pin, with 8.7 ps left to the cells'
limit. The second trial of rail_feed_trial_1_1 read the same 311.3 ps
there. Which of the nets routed again changed it (the D pin's net is
``net3598``) was not traced.

The lane's power reads 36.92 mW against release 1.0.1's 35.09 and the
top's 305.65 mW against 289.53: every lane's clients now run from the
group's first multiframe in sign-off's workload, the bench's
``test=workload``. The lane's netlist, GDS and views are release 1.0.1's.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-lane``
     - floorplan, scan (chains of 1,668 and 1,669 flops) and clock-pin
       slew (worst 84.8 ps at SS against 100 ps) checks pass; no withdrawn
       shape in the lane's folder
   * - ``check-patch``
     - 3,064 flops and 1,518 outputs of ``7_patch.v`` against the 1.1 RTL's
       netlist on 8,192 random vectors, 0 differences
   * - ``check-rail-feed``
     - 1,162 feed shapes read back, 0 failures; the start database and the
       bad report fail
   * - ``check-top-final``
     - 13 passed, 0 failed, on ``7_patch.odb`` (SLVT 2.4% of 22,281 cells)
   * - ``check-top-clock``
     - passes at SS, TT and FF in both modes
   * - ``check-top-views``
     - 7,572 arcs within 1.72, 1.39 and 1.24 ps of the routed top (at most
       2.0)
   * - ``check-top-abstract``
     - 14,028 M7 shapes under 362 obstructions, 1,038,593 V6 and V7 cuts
       under obstructions; release 1.0's abstract fails
   * - ``check-neighbour-bus``
     - 160 of 160 nets routed with no violation, no DRC marker beyond the
       top's own 143,452; release 1.0's abstract leaves 7,277 routing
       violations
   * - ``check-flat``
     - setup +21.9 ps at SS and hold +2.6 ps at FF register to register;
       shift +9,112.9 and +3.1 ps (release 1.0.1: +32.1, +2.6, +9,123.1 and
       +3.1 ps). The ports' figures, printed for information and not
       judged, read hold -4.4 ps on 11 endpoints at SS (release 1.0.1: -3.7
       ps on 9)
   * - ``check-scan-shift``
     - 19 of 19 chains linked and shifted
   * - ``check-reset-x``
     - 0 failures at both levels, data judged behind every high valid,
       with the group-start runs' skews
   * - ``gatesim-cases``
     - 10 passed, 0 failed
   * - ``check-latency``
     - all nine runs, marker to release 2 and release to data 5 cycles, at
       the lane ports on the RTL
   * - ``check-group-start``
     - all four cases pass: a restart after a core reset and a start from
       idle join all eight lanes with the first read (``11111111``, cycle
       3,460); a lane beyond the tolerance is refused and one that never
       reaches a multiframe start is left out, each holding the start only
       until the earliest marker's expiry (first read in cycle 3,495), when
       the other seven join
   * - ``check-latency-gates``
     - all nine runs, 2 and 5 cycles, on the top's final (patched)
       netlist with the lanes' netlists
   * - ``check-power-sources``
     - the committed feed points match the routed top

The hand-off views
------------------

``make handoff`` after ``make signoff`` remade nothing (its recipe copied the views from the build folders again and wrote the top's netlist from ``7_patch.odb`` again; no stage ran, and the netlist and models came out the same files). The
hand-off folder was compared file by file with release 1.0.1's (the build of
run record release_1_0_1) and with the second trial's of
rail_feed_trial_1_1:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.0.1
     - Against the trial
   * - ``fgx_top.v``, ``fgx_top_slow.lib``, ``fgx_top_typical.lib``,
       ``fgx_top_fast.lib``
     - differ
     - the same files
   * - ``fgx_top.gds``
     - the layout differs (KLayout's ``LayoutDiff``), 175 cells in both
     - the same layout; the files differ in the stream's time stamps
   * - ``fgx_top.spef``
     - differs
     - the same but for ``*DATE``
   * - ``fgx_lane.gds``
     - the same layout (136 cells); time stamps differ
     - the same layout
   * - ``fgx_lane.spef``
     - the same but for ``*DATE``
     - the same but for ``*DATE``
   * - ``fgx_top.lef``, ``fgx_top.pins``, the four top and lane SDC files
       of the modes, ``fgx_lane.lef``, ``fgx_lane.v``, ``fgx_lane.sdc``,
       ``fgx_lane.pins``, the lane's three models
     - the same files
     - the same files

``scripts/compare_lib_arcs.py`` on the top's models of the two releases
finds the same 3,786 arcs with the same pins at each corner, none added or
lost; the largest changes of value (ps)::

   slow     clock to output 15.97 (client_id[155]), setup 11.11 (core_rst_n), hold 4.02 (test_mode), insertion 0.14 (axi_clk)
   typical  clock to output 13.72 (client_id[142]), setup 9.28 (test_mode), hold 3.27 (test_mode), insertion 0.12 (axi_clk)
   fast     clock to output 13.74 (client_id[142]), setup 8.68 (test_mode), hold 2.99 (scan_in[13]), insertion 0.10 (axi_clk)

The values change where the patch's session routed a net again; pins, pin
order, outline and abstract are unchanged.

E3
--

E3, the withdrawn shape, is ``scripts/find_withdrawn.py`` on every netlist,
LEF, DEF, GDS and database of the two build folders and the hand-off
folder, run by ``make signoff``::

   PASS: no fakeregfile_128x64 in 1 DEF, 1 GDS, 1 LEF, 8 database, 3 netlist     (check-lane, the lane's folder)
   PASS: no fakeregfile_128x64 in 7 DEF, 7 GDS, 4 LEF, 20 database, 22 netlist   (both build folders and the hand-off folder)

The counts are higher than release_1_0_1's (6 DEF, 18 databases, 7
netlists): the search takes every such file under ``build``, here the
patch stage's (``7_patch.def``, ``.odb``, ``.v``) and the sign-off runs'
own files in ``build/signoff``, the two release runs' that had started by
then among them. The files were not listed one by one.

What was not checked
--------------------

* The rail feeds keep one routing pitch from every other net, wider than
  the kit's spacing; sign-off's DRC passed on them, and no tighter
  placement was tried.
* Release 1.0.1's own IR drop under full traffic on every lane was not
  measured; its sign-off figure rests on a workload whose other lanes'
  clients were idle for a multiframe.
* A start that waits for a lane with signal that never reaches a
  multiframe start ends at the earliest marker's expiry and leaves that
  lane about 316 entries deep (Itzehoe-FGX specification, Group start).
* Only sign-off's equivalence check proves the patch; ``make check-patch``
  compares the netlists by simulation on random vectors.
