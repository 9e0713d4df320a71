top_eco_pin_edges: the top's first ECO round on the clean route of top_m7_corners
=================================================================================

The route of top_m7_corners (commit cf96283) ended its detailed route with
no marker, and after fill and extraction read setup -59.8 ps on 9 endpoints
and hold +1.6 ps. Its first ECO round was run here three times, in the
clone that holds that route (lane views of lane_clock_tree, 6 threads), to
see whether the ECO closes that setup and routes what it changes.

Setup and hold
--------------

The round's repairs are the same in all three runs::

   before the ECO: setup -59.8 ps on 9 endpoints, hold 1.6 ps on 0 endpoints
   ECO clock nets: 4
   ECO clock leaves split: 4
   [INFO RSZ-0051] Resized 28 instances: 11 up, 1 up match, 0 down, 16 VT
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO buffers: 48, cells resized by timing repair: 13, Vt swaps: 9
   ECO nets rerouted: 6839
   ECO nets held: 17410

Sizing and Vt alone took the AXI read path from -59.8 ps to +15.3 ps on the
old parasitics (the path's ``AO21x1`` drove 12.9 fF with a 148 ps edge).
176 span drivers were upsized. The first run's extraction after its route
read setup +3.9 ps and hold -6.1 ps on 11 endpoints; hold is the second
round's to repair, which did not run.

Markers
-------

Each run's detailed route of the 6,839 nets ended on two shorts that 64
passes did not clear::

   violation type: Short
           srcs: inst:u_lane3 net:net13752
           bbox = (186.3570, 150.5920) - (186.3600, 150.6240) on Layer M6
   violation type: Short
           srcs: inst:u_lane3 net:net2919
           bbox = (186.3570, 166.5280) - (186.3600, 166.5600) on Layer M6

``u_lane3`` stands in R0 with its pin edge at x = 186.360 um, and its
abstract obstructs M6 up to that edge. M7's tracks lie at 16 + 64k nm, so
one track runs at x = 186.384 um, 24 nm outside the lane. ``VIA67``'s M6
enclosure is 54 nm wide, so a via on that track reaches from 186.357 um,
3 nm into the lane: both markers are exactly that enclosure. The same holds
on the lane's side, where a via on the track at 186.320 um reaches from
186.293 um (the release candidate's detailed route ended on four such
markers and two of the first kind, run record release_candidate).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (flow)
     - Markers by pass
     - Result
     - Time, 6 threads
   * - 1
     - a73750c
     - 2,601 after the first pass, then 2 for the last passes
     - stage failed: 2 routing violations remain
     - 47 min 12 s
   * - 2
     - the top's incremental route given no M6 capacity at the lanes' pin
       edges, as the route stage does (8 edges)
     - 2,556, 406, 281, 53, 6, 6, 3, then 2
     - the same two shorts
     - 44 min 13 s
   * - 3
     - 5a707d0: run 2 and a retry that frees the nets whose guides pass
       within 1 um of each marker and routes them again
     - as run 2
     - the retry freed 45 nets and held 6,830; its second
       ``detailed_route`` stopped with DRT-0218 (guide not connected to
       design) on the freed nets
     - 46 min 32 s

The capacity rule did not move the vias: the router takes M7 along the
pin edge from the straddling column and drops to M6 there.

The retry's second route
------------------------

A probe on the filled database repeated the retry on a small scale: two
nets freed and routed with 24,199 held, then 43 nets near them freed and
routed again in the same session. The second ``detailed_route`` stopped on
DRT-0218 for the released nets, with DRT-0215 (pin not covered by guide) on
their pins, both with and without the pin-access catalog cleared in
between. The guides that a net gets back after it was held were compared
with its own before, on one net: the same six boxes with the same flags.
Our reading, not checked in the router's source, is that the router keeps
the design it read in the first ``detailed_route`` of a session, so that a
net held in the first and freed in the second is not taken from the
database's new state.

So the retry now runs in a session of its own (3b1f7ee): where the ECO's
route ends on markers of its own, the stage saves the database with the
list of nets it routed and exits with status 3, and
``flow/lib/eco_sessions.sh`` starts the ECO again with ``ECO_RESUME`` set,
at most twice. That session reads the saved database, frees the nets whose
guides pass within 1 um of each marker, holds every other net and routes
the freed ones. On the probe's database (two nets routed in three passes,
nine markers left at ``u_lane3``'s pin edge) it ran::

   ECO route, session 2: 9 markers on the nets it routed, 45 nets near them freed, 24156 nets held
       Completing 100% with 69 violations.
       Completing 100% with 24 violations.
       Completing 100% with 26 violations.
       Completing 100% with 0 violations.
   ECO route violations: 0 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   ECO nets without a wire: 0

The ECO's route now also stops after 32 passes rather than 64, since the
last markers of all three runs above stood from the sixth pass on.

Obstructing the vias
--------------------

A probe on the filled database freed ``net13752`` and ``net2919`` with every
other net held and routed them for 10 passes, once as they are and once
with an obstruction on V6 in a strip of 140 nm centred on each lane's edge
(16 strips). Without it the route ended on the ECO's two M6 shorts at
186.357 um. With it the router still put the via on the track at
186.384 um, now with a cut short against the new obstruction as well, and
ended on six markers: the router treats the obstruction as a cost, as it
does the lane's own, and takes the via that its guides lead to. The strips
are not in the flow.

What the markers point to: the lane's abstract obstructs M6 right up to
its edge, though the lane's own M6 straps stop 1.08 um short of it
(whether its signal wires leave that band empty was not checked). An
abstract that leaves an empty edge band open on M6, or guides that keep
M7 off the two tracks nearest each edge, would remove the conflict at its
source; neither has been tried.

No M7 capacity at the side edges
--------------------------------

The guides, not the obstructions, lead the router to those vias: the
global route had put M7 along the columns of global-route cells that
straddle a lane's side edge, and the spans came down to M6 there. Those
cells now get no M7 capacity either (flow/fgx_top/edges.tcl, commit
e60c4dc; 14 side edges, the two at the die's east edge left out, since
the global router refuses a region outside its grid, GRT-0066). The top
was routed again from the release candidate's tree (run record
release_candidate), in the same clone at 8 threads:

