release_1_0: make signoff in one invocation from an empty build folder
=====================================================================

``make signoff THREADS=8`` was run once in a fresh clone of the repository
at 0c78ead, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment. It started at 03:45
and ended at 08:17 (4 h 32 min; user time 21 h 27 min). It built the lane from synthesis to its views
and stream, the top on those views through three ECO rounds to its stream,
wrote the hand-off views, ran ``signoff run`` at both levels and every one
of our own checks, and exited with status 0.

While it ran, the clone was brought forward twice, each time before the
step that reads what changed: to 0255eee at 04:59 (the top's views check,
which had read one path for each port bounded by ``set_max_delay``, run
record top_slew_round3; the layout picture script; documents) and to
51bc038 at 07:07, as the top's third ECO round ended with no data pin over
320 ps, which empties signoff/pending. At 07:18 it was brought to f5b1c8c,
whose runs/signoff.csv holds the top's figures of this build (below).
None of these commits changes an input of any stage: the stamps hold the
content of every stage's inputs, and no stage was redone. The make rules
themselves had been read at the start, at 0c78ead.

Two earlier starts were stopped on purpose. One at 3408524 (02:57) was
left to run as a fallback while the third ECO round was tried, and was
stopped at 04:13 in the lane's detailed route, once the trial had passed
(run record top_slew_round3). One at d62593e (03:37) was stopped at 03:44,
in the lane's synthesis, when the third round's first trial stopped on the
repeaters' names; the fix is 0c78ead.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - lane: synthesis to global route
     - 03:45
     - 4 min
   * - lane: detailed route
     - 03:49
     - 80 min
   * - lane: fill, ECO (no change), views
     - 05:09
     - 3 min
   * - top: synthesis to global route
     - 05:12
     - 8 min
   * - top: detailed route
     - 05:20
     - 32 min (1,941 s)
   * - top: fill and extraction
     - 05:52
     - 1 min
   * - top: ECO, first round
     - 05:53
     - 37 min (2,207 s)
   * - top: ECO, second round
     - 06:30
     - 22 min (1,320 s)
   * - top: ECO, third round
     - 06:52
     - 14 min (869 s)
   * - top: views and stream (both levels), hand-off
     - 07:06
     - 3 min
   * - ``signoff run``, lane
     - 07:09
     - 7 min
   * - ``signoff run``, top
     - 07:16
     - 24 min
   * - our own checks
     - 07:40
     - 37 min

The lane
--------

The lane came out as in release_candidate, placement for placement (its
``6_final.boxes`` is the same file), with the same figures at every stage:
setup +0.9 ps and hold +9.8 ps at global route, detailed route clean after
80 minutes, +5.4 ps and +9.8 ps after fill, an ECO that found nothing to
change, and the views::

   Slow view: worst setup slack 22.2 ps, hold 6.4 ps
   Typical view: worst setup slack 52.8 ps, hold 5.7 ps
   Fast view: worst setup slack 67.8 ps, hold 8.4 ps

The clock-pin slew estimate at TT read 42.5 ps after the tree and 43.7 ps
after global route (3,357 pins, aim 50 ps).

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - clock tree
     - -1.0 (1)
     - -1.0
     - +7.3
   * - global route, before repair
     - -119.0 (6)
     - -238.3
     - -0.0 (1)
   * - global route, after repair
     - +1.9
     - 0
     - +4.3
   * - fill and extraction
     - -33.9 (1)
     - -33.9
     - -14.6 (386)
   * - ECO, first round
     - +20.3
     - 0
     - +5.0
   * - ECO, second round
     - +20.3
     - 0
     - +9.0
   * - ECO, third round
     - +16.8
     - 0
     - +8.3

Global route had no overflow (M7 at 22.6% of its resources). The detailed
route ended with no marker. The database after the second round is the
same as in top_slew_round3 (its DEF is the same file), and so is the one
after the third round, whose trial there ran at 4 threads.

The ECO rounds::

   first:  ECO clock leaves split: 3
           ECO span drivers upsized: 179, still over: 45
           ECO buffers: 1130, cells resized by timing repair: 5, Vt swaps: 3
           ECO nets rerouted: 9662
           ECO route, session 2: 1 markers on the nets it routed, 104 nets near them freed, 24891 nets held
           ECO route violations: 0 on the nets it routed, ...
   second: ECO span drivers upsized: 58, still over: 16
           ECO span repeaters: 15
           ECO buffers: 27, cells resized by timing repair: 1, Vt swaps: 0
           ECO nets rerouted: 2764
           ECO route violations: 0 on the nets it routed, ...
   third:  ECO span drivers upsized: 19, still over: 6
           ECO span repeaters: 5
           ECO buffers: 15, cells resized by timing repair: 0, Vt swaps: 0
           ECO nets rerouted: 1372
           ECO route violations: 0 on the nets it routed, ...

On the flow's extraction after the third round no data pin is over 320 ps
at SS (worst 298.0 ps at ``u_lane3/pcs_data[107]``), and 131 are over
250 ps (``scripts/span_slew.tcl``; 2 and 157 after the second round).

Sign-off
--------

``make signoff``'s own runs, in the invocation (lane at 51bc038, the
top's record check reading runs/signoff.csv of f5b1c8c)::

   SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check compares its figures with runs/signoff.csv,
