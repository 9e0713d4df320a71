release_1_2_timeline: release 1.2 at 8 threads, stage by stage
==============================================================

We started ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
954f5dd at 01:56, in a fresh clone with an empty build folder and an empty
HOME and the locked limits beside the clone. Since 41031e2 the commits
change only the README, the run records and the sign-off's extra bench, so
the layout is release_1_2_candidate's. We stopped that run at 04:30 in the
top's detailed route, because the stage times below put its end at about
nine hours, past the end of the working session. It is no clean rebuild,
and release 1.2 is not signed off.

The run repeats release_1_2_candidate at every figure it reached. The lane
read the same slack after every stage (global route -0.5 ps before repair,
+2.7 ps and +7.7 ps hold after extraction, ECO +12.8 and +5.5 ps, views SS
+19.5 / +17.7 ps, TT +51.0 / +14.3 ps, FF +66.3 / +5.5 ps), and the top the
same 9,003 cells, clock-tree slack (+23.4 / +6.0 ps) and global route
(-76.6 ps and -35.9 ps hold before repair, +0.3 and +0.9 ps after, no
overflow, 20.9% of the resources used). So the candidate's build, whose
top had reached its detailed route and fill in the same way, stands for
this run from there on. We went on with that build's top (the clone
checked out at 954f5dd; no flow file differs) from its ECO, at the same
8 threads, and then ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - lane, synthesis to views
     - 59 min (detailed route 25)
     - as release_1_2_candidate
   * - top, synthesis to global route
     - 38 min
     - as release_1_2_candidate
   * - top, detailed route
     - 100 min in release_1_2_candidate (pass 0 41 min, pass 1 49)
     - clean after pass 4
   * - top, ECO round 1
     - 105 min (route passes 0 and 1: 40 and 42 min)
     - 179 span drivers upsized, 422 buffers, 9,371 nets routed again;
       2 markers left after 32 passes, cleared in a second session; setup
       -114.0 ps on 2 endpoints, hold -3.7 ps on 14
   * - top, ECO round 2
     - 80 min (34 and 37 min)
     - 62 drivers upsized, 17 repeaters, 125 buffers, 3,955 nets; clean;
       setup -0.6 ps on 1 endpoint, hold +6.3 ps
   * - top, ECO round 3
     - 63 min (20 and 25 min)
     - 21 drivers upsized, 7 repeaters, 27 buffers, 1,828 nets; clean; setup +19.8 ps, hold +8.7 ps

For the first 2 h 35 min the stopped release run shared the machine with
the ECO (16 threads on 15 cores), so round 1 and the release run's stages
are a little slower than they would be alone. Round 3 had the machine to
itself.

Each detailed route of the top, the full one and each ECO round's, costs
about 35 to 40 minutes for its first pass at 8 threads, nearly whatever the
number of nets it routes: 25,600 nets in the full route, 9,371 and 3,955
with the rest held in the first two rounds. The second pass follows the
first pass's markers and takes about as long. The top thus spends about
five hours in its four routes, and the full ``make signoff`` comes to
about nine hours at 8 threads on this machine, against 6 h 27 min for
release 1.1 (run record release_1_1), whose top was a patch on a routed
database with one short route. The top's global route uses 20.9% of its
resources and the pass-0 markers per unit area are fewer than the
lane's, so the time does not come from congestion.

The flow's worst path
---------------------

After extraction and after round 1, the flow's worst setup path runs from
``scan_en`` to ``u_lane6/scan_en`` (-107.8 ps on round 1's database, at
SS). The flow's SDC gives ``scan_en`` two core cycles; the sign-off modes
hold it by case analysis and time scan only in the 10 ns shift. The path
starts 227 ps after the top's register clock (487 ps), crosses the die on
about 1,000 ps of repeaters, and must arrive 377 ps (the lane's setup arc
for ``scan_en`` at SS) before the lane's clock pin, which the tree reaches
272 ps before the top's registers::

   227.0  713.9 v input external delay
                 ...
          1737.5 v u_lane6/scan_en (fgx_lane)
         -377.1 1629.8   library setup time
                -107.8   slack (VIOLATED)

