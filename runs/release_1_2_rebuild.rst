release_1_2_rebuild: one make signoff of 7d418d1 from an empty build folder
===========================================================================

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran once on commit
7d418d1 (main's RTL, the same RTL as 88dfaa5), in a fresh clone with an
empty build folder and HOME set to an empty folder, the environment holding
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, and the locked
limits beside the clone. It started at 14:18 and ended at 17:01 with status
2: the top's sign-off failed one check. So release 1.2 is not signed off by
this run.

Result
------

- Lane: SIGNOFF PASS, 28 checks (the record check not applicable while it
  writes the figures). ``signoff run signoff/fgx_lane.toml --release`` on
  the same build afterwards (14:56 to 15:26, compared with the recorded
  figures): SIGNOFF PASS, 29 checks.
- Top: SIGNOFF FAIL, 28 checks passed, ``electrical`` failed on one pin::

     FAIL  electrical   11 of 13 items passed, 503 s
             fail slew/func/SS: 1 pins over; worst place2302/A 0.3203 ns (at most 0.32)
             fail slew/shift/SS: 1 pins over; worst place2302/A 0.3203 ns (at most 0.32)
     SIGNOFF FAIL fgx_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

  Every other check of the top passed, LVS, routing, DRC, IR, equivalence,
  gate simulation and mutants among them.
- Every own check passed: the 25 RTL bench runs (latency, group start, the
  twelve directed runs), check-lane, check-rail-feed, check-top-final,
  check-top-clock, check-top-views (7,572 arcs within 1.27 ps at SS),
  check-top-abstract, check-neighbour-bus, check-flat, check-power-sources,
  check-clock-pin-skew, check-scan-shift, gatesim-cases,
  check-latency-gates, and check-reset-x, which now passes at both levels
  on the layout netlists (power-up, each reset alone in traffic, both
  together). E3 found no withdrawn shape.

Stage times at 14 threads
-------------------------

The machine ran this build far faster than the earlier runs of release 1.2
(run record release_1_2_timeline) at 8 threads; the top's detailed route
took 23 minutes against 100 to 104 there, and its first route pass 9.4
minutes against 41 to 45.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - lane, synthesis to views
     - 14:18 to 14:36
     - 12,308 cells after synthesis; global route +0.8 ps, hold +12.1 ps;
       detailed route clean; ECO 1,110 nets in one session, setup +6.9 ps,
       hold +5.5 ps
   * - lane sign-off beside the top
     - to 14:56
     - PASS (figures below)
   * - top, synthesis to global route
     - 14:36 to 14:50
     - 9,003 cells of its own; after the tree +31.5 ps, hold +4.9 ps;
       after global route's repair -13.4 ps on one endpoint, hold +12.0 ps
       (the same figures as the 8-thread trial of release_1_2_timeline)
   * - top, detailed route
     - 14:50 to 15:13
     - 7,734, 912, 388, 9 and 0 markers after passes 0 to 4; after
       extraction -57.8 ps, hold -4.6 ps
   * - top, ECO round 1
     - 15:13 to 15:39
     - 188 span drivers upsized (32 still over), 376 buffers, 10,632 nets
       routed again; one marker after the first session, cleared in the
       second; setup +4.4 ps, hold +5.9 ps, 9 slew violations
   * - top, ECO round 2
     - to 15:59
     - 46 span drivers upsized, 3,572 nets; setup +13.5 ps, hold +7.7 ps,
       2 slew violations
   * - top, ECO round 3
     - to about 16:10
     - 14 span drivers upsized (2 still over); setup +16.8 ps, hold
       +8.2 ps, 1 slew violation (``place2302/A``)
   * - rail feeds, views, streams, hand-off
     - to 16:13
     - 2 via stacks and 103 jumpers; top views at SS +19.6 / +13.7 ps
   * - top sign-off, own checks beside it
     - 16:13 to 17:01
     - FAIL on ``electrical`` as above

Sign-off's figures, as ``--record`` wrote them in the clone::

   lane: synth_cells=12308 cell_area_um2=2496.1 power_mw=31.421 setup_slack_ns=0.01399 hold_slack_ns=0.005522 bench_cycles=5097
   top:  synth_cells=9003 cell_area_um2=2793.2 power_mw=259.77 setup_slack_ns=0.024928 hold_slack_ns=0.008239 bench_cycles=5097

They are not committed to ``runs/signoff.csv``, since the top is not
signed off.

Clock pin skew on this layout (``make check-clock-pin-skew``), not signed
off: ``axi_clk`` may come up to 65.1 ps after ``core_clk`` and 44.6 ps
before it at SS, 35.6 and 12.0 ps at FF.

The pictures ``runs/fgx_lane_rebuild_1_2.png`` and
``runs/fgx_top_rebuild_1_2.png`` were drawn from this build by
``flow/lib/layout_image.py`` (the make targets
``build/fgx_lane/reports/6_final.png`` and
``build/fgx_top/reports/7_feed.png``).

The failing pin
---------------

The flow's own timing on the ECO's database reads the same 320.3 ps at
``place2302/A`` at SS. Its net runs 112 um from ``place2303``, a BUFx5
that the placer's repair inserted, to four sinks. The ECO upsizes the
drivers of such spans one step of its list at a time, but the list has no
BUFx5, and the step passed over every driver of a size that it does not
name. The third round's summary counted the violation, and no round came
after it.

From 2ba5dba a driver of such a size takes the list's next stronger size.
That ECO was run again on a copy of this build (its stages up to
``6_1_fill`` unchanged, 14 threads, 16:28 to 17:39): round 1 upsized 189
drivers (one more), and the three rounds ended at setup +18.9 ps and hold
+8.1 ps, but again with one pin over the limit, another one:
``lane_corner_155/A`` at 325.0 ps at SS, on the flow's timing. Its driver,
``wire15393``, is a BUFx2 that the third round's own slew repair inserted
169 um from the farthest of its three sinks; no span step runs after that
repair in the last round. The top's sign-off on that copy was stopped,
since its electrical check had already failed on that pin.

A fourth round, run by hand on that copy with ``ECO_ROUND=4`` (18:30 to
18:43), upsized 6 span drivers (none still over), added 22 buffers and
routed 1,216 nets again with no marker. Its summary on the flow's timing:
setup +18.8 ps, hold +9.6 ps, 0 slew and 0 capacitance violations. From
ca0402c the flow runs that round while the third leaves a violation. Its
rail feeds, views and sign-off have not run.

Not done
--------

- A top that passes sign-off, so release 1.2 is not signed off, and
  ``make handoff`` of a signed-off build, the figures in
  ``runs/signoff.csv``, the clock pin skew figure of the integration notes
  and the release record remain.
- The fourth ECO round has been judged on the flow's timing only.
