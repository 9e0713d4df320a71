release_1_2: make signoff of 9c67c63 in one invocation from an empty build folder
=================================================================================

Release 1.2 mends nine faults of release 1.1's RTL that misalign or mis-tag
client data, lose an event bit or stop a new member's writes (Itzehoe-FGX
design review, rows D1 to D9), and gives the frame counts of the locator
and the tagger reset values. The lane, the top's aligner and its status
block change, so both levels are laid out anew from their RTL, and the
top's last stage is the rail feeds (``7_feed``).

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` was run once in a fresh
clone of the repository at 9c67c63, with an empty build folder and HOME set
to an empty folder, the environment otherwise holding only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``, and with a copy of the
locked limits beside the clone, where ``signoff run`` looks for them. It
started at 02:12 and ended at 07:35 with status 0. It built the lane
from synthesis to its views and stream, the top from synthesis on those
views through four ECO rounds and the rail feeds to its views and stream,
ran ``signoff run`` at both levels with every one of our own checks beside
them, and wrote the sign-off figures to the clone's ``runs/signoff.csv``.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - lane: synthesis to global route
     - 02:12
     - 6 min
     - 12,308 cells after synthesis; after the tree +0.8 ps, hold +12.1 ps
   * - lane: detailed route
     - 02:18
     - 12 min
     - clean; after extraction +5.3 ps, hold +6.8 ps
   * - lane: ECO, views, stream
     - 02:31
     - 15 min
     - 16 buffers, 4 cells resized, 1,110 nets routed again, none left
       with a marker; +6.9 ps, hold +5.5 ps; slow view +23.8 / +12.2 ps,
       fast view +68.4 / +4.4 ps
   * - lane: ``signoff run``, beside the top's layout
     - 02:46
     - 23 min
     - SIGNOFF PASS, 28 checks
   * - top: synthesis to global route
     - 02:46
     - 19 min
     - 9,003 cells of its own (805 SLVT); after the tree +31.5 ps, hold
       +4.9 ps; after global route's repair -13.4 ps on one endpoint, hold
       +12.0 ps
   * - top: detailed route
     - 03:05
     - 50 min
     - 7,734, 912, 388, 9 and 0 markers after passes 0 to 4
   * - top: fill and extraction
     - 03:55
     - 1 min
     - -57.8 ps on 14 endpoints, hold -4.6 ps on 17
   * - top: ECO, round 1
     - 03:56
     - 51 min
     - 189 span drivers upsized (33 still over), 376 buffers, 16 cells
       resized, 66 Vt swaps, 10,641 nets routed again; one marker after the
       first session, none after the second; +3.0 ps, hold +5.8 ps, 9 slew
       violations on the flow's timing
   * - top: ECO, round 2
     - 04:47
     - 31 min
     - 45 span drivers upsized (13 still over), 44 buffers, 3,463 nets;
       +20.0 ps, hold +8.5 ps, 3 slew violations
   * - top: ECO, round 3
     - 05:18
     - 26 min
     - 20 span drivers upsized (3 still over), 12 buffers, 1,310 nets;
       +18.9 ps, hold +8.1 ps, 1 slew violation
   * - top: ECO, round 4 (run because round 3 left a violation)
     - 05:44
     - 27 min
     - 6 span drivers upsized (none still over; ``wire15393``, the BUFx2
       that round 3's slew repair inserted, to BUFx4: 325.0 to 266.7 ps at
       SS), 22 buffers, 1,216 nets, no marker; +18.8 ps, hold +9.6 ps, no
       slew or capacitance violation
   * - top: rail feeds, views, streams
     - 06:11
     - 6 min
     - 3 via stacks and 102 jumpers; slow view +21.3 / +11.3 ps, fast view
       +244.4 / +6.0 ps
   * - top: ``signoff run`` at ``-j 6``, our own checks beside it
     - 06:17
     - 78 min (own checks to 07:35)
     - SIGNOFF PASS, 29 checks; every own check PASS

The stages came out with the same figures as the same stages of run record
release_1_2_rebuild, up to the top's first ECO round, where the mended
span list of 2ba5dba upsized one more driver; the four rounds came out as
the repeat of that ECO on a copy of that build (the same record), with the
fourth round's figures equal to the ones it gave there. Every stage took
longer than in release_1_2_rebuild at the same 14 threads (the top's
detailed route 50 against 23 minutes, the first ECO round 51 against 26);
no other load of ours ran on the machine beside ``make`` but the lane's
``signoff run --release`` below, and the cause was not traced. The figures
do not depend on it: the thread count is pinned.

Sign-off
--------

``make signoff``'s own runs, in the invocation, with the locked limits;
the record check writes the figures and so does not compare them::

   SIGNOFF PASS fgx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fgx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's checks passed in this order (seconds from its start): lock,
size, structure, design, equiv (154), parasitics, electrical (159),
slack, corners, grid, placement, macros, crossings, lvs (818), power,
bench, exceptions, clocks, constrained, sdc, routing (1810), coverage, ir,
gatesim, rtl, mutants (3953), drc (4668), levels and goals. The worst data
slew at SS in the functional mode is 278.5 ps at ``_06704_/A``, against
the 320 ps limit (``timing/func/SS/max_slew.rpt`` of the sign-off's
folder).

``signoff run signoff/fgx_lane.toml --release -j 2`` on the same build,
started when ``make``'s lane sign-off had ended (03:09 to 03:50), in a
folder of its own and compared with the figures that the lane's run had
written::

   SIGNOFF PASS fgx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/fgx_top.toml --release -j 14`` on the same build,
07:36 to about 08:08, after ``make`` had ended, compared with the figures
that the top's run had written::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fgx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` in the clone then found every view up to date and wrote
the hand-off folder again from the same build.

