release_1_0_1: make signoff in one invocation from an empty build folder
=======================================================================

Release 1.0.1 corrects the hand-off views and their checks and changes no
RTL, floorplan or route. ``make signoff THREADS=8`` was run once in a fresh
clone of the repository at 4c227eb, with an empty build folder and HOME
set to an empty folder (the environment was otherwise the shell's), and with a copy of the locked limits beside the clone, where ``signoff run``
looks for them. It started at 18:47 and ended at 23:34 (4 h 47 min). It built
the lane from synthesis to its views and stream, the top on those views
through three ECO rounds to its stream, wrote the hand-off views, ran
``signoff run`` at both levels and every one of our own checks, and exited
with status 0.

An earlier run of the same release (started at e598b47 at 14:15 and
brought forward to 4c227eb while it went on) reached the same figures at
every stage and passed ``signoff run --release`` at the lane, but its
machine was replaced before the top's release run ended, and its build was
lost. This record is of the second run alone, except where it says so.

At 22:20, while the top's sign-off ran, a command that was meant to write
release 1.0's views into a folder of their own wrote the lane's abstract,
netlist and constraints (``fgx_lane.lef``, ``.v``, ``.sdc``) into this
build's ``build/fgx_lane/views`` again, with release 1.0's view script. The
three files came out byte for byte the same as the hand-off copies that
``make handoff`` had taken from them at 22:10 (``cmp``), and no stage read
them after that but sign-off's runs and the own checks. The hand-off folder
was not touched.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - lane: synthesis to global route
     - 18:47
     - 4 min
   * - lane: detailed route
     - 18:52
     - 82 min
   * - lane: fill, ECO (no change), views
     - 20:14
     - 3 min
   * - top: synthesis to global route
     - 20:17
     - 7 min
   * - top: detailed route
     - 20:24
     - 31 min (1,876 s)
   * - top: fill and extraction
     - 20:55
     - 1 min
   * - top: ECO, first round
     - 20:56
     - 36 min (2,172 s)
   * - top: ECO, second round
     - 21:32
     - 22 min (1,296 s)
   * - top: ECO, third round
     - 21:54
     - 14 min (813 s)
   * - top: views, abstract and stream (both levels), hand-off
     - 22:07
     - 3 min
   * - ``signoff run``, lane
     - 22:10
     - 7 min
   * - ``signoff run``, top
     - 22:17
     - 22 min
   * - our own checks
     - 22:39
     - 55 min

The build
---------

Both levels came out as in release_1_0. The lane's stages gave the same
figures (setup +0.9 ps and hold +9.8 ps at global route, detailed route
clean, +5.4 ps and +9.8 ps after fill, an ECO that changed nothing), and so
did the top's, now on the lane's models with supply pins::

   clock tree        -1.0 ps (1)   hold +7.3 ps
   global route      +1.9 ps       hold +4.3 ps, no overflow
   detailed route    0 violations
   fill, extraction  -33.9 ps (1)  hold -14.6 ps (386)
   ECO round 1       +20.3 ps      hold +5.0 ps
   ECO round 2       +20.3 ps      hold +9.0 ps
   ECO round 3       +16.8 ps      hold +8.3 ps

The third round upsized 19 span drivers, added 5 span repeaters and 15
buffers and routed 1,372 nets again, as before.

On the earlier run's build, whose stages had given the same figures, the
hand-off folder was compared file by file with release 1.0's:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.0
   * - ``fgx_top.lef``
     - pins and every layer's obstruction the same but M7 (one rectangle
       in 1.0, 362 now) and V6 and V7 (none in 1.0, one each now)
   * - six ``.lib`` files
     - the same text once the supply pins are taken out: 360 signal pins
       of the lane and 2,680 of the top name ``VDD`` and ``VSS``
   * - ``fgx_top.gds``, ``fgx_lane.gds``
     - the same layout (KLayout's ``LayoutDiff``, 175 and 136 cells); the
       files differ in the stream's time stamps
   * - ``fgx_top.spef``, ``fgx_lane.spef``
     - the same but for ``*DATE``
   * - ``fgx_lane.lef``, both netlists, the six SDC files, both pin orders
     - the same files

On this run's build, two of those comparisons were made again. The six
models were compared with the ones that release 1.0's view script
(``flow/lib/views.tcl`` at f5b1c8c) writes from this build's routed lane
and top, one corner a session: they differ in the supply pins alone, as
above. The abstract was compared with release 1.0's
(``tests/cases/top_abstract_bloated.lef``): the pins are the same text, and
the obstructions differ on M7, V6 and V7 alone.

On this build too, each of the six models read into OpenSTA (``sta``, ``read_liberty``) with no
message at all.

Sign-off
--------

``make signoff``'s own runs, in the invocation, with the locked limits
compared::

   SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same build, each in a folder of its own,
while the own checks went on:

* lane, 22:19 to 22:33, ``-j 4``::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  slack        36 of 36 items passed, 170 s
     PASS  ir           2 of 2 items passed, 636 s
     PASS  gatesim      18 of 18 items passed, 644 s
     PASS  drc          3 of 3 items passed, 684 s
     PASS  mutants      2 of 2 items passed, 812 s
     PASS  record       19 of 19 items passed, 0 s
     figures: ... cell_area_um2=2448.6 wire_length_um=1.4345e+05 power_mw=35.091 period_ns=0.909 setup_slack_ns=0.012281 hold_slack_ns=0.009432
     SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* top, 22:40 to 23:25, ``-j 4``::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  equiv        6 of 6 items passed, 52 s
     PASS  electrical   13 of 13 items passed, 268 s
     PASS  slack        30 of 30 items passed, 268 s
     PASS  lvs          7 of 7 items passed, 343 s
     PASS  ir           2 of 2 items passed, 606 s
     PASS  gatesim      18 of 18 items passed, 846 s
     PASS  mutants      2 of 2 items passed, 1937 s
     PASS  drc          3 of 3 items passed, 2710 s
     PASS  record       20 of 20 items passed, 0 s
     figures: ... cell_area_um2=2713.9 wire_length_um=3.9359e+05 power_mw=289.53 period_ns=0.909 setup_slack_ns=0.023822 hold_slack_ns=0.008338
     SIGNOFF PASS fgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures repeat release_1_0's: lane setup +12.3 ps, hold +9.4 ps,
35.09 mW; top setup +23.8 ps (``s_axi_araddr[5]`` to ``s_axi_rdata[22]``),
hold +8.3 ps, cell area 2,713.9 um2, wire 393,590 um. The top's power reads
289.53 mW against 289.48 mW recorded, within the record check's 2%.

Our own checks
--------------

Every own check passed in ``make signoff``, in this order:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-lane``
     - floorplan, scan (chains of 1,668 and 1,669 flops) and clock-pin
       slew (worst 84.8 ps at SS against 100 ps) checks pass
   * - ``check-top-final``
     - 13 passed, 0 failed
   * - ``check-top-clock``
     - passes at SS, TT and FF in both modes
   * - ``check-top-views``
     - the doctored model fails; the three models within 1.72, 1.39 and
       1.24 ps of the routed top (at most 2.0)
   * - ``check-top-abstract``
     - 1,936 reserved tracks open, 14,014 M7 shapes under 362 obstructions,
       1,038,584 V6 and V7 cuts under obstructions; release 1.0's abstract
       fails
   * - ``check-neighbour-bus``
     - 160 of 160 nets routed with no violation, no DRC marker beyond the
       top's own 143,413; release 1.0's abstract leaves 7,277 routing
       violations
   * - ``check-flat``
     - setup +32.1 ps at SS and hold +2.6 ps at FF register to register;
       shift +9,123.1 and +3.1 ps
   * - ``check-scan-shift``
     - 19 of 19 chains linked and shifted
   * - ``check-reset-x``
     - 0 failures at both levels, data judged behind every high valid
   * - ``gatesim-cases``
     - 10 passed, 0 failed
   * - ``check-latency``, ``check-latency-gates``
     - all nine runs, marker to release 2 and release to data 5 cycles, on
       the RTL and on the top's final netlist
   * - ``check-power-sources``
     - the committed feed points match the routed top


E3, the withdrawn shape, is ``scripts/find_withdrawn.py`` on every netlist,
LEF, DEF, GDS and database of the two build folders and the hand-off
folder, run by ``make signoff``::

   PASS: no fakeregfile_128x64 in 1 DEF, 1 GDS, 1 LEF, 8 database, 3 netlist    (check-lane, the lane's folder)
   PASS: no fakeregfile_128x64 in 6 DEF, 7 GDS, 4 LEF, 18 database, 7 netlist   (both build folders and the hand-off folder)

The counts are higher than release_1_0's (2 DEF, 4 GDS, 3 LEF) by the files
of the neighbour's bus check, which lie in the top's build folder.

What was not checked
--------------------

* The neighbour's bus is routed on ten of the 121 periods (160 of 1,936
  tracks), since a detailed route of every third period took 19 minutes;
  the readback covers every track. The global router can lead a net of a
  sampled period over the free tracks of a neighbouring period, so the bus
  shows that its nets cross legally on reserved tracks, not that every
  track of a sampled period carries one.
* The kit's DRC deck flags the top's own via arrays in the bus's windows
  (143,413 markers), classes that sign-off's DRC accepts as a stock
  block's, so the bus check passes on no marker beyond the top alone
  rather than on an empty report. That comparison has not been seen to
  fail on a bad input of its own; the bad abstract fails the route before
  it.
* The readback check uses the kit's spacing table only, not its end-of-line
  rules, and M9, where the supply pins are, stays obstructed over the block
  as in release 1.0.
* Whether a chip's timer other than OpenSTA takes the supply pins as such
  was not tried: none is installed.
* The GDS and SPEF views were compared with release 1.0's on the earlier
  run's build only; here the figures of every stage repeat.
* Sign-off's power and IR figures come from the bench's ``test=workload``,
  in which the group starts with one lane and the other lanes' clients stay
  idle for a multiframe, which is the group-start fault that release 1.1
  corrects. The drop under full traffic on every lane was not measured for
  this release.
