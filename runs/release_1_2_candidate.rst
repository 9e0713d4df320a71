release_1_2_candidate: release 1.2's final RTL from an empty build folder
=========================================================================

We started ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 17:53 on
commit 41031e2, in a fresh clone with an empty build folder and an empty
HOME and the locked limits beside the clone. That commit holds every RTL
mend of release 1.2, the locator's start rule for a count a whole frame off
among them (design review row D9), so that both levels are laid out once
from it. No earlier build was on the machine.

The run was still in the top's ECO when this record was written, so it is
no clean rebuild yet, and neither level is signed off in it. The lane's
sign-off below was started beside it, outside ``make``, into a folder of its own,
once the lane's views and GDS were written.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global route
     - 17:53 to 18:01
     - 12,219 cells after synthesis; -0.5 ps on 2 endpoints at global
       route before its repair, hold +11.5 ps, no overflow, 59.3% utilized
   * - detailed route
     - 18:02 to 18:27
     - 5,280, 886, 712, 58, 1, 1 and 0 markers after passes 0 to 6
   * - fill, extraction
     - 18:27 to 18:28
     - setup +2.7 ps, hold +7.7 ps
   * - ECO
     - 18:28 to 18:43
     - 118 Vt swaps, 22 cells resized, 4 scan-enable nets given trees of 12
       buffers; 1,320 nets routed again with 15,270 held, in one session
       with no marker; setup +12.8 ps, hold +5.5 ps
   * - views
     - to 18:46
     - SS +19.5 / +17.7 ps, TT +51.0 / +14.3 ps, FF +66.3 / +5.5 ps
       (worst setup / hold inside the lane)

Compared with lane_trial_1_2 (release 1.2's earlier RTL, the same flow),
the ECO's route needed no second session, and the lane has 12,219 cells
after synthesis instead of 12,289.

``signoff run signoff/fgx_lane.toml -j 4`` on that lane (20:18 to 20:48)::

   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  mutants      2 of 2 items passed, 1806 s
   FAIL  record       17 of 19 items passed, 0 s
           fail bench_cycles: 5097, recorded as 2409 (within 48.2)
           fail power_mw: 31.414, recorded as 36.916 (within 0.738)
   figures: bench_cycles=5097 ... synth_cells=12219 ... cell_area_um2=2492.1 wire_length_um=1.4307e+05 power_mw=31.414 period_ns=0.909 setup_slack_ns=0.010589 hold_slack_ns=0.005478
   SIGNOFF FAIL fgx_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the record, whose figures are still release 1.1's.
The workload run takes 5,097 cycles where release 1.1's took 2,409, and the
lane's power reads 31.4 mW against 36.9 mW; the cause of the lower power
was not traced. The ``make signoff`` run renews the record with
``--record``. The mutants check passed its bars with three survivors at the
lane::

   survivor 20 (all): rtl/fgx_deskew_buffer.v:221: u_buffer.write_go stuck at 1 in 'write_go && entry_mf', in the logic of u_buffer.mf_bank
   survivor 91 (control): rtl/fgx_oh_locator.v:295: u_locator.crc_term_valid inverted in 'crc_term_valid && (crc_term_block == 2'd0)', in the logic of u_locator.c_copy0
   survivor 103 (control): rtl/fgx_deskew_buffer.v:156: '!stage2_join' stuck at 1, in the logic of u_buffer.full

They were not yet read against the bench.

The routed lane: ``runs/fgx_lane_final_1_2.png``.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to clock tree
     - 18:46 to 18:55
     - 9,003 cells of its own; setup +23.4 ps, hold +6.0 ps after the tree
   * - global route
     - 18:55 to 19:15
     - no overflow (M3 the fullest); before repair -76.6 ps on 20
       endpoints and -35.9 ps hold; after it +0.3 ps and +0.9 ps, with 203
       slew repairs and hold buffers on 306 endpoints
   * - detailed route
     - 19:18 to 20:58
     - 9,413, 1,051, 382, 4 and 0 markers after passes 0 to 4 (41, 49, 6.5,
       2.5 and 0.3 minutes), clean in 1 h 39 min
   * - fill, extraction
     - to 21:00
     - setup -96.3 ps on 14 endpoints, hold -6.9 ps on 70

Pass 0 left most of its markers on the upper layers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     48      0     67      0    128      0   1223      0
   Metal Spacing       18     87      0    278      0    154      0     78      0    239      0    417
   Short                0    288      9    160      3     54     13    100     27    230     40   1374

The second pass took longer than the first, and the three after it took
nine minutes together. V6 and M7 are where the top's spans cross the lanes, in the windows
between the abstract's M7 reservation and the M7 straps. Release 1.0's top
(run record top_m7_corners) routed in 31 minutes in all, with 6,743
markers after pass 0. The floorplan, the spans and the flow's stages
before detailed route are the same here. The inputs that differ are the
top's 1.2 RTL (9,003 cells against 8,907), the new lane's views and the
hold repair at global route, which buffered 306 endpoints here. Which of
them slows the passes was not found.

After extraction the worst paths are ``scan_en`` to ``u_lane6/scan_en``
(-96.3 ps), which only the flow times, at two core cycles (the sign-off
modes time scan in the 10 ns shift), and ``s_axi_araddr[5]`` to
``s_axi_rdata[23]`` and seven more read-data bits (-63.5 to -4.6 ps), as in
top_m7_corners (-59.8 ps there), whose ECO sized them to pass. The ECO
started at 21:00. Its first round upsized 179 span drivers (39 stayed over
their aim), added 422 buffers, resized 13 cells and swapped 28, and split
three gated clock leaves. It then routed 9,371 nets again with 16,254
held, far more than release 1.1's rounds, and its router's first pass left
5,514 markers after about 35 minutes.

Not run
-------

The end of the top's ECO rounds, its rail feeds and views, the hand-off
folder, sign-off of the top, the lane's sign-off inside ``make signoff``,
our own checks, ``make check-clock-pin-skew`` and ``signoff run
--release`` had not run when this record was written.