whose top row was release_build's until a ``signoff run --record --only
size,placement,routing,slack,exceptions,power`` on this build (07:10 to
07:15, at 51bc038) wrote eleven of them; its power check stopped on the
lane's report, which make's own lane run was writing then, so the
recorded power stayed release_build's 291.4 mW (this build: 289.5 mW,
within the check's 2%) until ``--record --only power`` at f5b1c8c (07:55
to 07:57, bf15202). The CSV was committed (f5b1c8c) and the clone
brought to it at 07:18, before make's top run reached its record check.

``signoff run --release``, each in a folder of its own:

   * top, at f5b1c8c, 07:18 to 07:45, ``-j 7``::

        PASS  electrical   13 of 13 items passed, 83 s
        PASS  slack        30 of 30 items passed, 84 s
        PASS  crossings    5 of 5 items passed, 192 s
        PASS  lvs          7 of 7 items passed, 411 s
        PASS  ir           2 of 2 items passed, 690 s
        PASS  mutants      2 of 2 items passed, 1174 s
        PASS  drc          3 of 3 items passed, 1578 s
        PASS  levels       1 of 1 items passed, 0 s
        PASS  record       20 of 20 items passed, 0 s
        figures: ... cell_area_um2=2713.9 wire_length_um=3.9359e+05 power_mw=289.48 period_ns=0.909 setup_slack_ns=0.023822 hold_slack_ns=0.008338 timed_endpoints=17682 exceptions=6 excepted_endpoints=914 max_delays_ns=10.909
        SIGNOFF PASS fgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   * lane, at f5b1c8c, 07:45 to 07:53, ``-j 7``::

        PASS  lvs          7 of 7 items passed, 72 s
        PASS  electrical   13 of 13 items passed, 166 s
        PASS  slack        36 of 36 items passed, 166 s
        PASS  clocks       10 of 10 items passed, 270 s
        PASS  ir           2 of 2 items passed, 327 s
        PASS  drc          3 of 3 items passed, 365 s
        PASS  mutants      2 of 2 items passed, 458 s
        PASS  record       19 of 19 items passed, 0 s
        SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the top's release run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, SS
     - +23.8 ps, ``s_axi_araddr[5]`` to ``s_axi_rdata[22]``
   * - hold, FF
     - +8.3 ps, ``u_lane1/cli_block[129]`` to ``client_block[261]``
   * - data slew
     - 0 pins over 320 ps; worst 291.0 ps at SS, 287.1 ps at TT, 286.1 ps at
       FF (``_06573_/A``)
   * - clock slew at TT
     - 43.8 ps, 0 of 3,064 pins over 60 ps
   * - port skew, ``core_clk``
     - 27.5 ps at SS, 25.0 ps at TT, 28.0 ps at FF (at most 45.45 ps)
   * - IR drop
     - VDD 1.02%, VSS 1.33% (at most 2%)
   * - DRC
     - 0 violations, 258 rules
   * - LVS
     - 0 shorts, 0 of 25,067 nets open
   * - power at TT
     - 289.5 mW with the lanes (280.7 mW in macros; an estimate)
   * - cells
     - 22,271 placed, 2,713.9 um2, 80.4% of the core with the lanes
   * - wire
     - 393,586 um, 74,793 um on M7, 216,229 vias

The lane's figures are lane_trunk_split's: setup +12.3 ps, hold +9.4 ps,
clock-pin slew at TT 37.7 ps, IR 0.28% and 0.26%, 35.1 mW.

Our own checks
--------------

Every one of our own checks passed (07:40 to 08:17)::

   == check-lane         floorplan, chains of 1,668 and 1,669 flops, clock slew at every pin and corner (worst 84.8 ps at SS), E3 on the lane
   == check-top-final    constraints, 12,379 endpoints constrained, supply, outline, lanes, channels 11.976 to 11.988 um,
                         utilization 80.4%, legality, 2,680 pins, layers, M7 reservation (120 periods), SLVT 2.3%, 3 top chains
   == check-top-clock    PASS clock check slow/typical/fast, func/shift (port registers at most 28.0 ps from the mean, limit 45.5)
   == check-top-views    top views case: the doctored model fails
                         PASS top views slow: 7572 arcs within 1.72 ps of the routed top (at most 2.0)
                         PASS top views typical: 7572 arcs within 1.39 ps of the routed top (at most 2.0)
                         PASS top views fast: 7572 arcs within 1.24 ps of the routed top (at most 2.0)
   == check-flat         PASS flat_timing func slow: setup 32.1 ps, 0 violating endpoints, register to register
                         PASS flat_timing func fast: hold 2.6 ps, 0 violating endpoints, register to register
                         PASS flat_timing shift slow: setup 9123.1 ps; shift fast: hold 3.1 ps
   == check-scan-shift   19 chains linked in the report's order and shifted at their lengths, no X
   == check-reset-x      PASS at both levels: power-up, each reset alone in traffic, both resets together; 0 failures
   == gatesim-cases      gatesim cases: 7 passed, 0 failed (each bad input fails its check)
   == check-latency      PASS latency, all nine runs: marker_to_release_cycles 2 release_to_data_cycles 5 (RTL)
   == check-latency-gates  the same nine on the top's final netlist: 2 and 5
   == check-power-sources  PASS power_sources: signoff/fgx_top_power.toml matches the routed top

The flat timing's port figures (hold -3.7 ps on 9 port paths at SS) are
printed for information and are not judged there; sign-off judges the
ports against their budgets.

E3, the withdrawn shape, is ``scripts/find_withdrawn.py`` on every netlist,
LEF, DEF, GDS and database of the two build folders and the hand-off
folder, run by ``make signoff``::

   PASS: no fakeregfile_128x64 in 2 DEF, 4 GDS, 3 LEF, 18 database, 7 netlist
