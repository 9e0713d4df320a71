release_candidate: make signoff from an empty build folder, both levels on the current flow
==========================================================================================

``make signoff THREADS=8`` was run in a fresh clone of the repository with
an empty build folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE in the environment. The lane was rebuilt from synthesis on the
flow of lane_trunk_split, and the top on that lane's views for the first
time.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Threads
     - What it did
   * - ``make signoff``
     - a73750c
     - 8
     - the lane from synthesis to fill (20:50 to 22:15), the top from
       synthesis to fill (22:18 to 23:29); stopped as the top's ECO
       began, since that ECO could only end on its route's markers (run
       record top_eco_pin_edges)
   * - ``make signoff``
     - 5a707d0
     - 8
     - the lane's ECO and views again (same figures), then the top's first
       ECO round, which stopped in its retry's second ``detailed_route``
       (``[ERROR DRT-0218] Guide is not connected to design for net
       sts_wr_on\[7\]``, 00:02)
   * - ``make signoff``
     - 3b1f7ee
     - 8
     - the lane's ECO and views again (same figures), then the top from its
       first ECO round on (from 00:08); see below

Each invocation took up the build folder that the one before had left, and
redid a stage only where the content of its inputs had changed.

The lane
--------

.. list-table::
   :header-rows: 1

   * - Stage (lane)
     - WNS (ps)
     - Hold (ps)
   * - clock tree
     - +3.3
     - +5.1
   * - global route
     - +0.9
     - +9.8
   * - fill
     - +5.4
     - +9.8
   * - ECO (no change)
     - +5.4
     - +9.8

The clock-pin slew estimate at global route read 43.7 ps at TT at worst
(3,357 pins, ``u_buffer.g_bank[2].u_block0.u_macro/rclk``) against the
flow's aim of 50 ps. Detailed route took 80 minutes at 8 threads. The
ECO's plan found nothing to change, so it routed nothing. The views::

   Slow view: worst setup slack 22.2 ps, hold 6.4 ps
   Typical view: worst setup slack 52.8 ps, hold 5.7 ps
   Fast view: worst setup slack 67.8 ps, hold 8.4 ps

These differ from lane_trunk_split's lane, which was built at 4 threads.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - Time (s)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - clock tree
     - 76
     - -1.0 (1)
     - -1.0
     - +7.3
   * - global route, before repair
     -
     - -118.2 (12)
     - -261.0
     - -6.3 (3)
   * - global route, after repair
     - 275
     - +0.4
     - 0
     - +12.0
   * - detailed route
     - 3,776
     -
     -
     -
   * - fill and extraction
     - 41
     - -71.4 (2)
     - -89.3
     - -1.5 (1)

Global route had no overflow. The detailed route ended on six shorts after
64 passes (8,219, 572, 252, 39, 23, 18, ... 6), all on M6 at the pin edge
of ``u_lane2`` and ``u_lane3`` (x = 186.360 um)::

   violation type: Short
           srcs: inst:u_lane3 net:net2391
           bbox = (186.2930, 141.8240) - (186.3600, 141.8560) on Layer M6
   violation type: Short
           srcs: inst:u_lane2 net:sts_crc_err\[2\]
           bbox = (186.3570, 46.7840) - (186.3600, 46.8160) on Layer M6

Two of them are the enclosure of an M6-M7 via on the M7 track at 186.384 um,
outside the lane (run record top_eco_pin_edges), and four the enclosure of
a via on the track at 186.320 um, over the lane's edge. The stage passes
them to the ECO (at most 50).

The first ECO round (second and third invocations alike)::

   ECO clock nets: 3
   ECO clock leaves split: 3
   ECO span drivers upsized: 191, still over: 35
   ECO buffers: 90, cells resized by timing repair: 5, Vt swaps: 7
   ECO markers of the detailed route: 6, 0 cells beside them, 78 nets whose guides pass them
   ECO nets rerouted: 7192
   ECO nets held: 16802

Its route went 2,632, 427, 221, 33, 5, 5, then 2 markers in the second
invocation, whose retry then stopped on DRT-0218.

In the third invocation the same route, stopped at 32 passes, left the same
two markers and went on in new sessions (3b1f7ee)::

   ECO route: 2 markers on the nets it routed, routed again in a new session
   ECO route, session 2: 2 markers on the nets it routed, 80 nets near them freed, 23914 nets held
   ECO route violations: 1 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   ECO route: 1 markers on the nets it routed, routed again in a new session
   ECO route, session 3: 1 markers on the nets it routed, 65 nets near them freed, 23929 nets held
   ECO route violations: 1 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   Error: eco.tcl, 727 1 routing violations remain after the ECO

.. list-table::
   :header-rows: 1

   * - Session
     - Markers it started from
     - Nets freed, held
     - Markers by pass
     - Markers left
   * - 1
     - (the ECO's own route of 7,192 nets)
     - 7,192, 16,802
     - 2,632, 427, 221, 33, 5, 5, then 2 to the 32nd pass
     - ``net3103`` into ``u_lane7``'s pin edge (x = 290.448 um);
       ``net3070`` into the obstructed strip along ``u_lane1``'s pinless
       west edge (x = 14.112 um), both on M6
   * - 2
     - those two
     - 80, 23,914
     - 45, 10, 7, then 1
     - ``net3070`` against ``net3230`` on M7 at x = 14.160 um
   * - 3
     - that one
     - 65, 23,929
     - 1 from the start
     - ``net3070`` on M6 at (14.112 to 14.123, 232.640 um), into the
       strip's obstruction

Every marker in this build, in its detailed route and in each session, is
the M6 enclosure of an M6-M7 via on an M7 track within 59 nm of an edge
where M6 is obstructed: a lane's pin edge, or the strip along its pinless
edge. The sessions moved the markers rather than removing them. After
extraction the round read setup +14.4 ps and hold +7.7 ps with no
violating endpoint, so its timing repair did what it had to; the stage
failed on the marker alone, after 38 min 28 s (the sessions about 10
minutes of it).

The lane's sign-off
-------------------

With the top stopped, the lane's stream and ``signoff run
signoff/fgx_lane.toml -j 8`` were run in the same clone at 3b1f7ee (not inside ``make signoff``, and without ``--record``)::

   PASS  slack        36 of 36 items passed, 43 s
   PASS  clocks       10 of 10 items passed, 106 s
   PASS  drc          3 of 3 items passed, 344 s
   PASS  ir           2 of 2 items passed, 343 s
   SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of lane_trunk_split's recorded run: setup +12.3 ps
at SS, hold +9.4 ps at FF, clock-pin slew at TT 37.7 ps, IR drop 0.28%,
35.09 mW, cell area 2,448.6 um2, 15,361 cells placed.

What did not run
----------------

The second ECO round, the top's stream, views and hand-off, the top's
``signoff run`` and our own checks did not run, so this build signs off
neither level in one invocation, and no release was made.