Own checks
----------

Every own check passed in the invocation: the latency check at the lane
ports in its nine runs, the four group-start runs and the twelve directed
runs on the RTL; check-lane (clock-pin slew at most 92.9 ps at SS against
the SDC's 100 ps, chains of 1,669 and 1,669 flops, SLVT 7.2% of 15,819
cells); check-rail-feed (759 shapes read back); check-top-final (13
items, SLVT 2.8% of 22,932 cells, channels 11.976 to 11.988 um);
check-top-clock in both modes at SS, TT and FF (port registers at most
30.4 ps from the mean at SS, limit 45.5); check-top-views (7,572 arcs
within 1.27, 1.02 and 0.94 ps at SS, TT and FF, at most 2.0);
check-top-abstract and its bad case; check-neighbour-bus (no marker beyond
the top's own 144,644 in the windows) and its bad case; check-flat
(register to register: functional setup +31.9 ps at SS, hold +2.1 ps at
FF; shift hold +6.7 ps at FF); check-power-sources; check-clock-pin-skew
(below); check-scan-shift (19 of 19 chains linked and shifted);
check-reset-x at both levels on the layout netlists (power-up, each reset
alone in traffic, both together); gatesim-cases (every bad case fails as
expected); check-latency-gates on the top's final netlist; and the search
for the withdrawn macro shape.

Clock pin skew (``make check-clock-pin-skew``)::

   allowed skew slow: axi_clk up to 65.1 ps after core_clk, up to 50.6 ps before it
   allowed skew fast: axi_clk up to 35.2 ps after core_clk, up to 15.1 ps before it

Figures
-------

Sign-off's figures, as ``--record`` wrote them to the clone's
``runs/signoff.csv``, which the commit that adds this record carries::

   lane: synth_cells=12308 cell_area_um2=2496.1 power_mw=31.421 setup_slack_ns=0.01399 hold_slack_ns=0.005522 bench_cycles=5097
   top:  synth_cells=9003 cell_area_um2=2795.3 power_mw=259.76 setup_slack_ns=0.032432 hold_slack_ns=0.007505 bench_cycles=5097

Against release 1.1 (run record release_1_1): lane setup +14.0 ps (+12.3),
hold +5.5 ps (+9.4), power 31.4 mW (36.9); top setup +32.4 ps (+21.9),
hold +7.5 ps (+8.3), power 259.8 mW (305.7). The bench runs 5,097 cycles
(2,409), since multiframe lock now takes two good frames in a row and the
sign-off's runs are longer. The power figures rest on the register
file's typical-only view and on the bench's workload, and are estimates.

The pictures ``runs/fgx_lane_release_1_2.png`` and
``runs/fgx_top_release_1_2.png`` were drawn from this build by
``flow/lib/layout_image.py``, from the boxes files that the lane's ECO and
the top's ``7_feed`` stage write (the commands of the make targets
``build/fgx_lane/reports/6_final.png`` and
``build/fgx_top/reports/7_feed.png``, with the pictures written outside the
build).

Not done
--------

- The hand-off folder of release 1.1 was not kept on this machine, so the
  views were not compared file by file with release 1.1's.
- Why every stage ran about twice as long as in release_1_2_rebuild at
  the same thread count was not traced.