The lane's setup arc holds the scan-enable trees that its ECO now builds.
Round 2's repeaters brought the path to -0.6 ps.

Lane mutants
------------

The lane's sign-off draw leaves three mutants alive (release_1_2_candidate).
We read each against the RTL, and ran the lane's mutants check once more
with the twelve directed runs added as an extra bench (``signoff run
signoff/fgx_lane.toml --only mutants -j 1`` with that bench, in a scratch
copy, 32 minutes). The directed runs catch none of the three, so that
bench was not added. From the RTL, none of them changes a specified output
at the top's ports:

* 20 (``write_go`` stuck at 1 in the multiframe record enable of
  ``fgx_deskew_buffer``) updates the record when a multiframe start comes
  with no write. The next real write rewrites it with the same values
  before any join can use it, and the only other place where it shows is
  the client data of a draining lane, behind a low ``cli_valid``.
* 91 (``crc_term_valid`` inverted for ``c_copy0`` in ``fgx_oh_locator``)
  loads the copy of C one cycle late, with the same value, since the term
  registers change only on a load. Overhead blocks are at least 9 words
  apart at every spacing that the register file can hold, so only
  ``cfg_oh_spacing`` = 0, which the register file never passes, tells it
  apart.
* 103 (``!stage2_join`` stuck at 1 in ``full`` of ``fgx_deskew_buffer``)
  changes ``full`` only for a join sent to a lane that is already a member
  with a nearly full buffer. The aligner joins only lanes that are not
  members.

This is reasoning, not a proof. A bench at the lane's own ports could reach
20 and 103; none was written.

Sign-off of the continued build
-------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of the continued build
ran from 06:07 to 07:41 and failed. The lane's sign-off passes (28 checks,
with the record not compared since ``--record`` renews it). The top's fails
two checks on one short::

  FAIL  lvs          6 of 7 items passed, 819 s
          fail shorts: 1 shorts: VDD to net2955
  FAIL  routing      4 of 6 items passed, 1768 s
          fail rules/Short/M6: 2 in build/signoff/fgx_top/routing/violations.txt

Every other check of the top passes, DRC and IR among them, with setup
+19.8 ps and hold +7.8 ps, and a power of 259.75 mW.

The short sits at (15.19, 168.32) um on M6, where net2955 crosses the VDD
strap at lane 1's west edge. It is exactly the marker that the first session
of ECO round 1 left (``reports/6_eco_drc.session1.rpt``). The resume session
frees only the nets whose guides pass within 1 um of a marker, and
net2955's guides do not, so it was held as special wiring. The router
checks no special wire against another, so it reported no marker and the
short stayed. From now on the resume session also frees every routed net
that a marker names (flow/lib/eco.tcl).

The layout checks of the project all pass (check-flat, check-rail-feed,
check-clock-pin-skew and the rest), and so do the scan shift, the latency
benches, the group-start runs and the directed runs. The four-state reset
simulation fails at both levels::

  FAIL reset_x fgx_lane lane_reset: sts_mf_lock unknown at 569580 ps, 610 core_clk edges after lane_rst_n rose
  FAIL reset_x fgx_top axi_reset: cal_ca unknown at 2952069 ps, 3231 core_clk edges after core_rst_n rose
  FAIL reset_x fgx_top core_reset: cal_in_use unknown at 3355665 ps, 3675 core_clk edges after core_rst_n rose
  FAIL reset_x fgx_top both_resets: s_axi_rdata unknown behind s_axi_rvalid at 6073575 ps (18 bits)

We traced the first one through the lane's netlist. The locator's frame
count has no reset. Release 1.2 loads it with 0 at the CRC check that gives
multiframe lock, and the gates that hold the count between frame starts
feed its own output back, so bit 4 stays unknown in a four-state
simulation even after that load. The count reaches the OMF checks, and from
there the multiframe lock. The tagger's frame count, which names the
calendar entry of a good frame, behaves in the same way. So the gate
netlists of release 1.2 do not meet the requirement that no control output
be unknown after reset, and the RTL needs a reset on both counts. The bench
also waits one multiframe and 200 cycles for a restart, which is too short
for release 1.2's lock rules, since the first multiframe start comes a
multiframe after lock. ``gatesim-cases`` fails on the two reset cases that
need a passing run and on the two chain cases, whose expected lines name
chain 1 while the cut flop now sits in chain 0.