.. list-table::
   :header-rows: 1

   * -
     - release candidate (3b1f7ee)
     - no M7 capacity at the side edges (e60c4dc)
   * - setup, hold at global route
     - +0.4 ps, +12.0 ps
     - +1.9 ps, +4.3 ps
   * - overflow
     - 0
     - 0
   * - data pins over 320 ps, over 250 ps at global route
     - not measured
     - 6 (6 nets, worst 401.9 ps), 54 (30 nets)
   * - detailed route, markers by pass
     - 8,219, 572, 252, 39, 23, 18, ... 6 after 64 passes
     - 11,297, 578, 227, 20, 3, 3, 2 (six passes), 0
   * - detailed route time
     - 3,776 s
     - 1,917 s
   * - after fill and extraction: setup, hold
     - -71.4 ps (2), -1.5 ps (1)
     - -33.9 ps (1), -14.6 ps (386)
   * - first ECO round: markers left, setup, hold
     - 1 after three sessions (stage failed), +14.4 ps, +7.7 ps
     - 0 after two sessions, +20.3 ps, +5.0 ps

The detailed route ends clean, and no marker passes to the ECO. Hold after
extraction is worse than before (386 endpoints, worst -14.6 ps), which
the ECO's hold repair must take. Six data pins read over 320 ps at global
route (``scripts/span_slew.tcl``); the release candidate's global route was
not measured, so whether the new rule added them is not known.

The ECO's first round on that route (35 min 17 s)::

   ECO clock nets: 3
   ECO clock leaves split: 3
   ECO span drivers upsized: 179, still over: 45
   [INFO RSZ-0038] Inserted 15 buffers in 59 nets.
   [INFO RSZ-0051] Resized 7 instances: 3 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 1112 hold buffers.
   ECO buffers: 1130, cells resized by timing repair: 5, Vt swaps: 3
   ECO markers of the detailed route: 0, 0 cells beside them, 0 nets whose guides pass them
   ECO nets rerouted: 9662
   ECO nets held: 15333
   ECO route violations: 1 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   ECO route: 1 markers on the nets it routed, routed again in a new session
   ECO route, session 2: 1 markers on the nets it routed, 104 nets near them freed, 24891 nets held
   ECO route violations: 0 on the nets it routed, 0 spacing against a tree net's rule, 0 between nets it left as they were
   ECO nets without a wire: 0
   worst setup slack (ps): 20.3
   worst hold slack (ps): 5.0
   hold violations: 0

Its first session went 2,717, 510, 249, 17, 5, 5, then 1 to the 32nd pass:
an M2 short between ``net2940`` and ``net3371`` in the middle channel at
(134.1, 126.4 um), not at a lane's edge. The second session freed the 104
nets near it and routed them clean in four passes (171, 12, 12, 0). The
round passes with setup +20.3 ps and hold +5.0 ps after extraction.

What was not run
----------------

The full ECO with the new-session retry was not run on the route of
top_m7_corners; it ran in the release candidate (run record
release_candidate). On the route with no M7 capacity at the side edges,
the second round then passed too (15 span repeaters, 27 buffers, no
marker, setup +20.3 ps and hold +9.0 ps after extraction, ``make`` exit 0
at 02:42). The stream, sign-off and our own checks did not run on it.