The top's layout picture of the continued build is
``runs/fgx_top_final_1_2.png`` (its ``7_feed`` stage).

Mends after the preview
-----------------------

The locator's frame count, OMF mismatch and missed-start count and the
tagger's frame count now take reset values (88dfaa5). The bench's waits
follow release 1.2's lock rules (5bd0fc2). With both, the four-state
reset simulation passes on the synthesis netlists of both levels (lane 49
s, top 837 s) and still fails on the preview's layout netlists, on the same
unknown outputs as above. ``gatesim-cases`` on those layout netlists passes
eight of its ten cases, the two chain cases among them; the two cases that
judge one floating data bit need a run without unknown outputs, and pass on
the synthesis netlists once their sed patterns allow the synthesis
netlist's indentation (not in the tree). The sign-off's bench, coverage
and mutants pass at both levels on the new RTL.

We ran the ECO's first round again on the preview's extracted top
(``6_1_fill.odb``) at 6 threads with main's ECO, to see the resume
session's change at work, and with one more change under trial: span
repeaters in the first round as well. The first session ended on the same
short (net2955 against lane 1's VDD strap) and one more, on M2 beside a new
repeater. The second session freed 153 nets, net2955 among them, and ended
with no marker. net2955 has no M6 shape at the old marker afterwards,
against one in the preview's round.

The repeaters did not help. After the first session's extraction the
round read setup -123.0 ps on 3 endpoints, hold -3.9 ps on 14 and 13 slew
violations, against -114.0 ps, -3.7 ps and 9 without them, so the change
was not taken. On the preview's own rounds, the second left setup -0.6 ps
on one endpoint, hold +6.3 ps and three pins over the 320 ps slew limit
(``lane_corner_350/A`` at 346.7 ps), which the third round repaired. So
all three rounds were needed there. The second and third rounds now run
only while the last one leaves a setup, slew or capacitance violation or
hold under 8 ps (``scripts/eco_round_clean.py``). The script returned 1 on
summaries with setup -0.6 ps, hold 6.3 ps, three slew violations and a
missing line, and 0 on the preview's final figures with no violation.

The top's detailed route is area bound, not net bound. A probe freed
1,800 nets on the preview's final top and ran the router's first pass at 4
threads: it reached 20% after 14 minutes with the full power grid and
after 11 without the M8 and M9 straps and their vias, so the upper grid
costs about a quarter of each pass. The grid stays, since the IR budget
needs it.

Trial of main's RTL
-------------------

A clone of main's RTL (88dfaa5) with the flow changes above was laid out
from an empty build folder: the lane at 6 threads, then ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on it. The machine was
shared with the ECO repeat above, the bench runs of the RTL change and a CI
run, so the times are upper bounds. We stopped the trial in the top's first
ECO round, at the end of the working session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - lane, synthesis to views (6 threads)
     - 1 h 42 min, of it detailed route 36 min; the first ECO ended on a
       changed flow script and ran again
     - sign-off PASS, 28 checks: setup +14.0 ps, hold +5.5 ps, 31.42 mW,
       12,308 cells after synthesis
   * - RTL benches, beside the lane
     - ended 24 minutes into ``make signoff``
     - 25 of 25 runs pass (latency, group start, directed)
   * - top, synthesis to global route
     - 27 min (global route 16)
     - no overflow, 20.9% of the resources used; setup -13.4 ps on one
       endpoint and hold +12.0 ps after its repair
   * - top, detailed route
     - 1 h 44 min (pass 0 45 min, pass 1 48)
     - 7,734, 912, 388 and so on to 0 markers
   * - top, after extraction
     - 2 min
     - setup -57.8 ps on 14 endpoints, hold -4.6 ps on 17 (the preview:
       -96.3 ps on 14, -6.9 ps on 70)

The lane's sign-off ran beside the top's detailed route and ended five
minutes into it.

Not run
-------

The clean rebuild of release 1.2 in one invocation, ``signoff run
--release`` and ``make handoff`` of a release build.
